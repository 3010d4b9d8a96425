# Synthesis again, as tools/synth.tcl runs it, keeping the stages and hints
#
# gatesyn tools/equiv_hints.tcl DESIGN_TCL OUT_DIR

lassign $argv design_tcl out_dir

# Stages and hints do not change the netlist, which lands in OUT_DIR beside
# them, so that it can be compared with the one of the flow.
rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -stages $::out_dir/stages
}

set argv [list $design_tcl $out_dir netlist]
source [file join [file dirname [info script]] synth.tcl]

write_hints $out_dir/hints
