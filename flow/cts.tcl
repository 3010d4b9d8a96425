# Clock trees and timing repair against them

source $env(FLOW_DIR)/common.tcl
open_stage 7_repair

set_dont_use $layout_dont_use
free_scan_ports
estimate_parasitics -placement

# Ports untimed while the trees are built
# Before the tree, the port budgets stand against an ideal clock edge, where a
# port's hold check seems to lose all the latency that the tree gives its sink.
# The builder then hung the soft store's SRAM, read-enabled from m_axis_tready,
# on a shallow leaf 1.1 ns ahead of the registers. The budgets return below.
foreach clock [dict keys $clock_ports] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}

# Trees
# Both clocks are built with the same settings. The fanout limit of 8 in the
# cell library holds on clock nets too, so no leaf drives more than 8 sinks.
# The SRAM clock pins stay on core_clk, where the tree takes them as sinks
# beside the registers. The builder's own wait of one tree for the other is
# turned off where the tool has one, since the balance below lines them up
# more closely at both corners.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size {*}$cts_tool_options
estimate_parasitics -placement
set ::clock_tree_built 1

# Balance
# Paths between core_clk and axi_clk are single-cycle, so both trees must
# reach their registers at the same time. axi_clk has about a hundred sinks
# and comes out far shallower, so the root of the earlier tree gets buffers
# next to its port for as long as one more brings the mean arrivals closer at
# the worse of the two corners. The global route stage trims the count again.
lassign [dict keys $clock_ports] late early
if {[lindex [arrival_gaps $late $early] 0] < 0} {
    lassign [list $late $early] early late
}
set gaps [arrival_gaps $late $early]
set steps $gaps
set delay_buffers 0
while {$delay_buffers < 40
       && [worst_gap [lmap gap $gaps step $steps { expr {$gap - $step} }]] < [worst_gap $gaps]} {
    shift_root $early 1
    incr delay_buffers
    detailed_placement
    estimate_parasitics -placement
    set next_gaps [arrival_gaps $late $early]
    set steps [lmap gap $gaps next $next_gaps { expr {$gap - $next} }]
    set gaps $next_gaps
}
puts [format "%d buffers on the root of %s, mean arrival of %s later by %.3f ns (slow) and %.3f ns (fast)" \
          $delay_buffers $early $late {*}$gaps]

# Constraints against the tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints look up again now that the tree stands.
read_constraints
layout_tool_session
set_propagated_clock [all_clocks]
free_scan_ports
estimate_parasitics -placement

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Reports
set gaps [arrival_gaps $late $early]
if {[worst_gap $gaps] > $clock_gap_limit} {
    error [format "mean arrivals of %s and %s differ by %.3f ns (slow) and %.3f ns (fast)" $late $early {*}$gaps]
}
report_clock_trees $reports_dir/8_cts_clocks.rpt $clock_ports
foreach row [macro_clock_offsets] {
    lassign $row pin corner clock time clock_mean
    if {$time eq ""} {
        error "$pin has no clock at the $corner corner"
    }
    if {abs($time - $clock_mean) > $macro_clock_limit} {
        error [format "%s arrives %+.3f ns from the mean of the %s registers at the %s corner, limit %.3f" \
                   $pin [expr {$time - $clock_mean}] $clock $corner $macro_clock_limit]
    }
}
report_cts -out_file $reports_dir/8_cts_tree.rpt
report_clock_skew -digits 3 > $reports_dir/8_cts_skew.rpt
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 -format end \
        > $reports_dir/8_cts_${clock}_ends.rpt
}
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/8_cts_hold_ends.rpt

save_stage 8_cts
