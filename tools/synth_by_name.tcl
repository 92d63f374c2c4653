# Synthesis of schorl_ofe with a base netlist's registers

# read the register list
set register_list [lindex $argv 6]
if {$register_list eq "" || ![file readable $register_list]} {
  puts stderr "no readable register list: '$register_list'"
  exit 1
}
puts "keeping the registers of $register_list by name"

# Hand the list to the register policy of the synthesis script, so that the script runs unchanged. A listed register
# stays under its name, and one that the list lacks joins its equal twin as in the base.
rename set_register_policy set_register_policy_unlisted
proc set_register_policy {args} {
  set_register_policy_unlisted -like $::register_list {*}$args
}

# synthesize
source [file join [file dirname [info script]] synth.tcl]
