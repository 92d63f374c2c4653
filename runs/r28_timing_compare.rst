Routed timing, flow against sign-off
====================================

Written by scripts/timing_compare.py (make timing-compare) from the flow's reports in build/compact/reports/timing
and the sign-off slacks in build/signoff/compact/timing.
The difference is sign-off's slack less the flow's, so a negative one is tighter at sign-off.
Sign-off keeps only the worst path of each endpoint, and an asterisk marks one that starts elsewhere than the
flow's.

func mode at SS
---------------

==================  =========================================  =========  =============  ===============
Check               Endpoint                                   Flow (ps)  Sign-off (ps)  Difference (ps)
==================  =========================================  =========  =============  ===============
worst setup                                                    33.89      33.96          0.07
worst hold                                                     32.62      32.62          -0.00
setup               u_solver.part_lo[27]$_DFF_P_/D             33.89      33.96          0.07
setup               u_solver.part_lo[25]$_DFF_P_/D             40.01      40.12          0.11
setup               u_solver.part_lo[29]$_DFF_P_/D             44.16      44.27          0.11
setup               u_solver.part_lo[26]$_DFF_P_/D             48.71      48.81          0.10
setup               g_lane[7].u_lane.col_right[11]$_DFF_P_/D   52.21      52.26          0.05
setup               u_solver.part_lo[23]$_DFF_P_/D             54.20      54.43          0.23
setup               g_lane[1].u_lane.col_right[11]$_DFF_P_/D   54.54      54.53          -0.01
setup               u_solver.part_lo[31]$_DFF_P_/D             54.61      54.71          0.10
setup               u_solver.part_lo[30]$_DFF_P_/D             54.65      54.74          0.09
setup               g_lane[4].u_lane.prod_y[20]$_DFF_P_/D      55.07      55.29          0.22
hold                g_lane[6].u_lane.residual[11]$_DFF_P_/SI   32.62      32.62          -0.00
hold                g_lane[3].u_lane.prod_y[4]$_DFF_P_/SI      33.75      33.74          -0.01
hold                g_lane[2].u_lane.col_right[10]$_DFF_P_/SI  34.69      34.68          -0.01
hold                u_fetch.sum_v[8]$_DFFE_PP_/SI              34.74      34.73          -0.01
hold                g_lane[1].u_lane.residual[12]$_DFF_P_/SI   34.89      34.90          0.01
hold                g_lane[3].u_lane.weight_y[5]$_DFF_P_/SI    35.09      35.08          -0.01
hold                g_lane[6].u_lane.col_left[1]$_DFF_P_/SI    35.11      35.11          0.00
hold                u_vote.mul_b[6]$_DFFE_PP_/SI               35.11      35.12          0.01
hold                u_reduce.sum_valid$_DFF_P_/SI              35.21      35.20          -0.01
hold                g_lane[2].u_lane.col_right[3]$_DFF_P_/SI   35.30      35.30          -0.00
bank_read setup     u_window.bank_q[277]$_DFF_P_/D             506.97     506.93         -0.04
bank_align setup    u_window.line_top[47]$_DFF_P_/D            176.79     157.57 *       -19.22
line_to_lane setup  g_lane[3].u_lane.diff_left[7]$_DFF_P_/D    135.53     135.51         -0.02
bank_input hold     u_window.u_bank_3.u_macro/wd_in[117]       78.71      77.69          -1.02
==================  =========================================  =========  =============  ===============

func mode at TT
---------------

