# Synthesis as tools/synth.tcl runs it, with a record of its choices
#
# gatesyn tools/synth_choices.tcl DESIGN_TCL OUT_DIR
#
# The netlist is the one of tools/synth.tcl, byte for byte; report_choices
# then writes how its operators were built and which polarity each register
# took, for a later synthesis of a changed copy (tools/synth_like.tcl).

lassign $argv design_tcl out_dir

set argv [list $design_tcl $out_dir netlist]
source [file join [file dirname [info script]] synth.tcl]

report_choices > $out_dir/choices.txt
