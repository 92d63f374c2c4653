# Floorplan of schorl_ofe

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform
read_verilog $::env(NETLIST)
link_design schorl_ofe
setup_timing $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# measure the scan netlist
# Count every flop at the size of its scan twin, because the swap follows the floorplan
set scan_twin [dict create {*}$scan_flop_map]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set base [lindex [split [$master getName] _] 0]
  if {[dict exists $scan_twin $base]} {
    set suffix [string range [$master getName] [string length $base] end]
    set twin [[ord::get_db] findMaster [dict get $scan_twin $base]$suffix]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# lay out the fixed outline
lassign $die_area die_left die_bottom die_right die_top
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set site_width 0.054
set row_height 0.270
set need [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "scan netlist: cells %.1f um2, macros %.1f um2, core %.3f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $need}]]

# Stop at the top of the band that the placed design is held to, because the fixed outline no longer grows
# with the netlist
set ceiling [expr {$utilization + $utilization_tolerance}]
if {$need > $ceiling} {
  error [format "the scan netlist needs %.1f%% of the fixed core, above %.0f%%" [expr {100 * $need}] [expr {100 * $ceiling}]]
}

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Find the one macro whose instance path ends as given
proc macro_at {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$path.u_macro" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one macro at $path, found [llength $found]" }
  return [lindex $found 0]
}

# Place a macro by its lower-left corner in microns
# The corner moves to the nearest position that puts the M4 pins on M4 tracks, so the router can reach them
# With clear_pins, the corner also moves west until no M5 track crosses the pins, for pins too close for a via each
proc put_macro {path x y orientation {toward down} {clear_pins 0}} {
  global m4_track_offset m4_track_pitch m5_track_offset m5_track_pitch
  set inst [macro_at $path]
  set dbu [[ord::get_db_block] getDefUnits]
  set master [$inst getMaster]
  set pin ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4" && $pin eq ""} { set pin $box }
      }
    }
  }
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set steps [expr {($y + $pin_y - $m4_track_offset) / $m4_track_pitch}]
  set steps [expr {$toward eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  set y [expr {$m4_track_offset + $steps * $m4_track_pitch - $pin_y}]
  if {$clear_pins} {
    set pin_width [expr {([$pin xMax] - [$pin xMin]) / double($dbu)}]
    set pin_left [expr {$orientation eq "MY" ? [$master getWidth] / double($dbu) - [$pin xMax] / double($dbu) : [$pin xMin] / double($dbu)}]
    set clear [expr {($m5_track_pitch - $pin_width) / 2}]
    set residue [expr {fmod($x + $pin_left - $m5_track_offset - $clear, $m5_track_pitch)}]
    if {$residue < 0} { set residue [expr {$residue + $m5_track_pitch}] }
    set x [expr {round(($x - $residue) * 1000) / 1000.0}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  return $inst
}

# Return a macro's width and height in microns
proc macro_size {path} {
  set master [[macro_at $path] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# place the north band
# Every macro has its pins on its west edge in R0, so MY turns them east
lassign [macro_size u_template.u_ref_mem] bank_width bank_height
lassign [macro_size u_template.u_tmpl_mem_0] template_width template_height
# Narrow the template channel where the core is too small for the north band
set band_width [expr {5 * $bank_width + $template_width + 2 * $bank_channel + 2 * $macro_spacing}]
set band_room [expr {$die_right - $keepout_size - 2 * $pin_keep_clear - $scan_pin_room - $core_left}]
set template_channel [expr {max($macro_spacing, min($template_channel, $band_room - $band_width))}]
set x $core_left
put_macro u_template.u_ref_mem $x [expr {$core_top - $bank_height}] MY
set x [expr {$x + $bank_width + $template_channel}]
set template_x $x
set upper [put_macro u_template.u_tmpl_mem_0 $x [expr {$core_top - $template_height}] R0]
set upper_bottom [expr {[[$upper getBBox] yMin] / double($dbu)}]
put_macro u_template.u_tmpl_mem_1 $x [expr {$upper_bottom - $template_height - $macro_spacing}] R0
set x [expr {$x + $template_width + $macro_spacing}]

# place the target bank pairs
# Each pair faces a channel that holds its read registers and line aligner
set bank_y [expr {$core_top - $bank_height}]
set channel_x {}
foreach {west east} {0 1 2 3} {
  put_macro u_window.u_bank_$west $x $bank_y MY
  set x [expr {$x + $bank_width}]
  lappend channel_x [expr {$x + $bank_channel / 2}]
  set x [expr {$x + $bank_channel}]
  put_macro u_window.u_bank_$east $x $bank_y R0
  set x [expr {$x + $bank_width + $macro_spacing}]
}
set banks_right [expr {$x - $macro_spacing}]

# mark the north-east keep-out
set keepout [list [expr {$die_right - $keepout_size}] [expr {$die_top - $keepout_size}] $die_right $die_top]
if {$banks_right > [lindex $keepout 0] - $pin_keep_clear} {
  error "target banks end at $banks_right um, inside the keep-out at [lindex $keepout 0] um"
}

# place the east column
lassign [macro_size u_sched.u_patch_mem] patch_width patch_height
lassign [macro_size u_vote.u_outq_mem] queue_width queue_height
put_macro u_sched.u_patch_mem [expr {$core_right - $patch_width}] $core_bottom R0 up
put_macro u_vote.u_outq_mem [expr {$core_right - $patch_width - $macro_spacing - $queue_width}] $core_bottom R0 up 1

# lock macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# block the keep-out
# Rows are cut under the keep-out too, so that no rail or tap lands below M5 there. Global placement spreads cells a
# few microns into a placement blockage, so in a small core the blockage and the row cut may reach further west and
# south than the keep-out.
lassign $keepout keep_left keep_bottom keep_right keep_top
set keep_box [lmap value $keepout { expr {round($value * $dbu)} }]
set margin [expr {round($keepout_place_margin * $dbu)}]
set place_box [list [expr {[lindex $keep_box 0] - $margin}] [expr {[lindex $keep_box 1] - $margin}] \
  [lindex $keep_box 2] [lindex $keep_box 3]]
odb::dbBlockage_create $block {*}$place_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keep_box
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $place_box 1] || [$box xMax] <= [lindex $place_box 0]} continue
  set name [$row getName]
  set site_obj [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set left [$box xMin]
  set bottom [$box yMin]
  odb::dbRow_destroy $row
  set sites [expr {([lindex $place_box 0] - $left) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_obj $left $bottom $orient HORIZONTAL $sites $spacing
  }
}

# fence the register file
# The storage flops sit between the warp address logic to the west and the solver to the east
set storage {}
foreach inst [$block getInsts] {
  if {[string match $fence_members [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend storage $inst
  }
}
if {![llength $storage]} { error "no storage flops match $fence_members" }
set storage_area 0.0
foreach inst $storage {
  set master [$inst getMaster]
  set storage_area [expr {$storage_area + 1.35 * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set fence_area [expr {max($storage_area / $fence_fill, 0.02 * $core_width * $core_height)}]
set fence_area [expr {min($fence_area, $fence_share * $core_width * $core_height)}]
set fence_top [expr {$bank_y - $macro_halo - 1.0}]
set fence_height [expr {min($fence_top - $core_bottom - $south_band, sqrt($fence_area * $fence_aspect))}]
set fence_width [expr {$fence_area / $fence_height}]
set fence_right [expr {min($banks_right, $core_right - $patch_width - $macro_spacing - $queue_width - $macro_halo - 1.0)}]
set fence_left [expr {$fence_right - $fence_width}]
set fence_bottom [expr {$fence_top - $fence_height}]
set fence_box {}
foreach value [list $fence_left $fence_bottom $fence_right $fence_top] origin {x y x y} {
  set step [expr {$origin eq "x" ? $site_width : $row_height}]
  set start [expr {$origin eq "x" ? $core_left : $core_bottom}]
  lappend fence_box [expr {round(($start + round(($value - $start) / $step) * $step) * $dbu)}]
}
set region [odb::dbRegion_create $block patch_rf_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$fence_box
set group [odb::dbGroup_create $region patch_rf_storage]
foreach inst $storage { $group addInst $inst }
puts [format "fence: %d storage flops in %.1f um2 (%.1f%% of the core)" [llength $storage] $fence_area \
  [expr {100 * $fence_area / ($core_width * $core_height)}]]

# place pins by edge
# AXI4 reads take the west half of the south edge and writes the east half, clocks in the middle
set middle [expr {($die_left + $die_right) / 2}]
set read_ports [concat [get_ports m_axi_ar*] [get_ports m_axi_r*]]
set write_ports [concat [get_ports m_axi_aw*] [get_ports m_axi_w*] [get_ports m_axi_b*]]
set_io_pin_constraint -pin_names $read_ports -region bottom:[expr {$core_left + $bank_width}]-[expr {$middle - 3}]
set_io_pin_constraint -pin_names $write_ports -region bottom:[expr {$middle + 3}]-[expr {$core_right - $patch_width}]
set west_ports [concat [get_ports s_axil_*] [get_ports {irq rst_n cfg_rst_n test_mode scan_en}]]
set_io_pin_constraint -pin_names $west_ports -region left:$core_bottom-[expr {$bank_y - $macro_halo}]
set scan_ports [concat [get_ports scan_in*] [get_ports scan_out*]]
set_io_pin_constraint -pin_names $scan_ports -region top:[expr {$banks_right + $pin_keep_clear}]-[expr {$keep_left - $pin_keep_clear}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$middle - 1.0}] 0] -force_to_die_boundary
place_pin -pin_name cfg_clk -layer $pin_layer_vertical -location [list [expr {$middle + 1.0}] 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $pin_keep_clear

# insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# build the power grid
source [file join [file dirname [info script]] power_grid.tcl]

# check macros
# Each macro lies in the core, and sits on the core edge or a full spacing from every other macro
set core_box [lmap value [list $core_left $core_bottom $core_right $core_top] { expr {round($value * $dbu)} }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {name box} $macro_boxes {
  lassign $box left bottom right top
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  if {$left < $core_x0 || $bottom < $core_y0 || $right > $core_x1 || $top > $core_y1} { error "macro $name leaves the core" }
  set on_edge [expr {$left == $core_x0 || $bottom == $core_y0 || $right == $core_x1 || $top == $core_y1}]
  dict for {other other_box} $macro_boxes {
    if {$other eq $name} continue
    lassign $other_box other_left other_bottom other_right other_top
    set gap [expr {max($other_left - $right, $left - $other_right, $other_bottom - $top, $bottom - $other_top)}]
    if {$gap < 0} { error "macro $name overlaps $other" }
    if {$gap < round($macro_spacing * $dbu) && !$on_edge} { error "macro $name is [expr {$gap / double($dbu)}] um from $other" }
  }
}

# check supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# report the floorplan
puts [format "die %.2f x %.2f um, keep-out %s, fence %s" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] \
  $keepout [lmap value $fence_box { expr {$value / double($dbu)} }]]
save_stage floorplan
