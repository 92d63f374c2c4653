# Layout picture of a saved stage

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_names { read_lef $platform_dir/lef/$macro.lef }
read_def $::env(DEF)

# Show cells, macros, pins and blockages, with the signal wires of a routed stage and without the supply mesh
set hidden {}
set shown_layers [expr {[info exists ::env(WIRES)] ? {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} : {}}]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9} {
  if {[lsearch -exact $shown_layers $layer] < 0} { lappend hidden -display_option [list "Layers/$layer" false] }
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$hidden [file normalize $::env(IMAGE)]
