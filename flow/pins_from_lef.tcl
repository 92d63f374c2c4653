# Signal pins of a released abstract

source [file join [file dirname [info script]] common.tcl]
read_platform
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# read each signal pin's shape from the released LEF
# The supply pins come from the power grid, which the floorplan already built, so they are left as they are.
set released [dict create]
set name ""
set layer ""
set lef [open $::env(PIN_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> name]} { set layer ""; continue }
  if {[regexp {^  END } $line]} { set name ""; continue }
  if {$name eq ""} { continue }
  if {[regexp {USE (POWER|GROUND)} $line]} { set name ""; continue }
  if {[regexp {LAYER (\S+) ;} $line -> layer]} { continue }
  if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {[dict exists $released $name]} { error "pin $name has more than one shape in $::env(PIN_LEF)" }
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $dbu)}] }
    dict set released $name [list $layer {*}$box]
  }
}
close $lef

# replace every signal pin of the new run by the released one, keeping its placement status
set copied 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![dict exists $released $name]} { error "port $name has no pin in $::env(PIN_LEF)" }
  lassign [dict get $released $name] layer x0 y0 x1 y1
  set status PLACED
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
  dict unset released $name
  incr copied
}
if {[dict size $released]} { error "released pins with no port: [dict keys $released]" }
puts "copied $copied signal pins from $::env(PIN_LEF)"

save_stage floorplan
