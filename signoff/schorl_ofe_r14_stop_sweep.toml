# Schorl-OFE release 1.4's bench with the STOP sweep, a known miss (review row R59), for the bench check alone
include = "signoff/schorl_ofe.limits.toml"
name = "schorl_ofe-r14-stop-sweep"
design = "eco/release_1_4/design_stop_sweep.json"

# clk and cfg_clk come from one PLL, edge-aligned, cfg_clk at half the rate
related_clocks = [["clk", "cfg_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
