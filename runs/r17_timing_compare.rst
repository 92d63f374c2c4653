Routed timing, flow against sign-off
====================================

Written by scripts/timing_compare.py (make timing-compare) from the flow's reports in build/r17/timing
and the sign-off slacks in build/signoff/record4/timing.
The difference is sign-off's slack less the flow's, so a negative one is tighter at sign-off.
Sign-off keeps only the worst path of each endpoint, and an asterisk marks one that starts elsewhere than the
flow's.

func mode at SS
---------------

==================  ========================================  =========  =============  ===============
Check               Endpoint                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================  =========  =============  ===============
worst setup                                                   27.79      27.87          0.08
worst hold                                                    29.28      29.28          0.00
setup               g_lane[4].u_lane.warped[8]$_DFF_P_/D      27.79      27.87          0.08
setup               u_solver.part_hi[24]$_DFF_P_/D            28.41      28.49          0.08
setup               g_lane[4].u_lane.warped[11]$_DFF_P_/D     31.52      31.60          0.08
setup               g_lane[4].u_lane.warped[9]$_DFF_P_/D      32.36      33.02          0.66
setup               u_template.mul_lo[32]$_DFF_P_/D           32.38      32.56          0.18
setup               u_template.bk_product[22]$_DFFE_PP_/D     32.53      32.79          0.26
setup               u_template.bk_product[23]$_DFFE_PP_/D     32.58      33.43          0.85
setup               u_solver.part_lo[25]$_DFF_P_/D            32.95      33.51          0.56
setup               u_solver.part_hi[21]$_DFF_P_/D            33.31      33.40          0.09
setup               u_window.u_bank_1.u_macro/addr_in[7]      33.35      34.47          1.12
hold                g_lane[6].u_lane.col_right[0]$_DFF_P_/SI  29.28      29.28          0.00
hold                u_sched.phase[0]$_DFF_P_/SI               29.57      29.58          0.01
hold                u_vote.block_row[0]$_DFFE_PP_/SI          30.45      30.46          0.01
hold                u_reduce.total_x[1]$_DFFE_PP_/SI          30.75      30.74          -0.01
hold                u_reduce.total_x[7]$_DFFE_PP_/SI          30.79      30.79          -0.00
hold                u_fetch.mean_v[4]$_DFFE_PP_/SI            30.84      30.84          -0.00
hold                g_lane[7].u_lane.grad_x_q[6]$_DFF_P_/SI   30.84      30.83          -0.01
hold                u_vote.ty[2]$_DFFE_PP_/SI                 30.92      30.91          -0.01
hold                u_vote.mul_b[2]$_DFFE_PP_/SI              30.97      30.97          -0.00
hold                u_sched.hessian_m12[6]$_DFF_P_/SI         30.99      30.98          -0.01
bank_read setup     u_window.bank_q[283]$_DFF_P_/D            492.59     492.53         -0.06
bank_align setup    u_window.line_bot[24]$_DFF_P_/D           167.81     155.16 *       -12.65
line_to_lane setup  g_lane[0].u_lane.diff_left[7]$_DFF_P_/D   136.42     136.68         0.26
bank_input hold     u_window.u_bank_1.u_macro/wd_in[113]      97.79      97.00          -0.79
==================  ========================================  =========  =============  ===============

func mode at TT
---------------

