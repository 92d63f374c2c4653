Routed timing, flow against sign-off
====================================

Written by scripts/timing_compare.py (make timing-compare) from the flow's reports in build/flow/reports/timing
and the sign-off slacks in build/signoff/full/timing.
The difference is sign-off's slack less the flow's, so a negative one is tighter at sign-off.
Sign-off keeps only the worst path of each endpoint, and an asterisk marks one that starts elsewhere than the
flow's.

func mode at SS
---------------

==================  ========================================  =========  =============  ===============
Check               Endpoint                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================  =========  =============  ===============
worst setup                                                   28.96      28.98          0.02
worst hold                                                    33.92      33.91          -0.01
setup               u_template.s2_xy[2][16]$_DFF_P_/D         28.96      28.98          0.02
setup               u_solver.part_hi[24]$_DFF_P_/D            31.64      31.69          0.05
setup               u_solver.part_hi[21]$_DFF_P_/D            31.77      31.81          0.04
setup               u_solver.part_lo[22]$_DFF_P_/D            31.94      31.99          0.05
setup               u_solver.part_lo[24]$_DFF_P_/D            32.58      32.61          0.03
setup               u_solver.part_hi[20]$_DFF_P_/D            33.27      33.27          0.00
setup               u_solver.part_hi[27]$_DFF_P_/D            34.00      34.03          0.03
setup               u_solver.part_hi[29]$_DFF_P_/D            34.61      34.68          0.07
setup               u_solver.part_lo[26]$_DFF_P_/D            34.86      34.89          0.03
setup               u_solver.part_lo[31]$_DFF_P_/D            35.56      35.59          0.03
hold                g_lane[4].u_lane.col_right[6]$_DFF_P_/SI  33.92      33.91          -0.01
hold                u_reduce.total_x[23]$_DFFE_PP_/SI         34.09      34.10          0.01
hold                g_lane[6].u_lane.weight_x[1]$_DFF_P_/SI   34.43      34.42          -0.01
hold                g_lane[7].u_lane.col_left[4]$_DFF_P_/SI   34.49      34.49          -0.00
hold                u_template.fr_c[20]$_DFFE_PP_/SI          34.49      34.48          -0.01
hold                u_reduce.total_x[22]$_DFFE_PP_/SI         34.78      34.78          0.00
hold                g_lane[7].u_lane.grad_x_q[5]$_DFF_P_/SI   34.88      34.87          -0.01
hold                u_template.ref_free[12]$_DFFE_PP_/SI      34.97      34.97          0.00
hold                u_template.s2_xx[3][0]$_DFF_P_/SI         35.07      35.03          -0.04
hold                u_template.mul_hi[17]$_DFF_P_/SI          35.11      35.11          0.00
bank_read setup     u_window.bank_q[26]$_DFF_P_/D             514.48     514.53         0.05
bank_align setup    u_window.line_top[9]$_DFF_P_/D            190.44     149.81 *       -40.63
line_to_lane setup  g_lane[1].u_lane.diff_left[7]$_DFF_P_/D   126.20     126.27         0.07
bank_input hold     u_window.u_bank_0.u_macro/wd_in[119]      88.45      88.55          0.10
==================  ========================================  =========  =============  ===============

func mode at TT
---------------