==================  =========================================  =========  =============  ===============
Check               Endpoint                                   Flow (ps)  Sign-off (ps)  Difference (ps)
==================  =========================================  =========  =============  ===============
worst setup                                                    213.42     213.73         0.31
worst hold                                                     21.54      21.56          0.02
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA     213.42     213.73         0.31
setup               scan_out[2]                                225.14     245.71         20.57
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA    236.46     236.84         0.38
setup               scan_out[0]                                242.79     263.36         20.57
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA    243.73     244.14         0.41
setup               scan_out[9]                                246.93     271.18         24.25
setup               scan_out[1]                                249.54     270.25         20.71
setup               scan_out[3]                                249.74     270.34         20.60
setup               scan_out[5]                                251.53     271.98         20.45
setup               scan_out[4]                                251.89     272.47         20.58
hold                g_lane[6].u_lane.residual[11]$_DFF_P_/SI   21.54      21.56          0.02
hold                u_reduce.total_x[0]$_DFFE_PP_/SI           21.75      21.75          0.00
hold                g_lane[0].u_lane.grad_y_q[5]$_DFF_P_/SI    21.78      21.78          0.00
hold                g_lane[6].u_lane.col_left[1]$_DFF_P_/SI    21.87      21.87          0.00
hold                g_lane[2].u_lane.col_right[10]$_DFF_P_/SI  22.03      22.02          -0.02
hold                g_lane[0].u_lane.weight_y[3]$_DFF_P_/SI    22.45      22.45          -0.00
hold                g_lane[3].u_lane.weight_y[5]$_DFF_P_/SI    22.70      22.69          -0.01
hold                g_lane[1].u_lane.residual[12]$_DFF_P_/SI   22.70      22.74          0.04
hold                u_vote.step[1]$_DFFE_PP_/SI                22.71      22.71          0.00
hold                g_lane[4].u_lane.col_left[2]$_DFF_P_/SI    22.71      22.71          -0.00
bank_read setup     u_window.bank_q[26]$_DFF_P_/D              528.87     528.95         0.08
bank_align setup    u_window.line_top[49]$_DFF_P_/D            385.55     356.71 *       -28.84
line_to_lane setup  g_lane[3].u_lane.diff_left[7]$_DFF_P_/D    358.88     358.86         -0.02
bank_input hold     u_window.u_bank_3.u_macro/wd_in[42]        40.27      39.46          -0.81
==================  =========================================  =========  =============  ===============

func mode at FF
---------------

==================  =========================================================  =========  =============  ===============
Check               Endpoint                                                   Flow (ps)  Sign-off (ps)  Difference (ps)
==================  =========================================================  =========  =============  ===============
worst setup                                                                    275.90     275.64         -0.26
worst hold                                                                     12.09      12.12          0.03
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA                     275.90     275.64         -0.26
setup               scan_out[2]                                                276.07     295.43         19.36
setup               scan_out[0]                                                289.56     308.89         19.33
setup               scan_out[3]                                                290.93     310.24         19.31
setup               scan_out[1]                                                292.61     311.94         19.33
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA                    296.99     296.77         -0.22
setup               scan_out[4]                                                299.09     318.45         19.36
setup               scan_out[5]                                                299.55     318.84         19.29
setup               scan_out[9]                                                301.28     317.11         15.83
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA                    303.96     303.76         -0.20
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[25]$_DFF_P_/SI  12.09      12.12          0.03
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[42]$_DFF_P_/SI  12.60      12.62          0.02
hold                u_axi_rd.u_r_skid.out_data[83]$_DFF_P_/SI                  12.70      12.68          -0.02
hold                u_sched.u_patch_rf.g_entry[6].hessian_reg[22]$_DFF_P_/SI   12.71      12.73          0.02
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[46]$_DFF_P_/SI  12.82      12.85          0.03
hold                g_lane[6].u_lane.grad_y[1]$_DFF_P_/SI                      13.66      13.69          0.03
hold                u_sched.u_patch_rf.g_entry[10].hessian_reg[37]$_DFF_P_/SI  13.75      13.79          0.04
hold                u_sched.u_patch_rf.g_entry[10].hessian_reg[43]$_DFF_P_/SI  13.77      13.82          0.05
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[1]$_DFF_P_/SI   13.88      13.90          0.02
hold                u_sched.u_patch_rf.g_entry[12].hessian_reg[19]$_DFF_P_/SI  13.89      13.92          0.03
bank_read setup     u_window.bank_q[26]$_DFF_P_/D                              534.06     534.12         0.06
bank_align setup    u_window.line_top[49]$_DFF_P_/D                            500.31     457.89 *       -42.42
line_to_lane setup  g_lane[3].u_lane.diff_left[7]$_DFF_P_/D                    478.80     478.80         0.00
bank_input hold     u_window.u_bank_3.u_macro/wd_in[97]                        18.65      17.85          -0.80
==================  =========================================================  =========  =============  ===============