==================  ========================================  =========  =============  ===============
Check               Endpoint                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================  =========  =============  ===============
worst setup                                                   222.05     222.05         0.00
worst hold                                                    17.91      17.90          -0.01
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    222.05     222.05         0.00
setup               scan_out[1]                               231.85     252.24         20.39
setup               u_window.u_bank_1.u_macro/addr_in[7]      247.03     248.00         0.97
setup               scan_out[4]                               255.80     279.69         23.89
setup               scan_out[3]                               256.34     276.66         20.32
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA   256.83     256.91         0.08
setup               scan_out[8]                               260.35     284.30         23.95
setup               u_solver.part_hi[24]$_DFF_P_/D            260.42     260.51         0.09
setup               u_solver.part_lo[25]$_DFF_P_/D            260.99     261.45         0.46
setup               u_solver.part_lo[21]$_DFF_P_/D            261.62     262.10         0.48
hold                u_vote.block_row[0]$_DFFE_PP_/SI          17.91      17.90          -0.01
hold                g_lane[6].u_lane.col_right[0]$_DFF_P_/SI  17.93      17.93          -0.00
hold                g_lane[7].u_lane.grad_x_q[6]$_DFF_P_/SI   18.32      18.32          0.00
hold                u_solver.m12_held[5]$_DFFE_PP_/SI         18.47      18.46          -0.01
hold                g_lane[6].u_lane.col_left[5]$_DFF_P_/SI   18.48      18.48          -0.00
hold                u_reduce.total_x[1]$_DFFE_PP_/SI          18.55      18.54          -0.01
hold                u_seq.st_clamp_count[1]$_DFFE_PP_/SI      18.65      18.65          -0.00
hold                u_warp.y_offset[2]$_DFF_P_/SI             18.69      18.67          -0.02
hold                g_lane[5].u_lane.col_left[6]$_DFF_P_/SI   18.72      18.72          0.00
hold                u_solver.m22_held[6]$_DFFE_PP_/SI         18.86      18.85          -0.01
bank_read setup     u_window.bank_q[283]$_DFF_P_/D            517.04     517.01         -0.03
bank_align setup    u_window.line_bot[24]$_DFF_P_/D           377.72     360.05 *       -17.67
line_to_lane setup  g_lane[0].u_lane.diff_left[7]$_DFF_P_/D   362.93     363.07         0.14
bank_input hold     u_window.u_bank_1.u_macro/wd_in[113]      49.49      48.70          -0.79
==================  ========================================  =========  =============  ===============

func mode at FF
---------------

==================  ========================================================  =========  =============  ===============
Check               Endpoint                                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================================  =========  =============  ===============
worst setup                                                                   285.10     287.24         2.14
worst hold                                                                    11.49      11.48          -0.01
setup               scan_out[1]                                               285.10     300.50         15.40
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA                    286.22     287.24         1.02
setup               scan_out[4]                                               302.25     320.36         18.11
setup               scan_out[3]                                               302.85     318.19         15.33
setup               scan_out[8]                                               309.75     327.92         18.17
setup               scan_out[2]                                               310.14     325.56         15.42
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA                   310.65     311.71         1.06
setup               scan_out[9]                                               316.38     334.64         18.26
setup               scan_out[5]                                               316.61     334.85         18.24
setup               scan_out[11]                                              319.52     337.79         18.27
hold                g_lane[5].u_lane.col_left[6]$_DFF_P_/SI                   11.49      11.48          -0.01
hold                u_sched.u_patch_rf.g_entry[8].hessian_reg[45]$_DFF_P_/SI  11.52      11.56          0.04
hold                g_lane[6].u_lane.col_left[5]$_DFF_P_/SI                   11.62      11.62          0.01
hold                u_sched.u_patch_rf.g_entry[4].hessian_reg[35]$_DFF_P_/SI  11.71      11.65          -0.06
hold                g_lane[7].u_lane.col_left[3]$_DFF_P_/SI                   11.77      11.77          0.00
hold                g_lane[6].u_lane.col_right[0]$_DFF_P_/SI                  11.85      11.85          -0.00
hold                u_fetch.mean_v[4]$_DFFE_PP_/SI                            11.90      11.91          0.01
hold                u_reduce.total_x[3]$_DFFE_PP_/SI                          12.00      12.00          0.00
hold                u_sched.u_patch_rf.g_entry[6].hessian_reg[29]$_DFF_P_/SI  12.03      12.06          0.03
hold                u_vote.block_row[0]$_DFFE_PP_/SI                          12.03      12.03          -0.00
bank_read setup     u_window.bank_q[26]$_DFF_P_/D                             525.88     525.85         -0.03
bank_align setup    u_window.line_bot[56]$_DFF_P_/D                           492.86     472.48 *       -20.38
line_to_lane setup  g_lane[6].u_lane.diff_right[7]$_DFF_P_/D                  483.94     483.95         0.01
bank_input hold     u_window.u_bank_2.u_macro/wd_in[73]                       17.49      17.42          -0.07
==================  ========================================================  =========  =============  ===============