==================  ========================================  =========  =============  ===============
Check               Endpoint                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================  =========  =============  ===============
worst setup                                                   195.02     195.42         0.40
worst hold                                                    21.07      21.07          -0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    195.02     195.42         0.40
setup               scan_out[3]                               249.34     270.33         20.99
setup               scan_out[1]                               256.19     272.41         16.22
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA   256.98     257.41         0.43
setup               scan_out[4]                               259.91     276.12         16.21
setup               u_solver.part_hi[27]$_DFF_P_/D            260.86     260.94         0.08
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA   261.31     261.74         0.43
setup               u_template.mul_hi[32]$_DFF_P_/D           261.32     261.51         0.19
setup               u_solver.part_hi[24]$_DFF_P_/D            261.39     261.48         0.09
setup               u_solver.part_hi[21]$_DFF_P_/D            262.02     262.16         0.14
hold                g_lane[7].u_lane.col_left[4]$_DFF_P_/SI   21.07      21.07          -0.00
hold                g_lane[7].u_lane.grad_x_q[5]$_DFF_P_/SI   21.46      21.46          0.00
hold                g_lane[4].u_lane.col_right[6]$_DFF_P_/SI  21.47      21.46          -0.00
hold                g_lane[2].u_lane.col_right[3]$_DFF_P_/SI  21.48      21.48          0.00
hold                g_lane[4].u_lane.col_right[2]$_DFF_P_/SI  21.99      21.99          -0.00
hold                u_reduce.total_y[5]$_DFFE_PP_/SI          21.99      21.99          0.00
hold                u_template.fr_c[20]$_DFFE_PP_/SI          22.00      22.00          -0.00
hold                u_template.mul_lo[20]$_DFF_P_/SI          22.05      22.06          0.01
hold                g_lane[2].u_lane.grad_x_q[4]$_DFF_P_/SI   22.07      22.08          0.01
hold                g_lane[5].u_lane.grad_x_q[1]$_DFF_P_/SI   22.10      22.09          -0.01
bank_read setup     u_window.bank_q[26]$_DFF_P_/D             532.12     532.09         -0.03
bank_align setup    u_window.line_bot[59]$_DFF_P_/D           399.78     353.93 *       -45.85
line_to_lane setup  g_lane[1].u_lane.diff_left[7]$_DFF_P_/D   357.05     357.12         0.07
bank_input hold     u_window.u_bank_0.u_macro/wd_in[119]      45.51      45.44          -0.07
==================  ========================================  =========  =============  ===============

func mode at FF
---------------

==================  =========================================================  =========  =============  ===============
Check               Endpoint                                                   Flow (ps)  Sign-off (ps)  Difference (ps)
==================  =========================================================  =========  =============  ===============
worst setup                                                                    271.62     271.63         0.01
worst hold                                                                     12.88      12.88          0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA                     271.62     271.63         0.01
setup               scan_out[3]                                                298.15     314.51         16.36
setup               scan_out[1]                                                303.68     316.10         12.42
setup               scan_out[4]                                                309.78     319.44         9.66
setup               scan_out[2]                                                311.05     327.45         16.40
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA                    312.39     312.44         0.05
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA                    316.21     316.28         0.07
setup               scan_out[5]                                                321.90     331.79         9.89
setup               scan_out[8]                                                329.10     335.73         6.63
setup               scan_out[13]                                               330.14     346.64         16.50
hold                u_sched.u_patch_rf.g_entry[10].hessian_reg[8]$_DFF_P_/SI   12.88      12.88          0.00
hold                u_sched.u_patch_rf.g_entry[10].hessian_reg[42]$_DFF_P_/SI  13.10      13.10          -0.00
hold                u_sched.u_patch_rf.g_entry[6].hessian_reg[22]$_DFF_P_/SI   13.15      13.19          0.04
hold                u_sched.u_patch_rf.g_entry[11].hessian_reg[47]$_DFF_P_/SI  13.28      13.29          0.01
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[20]$_DFF_P_/SI  13.41      13.38          -0.03
hold                u_sched.u_patch_rf.g_entry[1].window_reg[7]$_DFF_P_/SI     13.46      13.39          -0.07
hold                u_sched.u_patch_rf.g_entry[8].hessian_reg[45]$_DFF_P_/SI   13.59      13.57          -0.02
hold                u_sched.u_patch_rf.g_entry[1].hessian_reg[26]$_DFF_P_/SI   13.64      13.61          -0.03
hold                u_template.ref_free[6]$_DFFE_PP_/SI                        13.90      13.90          -0.00
hold                g_lane[7].u_lane.grad_y_q[5]$_DFF_P_/SI                    13.91      13.91          -0.00
bank_read setup     u_window.bank_q[26]$_DFF_P_/D                              537.68     537.66         -0.02
bank_align setup    u_window.line_bot[59]$_DFF_P_/D                            507.83     465.91 *       -41.92
line_to_lane setup  g_lane[7].u_lane.diff_left[7]$_DFF_P_/D                    473.05     472.96         -0.09
bank_input hold     u_window.u_bank_0.u_macro/wd_in[15]                        18.30      18.22          -0.08
==================  =========================================================  =========  =============  ===============

