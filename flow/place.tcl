# Global placement and placed timing

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform $repair_vt_flavors
read_db $build_dir/scan.odb
setup_timing $::env(SDC)
set_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# place by timing
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# check the scan_en buffer tree
# Timing-driven placement buffers scan_en by location, so the tree is only measured here
proc tree_size {net depth} {
  set buffers 0
  set deepest $depth
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
    lassign [tree_size [[$inst findITerm Y] getNet] [expr {$depth + 1}]] count level fanout
    incr buffers [expr {$count + 1}]
    set deepest [expr {max($deepest, $level)}]
    set widest [expr {max($widest, $fanout)}]
  }
  list $buffers $deepest $widest
}
lassign [tree_size [[$block findBTerm scan_en] getNet] 0] buffers levels fanout
puts "scan_en tree: $buffers buffers in $levels levels, largest fanout $fanout"
if {$fanout > $scan_en_fanout} { error "scan_en tree has a net with $fanout loads, over $scan_en_fanout" }

# buffer the ports
# Every switching port gets a cell of its own, so its load and drive do not depend on the logic behind it
buffer_ports

# repair slew, load and setup
estimate_parasitics -placement
repair_design
repair_timing -setup

# place the spare groups
# They are fixed before detailed placement, which moves the placed cells out of their rows
source [file join [file dirname [info script]] spares.tcl]
place_spares
save_stage place

# find unconstrained endpoints
set reports $build_dir/reports
# Scan inputs are timed in shift mode only, so they are left out here
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.txt
set handle [open $reports/unconstrained.txt]
set open_ends [lsearch -all -inline -regexp [split [read $handle] \n] {^\s+\S+}]
close $handle
set open_ends [lsearch -all -inline -not -regexp $open_ends {/SI$}]
if {[llength $open_ends]} { error "[llength $open_ends] unconstrained endpoints, such as [lindex $open_ends 0]" }

# report timing at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "placed func timing at %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $lib_corner \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]

# rank units by setup slack
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $unit_report_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [expr {[string first . $pin] > 0 ? [regsub {\[.*} [lindex [split $pin .] 0] {}] : "top"}]
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $pin]
  }
  dict incr failing $unit
}
set handle [open $reports/place_units.txt w]
puts $handle "unit endpoints_within_${unit_report_slack}_ps worst_ps startpoint endpoint"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start end
  puts $handle [format "%s %d %.1f %s %s" $unit [dict get $failing $unit] $slack $start $end]
}
close $handle

# count cells and threshold flavors
set cells 0
set area 0.0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr flavors [lindex [split [$master getName] _] end]
}
puts "placed cells: $cells, cell area [format %.1f $area] um2, threshold flavors $flavors"
set slvt_share [expr {([dict exists $flavors SL] ? [dict get $flavors SL] : 0) / double($cells)}]
if {$slvt_share > $slvt_cap} { error [format "SLVT cells are %.1f%% of the cells, over the %.0f%% cap" [expr {100 * $slvt_share}] [expr {100 * $slvt_cap}]] }

# estimate congestion
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
