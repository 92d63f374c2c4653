# Flow settings by stage

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor {L R SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $flavor }]
set macro_names {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
set lib_corner SS
set vt_flavors {LVT RVT}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# floorplan
# Outline of the RTL freeze, a 1.5:1 die of 626 rows by 4,695 sites, whose core keeps the frozen core area
set die_area {0 0 253.53 169.02}
set core_area {2.484 2.16 251.046 166.86}
set utilization 0.54
set utilization_tolerance 0.03
set aspect_ratio 1.5
set site asap7sc7p5t
set keepout_size 20.0
set keepout_place_margin 0.0
set macro_spacing 10.0
set macro_halo 2.0
set bank_channel 12.0
set template_channel 22.0
set fence_share 0.08
set fence_members u_sched.u_patch_rf.g_entry*
set south_band 15.0
set fence_fill 0.45
set fence_aspect 1.0
set m4_track_offset 0.012
set m4_track_pitch 0.048
set m5_track_offset 0.012
set m5_track_pitch 0.048

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_keep_clear 2.0
set scan_pin_room 6.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_width {M5 0.12 M6 0.288 M7 0.544 M8 2.0 M9 2.0}
set strap_pitch {M5 5.4 M6 5.4 M7 13.5 M8 13.5 M9 13.5}
set strap_offset {M5 2.7 M6 2.7 M7 5.0 M8 5.0 M9 5.0}
set dense_macros fakeregfile_128x64
set dense_m5_pitch 1.35
set dense_m5_offset 0.6
set dense_halo {2.0 1.0}
set m5_offset_step 0.01
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# extraction
# Cut resistances in ohms for the extraction of the routed layout, the platform's via estimates, which its
# technology LEF leaves out
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set clk_chains 15
set scan_band 5.4
set scan_en_fanout 64

# placement
set place_density 0.62
set place_seed 1
set repair_vt_flavors {LVT RVT SLVT}
set slvt_cap 0.25
set final_utilization 0.70
set unit_report_slack 100
set route_adjustment 0.3

# spare cells
# Two rows of cells a group, each row led by its tie cell: the first row's inputs are tied low, the second's high,
# so that a fix finds both constants in the group
set spare_pitch 25.0
set spare_dense_share 0.55
set spare_reach 19.0
set spare_search 40
set spare_tie_cells {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set spare_rows {
  {{nand2 NAND2x1_ASAP7_75t_R} {nor2 NOR2x1_ASAP7_75t_R} {and2 AND2x2_ASAP7_75t_R} {or2 OR2x2_ASAP7_75t_R}
   {inv_x2 INVx2_ASAP7_75t_R} {inv_x4 INVx4_ASAP7_75t_R} {buf_x2 BUFx2_ASAP7_75t_R} {buf_x4 BUFx4_ASAP7_75t_R}
   {ao22 AO22x1_ASAP7_75t_R}}
  {{xor2 XOR2x1_ASAP7_75t_R} {aoi21 AOI21x1_ASAP7_75t_R} {oai21 OAI21x1_ASAP7_75t_R} {flop_a SDFHx1_ASAP7_75t_R}
   {flop_b SDFHx1_ASAP7_75t_R}}
}

# timing corners for repair
set timing_corners {slow SS fast FF}

# clock trees
set clock_wire_layer M5
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L}
set cts_leaf_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 25
set clock_balance_tolerance 5
set balance_cells {BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_setup_margin 10
set clock_hold_margin 10
set macro_hold_margin 10
set hold_buffer_percent 20
set macro_clock_gate ICGx4_ASAP7_75t_L
set macro_gate_delay 40
set macro_tap_candidates 6
set macro_retap_tolerance 6
set macro_retap_gain 2
set clock_wire_delay 0.3
set port_register_window 30
set macro_clock_window 10
set macro_clock_guard 2

# routing
set route_congestion_iterations 100
set route_setup_margin 5
set route_hold_margin 5
set droute_iterations 64
set droute_retries 3
set routed_repair_rounds 2
# The fill command takes each gap's flavor from the cell on its left, so every flavor is listed
set decap_cells [concat {*}[lmap flavor {L R SL} {
  lmap size {10 6 4 2 1} { format DECAPx%s_ASAP7_75t_%s $size $flavor } }]]
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# Hold is repaired to release 1.1's floor of +11.5 ps over the constraints' uncertainty, plus a guard band of 1 ps,
# the largest hold difference between the flow's and sign-off's analyses of one layout (0.79 ps, run r17). The
# macros' inputs add 10% of their 50 ps hold check to the constraints' 8 ps of hold uncertainty.
set eco_setup_margin 0
set eco_hold_floor 11.5
set eco_hold_guard 1.0
set eco_hold_uncertainty 8.0
set eco_macro_hold_guard 5.0
# Percent of the slew limit that the repair of the test controls' trees keeps in hand; none unless a layout's own
# settings ask for it
set eco_test_slew_margin 0

# derivative layouts and later releases
# A derivative of the block or a later release names files of its own settings in FLOW_SETTINGS. Read last and in
# order, their values take the place of the block's above; the block itself sets none.
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}
