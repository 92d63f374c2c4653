# Macro clock taps on the routed database
# Each macro's clock pin is timed on the routed layout, extracted as sign-off extracts it, at the slow corner. A gate
# whose pin misses the mean register arrival by more than the tolerance moves to the leaf net of the register tree
# that brings it nearest: that net's own arrival, plus the gate and wires as timed now, plus the change in the tap's
# wire length. A leaf that feeds another macro gate is not taken. Only the two tap nets are routed again.

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform $repair_vt_flavors $timing_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
setup_timing $::env(SDC)
set_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build_dir/reports
read_spef $build_dir/route.spef

# Return a tap's driver pin and its distance from a point, in um
proc tap_reach {net x y dbu} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  list [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
    [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
}

# time every macro clock pin, and find each gate and its tap
set target [mean_clock_arrival clk slow]
set gates {}
foreach pin [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}] {
  set gate [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} { error "[get_full_name $pin] is not driven by a clock gate" }
  lappend gates [list $pin $gate [[$gate findITerm CLK] getNet] [rise_arrival $pin]]
}
set used [lmap item $gates { [lindex $item 2] getName }]

# move the gates that miss
global_route -start_incremental
set taps [tree_leaves [[$block findBTerm clk] getNet]]
set tap_report [open $reports/macro_taps_routed.txt w]
puts $tap_report "pin arrival_ps mean_ps tap new_tap predicted_ps"
set moved {}
foreach item $gates {
  lassign $item pin gate tap arrival
  set best $tap
  set best_arrival $arrival
  if {abs($arrival - $target) > $macro_retap_tolerance} {
    set gate_clock [$gate findITerm CLK]
    lassign [$gate_clock getAvgXY] found gate_x gate_y
    lassign [tap_reach $tap $gate_x $gate_y $dbu] tap_pin tap_distance
    set through [expr {$arrival - [rise_arrival $tap_pin]}]
    foreach net $taps {
      # a net that already feeds another macro gate would move that macro too
      if {[lsearch -exact $used [$net getName]] >= 0} continue
      lassign [tap_reach $net $gate_x $gate_y $dbu] driver_pin distance
      set predicted [expr {[rise_arrival $driver_pin] + $through + $clock_wire_delay * ($distance - $tap_distance)}]
      if {abs($predicted - $target) < abs($best_arrival - $target) - $macro_retap_gain} {
        set best $net
        set best_arrival $predicted
      }
    }
  }
  if {$best ne $tap} {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
    lappend used [$best getName]
    lappend moved $tap $best
  }
  puts $tap_report [format "%s %.1f %.1f %s %s %.1f" [get_full_name $pin] $arrival $target [$tap getName] \
    [$best getName] $best_arrival]
  puts [format "%s at %+.1f ps from the mean of %.1f ps: tap %s, predicted %+.1f ps" [get_full_name $pin] \
    [expr {$arrival - $target}] $target [$best getName] [expr {$best_arrival - $target}]]
}
close $tap_report

# route the tap nets again
foreach net [lsort -unique $moved] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "moved [expr {[llength $moved] / 2}] macro gates to other taps"
if {[llength $moved]} {
  detailed_route -output_drc $reports/retap_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  set remaining [finish_route]
  if {$remaining > 0} { error "detailed route left $remaining markers after the new taps" }
}
save_stage retap
