r28: the compact derivative's record run
=========================================

Run r28 rebuilt the compact derivative with the finish stage's macro clock fix (``runs/r24_r27_compact.rst``) and
recorded its sign-off figures. ``make compact-release-views THREADS=4`` rebuilt the layout (the DEFs of placement,
clock trees, routing, the routed tap step and the ECO equalled r27's by their SHA-256, so only the finish stage's two
gate swaps differ), and ``make compact-signoff THREADS=4 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` ran the whole sign-off of ``signoff/schorl_ofe_compact.toml`` and the project's checks in 52
minutes. The flow was that of commit 1e6671f.

The finish stage moved two clock gates to SLVT::

  u_window.u_bank_0.u_macro/clk at +10.1 ps from the mean of 256.8 ps: gate u_window.u_bank_0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL, now -1.7 ps
  u_vote.u_outq_mem.u_macro/rclk at +13.6 ps from the mean of 256.8 ps: gate u_vote.u_outq_mem.u_read_gate.u_icg ICGx4_ASAP7_75t_L to ICGx4_ASAP7_75t_SL, now +3.2 ps

The report's summary::

  PASS  rebuilt      4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        39 of 39 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       8 of 8 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_tile_cycles=2050 bench_job_tile_cycles=2232 synth_cells=66080 die_area_um2=35528 core_area_um2=33787
  cell_area_um2=12087 wire_length_um=5.3772e+05 power_mw=69.775 setup_slack_ns=0.033962 hold_slack_ns=0.012124
  SIGNOFF PASS schorl_ofe_compact: 30 passed; not applicable: frozen, antenna, levels, record

The project's checks passed in the same run: ten floorplan checks on the routed layout (utilization 68.7%, SLVT 17.0%,
register-file fence 1,346 um2 or 4.0% of the core, the keep-out and the 35,600 um2 die limit), the clock report (port
registers within 9.0 ps of the mean for ``clk`` and 5.1 ps for ``cfg_clk`` at SS, macro clock pins from 7.6 ps
before to 3.2 ps after the mean), 16 of 16 chains shifted on the routed netlist, 21 of 21 control outputs known after
reset, ten window fill runs, five view checks, the port-to-macro check, the spare check (68 groups, farthest cell
18.5 um), the cell census and the comparison of the flow's routed timing with sign-off's (``runs/r28_timing_compare.rst``:
within 0.31 ps at every mode and corner). The equivalence checker proved the placed netlist equal to the RTL.

=================================== ====================== ======================
Figure                              r27                    r28
=================================== ====================== ======================
Sign-off                            SIGNOFF PASS           SIGNOFF PASS
Setup, hold                         +34.0 ps, +12.1 ps     +34.0 ps, +12.1 ps
Power on the workload               69.77 mW               69.78 mW
IR drop VDD, VSS                    1.86%, 1.69%           1.86%, 1.69%
Macro clock pins from the mean, SS  -7.6 to +13.6 ps       -7.6 to +3.2 ps
Clock report                        2 misses               pass
Spare check                         1 miss                 pass
=================================== ====================== ======================

Worst paths
-----------

Setup at SS in functional mode is bound by the solver's multiply from the patch register file
(``u_sched.hessian_m12[0]`` to ``u_solver.part_lo[27]``, +34.0 ps), which runs from the fence to the solver in the
east strip. At TT and FF the worst setup paths are port paths (``m_axi_wready`` into the write skid buffer's gate,
+213.7 ps at TT). Hold is bound at FF by the scan path between the register file's entries
(``g_entry[13].hessian_reg[25]`` to ``g_entry[14].hessian_reg[25]/SI``, +12.1 ps), and at SS by a lane's residual
register (+32.6 ps). In shift mode the hold paths are the same and setup has over 6.5 ns.

Static IR drop
--------------

The worst VDD node is the root clock buffer ``clkbuf_0__016083_`` (``BUFx16f``, 29.2 uW) at (81.70, 100.71) um, on
the last sites of a row at the east side of the channel between the template buffers and bank 0, 13.0 mV (1.86%).
The worst VSS node is the root clock buffer ``clkbuf_0__016087_`` (``BUFx16f``, 28.4 uW) at the west end of a row in
the same channel at (77.17, 72.90) um, 11.8 mV (1.69%). Both are the case that run r20 traced in release 1.2: a
strong buffer at a row's end, far along its rail from the via stacks. The standard cells draw 27.6 mW of the
instances' power in a core 17% smaller than the block's. In 20 x 20 um bins, with the macros' own power left out,
they draw at most 0.84 mW (x = 60 to 80 um, y = 20 to 40 um), 0.80 mW between the reference and template memories
(x = 20 to 40 um, y = 120 to 140 um) and 0.56 to 0.81 mW under the lanes (x = 80 to 140 um, y = 40 to 80 um), where
the logic under the banks has 65.6 um of height instead of the block's 80.7 um. The worst nodes are not in the
densest bins (0.21 mW in the VDD node's bin and 0.27 mW in the VSS node's). ``make power-density LAYOUT=build/compact
POWER_OUT=build/signoff/compact`` sums the bins from sign-off's power per instance and the routed DEF. The figures
first recorded here (14.9 mW, at most 0.57 mW, 0.44 to 0.46 mW under the lanes) left out the 14,583 registers, 69
clock gates and 32 tie cells, whose DEF names carry escapes that sign-off's report leaves out.

Not run
-------

No dynamic drop was analysed, and the decoupling estimate (95.7 pF and 0.33 uW at TT, 6,310 um2 of decoupling cells)
comes from the kit's transistor netlists, as for the block.

SLVT share
----------

The derivative's SLVT share (17.0% against 8.4% in release 1.3) was traced through the stages of both builds. SLVT
cells (``_SL`` masters, without fill, decap and tap cells, as the floorplan check counts them) were counted in each
stage's netlist in ``build/compact`` and in the block's ``build/flow``, whose final netlist has the same cells and
flavors as release 1.3's ``build/eco/final.v``. Each final SLVT cell was assigned to the stage from which it stayed
SLVT. The slack through it at SS in functional mode, and the unit of its worst path's endpoint, were read in a timing
session of the router on the routed database with parasitics extracted as sign-off extracts them (worst setup slack
within 0.1 ps of sign-off's in both layouts). These counts and the timing session were run by hand and are not part of
the flow.

Placement and the clock-tree stage chose about as many SLVT cells in both builds. The difference is the routing
stage's setup repair on the global routes. At +8.0 ps of setup slack at SS, above the stage's 5 ps margin, it resized
10,925 cells, 7,999 of them to another flavor, and the slack rose to +18.4 ps. 6,826 cells became SLVT there and
stayed so, 5,652 from LVT and 1,174 from RVT, and 6,516 of them carry synthesis names (1,326 full adders, 689
``INVx1``). The block entered the same step at +13.3 ps, and it changed one cell. Three more cells became SLVT in the
ECO and finish stages, two of them the finish stage's clock gates. Most of the derivative's SLVT cells now lie on
paths with over 100 ps of slack at SS (the median through the routing stage's cells is 153 ps). Of the 2,132 that do
not, 1,293 serve the solver, whose multiply from the patch register file bounds setup.

Sign-off's power report gives leakage at TT only. There the SLVT cells leak 147.8 uW of the standard cells' 170.2 uW
(the macros leak 1,160 uW). At the flavor that each had before, taken as the report's mean leakage of that master,
they would leak about 12 uW, so SLVT adds about 136 uW at TT, 62 uW of it from the routing stage's cells, or 0.2% of
the power on the workload. The report gives no SS figure and no factor between the corners, so the leakage at SS was
not available, and the block's sign-off output is no longer kept, so its leakage was not read. The share is within the
specification's 25%, and nothing was changed.

============================================ ===================== =========================
Figure                                       Release 1.3           Derivative
============================================ ===================== =========================
SLVT cells after placement                   6,134 (8.5%)          6,248 (8.8%)
SLVT cells after the clock trees             6,733 (8.9%)          6,981 (9.3%)
SLVT cells after routing                     6,730 (8.6%)          13,483 (17.4%)
SLVT cells in the final netlist              6,729 (8.4%), 794 um2 13,486 (17.0%), 1,761 um2
Made SLVT at placement, clock trees, routing 4,850, 1,879, 0       5,015, 1,642, 6,826
Inserted as new SLVT cells                   1,015                 874
Full adders in SLVT                          166 of 3,490          1,605 of 3,600
On paths within 100 ps at SS                 4,215                 2,132
Worst path in the lanes, template, solver    1,412, 1,192, 1,184   3,928, 2,742, 2,308
Worst path in the vote, fetch, other units   974, 781, 1,186       1,994, 1,002, 1,512
SLVT leakage at TT                           not available         147.8 uW
============================================ ===================== =========================
