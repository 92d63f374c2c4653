# Clock trees of schorl_ofe

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform $repair_vt_flavors $timing_corners
read_db $build_dir/place.odb
setup_timing $::env(SDC)
set_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# estimate clock wires on M5
# The platform's estimate of 51 ohm/um is for the lower layers, and the trees are routed higher
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# detach the macro clock gates
# Each macro's clock pin is driven by its own clock gate. The tree builder would put the nine macro gates on a tree
# of their own, far earlier than their registers, so the gates leave the tree and join it again below.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $iterm $gate [$gate_clock getNet]]
    $gate_clock disconnect
  }
}
puts "detached [llength $macro_gates] macro clock gates"

# build the trees
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_buffer $cts_leaf_buffer \
  -max_skew $cts_max_skew -apply_ndr none

# hang the macro gates on the register tree
# A fakeram clock pin loads its wire heavily, so each gate is moved beside its pin and sized up. Its tap is then
# chosen by timing among the leaf nets of the register tree: the gate is timed on the leaf that an estimate of its
# delay suggests, the leaves are ranked again with the delay so timed, the macro's clock pin is timed at the slow
# corner on each of the nearest few, and the one nearest the mean register latency is kept
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set tap_report [open $build_dir/reports/macro_taps.txt w]
puts $tap_report "macro pin gate tap predicted_ps timed_ps mean_ps"
foreach item $macro_gates {
  lassign $item iterm gate root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set macro [$iterm getInst]
  set macro_pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  $gate swapMaster $gate_master
  set side [expr {[lsearch -exact {MY R180} [$macro getOrient]] >= 0 ? 1 : -1}]
  $gate setLocation [expr {round($pin_x + $side * 3.0 * $dbu)}] [expr {round($pin_y)}]
  $gate setPlacementStatus PLACED

  # rank the taps by the estimate, and time the gate on the first
  set taps {}
  foreach net [tree_leaves $root] {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend taps [list $net [rise_arrival $driver_pin] $distance]
  }
  if {![llength $taps]} { error "no tree net of [$root getName] for [$macro getName]" }
  set ranked [lsort -real -index 0 [lmap tap $taps {
    lassign $tap net arrival distance
    list [expr {abs($arrival + $macro_gate_delay + $clock_wire_delay * $distance - $target)}] {*}$tap
  }]]
  lassign [lindex $ranked 0] error first first_arrival first_distance
  [$gate findITerm CLK] connect $first
  estimate_parasitics -placement
  set through [expr {[rise_arrival $macro_pin] - $first_arrival}]
  [$gate findITerm CLK] disconnect

  # rank again by the timed delay through the gate, and time the nearest few
  set ranked [lsort -real -index 0 [lmap tap $taps {
    lassign $tap net arrival distance
    list [expr {abs($arrival + $through + $clock_wire_delay * ($distance - $first_distance) - $target)}] {*}$tap
  }]]
  set best ""
  set best_error 1e12
  foreach candidate [lrange $ranked 0 [expr {$macro_tap_candidates - 1}]] {
    lassign $candidate error net arrival distance
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    set timed [rise_arrival $macro_pin]
    [$gate findITerm CLK] disconnect
    if {abs($timed - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($timed - $target)}]
      set best_estimate [expr {$arrival + $through + $clock_wire_delay * ($distance - $first_distance)}]
      set best_timed $timed
    }
  }
  [$gate findITerm CLK] connect $best
  puts $tap_report [format "%s %s %s %s %.1f %.1f %.1f" [$macro getName] [[$iterm getMTerm] getName] [$gate getName] \
    [$best getName] $best_estimate $best_timed $target]
  puts [format "%s/%s through %s from %s, predicted %.1f ps, timed %.1f ps against a mean of %.1f ps" [$macro getName] \
    [[$iterm getMTerm] getName] [$gate getName] [$best getName] $best_estimate $best_timed $target]
}
close $tap_report
global_connect
detailed_placement

# report the trees before balancing
proc clock_means {} {
  set means {}
  foreach clock {clk cfg_clk} { dict set means $clock [mean_clock_arrival $clock slow] }
  return $means
}
estimate_parasitics -placement
set means [clock_means]
puts [format "mean insertion at the slow corner: clk %.1f ps, cfg_clk %.1f ps" \
  [dict get $means clk] [dict get $means cfg_clk]]

# balance cfg_clk against clk
# Both clocks come edge-aligned from one PLL, so the shorter tree gets delay cells at its root, largest first,
# and a cell that would leave the means further apart than before is taken back
set gap [expr {[dict get $means clk] - [dict get $means cfg_clk]}]
set earlier [expr {$gap > 0 ? "cfg_clk" : "clk"}]
set cells $balance_cells
set step 0
while {abs($gap) > $clock_balance_tolerance && [llength $cells]} {
  set root [[$block findBTerm $earlier] getNet]
  begin_trial
  insert_buffer -net [$root getName] -buffer_cell [lindex $cells 0] -buffer_name ${earlier}_balance_$step \
    -net_name ${earlier}_balance_net_$step
  estimate_parasitics -placement
  set trial_means [clock_means]
  set trial_gap [expr {[dict get $trial_means clk] - [dict get $trial_means cfg_clk]}]
  if {abs($trial_gap) < abs($gap)} {
    end_trial -keep
    set means $trial_means
    set gap $trial_gap
    incr step
  } else {
    end_trial -undo
    set cells [lrange $cells 1 end]
  }
}
detailed_placement
puts [format "balanced with %d cells: clk %.1f ps, cfg_clk %.1f ps" $step \
  [dict get $means clk] [dict get $means cfg_clk]]

# take the constraints again
# Port budgets now count from the mean arrival at the registers
read_sdc $::env(SDC)
set_flow_margins
estimate_parasitics -placement

# repair after the tree
repair_design
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
estimate_parasitics -placement
save_stage clock

# report timing at both corners
set reports $build_dir/reports
report_clock_skew > $reports/clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/clock_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/clock_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.rpt
set means [clock_means]
puts [format "clock stage: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast, hold WNS %.1f ps at slow" \
  [corner_slack slow max] [corner_tns slow max] [corner_slack fast min] [corner_slack slow min]]
puts [format "mean insertion at the slow corner: clk %.1f ps, cfg_clk %.1f ps" \
  [dict get $means clk] [dict get $means cfg_clk]]
