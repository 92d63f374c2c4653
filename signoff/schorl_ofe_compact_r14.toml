# Schorl-OFE sign-off of the compact derivative's release 1.4: a new run of its flow on release 1.4's RTL
include = "signoff/schorl_ofe_compact.limits.toml"
name = "schorl_ofe_compact-r14"
design = "eco/release_1_4/design_compact.json"

# the flat layout of about 84,000 cells outlasts the default time-outs
patience = 3

# clk and cfg_clk come from one PLL, edge-aligned, cfg_clk at half the rate
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/r14_compact/synth.v"
def = "build/r14_compact/final.def"
gds = "build/r14_compact/final.gds"

# the new run keeps the footprint of release 1.3's layout of the same die, so that the SoC places it as before
[frozen]
start = "build/compact/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new run of the flow changes every layer and the clock tree, and keeps the ports, pins and outline"

# supply feeds as the SoC's bumps would give them
# The SoC's bumps are assumed on a 54 um grid for each rail, one on every fourth M9 strap of its net. The core's
# 226 um hold five VSS columns, from the first VSS strap, and four VDD columns between them, from the second VDD
# strap. The rows are centred on the die at y 23, 77 and 131 um, and each bump feeds five points along its strap
# under an assumed 16 um pad.
[power]
sources.VDD = [
  ["M9", 27.734, 15.0], ["M9", 27.734, 19.0], ["M9", 27.734, 23.0], ["M9", 27.734, 27.0], ["M9", 27.734, 31.0],
  ["M9", 27.734, 69.0], ["M9", 27.734, 73.0], ["M9", 27.734, 77.0], ["M9", 27.734, 81.0], ["M9", 27.734, 85.0],
  ["M9", 27.734, 123.0], ["M9", 27.734, 127.0], ["M9", 27.734, 131.0], ["M9", 27.734, 135.0], ["M9", 27.734, 139.0],
  ["M9", 81.734, 15.0], ["M9", 81.734, 19.0], ["M9", 81.734, 23.0], ["M9", 81.734, 27.0], ["M9", 81.734, 31.0],
  ["M9", 81.734, 69.0], ["M9", 81.734, 73.0], ["M9", 81.734, 77.0], ["M9", 81.734, 81.0], ["M9", 81.734, 85.0],
  ["M9", 81.734, 123.0], ["M9", 81.734, 127.0], ["M9", 81.734, 131.0], ["M9", 81.734, 135.0], ["M9", 81.734, 139.0],
  ["M9", 135.734, 15.0], ["M9", 135.734, 19.0], ["M9", 135.734, 23.0], ["M9", 135.734, 27.0], ["M9", 135.734, 31.0],
  ["M9", 135.734, 69.0], ["M9", 135.734, 73.0], ["M9", 135.734, 77.0], ["M9", 135.734, 81.0], ["M9", 135.734, 85.0],
  ["M9", 135.734, 123.0], ["M9", 135.734, 127.0], ["M9", 135.734, 131.0], ["M9", 135.734, 135.0], ["M9", 135.734, 139.0],
  ["M9", 189.734, 15.0], ["M9", 189.734, 19.0], ["M9", 189.734, 23.0], ["M9", 189.734, 27.0], ["M9", 189.734, 31.0],
  ["M9", 189.734, 69.0], ["M9", 189.734, 73.0], ["M9", 189.734, 77.0], ["M9", 189.734, 81.0], ["M9", 189.734, 85.0],
  ["M9", 189.734, 123.0], ["M9", 189.734, 127.0], ["M9", 189.734, 131.0], ["M9", 189.734, 135.0], ["M9", 189.734, 139.0],
]
sources.VSS = [
  ["M9", 7.484, 15.0], ["M9", 7.484, 19.0], ["M9", 7.484, 23.0], ["M9", 7.484, 27.0], ["M9", 7.484, 31.0],
  ["M9", 7.484, 69.0], ["M9", 7.484, 73.0], ["M9", 7.484, 77.0], ["M9", 7.484, 81.0], ["M9", 7.484, 85.0],
  ["M9", 7.484, 123.0], ["M9", 7.484, 127.0], ["M9", 7.484, 131.0], ["M9", 7.484, 135.0], ["M9", 7.484, 139.0],
  ["M9", 61.484, 15.0], ["M9", 61.484, 19.0], ["M9", 61.484, 23.0], ["M9", 61.484, 27.0], ["M9", 61.484, 31.0],
  ["M9", 61.484, 69.0], ["M9", 61.484, 73.0], ["M9", 61.484, 77.0], ["M9", 61.484, 81.0], ["M9", 61.484, 85.0],
  ["M9", 61.484, 123.0], ["M9", 61.484, 127.0], ["M9", 61.484, 131.0], ["M9", 61.484, 135.0], ["M9", 61.484, 139.0],
  ["M9", 115.484, 15.0], ["M9", 115.484, 19.0], ["M9", 115.484, 23.0], ["M9", 115.484, 27.0], ["M9", 115.484, 31.0],
  ["M9", 115.484, 69.0], ["M9", 115.484, 73.0], ["M9", 115.484, 77.0], ["M9", 115.484, 81.0], ["M9", 115.484, 85.0],
  ["M9", 115.484, 123.0], ["M9", 115.484, 127.0], ["M9", 115.484, 131.0], ["M9", 115.484, 135.0], ["M9", 115.484, 139.0],
  ["M9", 169.484, 15.0], ["M9", 169.484, 19.0], ["M9", 169.484, 23.0], ["M9", 169.484, 27.0], ["M9", 169.484, 31.0],
  ["M9", 169.484, 69.0], ["M9", 169.484, 73.0], ["M9", 169.484, 77.0], ["M9", 169.484, 81.0], ["M9", 169.484, 85.0],
  ["M9", 169.484, 123.0], ["M9", 169.484, 127.0], ["M9", 169.484, 131.0], ["M9", 169.484, 135.0], ["M9", 169.484, 139.0],
  ["M9", 223.484, 15.0], ["M9", 223.484, 19.0], ["M9", 223.484, 23.0], ["M9", 223.484, 27.0], ["M9", 223.484, 31.0],
  ["M9", 223.484, 69.0], ["M9", 223.484, 73.0], ["M9", 223.484, 77.0], ["M9", 223.484, 81.0], ["M9", 223.484, 85.0],
  ["M9", 223.484, 123.0], ["M9", 223.484, 127.0], ["M9", 223.484, 131.0], ["M9", 223.484, 135.0], ["M9", 223.484, 139.0],
]

