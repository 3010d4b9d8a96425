# Synthesis of saic_eq for the flow, or a count of cells by unit
#
# gatesyn tools/synth.tcl DESIGN_TCL OUT_DIR netlist|units [T]

lassign $argv design_tcl out_dir mode taps
source $design_tcl
file mkdir $out_dir
if {$taps eq ""} { set taps 2 }

set_thread_count 4

# Libraries, macros last
read_liberty $env(SLOW_LIB_STDCELL)
foreach lib $env(SLOW_LIB_MACROS) { read_liberty $lib }
read_lef -tech $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) { read_lef $lef }

# Cells kept for layout
# Scan flops are swapped in after the floorplan, and the latch gate without a
# test enable would leave gated registers out of the scan shift.
set_dont_use [list {*}$env(DONT_USE_CELLS)]

# The library bars its latch gates, but the clock_gate wrapper needs the one
# with a test enable.
unset_dont_use sg13g2_slgcp_1

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set rtl_options [list -top $design_top -parameter T=$taps]
foreach folder $design_includes { lappend rtl_options -include $folder }
foreach define $design_defines { lappend rtl_options -define $define }
read_rtl {*}$rtl_options {*}$design_files

if {$mode eq "units"} {
    set_keep_hierarchy -all -across
}

# Clock gates
# Every gate comes from a clock_gate instance of the RTL, so synthesis adds
# none of its own. The instances are kept as written, one per enable, and
# none is merged with another or cloned.
set_clock_gating -off
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $env(SDC_FUNC)

# Buffer trees as the layout keeps them: the flow removes no synthesis
# buffers, so none is built as a stand-in for placement to replace. The
# flow buffers every port with sg13g2_buf_2, where the estimate would take
# the smallest buffer at the outputs.
set_layout_estimate -figures {hand_over 0} -port_buffer sg13g2_buf_2

# The highest effort: about 5% fewer cells than the default effort on this
# design, for about four minutes of run time
synthesize -effort max

if {$mode eq "units"} {
    write_netlist $out_dir/units_T$taps.v
    report_results > $out_dir/results_T$taps.txt
} else {
    report_results > $out_dir/results.txt
    report_estimate -path_count 4 > $out_dir/estimate.txt
    report_cell_usage -flat > $out_dir/cells.txt
    report_design_area > $out_dir/area.txt
    write_netlist $out_dir/$design_top.v
}