shift mode at SS
----------------

==================  =========================================  =========  =============  ===============
Check               Endpoint                                   Flow (ps)  Sign-off (ps)  Difference (ps)
==================  =========================================  =========  =============  ===============
worst setup                                                    6551.88    6551.77        -0.11
worst hold                                                     32.62      32.62          -0.00
setup               u_cfg.u_ar_skid.u_skid_gate.u_icg/ENA      6551.88    6551.77        -0.11
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA     6585.58    6585.55        -0.03
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA    6620.48    6620.45        -0.03
setup               m_axi_rready                               6624.07    6623.30        -0.77
setup               m_axi_bready                               6624.54    6623.76        -0.78
setup               m_axi_arvalid                              6624.81    6624.02        -0.79
setup               m_axi_awvalid                              6625.69    6624.91        -0.78
setup               m_axi_wvalid                               6626.00    6625.21        -0.79
setup               scan_out[2]                                6629.68    6659.33        29.65
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA    6630.26    6630.28        0.02
hold                g_lane[6].u_lane.residual[11]$_DFF_P_/SI   32.62      32.62          -0.00
hold                g_lane[3].u_lane.prod_y[4]$_DFF_P_/SI      33.75      33.74          -0.01
hold                g_lane[2].u_lane.col_right[10]$_DFF_P_/SI  34.69      34.68          -0.01
hold                u_fetch.sum_v[8]$_DFFE_PP_/SI              34.74      34.73          -0.01
hold                g_lane[1].u_lane.residual[12]$_DFF_P_/SI   34.89      34.90          0.01
hold                g_lane[3].u_lane.weight_y[5]$_DFF_P_/SI    35.09      35.08          -0.01
hold                g_lane[6].u_lane.col_left[1]$_DFF_P_/SI    35.11      35.11          0.00
hold                u_vote.mul_b[6]$_DFFE_PP_/SI               35.11      35.12          0.01
hold                u_reduce.sum_valid$_DFF_P_/SI              35.21      35.20          -0.01
hold                g_lane[2].u_lane.col_right[3]$_DFF_P_/SI   35.30      35.30          -0.00
bank_read setup     u_window.bank_q[277]$_DFF_P_/D             9664.97    not timed
bank_align setup    u_window.line_top[47]$_DFF_P_/D            9334.79    9315.57 *      -19.22
line_to_lane setup  g_lane[3].u_lane.diff_left[7]$_DFF_P_/D    9293.53    9293.51        -0.02
bank_input hold     u_window.u_bank_3.u_macro/wd_in[117]       78.71      not timed
==================  =========================================  =========  =============  ===============

shift mode at TT
----------------

==================  =========================================  =========  =============  ===============
Check               Endpoint                                   Flow (ps)  Sign-off (ps)  Difference (ps)
==================  =========================================  =========  =============  ===============
worst setup                                                    6682.50    6682.53        0.03
worst hold                                                     21.54      21.56          0.02
setup               u_cfg.u_ar_skid.u_skid_gate.u_icg/ENA      6682.50    6682.53        0.03
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA     6711.42    6711.73        0.31
setup               scan_out[2]                                6723.14    6743.70        20.56
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA    6734.46    6734.84        0.38
setup               scan_out[0]                                6740.79    6761.36        20.57
setup               u_axi_wr.u_aw_skid.u_out_gate.u_icg/ENA    6741.73    6742.14        0.41
setup               m_axi_rready                               6744.47    6743.94        -0.53
setup               m_axi_bready                               6744.78    6744.26        -0.52
setup               m_axi_arvalid                              6744.87    6744.34        -0.53
setup               scan_out[9]                                6744.93    6769.18        24.25
hold                g_lane[6].u_lane.residual[11]$_DFF_P_/SI   21.54      21.56          0.02
hold                u_reduce.total_x[0]$_DFFE_PP_/SI           21.75      21.75          0.00
hold                g_lane[0].u_lane.grad_y_q[5]$_DFF_P_/SI    21.78      21.78          0.00
hold                g_lane[6].u_lane.col_left[1]$_DFF_P_/SI    21.87      21.87          0.00
hold                g_lane[2].u_lane.col_right[10]$_DFF_P_/SI  22.03      22.02          -0.02
hold                g_lane[0].u_lane.weight_y[3]$_DFF_P_/SI    22.45      22.45          -0.00
hold                g_lane[3].u_lane.weight_y[5]$_DFF_P_/SI    22.70      22.69          -0.01
hold                g_lane[1].u_lane.residual[12]$_DFF_P_/SI   22.70      22.74          0.04
hold                u_vote.step[1]$_DFFE_PP_/SI                22.71      22.71          0.00
hold                g_lane[4].u_lane.col_left[2]$_DFF_P_/SI    22.71      22.71          -0.00
bank_read setup     u_window.bank_q[26]$_DFF_P_/D              9686.87    not timed
bank_align setup    u_window.line_top[49]$_DFF_P_/D            9543.55    9514.71 *      -28.84
line_to_lane setup  g_lane[3].u_lane.diff_left[7]$_DFF_P_/D    9516.88    9516.87        -0.01
bank_input hold     u_window.u_bank_3.u_macro/wd_in[42]        40.27      not timed
==================  =========================================  =========  =============  ===============

