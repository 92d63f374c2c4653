# Synthesis of schorl_ofe

# read arguments
lassign $argv top file_list sdc netlist stages report_dir
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set_thread_count $threads

# read libraries
# Read standard cells first, because the first library sets the time unit (ps)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# bar cells
# Scan flops come in by swap after the floorplan, and DFFHQx4 has no scan twin
set_dont_use {SDF* DFFHQx4* DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}

# read design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle
read_rtl -top $top {*}$files

# keep registers by name
set_reset_inputs {rst_n cfg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read constraints
read_sdc -read_dir /opt/signoff $sdc

# keep instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# synthesize and report
synthesize -stages $stages
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cell_usage.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $report_dir/paths.rpt
write_netlist $netlist
