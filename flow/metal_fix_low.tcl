# Fix in the lower metal layers on spare cells

source [file join [file dirname [info script]] common.tcl]

# The layers that a fix may change: the fixed layout keeps every shape above them
set fix_top_layer M4
set fix_max_reach_um 40
set fix_window_um 20

set spare_pins {
  nand2 {A B Y}  nor2 {A B Y}  and2 {A B Y}  or2 {A B Y}  xor2 {A B Y}
  inv_x2 {A Y}  inv_x4 {A Y}  buf_x2 {A Y}  buf_x4 {A Y}
  ao22 {A1 A2 B1 B2 Y}  aoi21 {A1 A2 B Y}  oai21 {A1 A2 B Y}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_iterm {block name} {
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { error "no instance [string range $name 0 [expr {$cut - 1}]]" }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $name" }
  return $iterm
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Move a pin onto another net, noting what each net loses and gains
proc move_iterm {iterm net} {
  global lost gained
  set old [$iterm getNet]
  set name [iterm_name $iterm]
  if {$old ne "NULL"} {
    dict lappend lost [$old getName] $name
    set mark [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $mark
  }
  set mark [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $mark
  dict lappend gained [$net getName] $name
}

set step $::env(FIX_STEP)
read_platform
set tech [ord::get_db_tech]

if {$step eq "connect"} {
  read_db $::env(BASE_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set max_reach [expr {$fix_max_reach_um * $dbu}]
  set fix_gates {}
  set fix_moves {}
  set fix_new_nets {}
  source $::env(FIX)
  set lost {}
  set gained {}
  set created {}

  # create the nets that moved pins join, then move the pins
  foreach net_name $fix_new_nets {
    if {[$block findNet $net_name] ne "NULL"} { error "net $net_name exists already" }
    odb::dbNet_create $block $net_name
    lappend created $net_name
  }
  set report [open $build_dir/reports/metal_fix.txt w]
  foreach move $fix_moves {
    lassign $move pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "move of $pin: no net $net_name" }
    move_iterm [find_iterm $block $pin] $net
    puts $report [format "%-18s moved onto %s" $pin $net_name]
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
  # A gate whose loads read {=NET} drives the existing net NET, whose other driver a move has taken away.
  set used {}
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
    }
    set drives {}
    if {[string index [lindex $loads 0] 0] eq "="} {
      set drives [$block findNet [string range [lindex $loads 0] 1 end]]
      if {$drives eq "NULL"} { error "gate $name: no net [lindex $loads 0]" }
      set loads {}
      foreach iterm [$drives getITerms] { lappend points [inst_centre [$iterm getInst]] }
    }
    foreach load $loads { lappend points [inst_centre [[find_iterm $block $load] getInst]] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]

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

    # connect the inputs in place of the ties
    $best setDoNotTouch 0
    dict for {pin source} $inputs {
      set net_name [expr {$source eq "lo" ? "spare_${group}_lo" : $source eq "hi" ? "spare_${group}_hi" : $source}]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "gate $name: no net $net_name" }
      move_iterm [$best findITerm $pin] $net
    }

    # drive a new net and move the loads onto it
    if {$drives ne ""} {
      move_iterm [$best findITerm [lindex $pins end]] $drives
      lappend used [$best getName]
      puts $report [format "%-18s %-6s %-20s %5.1f um outside the pins' box, drives %s" $name $kind \
        [$best getName] [expr {$outside / $dbu}] [$drives getName]]
      continue
    }
    set output_net [odb::dbNet_create $block eco_$name]
    lappend created eco_$name
    move_iterm [$best findITerm [lindex $pins end]] $output_net
    foreach load $loads { move_iterm [find_iterm $block $load] $output_net }
    lappend used [$best getName]
    puts $report [format "%-18s %-6s %-20s %5.1f um outside the pins' box, %5.1f um from their centre" $name $kind \
      [$best getName] [expr {$outside / $dbu}] [expr {$centre / $dbu}]]
  }

  close $report

  # list every spare in use, the base's included
  set in_use {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_(\w+)$} [$inst getName] -> kind]} continue
    if {![dict exists $spare_pins $kind]} continue
    if {[[$inst findITerm [lindex [dict get $spare_pins $kind] end]] getNet] ne "NULL"} { lappend in_use [$inst getName] }
  }
  set list_file [open $build_dir/used_spares.txt w]
  puts $list_file [join [lsort $in_use] \n]
  close $list_file
  set list_file [open $build_dir/fix_spares.txt w]
  puts $list_file [join [lsort $used] \n]
  close $list_file

  # describe each changed net and the shapes of its pins for the wire cut
  set touched [lsort -unique [concat [dict keys $lost] [dict keys $gained] $created]]
  set out [open $build_dir/fix_nets.txt w]
  foreach net_name $touched {
    set net [$block findNet $net_name]
    puts $out "net $net_name [expr {$net_name in $created ? "new" : "old"}]"
    set now [lmap iterm [$net getITerms] {iterm_name $iterm}]
    foreach name [expr {[dict exists $lost $net_name] ? [dict get $lost $net_name] : {}}] {
      if {$name ni $now} { puts $out "lost $name" }
    }
    foreach name [expr {[dict exists $gained $net_name] ? [dict get $gained $net_name] : {}}] {
      puts $out "gained $name"
    }
    foreach iterm [concat [$net getITerms]] {
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        puts $out "shape [iterm_name $iterm] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
    if {[llength [$net getBTerms]]} { error "net $net_name has a port; the cut handles cell pins alone" }
  }
  # the shapes of the pins that left each net
  dict for {net_name names} $lost {
    foreach name $names {
      set iterm [find_iterm $block $name]
      foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        puts $out "lostshape $net_name $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  }
  close $out
  puts "mapped [llength $fix_gates] gates onto spares and moved [llength $fix_moves] pins; [llength $touched] nets change"
  write_def $build_dir/patched.def
  write_verilog $build_dir/patched.v
  puts "saved $build_dir/patched.def and .v"
  exit
}

if {$step eq "route"} {
  read_def $build_dir/cut.def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # read the plan: the pins that each changed net routes
  set plan {}
  set plan_file [open $build_dir/route_plan.txt]
  while {[gets $plan_file line] >= 0} {
    # split, not list parsing, keeps the backslashes of escaped names
    set fields [split [string trim $line] " "]
    if {[lindex $fields 0] eq "route"} { dict set plan [lindex $fields 1] [lrange $fields 2 end] }
  }
  close $plan_file
  if {![dict size $plan]} { error "the route plan names no net" }

  # find the window around the pins to route
  set xs {}
  set ys {}
  foreach {net_name pins} $plan {
    foreach name $pins {
      set box [[[find_iterm $block $name] getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set margin [expr {$fix_window_um * $dbu}]
  set window [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
  puts "routing [dict size $plan] nets in the window [lmap v $window {expr {$v / double($dbu)}}] um"

  # hold every wire in the window as fixed shapes of a special net of its own
  # The router then routes the planned nets alone, keeps clear of every wire that stays, and names in its report the
  # net whose held wire a violation meets.
  set shape [odb::dbShape]
  set shapes 0
  set dropped 0
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      set inside [expr {$box ne "NULL" && [$box xMax] >= [lindex $window 0] && [$box xMin] <= [lindex $window 2] &&
        [$box yMax] >= [lindex $window 1] && [$box yMin] <= [lindex $window 3]}]
      if {$inside} {
        set held [odb::dbNet_create $block held_$name]
        $held setSpecial
        lappend held_nets $held
        set held_wire [odb::dbSWire_create $held ROUTED]
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        while {[$itr next $shape]} {
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set via_box [$via getBBox]
            odb::dbSBox_create $held_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
              [expr {[$shape yMin] - [$via_box yMin]}] NONE
          } else {
            odb::dbSBox_create $held_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr shapes
        }
      }
      odb::dbWire_destroy $wire
    }
    if {[dict exists $plan $name]} {
      # leave on a planned net only the pins that it routes now
      foreach iterm [$net getITerms] {
        if {[iterm_name $iterm] ni [dict get $plan $name]} { $iterm disconnect }
      }
    } else {
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "held $shapes wire shapes; $dropped nets left the session"

  # route the planned nets on the lower layers alone
  set_routing_layers -signal M2-$fix_top_layer -clock M2-$fix_top_layer
  global_route -verbose
  detailed_route -output_drc $build_dir/reports/metal_fix_drc.rpt -droute_end_iter $droute_iterations \
    -bottom_routing_layer M2 -top_routing_layer $fix_top_layer -verbose 1
  foreach held $held_nets { odb::dbNet_destroy $held }

  # check that the routes stay inside the window, where every other wire was held
  foreach net_name [dict keys $plan] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire eq "NULL"} { error "the router left net $net_name without wires" }
    set box [$wire getBBox]
    if {[$box xMin] < [lindex $window 0] || [$box yMin] < [lindex $window 1] || [$box xMax] > [lindex $window 2] ||
        [$box yMax] > [lindex $window 3]} {
      error "net $net_name was routed outside the window, where other wires were not held"
    }
  }
  write_def $build_dir/routed.def
  puts "saved $build_dir/routed.def"
  exit
}

if {$step eq "final"} {
  read_def $build_dir/final.def
  check_placement
  set faults [check_wiring]
  if {$faults} { error "$faults wiring faults after the fix" }
  write_db $build_dir/final.odb
  write_verilog $build_dir/final.v
  puts "saved $build_dir/final.odb and .v"
  exit
}

error "unknown step $step"
