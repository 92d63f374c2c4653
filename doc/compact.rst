Compact derivative
==================

The compact derivative is release 1.3's block in a smaller die, for a cost-down SoC whose vision cluster has a
smaller slot. It carries release 1.3's function unchanged: the same RTL (the frozen sources with the ID register's
patch, so ``ID`` reads 0x00FE0103), the same testbench, constraints, flow and scripts. What differs is the layout:
the outline, the macro places that follow from it, the keep-out's position, the supply points, the spare groups and
the decoupling cells in the rows left free. Those settings are in ``compact/settings.tcl``, which the flow reads after
the block's own settings, and the design file is ``compact/design.json``. Release 1.3's layout is a fix in the metal
layers on release 1.2's placement; the derivative is placed and routed afresh from the same RTL.

The derivative's limits are the block's, with the die at most 35,600 um2 (65% starting utilization, where the block
has 54%) and the workload power at most 78.8 mW.

Outline
-------

Starting utilization counts the cells of the scan netlist (each flop at the size of its scan twin) and the nine
macros over the core area. The scan netlist of release 1.3 has 10,713 um2 of cells and the macros take 11,118 um2,
so 21,831 um2 at 65% needs a core of 33,590 um2.

.. list-table::
   :header-rows: 1

   * - Item
     - Block (release 1.3)
     - Compact derivative
   * - Die
     - 253.53 x 169.02 um, 42,852 um2
     - 230.85 x 153.90 um, 35,528 um2
   * - Rows by sites
     - 626 by 4,695
     - 570 by 4,275
   * - Core
     - (2.484, 2.16) to (251.046, 166.86) um, 40,938 um2
     - (2.484, 2.16) to (228.366, 151.74) um, 33,787 um2
   * - Starting utilization
     - 53.3% (target 54%)
     - 64.6% (target 65%)
   * - Keep-out
     - (233.53, 149.02) to (253.53, 169.02) um
     - (210.85, 133.90) to (230.85, 153.90) um

The die is exactly 1.5:1 on the row and site grid, and the core keeps the block's margins of 46 sites at the sides
and 8 rows at the top and bottom. The next larger 1.5:1 die on the grid (572 rows by 4,290 sites,
231.66 x 154.44 um) is 35,777 um2, above the limit, so no other die fits.

Macro arrangement
-----------------

The macros keep the block's arrangement, because it follows the data flow and still fits the smaller core:

* North band, west to east: the reference memory, a 22 um channel for the template unit, the two template buffers
  stacked with their pins facing that channel, then the two target bank pairs. Each pair is mirrored about a 12 um
  channel that holds its read registers and line aligner, and the banks' 512 read bits fan out south from those
  channels into the lanes below.
* Under the target banks: the warp address logic, the lanes and the reduction.
* Middle east: the register-file fence, between the warp address logic to its west and the solver to its east, and
  north-west of the patch memory.
* South-east: the patch memory on the core's corner and the output queue 10 um west of it.
* West strip: the configuration unit and the sequencer, beside the AXI4-Lite pins.

The north band is 182.9 um wide, the same as in the block, and ends 25.5 um short of the keep-out, where the block
had 48.2 um. The band keeps its 84 um height, so the logic under it loses 15 um of height (65.6 um against 80.7 um)
and the east strip beside the keep-out loses 23 um of width.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower left (um)
     - Orientation
   * - Reference memory (``u_template.u_ref_mem``)
     - (2.484, 67.728)
     - MY, pins east
   * - Template buffer 0 (``u_template.u_tmpl_mem_0``)
     - (41.204, 104.928)
     - R0, pins west
   * - Template buffer 1 (``u_template.u_tmpl_mem_1``)
     - (41.204, 48.096)
     - R0, pins west
   * - Target banks 0 to 3 (``u_window.u_bank_N``)
     - (84.454, 113.174, 139.894, 168.614; 67.728)
     - MY, R0, MY, R0
   * - Output queue (``u_vote.u_outq_mem``)
     - (193.272, 2.16)
     - R0, pins west
   * - Patch memory (``u_sched.u_patch_mem``)
     - (211.646, 2.16)
     - R0, pins west

Channels
~~~~~~~~

