r16: release 1.1
================

The release run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release`` in a clean clone of commit
3bf82cc with an empty build folder. The flow rebuilt the layout of r15 from synthesis to GDS (placed setup WNS
+19.5 ps, and after the ECO +18.3 ps setup and +10.7 ps hold in the flow's own report, as in r15), ``make views``
wrote every view, the sign-off command ran with its release bars and compared its figures with the record of r15,
and the project's checks followed. It took about 47 minutes.

The report's summary::

  PASS  rebuilt      3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  slack        39 of 39 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       19 of 19 items passed
  figures: bench_tile_cycles=2050 bench_job_tile_cycles=2232 synth_cells=66258 die_area_um2=42852
  core_area_um2=40938 cell_area_um2=11839 power_mw=69.521 setup_slack_ns=0.027871 hold_slack_ns=0.01148
  SIGNOFF PASS schorl_ofe: 30 passed; not applicable: frozen, antenna, levels, faults

The goals include the power goal of release 1.1 (``power_mw`` at most 78.8). The project's checks of the routed
design passed in the same run: ten floorplan checks, the clock report (port registers within 13.5 ps of the mean
clock arrival at SS by its own count, 13.6 ps for ``clk`` and 14.0 ps for ``cfg_clk`` by sign-off's), 16 of 16 chains
shifted on the routed netlist, 21 of 21 control outputs known after reset, nine window fill runs, five view checks
(least port setup margin 113.2 ps at ``m_axi_wready``, least hold margin 27.3 ps at ``s_axil_wdata[7]``) and the
port-to-macro check (227 input bits and 312 output bits, no path without a register).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r13)
     - Release 1.1 (r16)
   * - Power on the workload
     - 92.7 mW
     - 69.5 mW
   * - Setup slack, all modes and corners
     - +25.8 ps
     - +27.9 ps
   * - Hold slack, all modes and corners
     - +9.1 ps
     - +11.5 ps
   * - Static IR drop, worst rail
     - 2.45%
     - 1.43%
   * - Port skew at SS, sign-off
     - 13.6 ps
     - 14.0 ps
   * - Cells synthesized and routed
     - 70,384 and 80,551
     - 66,258 and 78,175
   * - Coverage, lines and branches
     - 99.4%, 97.6%
     - 99.4%, 97.6%
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 27 of 30 (one more proved equivalent), 15 of 20
   * - Tile time, sustained
     - 2,050 cycles
     - 2,050 cycles

Notes that the report gives on what it left out or estimated:

- paths that touch the SRAM macros, their power and the IR drop are estimates, because the macros' views are typical
  only;
- the DRC deck ran on 89 of the die's 442 windows, and 53,578 markers lie in 14 rules that stock blocks break too;
- the RTL comparison rests on 20,000 random cycles for 983 of 45,894 compare points (the lanes' column registers);
- the crossings check took ``rst_n`` and ``test_mode`` as listed, without verifying them.

The mutant survivors are those of release 1.0, with the reasons given in ``runs/r15_clock_gating.rst``.
