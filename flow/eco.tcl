# Timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform $repair_vt_flavors $timing_corners
read_db $build_dir/retap.odb
set ::clock_tree_built 1
setup_timing $::env(SDC)
set_flow_margins
set_layers
set block [ord::get_db_block]
set reports $build_dir/reports

# read parasitics
# The routed layout is extracted by OpenROAD as sign-off extracts it (flow/extract.tcl), so that repair sees the
# slacks that sign-off will read
read_spef $build_dir/retap.spef
set before [list [corner_slack slow max] [corner_tns slow max] [corner_slack fast min] [corner_slack slow min]]
puts [format "before the ECO: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast, %.1f ps at slow" {*}$before]

# record cells and connections
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] \
      [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }]]
  }
  return $cells
}

# repair timing and limits
set_extraction_rules_file $platform_dir/rcx_patterns.rules
remove_fillers
set original [snapshot]
global_route -start_incremental

# repair the test controls' trees
# The functional constraints hold scan_en and test_mode constant, which hides the slew on their nets from repair,
# while sign-off checks the slew of every net in both modes
# A layout's settings can keep a margin on these trees, whose new buffers are placed on the global router's estimate
# of the wires that they drive.
unset_case_analysis [get_ports {scan_en test_mode}]
if {$eco_test_slew_margin > 0} {
  repair_design -slew_margin $eco_test_slew_margin
} else {
  repair_design
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# repair hold to the release's floor and a guard band
# The constraints' own uncertainty stays. The macros' inputs also get a guard for their 50 ps hold check, which the
# constraints' 10% macro derate does not reach, since the macros have no slow or fast view
set_clock_uncertainty -hold [expr {$eco_hold_uncertainty + $eco_macro_hold_guard}] [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
repair_timing -hold -hold_margin [expr {$eco_hold_floor + $eco_hold_guard}] -max_buffer_percent $hold_buffer_percent
detailed_placement

# drop the wires of every net that was touched
set changed [snapshot]
set touched {}
set edited 0
dict for {name record} $changed {
  if {[dict exists $original $name] && [dict get $original $name] eq $record} continue
  incr edited
  foreach net_name [lindex $record 3] { if {$net_name ne ""} { dict set touched $net_name 1 } }
  if {[dict exists $original $name]} {
    foreach net_name [lindex [dict get $original $name] 3] { if {$net_name ne ""} { dict set touched $net_name 1 } }
  }
}
dict for {name record} $original {
  if {![dict exists $changed $name]} {
    foreach net_name [lindex $record 3] { if {$net_name ne ""} { dict set touched $net_name 1 } }
  }
}
set destroyed 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO changed $edited cells and touched [dict size $touched] nets; wires of $destroyed nets rerouted"
global_route -end_incremental

# route the changes
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# fill every row
fill_rows
global_connect
check_placement
save_stage eco

# report timing at both corners, on the router's own extraction
# The project's routed timing report (make timing-report) reads the final layout as sign-off does
extract_routed
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
set after [list [corner_slack slow max] [corner_tns slow max] [corner_slack fast min] [corner_slack slow min]]
puts [format "after the ECO: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast, %.1f ps at slow" {*}$after]
