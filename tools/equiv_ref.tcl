# Reference of the RTL for the equivalence check
#
# gatesyn tools/equiv_ref.tcl DESIGN_TCL OUT_FILE [PORT_PATTERN..]

set argv [lassign $argv design_tcl out_file]
source $design_tcl
file mkdir [file dirname $out_file]

set_thread_count 4

# The kit cells that the RTL instantiates are read from Liberty, and the
# SRAMs stay black boxes compared at their pins.
read_liberty $env(SLOW_LIB_STDCELL)
foreach lib $env(SLOW_LIB_MACROS) { read_liberty $lib }

set rtl_options [list -top $design_top]
foreach folder $design_includes { lappend rtl_options -include $folder }
foreach define $design_defines { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$design_files

# Outputs that only the layout drives
if {[llength $argv]} {
    remove_ports $argv
}

write_reference -findings [file rootname $out_file].findings $out_file