shift mode at FF
----------------

==================  =========================================================  =========  =============  ===============
Check               Endpoint                                                   Flow (ps)  Sign-off (ps)  Difference (ps)
==================  =========================================================  =========  =============  ===============
worst setup                                                                    6747.87    6747.97        0.10
worst hold                                                                     12.09      12.12          0.03
setup               u_cfg.u_ar_skid.u_skid_gate.u_icg/ENA                      6747.87    6747.97        0.10
setup               u_axi_wr.u_w_skid.u_out_gate.u_icg/ENA                     6773.90    6773.65        -0.25
setup               scan_out[2]                                                6774.08    6793.43        19.35
setup               scan_out[0]                                                6787.56    6806.89        19.33
setup               scan_out[3]                                                6788.94    6808.24        19.30
setup               scan_out[1]                                                6790.61    6809.94        19.33
setup               u_axi_rd.u_ar_skid.u_out_gate.u_icg/ENA                    6794.99    6794.77        -0.22
setup               scan_out[4]                                                6797.09    6816.45        19.36
setup               scan_out[5]                                                6797.55    6816.84        19.29
setup               scan_out[9]                                                6799.28    6815.11        15.83
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[25]$_DFF_P_/SI  12.09      12.12          0.03
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[42]$_DFF_P_/SI  12.60      12.62          0.02
hold                u_axi_rd.u_r_skid.out_data[83]$_DFF_P_/SI                  12.70      12.68          -0.02
hold                u_sched.u_patch_rf.g_entry[6].hessian_reg[22]$_DFF_P_/SI   12.71      12.73          0.02
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[46]$_DFF_P_/SI  12.82      12.85          0.03
hold                g_lane[6].u_lane.grad_y[1]$_DFF_P_/SI                      13.66      13.69          0.03
hold                u_sched.u_patch_rf.g_entry[10].hessian_reg[37]$_DFF_P_/SI  13.75      13.79          0.04
hold                u_sched.u_patch_rf.g_entry[10].hessian_reg[43]$_DFF_P_/SI  13.77      13.82          0.05
hold                u_sched.u_patch_rf.g_entry[14].hessian_reg[1]$_DFF_P_/SI   13.88      13.90          0.02
hold                u_sched.u_patch_rf.g_entry[12].hessian_reg[19]$_DFF_P_/SI  13.89      13.92          0.03
bank_read setup     u_window.bank_q[26]$_DFF_P_/D                              9692.06    not timed
bank_align setup    u_window.line_top[49]$_DFF_P_/D                            9658.31    9615.89 *      -42.42
line_to_lane setup  g_lane[3].u_lane.diff_left[7]$_DFF_P_/D                    9636.80    9636.81        0.01
bank_input hold     u_window.u_bank_3.u_macro/wd_in[97]                        18.65      not timed
==================  =========================================================  =========  =============  ===============
