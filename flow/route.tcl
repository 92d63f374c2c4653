# Routing of schorl_ofe

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform $repair_vt_flavors $timing_corners
read_db $build_dir/clock.odb
set ::clock_tree_built 1
setup_timing $::env(SDC)
set_flow_margins
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set reports $build_dir/reports

# route globally
# Reduce every signal layer by the same share, so the lower layers keep room for pin access
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [corner_slack slow max] [corner_tns slow max] [corner_slack fast min]]

# repair on global routes
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "repaired global route: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [corner_slack slow max] [corner_tns slow max] [corner_slack fast min]]

# route in detail
# Markers that the router leaves, mostly at the register file's tight pin column, are mended and then routed again
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
set remaining [finish_route]
set seed 1
while {$remaining > 0 && $seed <= $droute_retries} {
  puts "detailed route left $remaining markers, routing again with seed $seed"
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_iterations -or_seed $seed -verbose 1
  set remaining [finish_route]
  incr seed
}
if {$remaining > 0} { error "detailed route left $remaining markers" }

# repair on extracted wires
set_extraction_rules_file $platform_dir/rcx_patterns.rules
repair_routed_timing -rounds $routed_repair_rounds -hold_margin $route_hold_margin \
  -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"

# fill every row
fill_rows
global_connect
check_placement
set remaining [finish_route]
if {$remaining > 0} { error "$remaining markers after fill" }
save_stage route

# report timing at both corners
extract_routed
report_clock_skew > $reports/route_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
puts [format "routed: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast, hold WNS %.1f ps at slow" \
  [corner_slack slow max] [corner_tns slow max] [corner_slack fast min] [corner_slack slow min]]
