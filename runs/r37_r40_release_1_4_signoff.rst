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
passed. Both makes ended without an error, about 110 minutes after they started.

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

Release runs r39 and r40
------------------------

The release runs were made in one clean clone of commit c1e16df, beside the project's locked copies, with an empty
build folder and an empty ``HOME``: ``make r14-src`` first, then ``make r14-signoff THREADS=4 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` (r39, block) and, a minute later, ``make r14-compact-signoff`` with the same settings (r40,
compact derivative), side by side. Each rebuilt its layout from synthesis, and release 1.3's layout of its die on the
way. Both makes ended without an error, after 67 and 65 minutes.

Both layouts came out equal to those of r37 and r38: their final DEF and netlist have the same SHA-256 as in the table
above. Release 1.2's base check passed in the clone (``build/flow/final.def: OK``, ``final.v: OK``), and after the
runs ``sha256sum -c`` on ``eco/release_1_4/release_1_3.sha256`` and ``eco/release_1_4/compact.sha256`` passed on the
clone's builds of release 1.3's block and of the derivative. The sign-off reports' summaries::

  r39  PASS  rebuilt      4 of 4 items passed
       PASS  lock         2 of 2 items passed
       PASS  frozen       4 of 4 items passed
       PASS  faults       19 of 19 items passed
       PASS  record       19 of 19 items passed
       SIGNOFF PASS schorl_ofe-r14: 32 passed; not applicable: antenna, levels
  r40  PASS  rebuilt      4 of 4 items passed
       PASS  lock         2 of 2 items passed
       PASS  frozen       4 of 4 items passed
       PASS  faults       19 of 19 items passed
       PASS  record       19 of 19 items passed
       SIGNOFF PASS schorl_ofe_compact-r14: 32 passed; not applicable: antenna, levels

Both reports mark the run as a release run with nothing pending. Their figures equal r37's and r38's: setup +20.0 ps,
hold +12.4 ps and 68.7 mW for the block, setup +23.0 ps, hold +12.3 ps and 69.1 mW for the derivative, 66,504
synthesized cells, 99.6% of lines and 98.0% of branches covered, and 28 of 30 mutants caught in both. The project's
checks of each routed layout passed in the same runs, the same checks as in r37 and r38.

Not run: the sign-off configurations of release 1.3 and of the derivative at head, whose layouts were only rebuilt
and compared with their checksums.
