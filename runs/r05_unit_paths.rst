r05: worst paths by unit at ca5ee20
===================================

This run repeats r04 on the RTL of commit ca5ee20 without the setup repair, so
that the paths show what the RTL itself leaves to the cells. Placement,
electrical repair and the SLVT cells that placement chose are the same as in
r04. With the setup repair, every endpoint meets 842 ps at placement with
15.1 ps to spare and 8.7% SLVT cells.

=========== ========= ======================================= ========================================
Unit        Worst ps  Start                                   End
=========== ========= ======================================= ========================================
g_lane      -37.0     ``u_warp.tag_fy[4][2]``                 ``g_lane[3].u_lane.col_left[11]``
u_reduce    -18.6     ``u_reduce.half_y[0][0]``               ``u_reduce.row_y[23]``
u_fetch     -10.4     ``u_fetch.rs_column[1]``                ``u_fetch.sum_v[21]``
u_template  -7.6      ``u_template.s1_gx[3][4]``              ``u_template.s2_xy[3][16]``
u_vote      -4.2      ``u_vote.mul_b[1]``                     ``u_vote.prod_u[32]``
u_solver    -3.8      ``u_solver.shift_held[0]``              ``u_solver.step[0]``
u_warp      5.5       ``u_sched.issue_valid``                 ``u_warp.y_offset[13]``
u_sched     17.1      ``u_sched.slot[0][33]``                 ``u_sched.hessian_sh[1]``
u_window    34.9      ``u_warp.wx_lo[0]``                     ``u_window.u_bank_0`` address
=========== ========= ======================================= ========================================

The worst path is the vertical step of the bilinear interpolation in every
lane. The weight ``tag_fy`` leaves ``ofe_warp`` on one buffer for 36 loads and
then runs through a chain of twelve full adders, 700 ps of cells and almost
no wire::

  36   24.4   49.4   36.2  118.7 v rebuffer5335/Y (BUFx5_ASAP7_75t_SL)
   1    1.6   76.0   45.8  774.2 ^ _123072_/CON (FAx1_ASAP7_75t_R)
                                 -37.0   slack (VIOLATED)

Registering the weight in each lane, or splitting the multiply from the add,
would take the lanes out of the repair. The reduction and the template unit
follow with the same kind of adder chain. The 512-bit path from the target
banks into the lanes is not among the worst paths, and the register-file read
ports (``u_sched``) keep 17 ps. Synthesis itself still reports the solver's
``part_lo`` products as its latest path, 105 ps over by its own estimate.
