# Power grid

# connect supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the core grid
# M7 carries no strap, so each M8 strap lies over an M6 strap of its own net and the two join through M7
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
set m8_offset [expr {$m6_offset + $m6_width / 2 - $mesh_width / 2}]
set m8_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -spacing $m6_spacing
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $m8_offset -spacing $m8_spacing
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts as the ASAP7 via rules need, because the default arrays break V6 and V8 spacing
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch $m6_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# join the macros
# The core M5 straps run over the macros and drop onto their M4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
