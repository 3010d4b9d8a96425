# Synthesis as tools/synth.tcl runs it, building the operators as an earlier
# run did where they are the same
#
# gatesyn tools/synth_like.tcl DESIGN_TCL OUT_DIR CHOICES
#
# CHOICES is the record of tools/synth_choices.tcl. Every other command and
# setting is that of tools/synth.tcl.

lassign $argv design_tcl out_dir choices_file
set ::choices_file $choices_file

rename synthesize synthesize_netlist
proc synthesize {args} {
    synthesize_netlist {*}$args -like $::choices_file
}

set argv [list $design_tcl $out_dir netlist]
source [file join [file dirname [info script]] synth.tcl]
