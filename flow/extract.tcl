# Extraction of a routed layout, as sign-off extracts it
# Run by OpenROAD on the router's DEF: the router's own extractor splits nets into other RC networks than sign-off's,
# which moved slack by up to 9.5 ps (run r17)

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(DEF)

set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
puts "wrote $::env(SPEF)"