shift mode at SS
----------------

==================  ========================================  =========  =============  ===============
Check               Endpoint                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================  =========  =============  ===============
worst setup                                                   6598.80    6598.30        -0.50
worst hold                                                    29.28      29.28          0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    6598.80    6598.30        -0.50
setup               m_axi_wvalid                              6630.97    6630.49        -0.48
setup               m_axi_arvalid                             6632.16    6631.67        -0.49
setup               m_axi_bready                              6632.89    6632.41        -0.48
setup               m_axi_rready                              6634.30    6633.80        -0.50
setup               scan_out[1]                               6636.29    6664.43        28.14
setup               m_axi_awvalid                             6636.38    6635.88        -0.50
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA   6651.10    6650.71        -0.39
setup               scan_out[11]                              6665.82    6699.07        33.25
setup               scan_out[9]                               6668.08    6701.37        33.29
hold                g_lane[6].u_lane.col_right[0]$_DFF_P_/SI  29.28      29.28          0.00
hold                u_sched.phase[0]$_DFF_P_/SI               29.57      29.58          0.01
hold                u_vote.block_row[0]$_DFFE_PP_/SI          30.45      30.46          0.01
hold                u_reduce.total_x[1]$_DFFE_PP_/SI          30.75      30.74          -0.01
hold                u_reduce.total_x[7]$_DFFE_PP_/SI          30.79      30.79          -0.00
hold                u_fetch.mean_v[4]$_DFFE_PP_/SI            30.84      30.84          -0.00
hold                g_lane[7].u_lane.grad_x_q[6]$_DFF_P_/SI   30.84      30.83          -0.01
hold                u_vote.ty[2]$_DFFE_PP_/SI                 30.92      30.91          -0.01
hold                u_vote.mul_b[2]$_DFFE_PP_/SI              30.97      30.97          -0.00
hold                u_sched.hessian_m12[6]$_DFF_P_/SI         30.99      30.98          -0.01
bank_read setup     u_window.bank_q[283]$_DFF_P_/D            9650.59    not timed
bank_align setup    u_window.line_bot[24]$_DFF_P_/D           9325.81    9313.16 *      -12.65
line_to_lane setup  g_lane[0].u_lane.diff_left[7]$_DFF_P_/D   9294.42    9294.68        0.26
bank_input hold     u_window.u_bank_1.u_macro/wd_in[113]      97.79      not timed
==================  ========================================  =========  =============  ===============

shift mode at TT
----------------

