# Functional mode, in ps and fF

# define clocks
create_clock -name clk -period 842 [get_ports clk]
# cfg_clk is clk divided by two in the SoC's PLL and arrives edge-aligned with it, so the crossing is timed as synchronous
create_clock -name cfg_clk -period 1684 -waveform {0 842} [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The two pins come from separate branches of the SoC's clock tree, so paths between them also take the 30 ps of
# pin-to-pin skew that the integration notes allow
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 55 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 38 -from [get_clocks cfg_clk] -to [get_clocks clk]

# derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# set the mode
# Hold the reset bypass off, because it is only used for test
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off, because the chains are not used in this mode
set_case_analysis 0 [get_ports scan_en]

# drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# budget the AXI4 manager
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid m_axi_arready
  m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awvalid m_axi_wdata[*] m_axi_wstrb[*]
  m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$core -max 340 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 340 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# budget the AXI4-Lite subordinate and interrupt
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$config -max 925 $axil_inputs
set_input_delay {*}$config -min 0 $axil_inputs
set_output_delay {*}$config -max 925 $axil_outputs
set_output_delay {*}$config -min 0 $axil_outputs
set_output_delay {*}$config -max 420 [get_ports irq]
set_output_delay {*}$config -min 0 [get_ports irq]

# budget the idle scan ports
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 340 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 340 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$config -max 925 [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 925 [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]

# bound the resets
# Each reset closes the handshake outputs at once through the synchronizer flops, and reaches the registers only
# through the synchronizer and two more flops, so it keeps only a bound of one period of its own clock
set_max_delay 842 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1684 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The reset synchronizers take the release, so no hold check applies to the raw resets
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
