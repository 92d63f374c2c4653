# Tool commands of the proofs by register name

# synthesis that keeps the registers of a base netlist, given as the last word
SYNTH_BY_NAME_RUN = gatesyn --run-record $(1).run.json tools/synth_by_name.tcl
