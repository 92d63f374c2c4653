# Worst paths through a fix in the metal layers

source [file join [file dirname [info script]] .. flow common.tcl]

# read design, one corner per session
set lib_corner $::env(KIT_CORNER)
read_platform $repair_vt_flavors
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_spef $build_dir/final.spef
read_sdc $::env(SDC)
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# find the outputs of the spares that the fix uses
set used_file [expr {[info exists ::env(USED)] ? $::env(USED) : "$build_dir/used_spares.txt"}]
set handle [open $used_file]
set used [split [string trim [read $handle]] \n]
close $handle
set pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
if {[llength $pins] != [llength $used]} { error "found [llength $pins] outputs for [llength $used] used spares" }

# report the worst setup and hold path through them
set out [open $::env(OUT) w]
puts $out "# Written by scripts/fix_paths.tcl from $build_dir/final.odb at $lib_corner, slacks in ps"
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
  if {![llength $paths]} { error "no $side path through the fix's spares" }
  set path [lindex $paths 0]
  set line [format "%s\t%.2f\t%s\t%s" $side [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts $out $line
  puts "fix $line"
  report_checks -path_delay $side -through $pins -fields {slack cap slew} -digits 1 > $::env(OUT).$side.rpt
}

# with PER_CELL set, report the worst setup and hold path through each spare as well
if {[info exists ::env(PER_CELL)]} {
  foreach pin $pins {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
      if {![llength $paths]} { error "no $side path through [get_full_name $pin]" }
      set path [lindex $paths 0]
      puts $out [format "%s\t%.2f\t%s\t%s\t%s" $side [get_property $path slack] [get_full_name $pin] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
