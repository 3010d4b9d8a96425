# Setup and hold of the paths that the 3.1 ECO made, into the three ready
# ports, with the sign-off run's parasitics, one corner at a time. On the
# 3.0 layout it gives the same ports before the ECO.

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

# The ready and the reset path into each port
set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach port {s_axil_awready s_axil_wready s_axil_arready} {
    report_checks -path_delay $check -to [get_ports $port] -format end
    if {[llength [get_nets -quiet axil_reset_n]] > 0} {
        report_checks -path_delay $check -through [get_nets axil_reset_n] -to [get_ports $port] -fields {slew cap fanout}
    }
}
report_checks -path_delay $check -to [get_ports {s_axil_awready s_axil_wready s_axil_arready}] -fields {slew cap fanout}
