r24 to r27: the compact derivative's floorplans and first sign-off
==================================================================

The compact derivative places release 1.3's RTL in a 230.85 x 153.90 um die (the derivative's description gives the
plan). Four floorplans were placed. The fourth was routed and signed off, and two of the project's checks of that
layout failed.

Floorplans at placement
-----------------------

Run r24 kept the block's arrangement in the compact die, with the keep-out's placement blockage on the keep-out
alone. It placed at +16.5 ps of setup at SS, with 33 gcell edges over the global router's reduced capacity, but the
floorplan check failed: 16 cells lay up to 5 um inside the keep-out after global placement, which spreads cells a few
microns into a blockage in the denser core.

Run r25 widened the placement blockage 6 um to the west and south of the keep-out and kept the rows under that
margin. It placed at +17.6 ps with 133 edges over the reduced capacity (all within the raw capacity), and the
floorplan check passed. The clock stage then stopped in detailed placement's check::

  [WARNING DPL-0004] Placed in rows check failed (100).
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The 100 cells were the taps and row-end cells of the rows under the margin. The review of the plan found the same
rows unfillable (row R45). Runs r24 and r25 ran on another machine at 8 threads, and their logs were not kept.

Run r26 tried a fence as tall as the south band allows (28.3 x 47.6 um instead of 36.7 x 36.7 um), to give the 1,127
nets that leave the fence eastward a longer edge (row R46). It stopped at placement, because a cell lay 19.07 um
from its nearest spare group, over the 19 um bound that placement holds.

Run r27 cut the rows under the whole blockage, keep-out and margin. At 4 threads it placed at +19.1 ps of setup and
+18.7 ps of hold at SS, with 56 edges over the reduced capacity, and went on.

=============================== ========== ========== ========== ==========
Figure                          r24        r25        r26        r27
=============================== ========== ========== ========== ==========
Placed setup at SS              +16.5 ps   +17.6 ps   none       +19.1 ps
Edges over the reduced capacity 33         133        none       56
Floorplan check                 fail       pass       none       pass
Stopped at                      placement  clock      placement  signed off
=============================== ========== ========== ========== ==========

Routing
-------

At global route before repair, r27 had setup +8.0 ps and hold -5.2 ps at FF with 115 edges over the reduced
capacity, all with free tracks and none over the raw capacity. After repair it had +21.8 ps and +8.4 ps. Detailed
routing ended with 0 violations in seven passes, and the flow's routed timing after its hold ECO was setup +28.9 ps and
hold +12.5 ps at FF, with 537,718 um of wire.

Sign-off
--------

``make compact-signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` ran the whole sign-off of
``signoff/schorl_ofe_compact.toml`` and the project's checks. It took about 50 minutes::

  PASS  faults       8 of 8 items passed, 399 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS schorl_ofe_compact: 30 passed; not applicable: frozen, antenna, levels, record

Two of the project's checks failed. The clock report found two macro clock pins outside the 10 ps window at SS::

  FAIL: u_window.u_bank_0.u_macro/clk arrives +10.1 ps from the mean of clk at slow, over 10 ps
  FAIL: u_vote.u_outq_mem.u_macro/rclk arrives +13.6 ps from the mean of clk at slow, over 10 ps

The spare check failed because it looked for a placement blockage equal to the keep-out, and the derivative's blockage
reaches 6 um beyond it::

  no placement blockage covers the 20 um keep-out (210.850, 133.900, 230.850, 153.900)

The window fill check, scan shift simulation (16 of 16 chains), reset simulation, view check, port-to-macro check,
floorplan check and the equivalence proof passed.

Cause and fix
-------------

The routed tap step had moved the output queue's read gate from ``clknet_leaf_36_clk`` (-6.6 ps, inside its 6 ps
tolerance by the step's rule only because the rule acts beyond 6 ps) to ``clknet_leaf_32_clk``, predicted at
-1.9 ps. Timed on the re-extracted layout, the pin arrived at +13.8 ps: the step predicts a tap's wire from its length
to the driver, and the new tap's wire came out 15.7 ps slower. Bank 0's pin was at +9.9 ps after the tap step, with no
leaf nearer the mean, and the flow's hold ECO moved it to +10.1 ps.

Both gates are ``ICGx4_ASAP7_75t_L``. Swapped to the same size in SLVT on the routed layout, bank 0's pin moved to
-1.7 ps and the read pin to +3.2 ps, with the footprint, pins and wires unchanged. The flow's ECO stage now does this
for any macro clock pin beyond the window less a 2 ps guard (``macro_clock_guard``): it tries each threshold flavor
of the pin's gate and keeps the one that brings the pin nearest the mean. In the block no pin is beyond 8 ps, so the
block's layout does not change. The spare check now accepts a placement blockage that covers the keep-out, and its
list of broken cases gained a blockage that stops 1 um short of the die's east edge.
