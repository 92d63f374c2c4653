# Clock skew and insertion delay of the routed design

source [file join [file dirname [info script]] .. flow common.tcl]

# read design
read_platform $repair_vt_flavors $timing_corners
read_db $build_dir/final.odb
set ::clock_tree_built 1
setup_timing $::env(SDC)
# the routed layout as sign-off extracts it (flow/extract.tcl)
read_spef $build_dir/final.spef
puts "clock report on $build_dir/final.odb"

# Return the rising arrival at a clock pin, midway between early and late, for one clock and corner
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# measure every register and macro clock pin
# Registers behind clock gates and the macros count too, unlike the sign-off figures
set limit_ps $port_register_window
set failed 0
set means {}
set macro_window_ps $macro_clock_window
set handle [open $build_dir/reports/clock_report.txt w]
set macro_handle [open $build_dir/reports/clock_report_macros.txt w]
puts $macro_handle "clock corner pin arrival_ps mean_ps offset_ps"
puts $handle "clock corner pins mean_ps min_ps max_ps skew_ps port_pins port_spread_ps macro_min_ps macro_max_ps"
foreach clock {clk cfg_clk} {
  set port_cells {}
  foreach path [find_timing_paths -from [all_inputs] -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $start]] 1
  }
  foreach corner [dict keys $timing_corners] {
    set all {}
    set ports {}
    set macros {}
    set macro_pins {}
    foreach pin [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}] {
      set time [pin_arrival $pin $clock $corner]
      if {$time ne ""} { lappend macros $time; lappend macro_pins [list [get_full_name $pin] $time] }
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [pin_arrival $pin $clock $corner]
      if {$time eq ""} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      lappend all $time
      if {[dict exists $port_cells [get_full_name $cell]]} { lappend ports $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    dict set means $corner $clock $mean
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set spread [expr {[llength $ports] ? max(abs([tcl::mathfunc::max {*}$ports] - $mean), abs([tcl::mathfunc::min {*}$ports] - $mean)) : 0}]
    set macro_low [expr {[llength $macros] ? [tcl::mathfunc::min {*}$macros] : 0}]
    set macro_high [expr {[llength $macros] ? [tcl::mathfunc::max {*}$macros] : 0}]
    set line [format "%s %s %d %.1f %.1f %.1f %.1f %d %.1f %.1f %.1f" $clock $corner [llength $all] $mean $low $high \
      [expr {$high - $low}] [llength $ports] $spread $macro_low $macro_high]
    puts $handle $line
    puts "$line"
    if {$spread > $limit_ps} {
      puts "FAIL: $clock port registers lie up to [format %.1f $spread] ps from the mean at $corner, over $limit_ps ps"
      incr failed
    }
    # each macro's clock pin against the mean, held within its own window at the slow corner
    foreach item $macro_pins {
      lassign $item name time
      set offset [expr {$time - $mean}]
      puts $macro_handle [format "%s %s %s %.1f %.1f %+.1f" $clock $corner $name $time $mean $offset]
      if {$corner eq "slow" && abs($offset) > $macro_window_ps} {
        puts [format "FAIL: %s arrives %+.1f ps from the mean of %s at %s, over %s ps" $name $offset $clock $corner $macro_window_ps]
        incr failed
      }
    }
  }
}
close $handle
close $macro_handle

# compare the two trees
# The two clocks are edge-aligned at the pins, so their mean insertion delays must agree within the same window
dict for {corner clocks} $means {
  set gap [expr {abs([dict get $clocks clk] - [dict get $clocks cfg_clk])}]
  puts [format "%s: mean insertion of clk and cfg_clk %.1f ps apart" $corner $gap]
  if {$gap > $limit_ps} {
    puts "FAIL: the two trees differ by [format %.1f $gap] ps at $corner, over $limit_ps ps"
    incr failed
  }
}
if {$failed} {
  puts "clock report: $failed checks failed"
  exit 1
}
puts "clock report: port registers within $limit_ps ps of the mean at every corner, macro clock pins within $macro_window_ps ps at slow"
