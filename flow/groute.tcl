# Global routing, antenna repair and timing repair on the global routes

source $env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_stage 8_cts

set_propagated_clock [all_clocks]
set_dont_use $layout_dont_use
free_scan_ports

# Routes
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The router writes its congestion report only where gcells overflow, so an
# old one goes first.
set congestion_report $reports_dir/9_groute_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports_dir/9_groute_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $reports_dir/9_groute_antennas.rpt

# Balance on the global routes
# The placement misjudges the long wires of the large tree, by up to 90 ps at
# the slow corner, where the global routes came within 40 ps of the sign-off.
# So the delay at the root of the earlier clock is trimmed here, one buffer
# at a time, for as long as the worse corner gains.
proc route_again {} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
}

global_route -start_incremental
estimate_parasitics -global_routing
lassign [dict keys $clock_ports] late early
if {[root_buffer $late] ne "NULL"} {
    lassign [list $late $early] early late
}
set gaps [arrival_gaps $late $early]
set moves 0
for {set tries 0} {$tries < 10} {incr tries} {
    set direction [expr {[tcl::mathop::+ {*}$gaps] > 0 ? 1 : -1}]
    if {$direction < 0 && [root_buffer $early] eq "NULL"} break
    shift_root $early $direction
    route_again
    set next_gaps [arrival_gaps $late $early]
    if {[worst_gap $next_gaps] >= [worst_gap $gaps]} {
        shift_root $early [expr {-$direction}]
        route_again
        break
    }
    set gaps $next_gaps
    incr moves $direction
}
puts [format "%+d buffers on the root of %s, mean arrival of %s later by %.3f ns (slow) and %.3f ns (fast)" \
          $moves $early $late {*}$gaps]
if {[worst_gap $gaps] > $clock_gap_limit} {
    error [format "mean arrivals of %s and %s differ by %.3f ns (slow) and %.3f ns (fast)" $late $early {*}$gaps]
}

# Repair on the global routes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
# Area and power back from the setup slack beyond the recovery margin, where
# the repairs at 6.410 ns left more than the sign-off needs
if {$recover_percent > 0} {
    repair_timing -recover_power $recover_percent -setup_margin $recover_setup_margin
    repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
}
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement
global_connect
estimate_parasitics -global_routing

# Reports
report_clock_trees $reports_dir/9_groute_clocks.rpt $clock_ports
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 -format end \
        > $reports_dir/9_groute_${clock}_ends.rpt
}
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/9_groute_hold_ends.rpt

save_stage 9_groute

set overflows 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflows [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
set report [open $reports_dir/9_groute.rpt a]
puts $report "congested_gcell_edges $overflows"
close $report
