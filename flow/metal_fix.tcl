# Fix in the metal layers on spare cells

source [file join [file dirname [info script]] common.tcl]

# Pins of each spare kind, inputs first and the output last
set spare_pins {
  nand2 {A B Y}  nor2 {A B Y}  and2 {A B Y}  or2 {A B Y}  xor2 {A B Y}
  inv_x2 {A Y}  inv_x4 {A Y}  buf_x2 {A Y}  buf_x4 {A Y}
  ao22 {A1 A2 B1 B2 Y}  aoi21 {A1 A2 B Y}  oai21 {A1 A2 B Y}
}

# Return the centre of an instance's box in dbu
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return an instance terminal named inst/pin, or stop
proc find_iterm {block name} {
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { error "no instance [string range $name 0 [expr {$cut - 1}]]" }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $name" }
  return $iterm
}

# read the base layout and the fix
# The frozen flow's settings stay as they were, so a fix's own limits are set here: the signal layers that its global
# routes avoid, and the farthest that a gate may lie outside the box of the pins it joins.
set fix_frozen_layers {M5 M6 M7}
set fix_max_reach_um 40
read_platform
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_reach [expr {$fix_max_reach_um * $dbu}]
source $::env(FIX)

# track the changed nets for the router
# The global router gets no room on the upper signal layers, so that the fix's global routes stay below them. The
# detailed router may still step onto them, and a lower top layer for it would route every net above it anew.
if {![info exists ::env(NETLIST_ONLY)]} {
  set_layers
  foreach layer $fix_frozen_layers { set_global_routing_layer_adjustment $layer 1.0 }
  global_route -start_incremental
}

# collect the free spares of each kind
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_(\w+)$} [$inst getName] -> group kind]} continue
  if {![dict exists $spare_pins $kind]} continue
  set output [$inst findITerm [lindex [dict get $spare_pins $kind] end]]
  if {[$output getNet] ne "NULL"} continue
  dict lappend free $kind $inst
}

# map each gate onto the nearest free spare of its kind
set touched {}
set cut {}
set used {}
set report [open $::env(BUILD_DIR)/reports/metal_fix.txt w]
foreach gate $fix_gates {
  lassign $gate name kind inputs loads
  if {![dict exists $free $kind]} { error "no spare kind $kind for gate $name" }
  set pins [dict get $spare_pins $kind]
  if {[lsort [dict keys $inputs]] ne [lsort [lrange $pins 0 end-1]]} {
    error "gate $name names inputs [dict keys $inputs], $kind has [lrange $pins 0 end-1]"
  }

  # place the gate at the centre of the pins that it joins
  set points {}
  dict for {pin source} $inputs {
    if {$source in {lo hi}} continue
    set net [$block findNet $source]
    if {$net eq "NULL"} { error "gate $name: no net $source" }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend points [inst_centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach load $loads { lappend points [inst_centre [[find_iterm $block $load] getInst]] }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set x_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set x_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
  set y_min [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set y_max [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]

  # take the free spare that adds the least wire: nearest to the pins' box, then to their centre
  set best {}
  foreach inst [dict get $free $kind] {
    lassign [inst_centre $inst] spare_x spare_y
    set outside [expr {hypot(max(0, $x_min - $spare_x, $spare_x - $x_max), max(0, $y_min - $spare_y, $spare_y - $y_max))}]
    set key [list $outside [expr {hypot($spare_x - $x, $spare_y - $y)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $inst
      set best_key $key
    }
  }
  if {$best eq ""} { error "gate $name: every $kind spare is used" }
  lassign $best_key outside centre
  if {$outside > $max_reach} {
    error [format "gate %s: the nearest %s spare, %s, lies %.1f um outside the box of its pins, beyond the reach" \
      $name $kind [$best getName] [expr {$outside / $dbu}]]
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  regexp {^spare_(g\d+)_} [$best getName] -> group

  # free the inputs from the ties and connect them
  # A used spare is a working cell, so it loses the do-not-touch mark that kept repair away from the free ones.
  $best setDoNotTouch 0
  # The tie nets keep their do-not-touch mark for the spares that stay free.
  dict for {pin source} $inputs {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    lappend touched [$tie getName]
    dict set cut [$tie getName] 1
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    set net_name [expr {$source eq "lo" ? "spare_${group}_lo" : $source eq "hi" ? "spare_${group}_hi" : $source}]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "gate $name: no net $net_name" }
    set mark [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $mark
    lappend touched $net_name
  }

  # drive a new net and move the loads onto it
  set output_net [odb::dbNet_create $block eco_$name]
  [$best findITerm [lindex $pins end]] connect $output_net
  lappend touched eco_$name
  foreach load $loads {
    set iterm [find_iterm $block $load]
    lappend touched [[$iterm getNet] getName]
    dict set cut [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $output_net
  }
  lappend used [$best getName]
  puts $report [format "%-16s %-6s %-20s %5.1f um outside the pins' box, %5.1f um from their centre" $name $kind \
    [$best getName] [expr {$outside / $dbu}] [expr {$centre / $dbu}]]
}
close $report
set touched [lsort -unique $touched]
set list_file [open $::env(BUILD_DIR)/used_spares.txt w]
puts $list_file [join [lsort $used] \n]
close $list_file
set net_file [open $::env(BUILD_DIR)/reports/metal_fix_nets.txt w]
puts $net_file [join $touched \n]
close $net_file
puts "mapped [llength $fix_gates] gates onto spares; [llength $touched] nets change"

# stop here when only the netlist is wanted
if {[info exists ::env(NETLIST_ONLY)]} {
  write_verilog $::env(BUILD_DIR)/patched.v
  puts "saved $::env(BUILD_DIR)/patched.v"
  exit
}

# route the changed nets
# A net that only gains a pin keeps its wires, and the router adds the branch. A net that loses a pin loses its
# wires, because a wire left on the lost pin would join it to the new net.
set destroyed 0
foreach net_name $touched {
  if {![dict exists $cut $net_name]} continue
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires of $destroyed nets removed, [expr {[llength $touched] - [dict size $cut]}] nets keep theirs and gain a branch"
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/metal_fix_drc.rpt -droute_end_iter $droute_iterations -verbose 1
check_placement
set faults [check_wiring]
if {$faults} { error "$faults wiring faults after the fix" }
save_stage final
