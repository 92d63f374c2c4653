r22: release 1.3
================

The release run was ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--release`` in a clean clone of commit
1a823fb with an empty build folder. The flow rebuilt release 1.2's layout from synthesis (``make base-check``: the
final DEF and netlist equal release 1.2's release run r19, by their SHA-256), applied the fix in the metal layers
(20 gates onto spares, 48 nets changed), wrote the views and the spare listing, proved the fix (the synthesized
changed RTL against the RTL, the fixed netlist against that synthesis), ran the fix's sign-off configuration
``signoff/schorl_ofe_eco.toml`` with its release bars against the record of r21, and the project's checks followed.
It took about 62 minutes.

The report's summary::

  PASS  rebuilt      4 of 4 items passed
  PASS  frozen       12 of 12 items passed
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
  figures: bench_tile_cycles=2050 bench_job_tile_cycles=2232 synth_cells=66080 cell_area_um2=12041
  wire_length_um=5.3648e+05 power_mw=69.228 setup_slack_ns=0.028985 hold_slack_ns=0.01288
  SIGNOFF PASS schorl_ofe-eco: 32 passed; not applicable: antenna, levels

The project's checks of the routed design passed in the same run: ten floorplan checks (utilization 56.6%, SLVT 8.4%, register-file
fence 1,346 um2 or 3.3% of the core, 150 flops with a tied clock off the chains), the clock report (port registers
and macro clock pins within their windows), 16 of 16 chains shifted on the fixed netlist, 21 of 21 control outputs
known after reset on the fix's RTL, ten window fill runs (``fill_stops`` among them), five view checks, the
port-to-macro check on the fixed netlist, the spare check with the fix's 20 used spares, the base check's refusal of
a changed DEF, the fix's paths (+326.7 ps of setup at SS, +46.5 ps of hold at FF), the cell census with the
decoupling estimate (220.2 pF and 0.72 uW at TT), and the comparison of the flow's routed timing with sign-off's
(worst setup and hold within 0.02 ps). The comparison of release 1.2's netlist with the fix's reference named 20
differing points, where r21's build had named 45 (the README's open items say why the count is not stable). The
fixed layout's DEF equals r21's.

The figures equal those of the record run r21 (``runs/r21_metal_fix.rst``), whose layout is the same.
