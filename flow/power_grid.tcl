# Power grid

# connect supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the core grid
# Each layer alternates VDD and VSS at half its pitch, and each strap crosses every strap of the layer below it
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set width [dict get $strap_width $layer]
  set pitch [dict get $strap_pitch $layer]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [dict get $strap_offset $layer] \
    -spacing [expr {$pitch / 2 - $width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts as the ASAP7 via rules need, because the default arrays break V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# feed the register file macro
# The output queue's register file draws more current than any other macro on 8.4 um of width, which the core's M5
# pitch crosses only once or twice, so its own grid lays M5 straps at a finer pitch over it
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells $dense_macros -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid regfile -layer M5 -width [dict get $strap_width M5] -pitch $dense_m5_pitch \
  -offset $dense_m5_offset -spacing [expr {$dense_m5_pitch / 2 - [dict get $strap_width M5]}]
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# join the macros
# The core M5 straps run over the macros and drop onto their M4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
