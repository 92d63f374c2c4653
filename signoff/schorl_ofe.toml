# Schorl-OFE sign-off configuration, following the implementation
include = "signoff/schorl_ofe.limits.toml"
design = "design.json"

# the flat layout of about 84,000 cells outlasts the default time-outs
patience = 3

# clk and cfg_clk come from one PLL, edge-aligned, cfg_clk at half the rate
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# supply feeds as the SoC's bumps would give them
# The SoC's bumps are assumed on a 54 um grid for each rail, which is two M9 strap pitches of that net, so that
# every bump lands on a strap. Each bump feeds five points along its strap under an assumed 16 um pad, because a
# single point overstates the drop in the thin M9.
[power]
sources.VDD = [
  ["M9", 26.46, 22.0], ["M9", 26.46, 26.0], ["M9", 26.46, 30.0], ["M9", 26.46, 34.0], ["M9", 26.46, 38.0],
  ["M9", 26.46, 76.0], ["M9", 26.46, 80.0], ["M9", 26.46, 84.0], ["M9", 26.46, 88.0], ["M9", 26.46, 92.0],
  ["M9", 26.46, 130.0], ["M9", 26.46, 134.0], ["M9", 26.46, 138.0], ["M9", 26.46, 142.0], ["M9", 26.46, 146.0],
  ["M9", 80.46, 22.0], ["M9", 80.46, 26.0], ["M9", 80.46, 30.0], ["M9", 80.46, 34.0], ["M9", 80.46, 38.0],
  ["M9", 80.46, 76.0], ["M9", 80.46, 80.0], ["M9", 80.46, 84.0], ["M9", 80.46, 88.0], ["M9", 80.46, 92.0],
  ["M9", 80.46, 130.0], ["M9", 80.46, 134.0], ["M9", 80.46, 138.0], ["M9", 80.46, 142.0], ["M9", 80.46, 146.0],
  ["M9", 134.46, 22.0], ["M9", 134.46, 26.0], ["M9", 134.46, 30.0], ["M9", 134.46, 34.0], ["M9", 134.46, 38.0],
  ["M9", 134.46, 76.0], ["M9", 134.46, 80.0], ["M9", 134.46, 84.0], ["M9", 134.46, 88.0], ["M9", 134.46, 92.0],
  ["M9", 134.46, 130.0], ["M9", 134.46, 134.0], ["M9", 134.46, 138.0], ["M9", 134.46, 142.0], ["M9", 134.46, 146.0],
  ["M9", 188.46, 22.0], ["M9", 188.46, 26.0], ["M9", 188.46, 30.0], ["M9", 188.46, 34.0], ["M9", 188.46, 38.0],
  ["M9", 188.46, 76.0], ["M9", 188.46, 80.0], ["M9", 188.46, 84.0], ["M9", 188.46, 88.0], ["M9", 188.46, 92.0],
  ["M9", 188.46, 130.0], ["M9", 188.46, 134.0], ["M9", 188.46, 138.0], ["M9", 188.46, 142.0], ["M9", 188.46, 146.0],
  ["M9", 242.46, 22.0], ["M9", 242.46, 26.0], ["M9", 242.46, 30.0], ["M9", 242.46, 34.0], ["M9", 242.46, 38.0],
  ["M9", 242.46, 76.0], ["M9", 242.46, 80.0], ["M9", 242.46, 84.0], ["M9", 242.46, 88.0], ["M9", 242.46, 92.0],
  ["M9", 242.46, 130.0], ["M9", 242.46, 134.0], ["M9", 242.46, 138.0], ["M9", 242.46, 142.0], ["M9", 242.46, 146.0],
]
sources.VSS = [
  ["M9", 12.96, 22.0], ["M9", 12.96, 26.0], ["M9", 12.96, 30.0], ["M9", 12.96, 34.0], ["M9", 12.96, 38.0],
  ["M9", 12.96, 76.0], ["M9", 12.96, 80.0], ["M9", 12.96, 84.0], ["M9", 12.96, 88.0], ["M9", 12.96, 92.0],
  ["M9", 12.96, 130.0], ["M9", 12.96, 134.0], ["M9", 12.96, 138.0], ["M9", 12.96, 142.0], ["M9", 12.96, 146.0],
  ["M9", 66.96, 22.0], ["M9", 66.96, 26.0], ["M9", 66.96, 30.0], ["M9", 66.96, 34.0], ["M9", 66.96, 38.0],
  ["M9", 66.96, 76.0], ["M9", 66.96, 80.0], ["M9", 66.96, 84.0], ["M9", 66.96, 88.0], ["M9", 66.96, 92.0],
  ["M9", 66.96, 130.0], ["M9", 66.96, 134.0], ["M9", 66.96, 138.0], ["M9", 66.96, 142.0], ["M9", 66.96, 146.0],
  ["M9", 120.96, 22.0], ["M9", 120.96, 26.0], ["M9", 120.96, 30.0], ["M9", 120.96, 34.0], ["M9", 120.96, 38.0],
  ["M9", 120.96, 76.0], ["M9", 120.96, 80.0], ["M9", 120.96, 84.0], ["M9", 120.96, 88.0], ["M9", 120.96, 92.0],
  ["M9", 120.96, 130.0], ["M9", 120.96, 134.0], ["M9", 120.96, 138.0], ["M9", 120.96, 142.0], ["M9", 120.96, 146.0],
  ["M9", 174.96, 22.0], ["M9", 174.96, 26.0], ["M9", 174.96, 30.0], ["M9", 174.96, 34.0], ["M9", 174.96, 38.0],
  ["M9", 174.96, 76.0], ["M9", 174.96, 80.0], ["M9", 174.96, 84.0], ["M9", 174.96, 88.0], ["M9", 174.96, 92.0],
  ["M9", 174.96, 130.0], ["M9", 174.96, 134.0], ["M9", 174.96, 138.0], ["M9", 174.96, 142.0], ["M9", 174.96, 146.0],
  ["M9", 228.96, 22.0], ["M9", 228.96, 26.0], ["M9", 228.96, 30.0], ["M9", 228.96, 34.0], ["M9", 228.96, 38.0],
  ["M9", 228.96, 76.0], ["M9", 228.96, 80.0], ["M9", 228.96, 84.0], ["M9", 228.96, 88.0], ["M9", 228.96, 92.0],
  ["M9", 228.96, 130.0], ["M9", 228.96, 134.0], ["M9", 228.96, 138.0], ["M9", 228.96, 142.0], ["M9", 228.96, 146.0],
]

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
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
