# Setup and hold of the registers that the 2.1 ECO changed or added, with
# the sign-off run's parasitics, one corner at a time

source $env(FLOW_DIR)/settings.tcl
set corner $env(CHANGED_CORNER)
read_db $env(CHANGED_ODB)
define_corners $corner
set libraries [expr {$corner eq "slow" ? [list $env(SLOW_LIB_STDCELL) {*}$env(SLOW_LIB_MACROS)]
                                       : [list $env(FAST_LIB_STDCELL) {*}$env(FAST_LIB_MACROS)]}]
foreach lib $libraries {
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $env(CHANGED_SPEF)

set endpoints {}
foreach pattern {u_sample_in.drop_mod4* core_reset_late* core_event_mask* u_axil_regs.drop_* u_axil_regs.irq_status*
                 u_axil_regs.done_count* u_eq_control.done_toggle*} {
    foreach pin [get_pins $pattern/D] { lappend endpoints $pin }
}
puts "changed registers: [llength $endpoints]"
set check [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $check -to $endpoints -group_path_count 5 -format end
report_checks -path_delay $check -to $endpoints -fields {slew cap fanout}
