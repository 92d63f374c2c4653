# Scan insertion

source [file join [file dirname [info script]] common.tcl]

# read design
read_platform
read_db $build_dir/floorplan.odb
setup_timing $::env(SDC)
set_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap flops for scan flops
# No ASAP7 scan flop has a reset pin, so the asynchronous synchronizer flops keep their cells and stay off the chains
set scan_twin [dict create {*}$scan_flop_map]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set base [lindex [split $master_name _] 0]
  if {![dict exists $scan_twin $base]} continue
  set twin [$db findMaster [dict get $scan_twin $base][string range $master_name [string length $base] end]]
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_flop }
  incr swapped
}
global_connect
puts "swapped $swapped flops for scan flops"

# place once for stitching
global_placement -density $place_density -random_seed $place_seed

# Return the clock port that reaches a flop, through buffers and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
}

# Order flops in bands across a region, turning at the end of each band
proc snake {flops band} {
  set rows {}
  foreach inst $flops {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
  }
  set order {}
  set forward 1
  foreach key [lsort -integer -decreasing [dict keys $rows]] {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$forward} { set row [lreverse $row] }
    foreach item $row { lappend order [lindex $item 1] }
    set forward [expr {!$forward}]
  }
  return $order
}

# Connect one chain from its scan input to its scan output
proc stitch {index flops} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$output getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set port_buffer [$driver getInst]
    set tie [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] connect $previous
  } else {
    [$block findBTerm "scan_out\[$index\]"] connect $previous
  }
}

# sort scan flops by clock
set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_source $inst] {
    clk { lappend core_flops $inst }
    cfg_clk { lappend config_flops $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}

# stitch chains 0 to 14 on clk
# Cut the core flops into vertical strips of equal count, so the chains are balanced by length
set ranked [lsort -real -index 0 [lmap inst $core_flops { list [[$inst getBBox] xMin] $inst }]]
set total [llength $ranked]
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain clock length first last"
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  set strip [lmap item [lrange $ranked $first $last] { lindex $item 1 }]
  set ordered [snake $strip [expr {$scan_band * $dbu}]]
  stitch $chain $ordered
  puts $report "$chain clk [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
}

# stitch chain 15 on cfg_clk
set ordered [snake $config_flops [expr {$scan_band * $dbu}]]
stitch $clk_chains $ordered
puts $report "$clk_chains cfg_clk [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
close $report

# drop tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

puts "stitched [expr {$clk_chains + 1}] chains: [llength $core_flops] flops on clk, [llength $config_flops] on cfg_clk"
save_stage scan
