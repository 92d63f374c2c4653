# Shared setup for every stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the technology, cells and macros, and the timing views of one corner or of several
# With corners given as {name kit_corner ...}, each corner gets its own views and the macros' typical view
proc read_platform {{flavors {}} {corners {}}} {
  global platform_dir tech_lef cell_lefs macro_names lib_corner vt_flavors
  if {![llength $flavors]} { set flavors $vt_flavors }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_names { read_lef $platform_dir/lef/$macro.lef }

  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners]} {
    define_corners {*}[dict keys $corners]
  }
  set kit_corners [expr {[llength $corners] ? $corners : [list {} $lib_corner]}]
  dict for {corner kit_corner} $kit_corners {
    set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt $flavors {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    foreach macro $macro_names { read_liberty {*}$option $lib_dir/$macro.lib }
  }
}

# Set wire parasitics and the cells that repair may not use
proc setup_timing {sdc} {
  global platform_dir dont_use_cells
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# Keep signals and clocks off the supply mesh
proc set_layers {} {
  global signal_layers clock_layers
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Save a stage as a database and as DEF
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
  puts "saved $build_dir/$name.odb, .def and .v"
}

set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Add the flow's own hold margin at the SRAM clock pins
# Hold into the fakeram pins needs about 50 ps more than the registers at every corner, so repair aims further there
proc set_flow_margins {} {
  global macro_hold_margin
  set pins [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
  if {[llength $pins] != 10} { error "expected 10 macro clock pins, found [llength $pins]" }
  set_clock_uncertainty -hold $macro_hold_margin $pins
}

# Extract the routed wires with the router's own extractor and the platform's rules
proc extract_routed {} {
  global platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Fill the free sites: decoupling cells wherever one fits, widest first, and filler cells in the rest
# The fill command fills every gap at once and refuses a list that leaves a gap, so both kinds go in one list
proc fill_rows {} {
  global decap_cells fill_cells
  filler_placement [concat $decap_cells $fill_cells]
}

# Return the worst slack of one corner in ps
proc corner_slack {corner side} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $corner} { return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] }
  }
  error "no corner $corner"
}

# Return the total negative slack of one corner in ps
proc corner_tns {corner side} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $corner} { return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] }
  }
  error "no corner $corner"
}

# Return the output nets of the buffers below a clock net, the ungated taps of its tree
proc tree_nets {source} {
  set nets {}
  set stack [list $source]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        lappend nets $next
        lappend stack $next
      }
    }
  }
  return $nets
}

# Return the leaf nets of a tree, those that drive no buffer
# A macro gate hangs on a leaf like a group of registers: a branch on a trunk net would move every register below it
proc tree_leaves {source} {
  lmap net [tree_nets $source] {
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(BUF|CKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set trunk 1; break }
    }
    if {$trunk} continue
    set net
  }
}

# Return the mean rising arrival at a pin at the slow corner, in ps
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}
