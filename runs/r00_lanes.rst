r00: lane count from the first cell count
=========================================

The plan of record sizes the block at 52,000 placed cells and leaves ``LANES`` at 4 or 8, to be set from the first
synthesis. The first synthesis of the whole RTL (run r01) gave 69,807 cells at eight lanes, and 68,339 after the
fixes of run r02, with placement at 72,138 (run r04).

Unit syntheses at the slow corner give the share of each part:

=============================== ============= ============
Part                            8 lanes       4 lanes
=============================== ============= ============
Iteration loop (lanes, window,  27,256        21,066
reduction, solver, scheduler)
Template unit and reciprocal    11,867        11,867
Vote and reciprocal             9,625         9,625
Fetch, AXI4, sequencer, config  17,900        17,900
=============================== ============= ============

Four lanes would bring the block to about 62,000 cells, still 19% over the plan, because the excess lies in the
template unit, the vote and the fetch unit, not in the lanes. It would also take the iteration loop from 24 to about
32 cycles, against the specification's bound of 24, and the tile time from about 2,300 to about 4,200 cycles, against
the required figure of about 2,100. ``LANES`` stays at 8, and the specification's planned size is corrected to about
72,000 placed cells. The locked ceiling of 104,000 cells is not approached.
