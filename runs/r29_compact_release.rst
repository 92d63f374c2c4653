r29: the compact derivative's release run
==========================================

The release run was ``make compact-signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release`` in a clean clone of
commit 0e96c99 with an empty build folder. The flow rebuilt the derivative from synthesis, wrote its views and the
spare listing, ran ``signoff/schorl_ofe_compact.toml`` with its release bars against the record of r28, and the
project's checks followed. It took about 63 minutes. The rebuilt final DEF and netlist equal r28's by their SHA-256,
and the rebuilt Liberty views equal the committed ones byte for byte.

The report's summary::

  PASS  rebuilt      4 of 4 items passed
  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  lvs          7 of 7 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       8 of 8 items passed
  PASS  record       19 of 19 items passed
  figures: bench_tile_cycles=2050 bench_job_tile_cycles=2232 synth_cells=66080 die_area_um2=35528 core_area_um2=33787
  cell_area_um2=12087 wire_length_um=5.3772e+05 power_mw=69.775 setup_slack_ns=0.033962 hold_slack_ns=0.012124
  SIGNOFF PASS schorl_ofe_compact: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check had nothing to compare in the clone, whose folder has no locked copy beside it, so it reads not
applicable; the record run r28 compared the lock and passed it.

The project's checks of the routed design passed in the same run: ten floorplan checks (utilization 68.7%, SLVT
17.0%, register-file fence 1,346 um2 or 4.0% of the core, the keep-out and the 35,600 um2 die limit), the clock report
(port registers and macro clock pins within their windows), 16 of 16 chains shifted on the routed netlist, 21 of 21
control outputs known after reset, ten window fill runs, five view checks, the port-to-macro check, the spare check
(68 groups), the cell census with the decoupling estimate (95.7 pF and 0.33 uW at TT) and the comparison of the
flow's routed timing with sign-off's. The equivalence checker proved the placed netlist equal to the RTL.
