Routed timing, flow against sign-off
====================================

Written by scripts/timing_compare.py (make timing-compare) from the flow's reports in build/eco/reports/timing
and the sign-off slacks in build/signoff/r21/timing.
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
worst setup                                                   193.61     194.71         1.10
worst hold                                                    21.07      21.07          -0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    193.61     194.71         1.10
setup               scan_out[3]                               247.85     270.94         23.09
setup               scan_out[1]                               250.01     273.09         23.08
setup               scan_out[4]                               253.76     276.82         23.06
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA   255.57     256.71         1.14
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA   259.90     261.04         1.14
setup               u_solver.part_hi[27]$_DFF_P_/D            260.86     260.94         0.08
setup               u_template.mul_hi[32]$_DFF_P_/D           261.31     261.50         0.19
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
worst setup                                                                    271.69     270.87         -0.82
worst hold                                                                     12.88      12.88          0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA                     271.69     270.87         -0.82
setup               scan_out[1]                                                299.76     316.83         17.07
setup               scan_out[4]                                                303.22     320.20         16.98
setup               scan_out[3]                                                305.08     315.19         10.12
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA                    312.46     311.68         -0.78
setup               scan_out[5]                                                315.34     332.55         17.21
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA                    316.28     315.52         -0.76
setup               scan_out[2]                                                317.98     328.13         10.15
setup               scan_out[8]                                                319.44     336.48         17.04
setup               scan_out[7]                                                324.23     341.31         17.08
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
worst setup                                                   6557.56    6557.76        0.20
worst hold                                                    33.92      33.91          -0.01
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    6557.56    6557.76        0.20
setup               m_axi_awvalid                             6633.06    6632.45        -0.61
setup               m_axi_arvalid                             6646.74    6646.13        -0.61
setup               m_axi_rready                              6648.74    6648.12        -0.62
setup               m_axi_wvalid                              6648.94    6648.32        -0.62
setup               m_axi_bready                              6649.22    6648.61        -0.61
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA   6657.85    6658.10        0.25
setup               scan_out[3]                               6661.55    6690.89        29.34
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA   6664.38    6664.62        0.24
setup               scan_out[1]                               6665.90    6695.26        29.36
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
worst setup                                                   6691.61    6692.71        1.10
worst hold                                                    21.07      21.07          -0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA    6691.61    6692.71        1.10
setup               scan_out[3]                               6745.85    6768.94        23.09
setup               scan_out[1]                               6748.01    6771.09        23.08
setup               m_axi_awvalid                             6748.81    6748.42        -0.39
setup               scan_out[4]                               6751.76    6774.82        23.06
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA   6753.57    6754.71        1.14
setup               m_axi_arvalid                             6754.89    6754.49        -0.40
setup               m_axi_rready                              6756.37    6755.96        -0.41
setup               m_axi_bready                              6757.47    6757.07        -0.40
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA   6757.90    6759.04        1.14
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
worst setup                                                                    6769.69    6768.87        -0.82
worst hold                                                                     12.88      12.88          0.00
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA                     6769.69    6768.87        -0.82
setup               scan_out[1]                                                6797.76    6814.83        17.07
setup               scan_out[4]                                                6801.22    6818.20        16.98
setup               scan_out[3]                                                6803.08    6813.20        10.12
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA                    6810.46    6809.68        -0.78
setup               scan_out[5]                                                6813.34    6830.55        17.21
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA                    6814.28    6813.52        -0.76
setup               m_axi_awvalid                                              6814.45    6813.98        -0.47
setup               scan_out[2]                                                6815.98    6826.13        10.15
setup               m_axi_arvalid                                              6816.16    6815.70        -0.46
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