shift mode at SS
----------------

==================  ========================================  =========  =============  ===============
Check               Endpoint                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================  =========  =============  ===============
worst setup                                                   6557.34    6557.80        0.46
worst hold                                                    33.92      33.91          -0.01
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    6557.34    6557.80        0.46
setup               m_axi_awvalid                             6633.16    6632.54        -0.62
setup               m_axi_arvalid                             6646.84    6646.22        -0.62
setup               m_axi_rready                              6648.84    6648.22        -0.62
setup               m_axi_wvalid                              6649.04    6648.42        -0.62
setup               m_axi_bready                              6649.32    6648.71        -0.61
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA   6657.63    6658.14        0.51
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA   6664.16    6664.67        0.51
setup               scan_out[1]                               6665.71    6695.25        29.54
setup               scan_out[4]                               6669.51    6699.01        29.50
hold                g_lane[4].u_lane.col_right[6]$_DFF_P_/SI  33.92      33.91          -0.01
hold                u_reduce.total_x[23]$_DFFE_PP_/SI         34.09      34.10          0.01
hold                g_lane[6].u_lane.weight_x[1]$_DFF_P_/SI   34.43      34.42          -0.01
hold                g_lane[7].u_lane.col_left[4]$_DFF_P_/SI   34.49      34.49          -0.00
hold                u_template.fr_c[20]$_DFFE_PP_/SI          34.49      34.48          -0.01
hold                u_reduce.total_x[22]$_DFFE_PP_/SI         34.78      34.78          0.00
hold                g_lane[7].u_lane.grad_x_q[5]$_DFF_P_/SI   34.88      34.87          -0.01
hold                u_template.ref_free[12]$_DFFE_PP_/SI      34.97      34.97          0.00
hold                u_template.s2_xx[3][0]$_DFF_P_/SI         35.07      35.03          -0.04
hold                u_template.mul_hi[17]$_DFF_P_/SI          35.11      35.11          0.00
bank_read setup     u_window.bank_q[26]$_DFF_P_/D             9672.48    not timed
bank_align setup    u_window.line_top[9]$_DFF_P_/D            9348.43    9307.81 *      -40.62
line_to_lane setup  g_lane[1].u_lane.diff_left[7]$_DFF_P_/D   9284.20    9284.27        0.07
bank_input hold     u_window.u_bank_0.u_macro/wd_in[119]      88.45      not timed
==================  ========================================  =========  =============  ===============

shift mode at TT
----------------

