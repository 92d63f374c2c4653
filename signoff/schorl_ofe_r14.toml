# Schorl-OFE sign-off of release 1.4: a new run of the block's flow on release 1.4's RTL
include = "signoff/schorl_ofe.limits.toml"
name = "schorl_ofe-r14"
design = "eco/release_1_4/design.json"

# the flat layout of about 84,000 cells outlasts the default time-outs
patience = 3

# clk and cfg_clk come from one PLL, edge-aligned, cfg_clk at half the rate
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/r14_block/synth.v"
def = "build/r14_block/final.def"
gds = "build/r14_block/final.gds"

# the new run keeps the footprint of release 1.3's layout of the same die, so that the SoC places it as before
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new run of the flow changes every layer and the clock tree, and keeps the ports, pins and outline"

# workload power of release 1.1, 15% below release 1.0's 92.7 mW
[[goal]]
figure = "power_mw"
max = 78.8

# supply feeds as the SoC's bumps would give them
# The SoC's bumps are assumed on a 54 um grid for each rail, which is four M9 strap pitches of that net, so that
# every bump lands on a strap. Each bump feeds five points along its strap under an assumed 16 um pad, because a
# single point overstates the drop in the thin M9. The columns are the centres of every fourth M9 strap in the
# routed DEF, counted from the first VSS strap and the second VDD strap, and the rows sit at y 30, 84 and 138 um.
[power]
sources.VDD = [
  ["M9", 27.734, 22.0], ["M9", 27.734, 26.0], ["M9", 27.734, 30.0], ["M9", 27.734, 34.0], ["M9", 27.734, 38.0],
  ["M9", 27.734, 76.0], ["M9", 27.734, 80.0], ["M9", 27.734, 84.0], ["M9", 27.734, 88.0], ["M9", 27.734, 92.0],
  ["M9", 27.734, 130.0], ["M9", 27.734, 134.0], ["M9", 27.734, 138.0], ["M9", 27.734, 142.0], ["M9", 27.734, 146.0],
  ["M9", 81.734, 22.0], ["M9", 81.734, 26.0], ["M9", 81.734, 30.0], ["M9", 81.734, 34.0], ["M9", 81.734, 38.0],
  ["M9", 81.734, 76.0], ["M9", 81.734, 80.0], ["M9", 81.734, 84.0], ["M9", 81.734, 88.0], ["M9", 81.734, 92.0],
  ["M9", 81.734, 130.0], ["M9", 81.734, 134.0], ["M9", 81.734, 138.0], ["M9", 81.734, 142.0], ["M9", 81.734, 146.0],
  ["M9", 135.734, 22.0], ["M9", 135.734, 26.0], ["M9", 135.734, 30.0], ["M9", 135.734, 34.0], ["M9", 135.734, 38.0],
  ["M9", 135.734, 76.0], ["M9", 135.734, 80.0], ["M9", 135.734, 84.0], ["M9", 135.734, 88.0], ["M9", 135.734, 92.0],
  ["M9", 135.734, 130.0], ["M9", 135.734, 134.0], ["M9", 135.734, 138.0], ["M9", 135.734, 142.0], ["M9", 135.734, 146.0],
  ["M9", 189.734, 22.0], ["M9", 189.734, 26.0], ["M9", 189.734, 30.0], ["M9", 189.734, 34.0], ["M9", 189.734, 38.0],
  ["M9", 189.734, 76.0], ["M9", 189.734, 80.0], ["M9", 189.734, 84.0], ["M9", 189.734, 88.0], ["M9", 189.734, 92.0],
  ["M9", 189.734, 130.0], ["M9", 189.734, 134.0], ["M9", 189.734, 138.0], ["M9", 189.734, 142.0], ["M9", 189.734, 146.0],
  ["M9", 243.734, 22.0], ["M9", 243.734, 26.0], ["M9", 243.734, 30.0], ["M9", 243.734, 34.0], ["M9", 243.734, 38.0],
  ["M9", 243.734, 76.0], ["M9", 243.734, 80.0], ["M9", 243.734, 84.0], ["M9", 243.734, 88.0], ["M9", 243.734, 92.0],
  ["M9", 243.734, 130.0], ["M9", 243.734, 134.0], ["M9", 243.734, 138.0], ["M9", 243.734, 142.0], ["M9", 243.734, 146.0],
]
sources.VSS = [
  ["M9", 7.484, 22.0], ["M9", 7.484, 26.0], ["M9", 7.484, 30.0], ["M9", 7.484, 34.0], ["M9", 7.484, 38.0],
  ["M9", 7.484, 76.0], ["M9", 7.484, 80.0], ["M9", 7.484, 84.0], ["M9", 7.484, 88.0], ["M9", 7.484, 92.0],
  ["M9", 7.484, 130.0], ["M9", 7.484, 134.0], ["M9", 7.484, 138.0], ["M9", 7.484, 142.0], ["M9", 7.484, 146.0],
  ["M9", 61.484, 22.0], ["M9", 61.484, 26.0], ["M9", 61.484, 30.0], ["M9", 61.484, 34.0], ["M9", 61.484, 38.0],
  ["M9", 61.484, 76.0], ["M9", 61.484, 80.0], ["M9", 61.484, 84.0], ["M9", 61.484, 88.0], ["M9", 61.484, 92.0],
  ["M9", 61.484, 130.0], ["M9", 61.484, 134.0], ["M9", 61.484, 138.0], ["M9", 61.484, 142.0], ["M9", 61.484, 146.0],
  ["M9", 115.484, 22.0], ["M9", 115.484, 26.0], ["M9", 115.484, 30.0], ["M9", 115.484, 34.0], ["M9", 115.484, 38.0],
  ["M9", 115.484, 76.0], ["M9", 115.484, 80.0], ["M9", 115.484, 84.0], ["M9", 115.484, 88.0], ["M9", 115.484, 92.0],
  ["M9", 115.484, 130.0], ["M9", 115.484, 134.0], ["M9", 115.484, 138.0], ["M9", 115.484, 142.0], ["M9", 115.484, 146.0],
  ["M9", 169.484, 22.0], ["M9", 169.484, 26.0], ["M9", 169.484, 30.0], ["M9", 169.484, 34.0], ["M9", 169.484, 38.0],
  ["M9", 169.484, 76.0], ["M9", 169.484, 80.0], ["M9", 169.484, 84.0], ["M9", 169.484, 88.0], ["M9", 169.484, 92.0],
  ["M9", 169.484, 130.0], ["M9", 169.484, 134.0], ["M9", 169.484, 138.0], ["M9", 169.484, 142.0], ["M9", 169.484, 146.0],
  ["M9", 223.484, 22.0], ["M9", 223.484, 26.0], ["M9", 223.484, 30.0], ["M9", 223.484, 34.0], ["M9", 223.484, 38.0],
  ["M9", 223.484, 76.0], ["M9", 223.484, 80.0], ["M9", 223.484, 84.0], ["M9", 223.484, 88.0], ["M9", 223.484, 92.0],
  ["M9", 223.484, 130.0], ["M9", 223.484, 134.0], ["M9", 223.484, 138.0], ["M9", 223.484, 142.0], ["M9", 223.484, 146.0],
]

# released views, each rebuilt by make views from the routed database
[[rebuilt]]
committed = "views/release_1_4/block/schorl_ofe.lef"
built = "build/r14_block/views/schorl_ofe.lef"

[[rebuilt]]
committed = "views/release_1_4/block/schorl_ofe_ss.lib"
built = "build/r14_block/views/schorl_ofe_ss.lib"

[[rebuilt]]
committed = "views/release_1_4/block/schorl_ofe_ff.lib"
built = "build/r14_block/views/schorl_ofe_ff.lib"

[[rebuilt]]
committed = "views/release_1_4/block/schorl_ofe_spares.txt"
built = "build/r14_block/views/schorl_ofe_spares.txt"

# defects that the bench's cases were written to find, release 1.3's and release 1.4's, each planted below the fix's patches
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