==================  ========================================  =========  =============  ===============
Check               Endpoint                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================  =========  =============  ===============
worst setup                                                   6720.05    6720.05        0.00
worst hold                                                    17.91      17.90          -0.01
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    6720.05    6720.05        0.00
setup               scan_out[1]                               6729.85    6750.24        20.39
setup               m_axi_arvalid                             6746.64    6746.34        -0.30
setup               m_axi_wvalid                              6746.80    6746.51        -0.29
setup               m_axi_bready                              6747.59    6747.29        -0.30
setup               m_axi_rready                              6748.12    6747.82        -0.30
setup               m_axi_awvalid                             6750.12    6749.81        -0.31
setup               scan_out[4]                               6753.80    6777.69        23.89
setup               scan_out[3]                               6754.34    6774.66        20.32
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA   6754.82    6754.91        0.09
hold                u_vote.block_row[0]$_DFFE_PP_/SI          17.91      17.90          -0.01
hold                g_lane[6].u_lane.col_right[0]$_DFF_P_/SI  17.93      17.93          -0.00
hold                g_lane[7].u_lane.grad_x_q[6]$_DFF_P_/SI   18.32      18.32          0.00
hold                u_solver.m12_held[5]$_DFFE_PP_/SI         18.47      18.46          -0.01
hold                g_lane[6].u_lane.col_left[5]$_DFF_P_/SI   18.48      18.48          -0.00
hold                u_reduce.total_x[1]$_DFFE_PP_/SI          18.55      18.54          -0.01
hold                u_seq.st_clamp_count[1]$_DFFE_PP_/SI      18.65      18.65          -0.00
hold                u_warp.y_offset[2]$_DFF_P_/SI             18.69      18.67          -0.02
hold                g_lane[5].u_lane.col_left[6]$_DFF_P_/SI   18.72      18.72          0.00
hold                u_solver.m22_held[6]$_DFFE_PP_/SI         18.86      18.85          -0.01
bank_read setup     u_window.bank_q[283]$_DFF_P_/D            9675.04    not timed
bank_align setup    u_window.line_bot[24]$_DFF_P_/D           9535.72    9518.05 *      -17.67
line_to_lane setup  g_lane[0].u_lane.diff_left[7]$_DFF_P_/D   9520.93    9521.07        0.14
bank_input hold     u_window.u_bank_1.u_macro/wd_in[113]      49.49      not timed
==================  ========================================  =========  =============  ===============

shift mode at FF
----------------

==================  ========================================================  =========  =============  ===============
Check               Endpoint                                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================================  =========  =============  ===============
worst setup                                                                   6783.10    6785.24        2.14
worst hold                                                                    11.49      11.48          -0.01
setup               scan_out[1]                                               6783.10    6798.50        15.40
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA                    6784.21    6785.24        1.03
setup               scan_out[4]                                               6800.25    6818.36        18.11
setup               scan_out[3]                                               6800.85    6816.18        15.33
setup               scan_out[8]                                               6807.75    6825.92        18.17
setup               scan_out[2]                                               6808.14    6823.56        15.42
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA                   6808.65    6809.71        1.06
setup               m_axi_arvalid                                             6812.08    6811.83        -0.25
setup               m_axi_rready                                              6813.22    6812.97        -0.25
setup               m_axi_bready                                              6813.32    6813.07        -0.25
hold                g_lane[5].u_lane.col_left[6]$_DFF_P_/SI                   11.49      11.48          -0.01
hold                u_sched.u_patch_rf.g_entry[8].hessian_reg[45]$_DFF_P_/SI  11.52      11.56          0.04
hold                g_lane[6].u_lane.col_left[5]$_DFF_P_/SI                   11.62      11.62          0.01
hold                u_sched.u_patch_rf.g_entry[4].hessian_reg[35]$_DFF_P_/SI  11.71      11.65          -0.06
hold                g_lane[7].u_lane.col_left[3]$_DFF_P_/SI                   11.77      11.77          0.00
hold                g_lane[6].u_lane.col_right[0]$_DFF_P_/SI                  11.85      11.85          -0.00
hold                u_fetch.mean_v[4]$_DFFE_PP_/SI                            11.90      11.91          0.01
hold                u_reduce.total_x[3]$_DFFE_PP_/SI                          12.00      12.00          0.00
hold                u_sched.u_patch_rf.g_entry[6].hessian_reg[29]$_DFF_P_/SI  12.03      12.06          0.03
hold                u_vote.block_row[0]$_DFFE_PP_/SI                          12.03      12.03          -0.00
bank_read setup     u_window.bank_q[26]$_DFF_P_/D                             9683.88    not timed
bank_align setup    u_window.line_bot[56]$_DFF_P_/D                           9650.86    9630.48 *      -20.38
line_to_lane setup  g_lane[6].u_lane.diff_right[7]$_DFF_P_/D                  9641.94    9641.95        0.01
bank_input hold     u_window.u_bank_2.u_macro/wd_in[73]                       17.49      not timed
==================  ========================================================  =========  =============  ===============
