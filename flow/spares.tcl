# Spare-cell groups for fixes in the metal layers
# Sourced by the placement stage after global placement. Each group is two rows of the cells in spare_rows, whose
# inputs its own tie cells hold low in the first row and high in the second, outputs open, fixed and do-not-touch.

# Return the rectangles that no group may overlap: macros with their halo, the fence, blockages and taps, in dbu
proc spare_obstacles {block halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Return the rows as a dict from each bottom edge, in rising order, to its segments {left right orientation}
proc spare_rows_of {block} {
  set rows {}
  foreach row [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} [$block getRows]] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Return the segment of a row that holds [from, to], or {}
proc row_segment {rows y from to} {
  if {![dict exists $rows $y]} { return {} }
  foreach segment [dict get $rows $y] {
    lassign $segment left right
    if {$from >= $left && $to <= $right} { return $segment }
  }
  return {}
}

# Return the first free spot for a group near (x, y) as {left {bottom orientation} {bottom orientation} box}, or {}
proc spare_spot {rows obstacles x y width site search} {
  set bottoms [dict keys $rows]
  set height [expr {[lindex $bottoms 1] - [lindex $bottoms 0]}]
  set nearest [expr {max(0, min([llength $bottoms] - 2, round(($y - $height - [lindex $bottoms 0]) / double($height))))}]
  # widen the search ring by ring: rows up and down, then sites left and right
  for {set ring 0} {$ring <= $search} {incr ring} {
    foreach row_step [list 0 [expr {-2 * $ring}] [expr {2 * $ring}]] {
      foreach x_step [list 0 [expr {-$ring}] $ring] {
        set index [expr {$nearest + $row_step}]
        if {$index < 0 || $index + 1 >= [llength $bottoms]} continue
        set bottom [lindex $bottoms $index]
        set upper [lindex $bottoms [expr {$index + 1}]]
        if {$upper != $bottom + $height} continue
        set start [expr {$x - $width / 2 + $x_step * 20 * $site}]
        set start [expr {($start / $site) * $site}]
        set lower_segment [row_segment $rows $bottom $start [expr {$start + $width}]]
        set upper_segment [row_segment $rows $upper $start [expr {$start + $width}]]
        if {![llength $lower_segment] || ![llength $upper_segment]} continue
        # keep the site grid of the row
        set start [expr {[lindex $lower_segment 0] + (($start - [lindex $lower_segment 0]) / $site) * $site}]
        if {$start + $width > min([lindex $lower_segment 1], [lindex $upper_segment 1])} continue
        set box [list $start $bottom [expr {$start + $width}] [expr {$upper + $height}]]
        set free 1
        foreach obstacle $obstacles { if {[boxes_overlap $box $obstacle]} { set free 0; break } }
        if {$free} {
          return [list $start [list $bottom [lindex $lower_segment 2]] [list $upper [lindex $upper_segment 2]] $box]
        }
      }
    }
  }
  return {}
}

# Create one group at a spot and return its bounding box
proc spare_group {block name spot rows} {
  global spare_rows spare_tie_cells
  set db [ord::get_db]
  set created {}
  set tie_nets {}
  lassign $spot left lower upper box
  foreach cells $spare_rows level {lo hi} tie_cell $spare_tie_cells row [list $lower $upper] {
    lassign $row bottom orient
    set tie_net [odb::dbNet_create $block spare_${name}_$level]
    $tie_net setSigType SIGNAL
    set x $left
    foreach item [concat [list [list tie_$level $tie_cell]] $cells] {
      lassign $item kind master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "no master $master_name for spare kind $kind" }
      set inst [odb::dbInst_create $block $master spare_${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $bottom
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[string match TIE* $master_name]} {
          if {[$mterm getIoType] eq "OUTPUT"} { $iterm connect $tie_net }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend created $inst
      set x [expr {$x + [$master getWidth]}]
    }
    lappend tie_nets $tie_net
  }
  foreach inst $created { $inst setDoNotTouch 1 }
  foreach net $tie_nets { $net setDoNotTouch 1 }
  return $box
}

# Return the area of placed standard cells inside a box, in dbu squared
proc cell_area_in {cells box} {
  lassign $box x0 y0 x1 y1
  set area 0
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1
    set w [expr {min($x1, $cx1) - max($x0, $cx0)}]
    set h [expr {min($y1, $cy1) - max($y0, $cy0)}]
    if {$w > 0 && $h > 0} { set area [expr {$area + $w * $h}] }
  }
  return $area
}

# Return the units of the named cells in a window, most first
proc window_units {block window} {
  set units {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![boxes_overlap $window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
    if {![regexp {^(u_[a-z_]+|g_lane)} [$inst getName] -> unit]} continue
    dict incr units $unit
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $units]
  return [lrange $ranked 0 5]
}

# Return the distance from a point to a box, in dbu
proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max($x0 - $x, 0, $x - $x1)}]
  set dy [expr {max($y0 - $y, 0, $y - $y1)}]
  expr {hypot($dx, $dy)}
}

