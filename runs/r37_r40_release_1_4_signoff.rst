Runs r37 to r40: release 1.4 signed off
=======================================

Runs r35 and r36 left release 1.4 without a whole ``SIGNOFF PASS`` read for both layouts (the record of runs r35 and
r36). On a new machine, with an empty build folder, both layouts were built again at commit c1e16df and signed off
whole: first the record runs r37 and r38 in the working tree, then the release runs r39 and r40 in a clean clone.

Record runs r37 and r38
-----------------------

``make r14-src`` first, then ``make r14-signoff THREADS=4 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record`` (r37, block) and,
a minute later, ``make r14-compact-signoff`` with the same settings (r38, compact derivative), side by side. Each
built release 1.3's layout of its die from synthesis on the way (the frozen check's reference), and both base checks
passed. Both makes ended without an error, about 115 minutes after they started.

The flows' ECOs ended as in r35 and r36: setup +13.0 ps and hold +13.0 ps for the block, setup +17.4 ps and hold
+12.6 ps for the derivative, at the flow's corners. The 17 figures that each record run wrote to ``runs/signoff.csv``
equal those already committed, byte for byte. The layouts' SHA-256 (first 12 digits):

=========================  ==============  ==============
Layout                     final.def       final.v
=========================  ==============  ==============
release 1.4, block         6ea294a0366f    16d1a92956f2
release 1.4, compact       428abcf6adce    a808f29eb28c
=========================  ==============  ==============

The sign-off reports' summaries (``build/signoff/r14_block`` and ``build/signoff/r14_compact``)::

  r37  PASS  frozen       4 of 4 items passed
       PASS  electrical   13 of 13 items passed
       PASS  slack        39 of 39 items passed
       PASS  gatesim      24 of 24 items passed
       PASS  bench        16 of 16 items passed
       PASS  faults       19 of 19 items passed
       PASS  mutants      2 of 2 items passed
       N/A   record       17 figures were written to runs/signoff.csv, not compared
       SIGNOFF PASS schorl_ofe-r14: 31 passed; not applicable: antenna, levels, record
  r38  PASS  frozen       4 of 4 items passed
       PASS  electrical   13 of 13 items passed
       PASS  slack        39 of 39 items passed
       PASS  gatesim      24 of 24 items passed
       PASS  bench        16 of 16 items passed
       PASS  faults       19 of 19 items passed
       PASS  mutants      2 of 2 items passed
       N/A   record       17 figures were written to runs/signoff.csv, not compared
       SIGNOFF PASS schorl_ofe_compact-r14: 31 passed; not applicable: antenna, levels, record

Figures read from each run's ``report.json`` and the project's checks' logs:

==============================  ======================================  ======================================
Figure                          r37, block                              r38, compact derivative
==============================  ======================================  ======================================
setup (func, SS), hold (FF)     +20.0 ps, +12.4 ps                      +23.0 ps, +12.3 ps
power on the workload, TT       68.7 mW (estimate)                      69.1 mW (estimate)
static IR drop, VDD and VSS     1.21%, 1.49%                            1.27%, 2.12% (both at the leaf clock
                                                                        buffer ``clkbuf_leaf_6_clk``)
utilization after routing       56.6%                                   68.7%
SLVT cells                      7,319 of 80,642 (9.1%)                  8,933 of 80,859 (11.0%)
coverage, lines and branches    99.6%, 98.0%                            99.6%, 98.0%
mutants caught                  28 of 30, 16 of 20 in control logic     28 of 30, 16 of 20 in control logic
synthesized cells               66,504                                  66,504
wire length                     528,888 um                              542,365 um
clock skew at the registers,    25.8 ps; port registers within 14.8 ps  26.6 ps; port registers within 15.7 ps
SS                              of the mean (clk)                       of the mean (clk)
spare groups                    74, 1,184 cells; farthest cell 18.9 um  70, 1,120 cells; farthest cell 18.8 um
flow against sign-off, worst    setup within 4.9 ps (0.12 ps in func    setup within 6.2 ps (0.37 ps in func
slacks                          at SS), hold within 0.01 ps             at SS), hold within 0.03 ps
==============================  ======================================  ======================================

The project's checks of each routed layout passed in the same runs: equivalence of the routed netlist with the
synthesized one (replace mode with registers free, and strict with ``scan_en`` held at 0: both equivalent), the
floorplan check (10 of 10), the clock report, the scan shift simulation (16 of 16 chains), the reset simulation
(21 of 21), the window fill check (10 runs), the view check (5 of 5), the port-to-macro check, the spare check, the
cell census and the timing comparison.

The mutants that survive are the same six in both runs: bit 15 of ``CLAMP_COUNT``'s increment, an inverted clock
pin of one clock gate, and in control logic the read skid buffer's reset, the scheduler's load test and two of the
fetch unit's case matches. The release notes list them.

The global router ended each routing stage with gcell edges over their adjusted capacity (block: 92 edges by 95
tracks at first, 99 by 104 after the repairs; derivative: 390 by 433, then 367 by 409), every one with free tracks
left; the detailed router ended with no violation in both layouts. This was read, not changed.