==================  ========================================  =========  =============  ===============
Check               Endpoint                                  Flow (ps)  Sign-off (ps)  Difference (ps)
==================  ========================================  =========  =============  ===============
worst setup                                                   6693.02    6693.42        0.40
worst hold                                                    21.07      21.07          -0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    6693.02    6693.42        0.40
setup               scan_out[3]                               6747.34    6768.33        20.99
setup               m_axi_awvalid                             6748.88    6748.49        -0.39
setup               scan_out[1]                               6754.19    6770.41        16.22
setup               m_axi_arvalid                             6754.96    6754.57        -0.39
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA   6754.98    6755.41        0.43
setup               m_axi_rready                              6756.44    6756.04        -0.40
setup               m_axi_bready                              6757.55    6757.15        -0.40
setup               scan_out[4]                               6757.91    6774.12        16.21
setup               m_axi_wvalid                              6758.37    6757.98        -0.39
hold                g_lane[7].u_lane.col_left[4]$_DFF_P_/SI   21.07      21.07          -0.00
hold                g_lane[7].u_lane.grad_x_q[5]$_DFF_P_/SI   21.46      21.46          0.00
hold                g_lane[4].u_lane.col_right[6]$_DFF_P_/SI  21.47      21.46          -0.00
hold                g_lane[2].u_lane.col_right[3]$_DFF_P_/SI  21.48      21.48          0.00
hold                g_lane[4].u_lane.col_right[2]$_DFF_P_/SI  21.99      21.99          -0.00
hold                u_reduce.total_y[5]$_DFFE_PP_/SI          21.99      21.99          0.00
hold                u_template.fr_c[20]$_DFFE_PP_/SI          22.00      22.00          -0.00
hold                u_template.mul_lo[20]$_DFF_P_/SI          22.05      22.06          0.01
hold                g_lane[2].u_lane.grad_x_q[4]$_DFF_P_/SI   22.07      22.08          0.01
hold                g_lane[5].u_lane.grad_x_q[1]$_DFF_P_/SI   22.10      22.09          -0.01
bank_read setup     u_window.bank_q[26]$_DFF_P_/D             9690.12    not timed
bank_align setup    u_window.line_bot[59]$_DFF_P_/D           9557.78    9511.93 *      -45.85
line_to_lane setup  g_lane[1].u_lane.diff_left[7]$_DFF_P_/D   9515.05    9515.12        0.07
bank_input hold     u_window.u_bank_0.u_macro/wd_in[119]      45.51      not timed
==================  ========================================  =========  =============  ===============

shift mode at FF
----------------

==================  =========================================================  =========  =============  ===============
Check               Endpoint                                                   Flow (ps)  Sign-off (ps)  Difference (ps)
==================  =========================================================  =========  =============  ===============
worst setup                                                                    6769.62    6769.63        0.01
worst hold                                                                     12.88      12.88          0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA                     6769.62    6769.63        0.01
setup               scan_out[3]                                                6796.15    6812.51        16.36
setup               scan_out[1]                                                6801.68    6814.10        12.42
setup               scan_out[4]                                                6807.78    6817.44        9.66
setup               scan_out[2]                                                6809.05    6825.45        16.40
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA                    6810.39    6810.44        0.05
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA                    6814.21    6814.28        0.07
setup               m_axi_awvalid                                              6814.51    6814.04        -0.47
setup               m_axi_arvalid                                              6816.22    6815.75        -0.47
setup               m_axi_rready                                               6817.36    6816.89        -0.47
hold                u_sched.u_patch_rf.g_entry[10].hessian_reg[8]$_DFF_P_/SI   12.88      12.88          0.00
hold                u_sched.u_patch_rf.g_entry[10].hessian_reg[42]$_DFF_P_/SI  13.10      13.10          -0.00
hold                u_sched.u_patch_rf.g_entry[6].hessian_reg[22]$_DFF_P_/SI   13.15      13.19          0.04
hold                u_sched.u_patch_rf.g_entry[11].hessian_reg[47]$_DFF_P_/SI  13.28      13.29          0.01
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[20]$_DFF_P_/SI  13.41      13.38          -0.03
hold                u_sched.u_patch_rf.g_entry[1].window_reg[7]$_DFF_P_/SI     13.46      13.39          -0.07
hold                u_sched.u_patch_rf.g_entry[8].hessian_reg[45]$_DFF_P_/SI   13.59      13.57          -0.02
hold                u_sched.u_patch_rf.g_entry[1].hessian_reg[26]$_DFF_P_/SI   13.64      13.61          -0.03
hold                u_template.ref_free[6]$_DFFE_PP_/SI                        13.90      13.90          -0.00
hold                g_lane[7].u_lane.grad_y_q[5]$_DFF_P_/SI                    13.91      13.91          -0.00
bank_read setup     u_window.bank_q[26]$_DFF_P_/D                              9695.68    not timed
bank_align setup    u_window.line_bot[59]$_DFF_P_/D                            9665.83    9623.91 *      -41.92
line_to_lane setup  g_lane[7].u_lane.diff_left[7]$_DFF_P_/D                    9631.05    9630.96        -0.09
bank_input hold     u_window.u_bank_0.u_macro/wd_in[15]                        18.30      not timed
==================  =========================================================  =========  =============  ===============
