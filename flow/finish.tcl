# Final views of the routed design

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform
read_db $build_dir/eco.odb
set block [ord::get_db_block]

# check the layout
check_placement
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt

# write the final database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "saved $build_dir/final.odb, .def and .v"
