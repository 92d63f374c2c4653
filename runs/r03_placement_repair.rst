r03: SLVT and setup repair at placement
=======================================

With the reset bound fixed, 60 paths in the lanes still missed, by up to
61 ps. Each runs through one 740 ps multiplier in ``ofe_lane`` (``grad_x_q``
to ``prod_x``), so wires cannot account for it. Timing-driven placement alone,
with SLVT cells allowed, moved the worst miss from the lanes into the
reduction tree and left it at -61.9 ps. A setup repair after the electrical
repair then closed every endpoint at placement, mostly by threshold swaps::

  [INFO RSZ-0094] Found 88 endpoints with setup violations.
  [INFO RSZ-0051] Resized 20104 instances: 2151 up, 0 up match, 1431 down, 16522 VT

=========================== =========== =========== ===========
Figure                      r02b        SLVT only   SLVT, repair
=========================== =========== =========== ===========
Setup WNS at SS             -60.6 ps    -61.9 ps    16.0 ps
Setup TNS at SS             -1,253 ps   -951 ps     0.0 ps
Hold WNS at SS              16.1 ps     14.1 ps     17.9 ps
SLVT share of cells         0           5.5%        8.6%
Cells after placement       74,284      74,381      74,131
Global-route overflow       3 edges     9 edges     13 edges
=========================== =========== =========== ===========

The SLVT share stays well under the 25% cap, which the placement stage now
checks. The slack rests on estimated wires and ideal clocks. The clock tree,
routing and the fast corner are not run yet, and the lane multipliers remain
the first paths to watch when they are.