# released views of the derivative, each rebuilt by make compact-views from its routed database
[[rebuilt]]
committed = "views/release_1_4/compact/schorl_ofe.lef"
built = "build/r14_compact/views/schorl_ofe.lef"

[[rebuilt]]
committed = "views/release_1_4/compact/schorl_ofe_ss.lib"
built = "build/r14_compact/views/schorl_ofe_ss.lib"

[[rebuilt]]
committed = "views/release_1_4/compact/schorl_ofe_ff.lib"
built = "build/r14_compact/views/schorl_ofe_ff.lib"

[[rebuilt]]
committed = "views/release_1_4/compact/schorl_ofe_spares.txt"
built = "build/r14_compact/views/schorl_ofe_spares.txt"

# defects that the bench's release 1.3 cases were written to find, each planted below the fix's patches
[[fault]]
patch = "tests/faults/start_pulse_gated.patch"
build = "make r14-src"
fails = "bench:run/sizes"

[[fault]]
patch = "tests/faults/r14_start_taken_in_reset.patch"
build = "make r14-src"
fails = "bench:run/core_reset"

[[fault]]
patch = "tests/faults/clamp_count_cleared_by_cfg_reset.patch"
build = "make r14-src"
fails = "bench:run/sizes"

[[fault]]
name = "fill_word_dropped_at_abort"
patch = "tests/faults/fill_word_dropped_at_abort.patch"
build = "make r14-src"
command = "make window-check WINDOW_RTL=build/r14/src/rtl WINDOW_TB=build/r14/src/tb"
says = "after their job or level ended, fewer than the run's"

[[fault]]
patch = "tests/faults/macro_gate_stuck_enabled.patch"
build = "make r14-src"
fails = "bench:run/workload"

[[fault]]
patch = "tests/faults/r14_id_wrong_release.patch"
build = "make r14-src"
fails = "bench:run/workload"

[[fault]]
patch = "tests/faults/id_write_slverr.patch"
build = "make r14-src"
fails = "bench:run/workload"

[[fault]]
patch = "tests/faults/unlisted_020_okay.patch"
build = "make r14-src"
fails = "bench:run/workload"

# release 1.4's own cases
[[fault]]
patch = "tests/faults/r14_edge_detectors_release_1_3.patch"
build = "make r14-src"
fails = "bench:run/core_reset"

[[fault]]
patch = "tests/faults/r14_read_held_by_empty_job.patch"
build = "make r14-src"
fails = "bench:run/cfg_reset"

[[fault]]
patch = "tests/faults/r14_write_address_kept_through_reset.patch"
build = "make r14-src"
fails = "bench:run/cfg_reset"

[[fault]]
patch = "tests/faults/r14_stop_ignored_in_tiles.patch"
build = "make r14-src"
fails = "bench:run/cfg_reset"

[[fault]]
patch = "tests/faults/r14_start_taken_in_drain.patch"
build = "make r14-src"
fails = "bench:run/write_error"

# the stop and error paths' cases, each the defect that one part of the fix mends
[[fault]]
patch = "tests/faults/r14_drain_end_with_read_taken.patch"
build = "make r14-src"
fails = "bench:run/stop_reset"

[[fault]]
patch = "tests/faults/r14_error_bits_at_fault.patch"
build = "make r14-src"
fails = "bench:run/read_error"

[[fault]]
patch = "tests/faults/r14_read_error_judged_late.patch"
build = "make r14-src"
fails = "bench:run/write_error"

[[fault]]
patch = "tests/faults/r14_queued_read_kept.patch"
build = "make r14-src"
fails = "bench:run/core_reset"

[[fault]]
patch = "tests/faults/r14_queued_beat_keeps_strobes.patch"
build = "make r14-src"
fails = "bench:run/done_race"

[[fault]]
patch = "tests/faults/r14_macro_check_in_shift.patch"
build = "make r14-src"
fails = "bench:run/cfg_reset"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, held to the memory-port budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# every port in scan shift, at 30% of the tester's 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "core and configuration resets, asserted asynchronously and released through ofe_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets through shift"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test controls, set by the tester before a pattern and held through it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan"

# ports that the AXI4 protocol leaves fixed or unused
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]"]
reason = "every burst starts on a 16-byte beat, so the low four address bits are zero"

[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]", "m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "bit 1 of a response alone tells an error (SLVERR, DECERR) from a success, and the registers are 32-bit words"

[[macro]]
name = "fakeram_256x128"
model = ["build/r14/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/r14/src/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/r14/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/r14/src/tb/models/fakeregfile_128x64.sv"]
