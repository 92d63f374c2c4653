r19: release 1.2
================

The release run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release`` in a clean clone of commit
db2dbe7 with an empty build folder. The flow rebuilt the layout of r18 from synthesis to GDS (the final DEF and
netlist equal r18's, line for line), ``make views`` wrote every view and the spare listing, the sign-off command ran
with its release bars and compared its figures with the record of r18, and the project's checks followed. It took
about 67 minutes.

The report's summary::

  PASS  rebuilt      4 of 4 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        39 of 39 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       19 of 19 items passed
  figures: bench_tile_cycles=2050 bench_job_tile_cycles=2232 bench_job_start_ns=1338 bench_job_end_ns=1.2348e+05
  synth_cells=66258 die_area_um2=42852 core_area_um2=40938 cell_area_um2=12041 wire_length_um=5.3605e+05
  power_mw=69.298 period_ns=0.842 setup_slack_ns=0.028985 hold_slack_ns=0.01288 timed_endpoints=60250 exceptions=9
  excepted_endpoints=4300 max_delays_ns=12.526
  SIGNOFF PASS schorl_ofe: 30 passed; not applicable: frozen, antenna, levels, faults

The goals include the power goal of release 1.1 (``power_mw`` at most 78.8). The project's checks of the routed
design passed in the same run: ten floorplan checks (utilization 56.6%, SLVT 8.4%, register-file fence 1,346 um2 or
3.3% of the core, 150 flops with a tied clock off the chains), the clock report (macro clock pins from 6.0 ps before
to 4.8 ps after the mean register arrival at SS, port registers within 16.2 ps and 12.4 ps), 16 of 16 chains shifted
on the routed netlist, 21 of 21 control outputs known after reset, nine window fill runs, five view checks (least
port setup margin 78.8 ps at ``m_axi_wready``, least hold margin 27.3 ps at ``s_axil_wdata[6]``), the port-to-macro
check, the spare check (75 groups, every functional cell within 20 um), the cell census with the decoupling
estimate, and the comparison of the flow's routed timing with sign-off's (``runs/r19_timing_compare.rst``: worst
setup and hold within 0.46 ps and 0.01 ps at every mode and corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16)
     - Release 1.2 (r19)
   * - Power on the workload
     - 69.5 mW
     - 69.3 mW
   * - Setup slack, all modes and corners
     - +27.9 ps
     - +29.0 ps
   * - Hold slack, all modes and corners
     - +11.5 ps
     - +12.9 ps
   * - Macro clock pins against the mean register arrival, SS
     - -1.8 ps to +21.0 ps (r17's extraction)
     - -6.0 ps to +4.8 ps
   * - Port skew at SS, sign-off, ``clk`` and ``cfg_clk``
     - 13.6 ps and 14.0 ps
     - 16.1 ps and 12.4 ps
   * - Static IR drop, VDD and VSS
     - 1.12% and 1.43%
     - 1.47% and 1.83%
   * - Cells routed
     - 78,175
     - 78,873 functional and 1,200 spare
   * - Decoupling and filler cells
     - none and 521,333 fillers
     - 64,183 and 42,161
   * - Hold buffers inserted by the ECO
     - 1,838
     - 1,894
   * - Coverage, lines and branches
     - 99.4% and 97.6%
     - 99.4% and 97.6%
   * - Mutants caught
     - 27 of 30 and 15 of 20
     - 27 of 30 and 15 of 20
