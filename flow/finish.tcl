# Final views of the routed design

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform $repair_vt_flavors $timing_corners
read_db $build_dir/eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
setup_timing $::env(SDC)
# the routed layout as sign-off extracts it (flow/extract.tcl)
read_spef $build_dir/eco.spef

# bring a macro clock pin that ends near the window's edge back to the mean register arrival
# Taps are moved by a predicted wire delay and the ECO moves arrivals again, so a macro clock pin can end outside the
# window. Its clock gate then takes the threshold flavor of its size that brings the pin nearest the mean, which keeps
# the footprint, pins and wires. Only pins beyond the window less its guard are touched.
set target [mean_clock_arrival clk slow]
foreach pin [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}] {
  set offset [expr {[rise_arrival $pin] - $target}]
  if {abs($offset) <= $macro_clock_window - $macro_clock_guard} continue
  set gate [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
  set original [[$gate getMaster] getName]
  set best $original
  set best_offset $offset
  foreach flavor {L R SL} {
    regsub {_ASAP7_75t_\w+$} $original _ASAP7_75t_$flavor name
    set master [[ord::get_db] findMaster $name]
    if {$name eq $original || $master eq "NULL"} continue
    $gate swapMaster $master
    set trial [expr {[rise_arrival $pin] - $target}]
    if {abs($trial) < abs($best_offset)} {
      set best $name
      set best_offset $trial
    }
  }
  $gate swapMaster [[ord::get_db] findMaster $best]
  puts [format "%s at %+.1f ps from the mean of %.1f ps: gate %s %s to %s, now %+.1f ps" [get_full_name $pin] $offset \
    $target [$gate getName] $original $best $best_offset]
}

# check the layout
check_placement
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt

# write the final database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "saved $build_dir/final.odb, .def and .v"
