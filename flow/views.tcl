# Hand-off views of the routed design

source [file join [file dirname [info script]] common.tcl]

# read design
# Each Liberty view is written in a session with its own corner alone, so that no view takes another corner's delays
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
if {$view eq "liberty"} {
  set lib_corner $::env(KIT_CORNER)
}
read_platform $repair_vt_flavors
read_db $build_dir/final.odb
set block [ord::get_db_block]

# take the constraints without the driving cell
# A driving cell would be counted into every arc of the model, so the view is made from a copy without it
set ::clock_tree_built 1
read_sdc $views_dir/view.sdc
source $platform_dir/setRC.tcl

# extract the routed wires
# The timer takes the parasitics through the SPEF, which is also a hand-off view
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $views_dir/schorl_ofe[expr {$view eq "liberty" ? "_$lib_corner" : ""}].spef
write_spef $spef
read_spef $spef

if {$view eq "liberty"} {
  # write the timing model
  write_timing_model -library_name schorl_ofe_$lib_corner $views_dir/schorl_ofe_$lib_corner.lib
  puts [format "clock insertion at %s: clk %.1f ps, cfg_clk %.1f ps" $lib_corner \
    [mean_clock_arrival clk] [mean_clock_arrival cfg_clk]]
} else {
  # write the abstract, parasitics, netlist and constraints
  write_abstract_lef -bloat_occupied_layers $views_dir/schorl_ofe.lef
  write_verilog $views_dir/schorl_ofe.v
  write_sdc -map_hpins $views_dir/schorl_ofe.sdc
}