Every macro blocks M1 to M4 and leaves M5 to M7 free, so a net leaves a channel either through its south mouth on
the vertical layers (M3 at 36 nm, M5 at 48 nm, M7 at 64 nm, less the M5 and M7 straps) or over a neighbouring macro
on M5 to M7. With the global router's 30% reduction, a channel's mouth offers 42.75 vertical tracks a micron, so a
12 um channel offers 513, and 902 with M5 and M7 over the nearer half of each neighbouring bank. The widths are set
so that every channel's nets fit within the tracks of its mouth and over its neighbours with a fifth to spare. A
channel that carried all its nets through its mouth alone would need 14.5 um between the first bank pair and 25 um
for the template unit, and the 10 um those would take from the band come out of the east strip, which is the most
crowded part of the core (review row R46). The report below counts, in the placed design of run r27, the nets that
have a terminal in each channel (a cell placed there or a pin of a macro that faces it) and one outside
(``scripts/channel_demand.py``).

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Pins facing it
     - Nets leaving
     - Mouth tracks
     - With M5 and M7 over the macros
   * - Reference memory to templates
     - 22
     - 1,309
     - 1,064
     - 940 (113%)
     - 1,329 (80%)
   * - Templates to bank 0
     - 10
     - 0
     - 240
     - 427 (56%)
     - 816 (29%)
   * - Bank pair 0 and 1
     - 12
     - 534
     - 618
     - 513 (121%)
     - 902 (69%)
   * - Bank 1 to bank 2
     - 10
     - 0
     - 304
     - 427 (71%)
     - 816 (37%)
   * - Bank pair 2 and 3
     - 12
     - 534
     - 485
     - 513 (95%)
     - 902 (54%)

The global router confirmed the widths: its estimate at placement and its routes before detailed routing had no
gcell edge over its raw capacity in any channel, and the edges over the reduced capacity lay at the fence's east
edge and at the template channel's face.

Pins
~~~~

The pins keep the block's edges: the AXI4 port on the south edge, with reads in the west half and writes in the east
half and ``clk`` and ``cfg_clk`` at the middle (x = 114.44 and 116.41 um), the AXI4-Lite port, ``irq``, the resets and
the test controls on the west edge below the north band, and the scan data pins on the north edge between the banks
and the keep-out. The derivative's integration notes give every pin's place.

Keep-out
~~~~~~~~

The 20 x 20 um keep-out for the SoC's monitor sits in the north-east corner, and M1 to M4 are blocked there. In the
smaller core, global placement spreads cells a few microns into a placement blockage, and in the first placement
(run r24) 16 cells lay up to 5 um inside the keep-out before legalization. The placement blockage and the row cut
therefore reach 6 um beyond the keep-out to the west and south (``keepout_place_margin``), which costs 248 um2 of
rows. The rows are cut under the whole blockage, so that no tap or row-end cell lies under it and no row is left
that filling cannot reach (review row R45).

Register-file fence
~~~~~~~~~~~~~~~~~~~

The fence holds the 1,536 storage flops of the patch register file in 1,346 um2, (148.662, 28.08) to
(185.328, 64.80) um, 4.0% of the smaller core against a limit of 10%. It sits under banks 2 and 3, with the warp
address logic to its west, the solver to its east and the patch memory to its south-east. A taller fence, which would
give the nets that leave it eastward a longer edge, was placed in run r26 and lost the spare reach (review row R46).

Power grid and supply points
----------------------------

The grid keeps the block's layers, widths and pitches (M5 and M6 every 5.4 um, M7 to M9 every 13.5 um) and the
register file's own M5 straps. The M9 straps then lie at x = 7.484 + 13.5k um for VSS and 14.234 + 13.5k um for VDD.

The SoC's bumps stay on a 54 um grid for each rail, one on every fourth M9 strap of its net. The core is 226 um wide,
which holds five columns of one rail and four of the other. VSS, the rail with the larger drop in the block, takes
five, at x = 7.484, 61.484, 115.484, 169.484 and 223.484 um. The VDD columns are placed at x = 27.734, 81.734, 135.734
and 189.734 um, so that they lie between the VSS columns as in the block and leave 25.3 um and 38.6 um to the core's
west and east edges. The three rows are centred on the die at y = 23, 77 and 131 um. Each bump feeds five points along
its strap (at -8, -4, 0, 4 and 8 um from the row) under an assumed 16 um pad, so VDD has 60 points and VSS 75. The block
had 15 bumps a rail.

The same power in 17% less core area raises the power density by 21%. The VDD rail also loses one column of bumps,
and its M7 to M9 straps end 11.6 um from the core's east edge, so its drop was expected to rise more than the VSS
drop, most in the east. If VDD had read over 2.5%, the VDD columns would have moved one strap east (review row R48).

