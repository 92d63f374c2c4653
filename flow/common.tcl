# Shared setup for every stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the technology, cells and macros, and the slow-corner timing views
proc read_platform {{flavors {}}} {
  global platform_dir tech_lef cell_lefs macro_names lib_corner vt_flavors
  if {![llength $flavors]} { set flavors $vt_flavors }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach macro $macro_names { read_lef $platform_dir/lef/$macro.lef }

  set lib_dir $platform_dir/lib/NLDM
  foreach vt $flavors {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  foreach macro $macro_names { read_liberty $lib_dir/$macro.lib }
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
