r09: denser supply grid, reset assertion through two flops, clock-pin skew
==========================================================================

This run rebuilt the block from commit 547565f with ``make signoff`` (synthesis
to GDS, the whole sign-off in ``func`` and ``shift`` at SS, TT and FF, then the
project's floorplan checks, clock report, scan shift simulation on the routed
netlist and four-state reset simulation). It followed r08 with three changes:

- the supply grid (commit 48027ae), for the IR drop and DRC misses of r08;
- two plain flops between each reset synchronizer and the domain's
  synchronous resets (commit 3a16b35), so that reset assertion is timed;
- 30 ps of pin-to-pin skew between ``clk`` and ``cfg_clk`` added to the
  uncertainty of every path between them (commit 35947b3).

Supply grid
-----------

r08 dropped 8.9% on VDD with a median of 3.2%. M8 lay over M6 with no M7
strap between them, so four M6 straps in five were fed only through the
0.12 um M5 straps, over up to 13.5 um. The grid now has M7 straps that cross
every M6 strap, a 2.0 um M8 and M9 mesh every 13.5 um, and its own M5 straps
every 1.35 um over the output queue's register file, the macro with the
highest current (8.5 mW at sign-off's power) on 8.4 um of width. A probe that
rebuilt only the grid on r08's routed database and ran sign-off's drop script
on it read 3.46% on VDD before the register file's straps and 2.39% after.

================= ========== ==========
Drop (limit 3%)   r08        r09
================= ========== ==========
VDD               8.92%      2.40%
VSS               3.61%      1.81%
================= ========== ==========

The worst point is still the output queue's supply pin (219.1, 19.1). The
M6 to M7 vias now use a cut pitch of {0.34 0.08} and no via joins M6 to M8
directly, and DRC found no V6 spacing or M7 width marker, against 7,600 and
12 in r08.

Reset assertion
---------------

The register paths from the second delay flop are timed like any other.
Read on the routed database at SS with the view's parasitics::

  u_rst_sync_core.delayed[1] -> u_seq.st_clamp_count[15]/D   setup slack 141.8 ps
  u_rst_sync_core.delayed[1] -> u_seq.st_busy/SI              hold slack   59.2 ps
  u_rst_sync_cfg.delayed[1]  -> s_axil_arready                setup slack 460.4 ps

The crossing check now passes on the routed layout, which confirms the kept
bypass cells of commit 3bc8f63 as well.

Results
-------

=============================== ========== ==========
Figure                          r08        r09
=============================== ========== ==========
Setup slack, all modes/corners  69 ps      25 ps
Hold slack, all modes/corners   7 ps       9 ps
Power on the workload           93.5 mW    91.6 mW
Cell area                       12,170 um2 11,857 um2
Cells routed, SLVT share        77,994,    79,031,
                                15.9%      10.0%
Utilization after routing       56.2%      56.1%
Port registers from the mean    29.0 ps    15.9 ps
(clk, SS)
Tile time (workload)            2,375      2,374
=============================== ========== ==========

The worst setup path is inside a lane (``weight_x`` to ``warped``), so the
added uncertainty between the clocks did not set it; the worst hold path at
FF is a lane's column shift. The mean insertion delays of ``clk`` and
``cfg_clk`` are 6.5 ps apart at SS and 8.5 ps at FF.

Sign-off ended in ``SIGNOFF FAIL`` with 24 checks passed::

  FAIL  crossings    5 of 6 items passed
        fail pending/reset/rst_n: nothing fails under the pending row schorl_ofe:crossings:reset/rst_n: remove the row
  FAIL  ir           2 of 4 items passed
        fail pending/drop/VDD: nothing fails under the pending row schorl_ofe:ir:drop/VDD: remove the row
  FAIL  drc          3 of 5 items passed
        fail pending/rule/V6.S.1-2-3: nothing fails under the pending row schorl_ofe:drc:rule/V6.S.1-2-3: remove the row
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

crossings, ir and drc failed only because their pending rows no longer
matched a miss, and the rows are removed. The mutant score is the one open
item, with the same five survivors as r08, listed in ``signoff/pending``.
The project's checks all passed: ten floorplan checks, the clock report, 16 of
16 scan chains on the routed netlist, and 21 of 21 control outputs known after
reset.

Not run here: the window fill check, which joined CI after this run's commit.