Spare cells and decoupling
--------------------------

The spare groups are placed by the block's rule at placement: a group on every point of a 25 um grid that has room,
one more in each window where the cells take over 55% of the free sites, and one wherever a cell would be more than
19 um from a whole group. In run r27 that gave 68 groups with the farthest cell 18.6 um from a group. The rows that
nothing else needs are filled with decoupling cells after routing, widest first.

The block's decoupling cells took 94% of its free row sites. The compact rows hold about 19,460 um2, so after routing
about 7,500 um2 of them stay free, and about 6,900 um2 of decoupling cells were expected, half of the block's
(review row R44).

Floorplans tried
----------------

Each floorplan was judged at placement, and only the last went on to routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Result
   * - r24
     - The block's arrangement in the compact die, the keep-out's blockage on the keep-out alone
     - Placed setup +16.5 ps at SS, 33 gcell edges over the reduced capacity. The floorplan check failed: 16 cells
       lay inside the keep-out before legalization.
   * - r25
     - r24 with the placement blockage 6 um beyond the keep-out, the rows kept under it
     - Placed setup +17.6 ps, 133 edges over the reduced capacity, all within the raw capacity. The clock stage's
       detailed placement stopped (DPL-0033): 100 tap and row-end cells lay under the blockage.
   * - r26
     - r27 with a fence of 28.3 x 47.6 um, as tall as the south band allows
     - Stopped at placement: a cell 19.07 um from its nearest spare group, over the 19 um bound.
   * - r27
     - r25 with the rows cut under the whole blockage
     - Placed setup +19.1 ps, hold +18.7 ps, 56 edges over the reduced capacity (all within the raw capacity), routed
       and signed off.

Runs r24 and r25 ran on another machine at 8 threads and their logs were not kept; r26 and r27 ran at 4 threads,
as the derivative's build and CI do.

Placed figures
--------------

Run r27, before detailed routing, with scan flops, clock gates, 5% OCV and the flow's uncertainty in:

.. list-table::
   :header-rows: 1

   * - Figure
     - Block (release 1.2's layout, which release 1.3 keeps)
     - Compact derivative (r27)
   * - Placed setup at SS (limit -42 ps)
     - +19.5 ps, TNS 0
     - +19.1 ps, TNS 0
   * - Placed hold at SS
     - +17.1 ps
     - +18.7 ps
   * - Global-route estimate at placement
     - 11 edges over the reduced capacity
     - 56 edges over the reduced capacity, 0 over the raw capacity
   * - Utilization at placement
     - 54.5%
     - 66.0%
   * - After the clock trees
     - setup +21.2 ps, hold +9.8 ps at FF
     - setup +18.3 ps, hold +10.0 ps at FF
   * - Global route before detailed routing
     - 0 overflow (60 edges over the reduced capacity, all with free tracks)
     - 0 overflow (115 edges over the reduced capacity, all with free tracks); after repair setup +21.8 ps, hold
       +8.4 ps at FF

Detailed routing ended with 0 violations, and the flow's routed timing after its hold ECO was setup +28.9 ps and hold
+12.5 ps at FF.

Routed layout
-------------

Run r28 (``runs/r28_compact_record.rst``) rebuilt run r27's layout with the finish stage's macro clock fix, and its
placement, clock trees and routes equal r27's. Its routed figures against the expectations above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
     - Run r28
   * - Utilization after routing (ceiling 70%)
     - about 68.5%
     - 68.7%
   * - Decoupling cells
     - about 6,900 um2
     - 6,310 um2, about 96 pF at TT (estimate)
   * - Static IR drop, VDD and VSS (limit 3%)
     - VDD to rise more than VSS
     - 1.86% and 1.69% (release 1.3: 1.47% and 1.83%)
   * - Spare reach (about 20 um)
     - 18.6 um at placement
     - 68 groups, farthest cell 18.5 um

The README gives the sign-off figures beside release 1.3's, and the derivative's integration notes what the SoC takes
differently.

Building and signing off
------------------------

``make compact`` builds the derivative to GDS in ``build/compact`` (about 15 minutes at 4 threads), and
``make compact-views`` writes its views to ``build/compact/views``. ``make compact-release-views`` copies the LEF,
the Liberty views and the spare listing into ``views/compact``. ``make compact-signoff`` runs the whole sign-off of
``signoff/schorl_ofe_compact.toml`` and the project's checks of the routed derivative. Release 1.3's layout is
built by ``make final`` and signed off by ``make signoff``, as before.
