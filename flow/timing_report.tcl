# Routed timing of one mode and corner

source [file join [file dirname [info script]] common.tcl]

# read design
# One corner per session, each with its own Liberty alone, because the port budgets of the SDC follow the mean clock
# arrival of the corners that the session holds
set mode $::env(MODE)
set lib_corner $::env(KIT_CORNER)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/final.odb"}]
set out $::env(OUT)
read_platform $repair_vt_flavors
read_db $odb
set ::clock_tree_built 1
puts "timing of $odb in mode $mode at $lib_corner"

# read the routed wires as sign-off extracts them (flow/extract.tcl)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final.spef"}]
read_spef $spef

# apply the mode's constraints
# The parasitics are read again after the SDC, because the arrivals that its port budgets ask for fix each net's
# reduced model, which set_load then no longer reaches
read_sdc $::env(SDC)
read_spef $spef
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Return the worst path to each endpoint, worst first, as {slack endpoint startpoint}
proc endpoint_slacks {side count args} {
  set rows {}
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$args] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]]
  }
  lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]
}

# find the target banks and the window registers that feed the lanes
set banks [get_cells u_window*u_macro]
set bank_clocks [get_pins -of_objects $banks -filter "name == clk"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != clk"]
set bank_registers [get_pins u_window.bank_q*/CLK]
set line_registers [get_pins {u_window.line_top*/CLK u_window.line_bot*/CLK}]
set line_inputs [get_pins {u_window.line_top*/D u_window.line_bot*/D}]
set lane_inputs [get_pins g_lane*/D]
puts [format "%d target banks, %d read registers, %d line registers, %d lane register inputs" [llength $banks] \
  [llength $bank_registers] [llength $line_registers] [llength $lane_inputs]]
if {[llength $banks] != 4 || ![llength $bank_registers] || ![llength $line_registers] || ![llength $lane_inputs]} {
  error "target banks, window registers or lanes not found"
}

# write the report
set handle [open $out w]
puts $handle "# Written by flow/timing_report.tcl from $odb, mode $mode, corner $lib_corner, slacks in ps"
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $handle [join [list worst $side [format %.2f $worst]] \t]
  puts [format "worst %s slack %.2f ps" $side $worst]
  foreach row [endpoint_slacks $side 10] {
    lassign $row slack endpoint startpoint
    puts $handle [join [list endpoint $side [format %.2f $slack] $endpoint $startpoint] \t]
  }
}

# report the path from the target banks to the lanes
# Bank reads are registered twice in the window unit, once as read and once after alignment, so the fan-out into
# the lanes is reported stage by stage, with the hold at the banks' own inputs
set paths [list \
  bank_read max [list -from $bank_clocks] \
  bank_align max [list -from $bank_registers -to $line_inputs] \
  line_to_lane max [list -from $line_registers -to $lane_inputs] \
  bank_input min [list -to $bank_inputs]]
foreach {name side options} $paths {
  set rows [endpoint_slacks $side 1 {*}$options]
  if {![llength $rows]} { error "no $side path for $name" }
  lassign [lindex $rows 0] slack endpoint startpoint
  puts $handle [join [list $name $side [format %.2f $slack] $endpoint $startpoint] \t]
  puts [format "%s %s slack %.2f ps from %s to %s" $name $side $slack $startpoint $endpoint]
}
close $handle
puts "wrote $out"
