# Clock trees and timing repair against them

source $env(FLOW_DIR)/common.tcl
open_stage 7_repair

set_dont_use $layout_dont_use
free_scan_ports
estimate_parasitics -placement

# Trees
# Both clocks are built with the same settings. The fanout limit of 8 in the
# cell library holds on clock nets too, so no leaf drives more than 8 sinks.
# The SRAM clock pins stay on core_clk, where the tree takes them as sinks
# beside the registers; the report shows where they come out.
clock_tree_synthesis -sink_clustering_size $clock_cluster_size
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
set_propagated_clock [all_clocks]
free_scan_ports
estimate_parasitics -placement

# Repair
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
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
report_cts -out_file $reports_dir/8_cts_tree.rpt
report_clock_skew -digits 3 > $reports_dir/8_cts_skew.rpt
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 -format end \
        > $reports_dir/8_cts_${clock}_ends.rpt
}
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/8_cts_hold_ends.rpt

save_stage 8_cts