proc place_spares {} {
  global spare_rows spare_pitch spare_dense_share spare_reach spare_search macro_halo core_area
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set site [[lindex [$block getRows] 0] getSpacing]
  set rows [spare_rows_of $block]
  set obstacles [spare_obstacles $block [expr {round($macro_halo * $dbu)}]]
  set width 0
  foreach cells $spare_rows tie_cell $::spare_tie_cells {
    set row_width [[[ord::get_db] findMaster $tie_cell] getWidth]
    foreach item $cells { incr row_width [[[ord::get_db] findMaster [lindex $item 1]] getWidth] }
    set width [expr {max($width, $row_width)}]
  }

  # the placed standard cells, and the free sites of each window
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # grid points over the core, a second group where a window is dense
  lassign [lmap value $core_area { expr {round($value * $dbu)} }] core_x0 core_y0 core_x1 core_y1
  set pitch [expr {round($spare_pitch * $dbu)}]
  set half [expr {$pitch / 2}]
  set points {}
  set shares {}
  set dense 0
  for {set y [expr {$core_y0 + $half}]} {$y < $core_y1} {incr y $pitch} {
    for {set x [expr {$core_x0 + $half}]} {$x < $core_x1} {incr x $pitch} {
      set window [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      set blocked 0
      foreach obstacle $obstacles {
        if {[boxes_overlap $window $obstacle]} {
          lassign $obstacle ox0 oy0 ox1 oy1
          set w [expr {min($x + $half, $ox1) - max($x - $half, $ox0)}]
          set h [expr {min($y + $half, $oy1) - max($y - $half, $oy0)}]
          set blocked [expr {$blocked + $w * $h}]
        }
      }
      set free [expr {double($pitch) * $pitch - $blocked}]
      set share [expr {$free > 0 ? [cell_area_in $cells $window] / $free : 0}]
      lappend points [list $x $y]
      lappend shares [format %.2f $share]
      if {$share > $spare_dense_share} {
        puts [format "dense window at (%.1f, %.1f) um: %.0f%% of its free sites, named cells %s" [expr {$x / double($dbu)}] \
          [expr {$y / double($dbu)}] [expr {100 * $share}] [window_units $block $window]]
        lappend points [list [expr {$x + $half}] $y]
        incr dense
      }
    }
  }

  puts "spare grid: cell share of each window's free sites: [lsort -real $shares]"

  # place a group at each point that has free rows near it
  set groups {}
  set skipped 0
  foreach point $points {
    lassign $point x y
    set inside 0
    foreach obstacle $obstacles { if {[boxes_overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $obstacle]} { set inside 1; break } }
    if {$inside} { incr skipped; continue }
    set spot [spare_spot $rows $obstacles $x $y $width $site $spare_search]
    if {![llength $spot]} { incr skipped; continue }
    set box [lindex $spot 3]
    set far 1
    foreach group $groups { if {[box_distance [expr {($x)}] $y [lindex $group 1]] < $pitch / 4} { set far 0 } }
    if {!$far} { incr skipped; continue }
    set name [format g%03d [llength $groups]]
    spare_group $block $name $spot $rows
    lappend groups [list $name $box]
    lappend obstacles $box
  }

  # add a group beside each cell that is still too far from one
  set reach [expr {$spare_reach * $dbu}]
  set added 0
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    set nearest 1e12
    foreach group $groups { set nearest [expr {min($nearest, [box_distance $x $y [lindex $group 1]])}] }
    if {$nearest <= $reach} continue
    set spot [spare_spot $rows $obstacles $x $y $width $site $spare_search]
    if {![llength $spot]} { error "no free rows for a spare group near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um" }
    set name [format g%03d [llength $groups]]
    spare_group $block $name $spot $rows
    lappend groups [list $name [lindex $spot 3]]
    lappend obstacles [lindex $spot 3]
    incr added
  }

  # measure the reach
  set worst 0
  foreach cell $cells {
    lassign $cell cx0 cy0 cx1 cy1
    set x [expr {($cx0 + $cx1) / 2}]
    set y [expr {($cy0 + $cy1) / 2}]
    set nearest 1e12
    foreach group $groups { set nearest [expr {min($nearest, [box_distance $x $y [lindex $group 1]])}] }
    set worst [expr {max($worst, $nearest)}]
  }
  global_connect
  puts [format "spare groups: %d (%d on the grid, %d in dense windows, %d added for reach, %d grid points on a macro, the fence or the keep-out, or without room), farthest cell %.1f um from a group" \
    [llength $groups] [expr {[llength $groups] - $added}] $dense $added $skipped [expr {$worst / $dbu}]]
  if {$worst > $reach} { error "a cell is [expr {$worst / $dbu}] um from the nearest spare group" }
}
