# Schorl-OFE compact derivative: sign-off limits, from the specification's targets and the derivative's outline
kind = "block"
kit = "asap7"

# planned size 52,000 placed cells; ceiling at twice that
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR drop
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 2.0
fakeram_256x64 = 2.0
fakeregfile_128x64 = 2.0

# core clock, 1.188 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.842
uncertainty_ns = [0.008, 0.025]

# configuration clock, core clock divided by two
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.684
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on both clock pins
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# drivers and loads at every pin
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# memory ports, router adjacent
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# configuration fabric across the die
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.925]
output_ns = [0.0, 0.925]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.420]

# sustained tile time: about 2,100 cycles with eight lanes, within 5%
# (the two-camera real-time load alone would allow 7,266)
[[goal]]
figure = "bench_tile_cycles"
max = 2205

# all nine SRAM macros present at their sizes
[[goal]]
figure = "macro_area_um2"
min = 11100

# compact outline: 1.5:1 landscape at 65% starting utilization, 54/65 of the block's 42,852 um2
[[goal]]
figure = "die_area_um2"
max = 35600

# workload power of release 1.1, 15% below release 1.0's 92.7 mW, kept in the smaller die
[[goal]]
figure = "power_mw"
max = 78.8
