# Timing repair after placement, at the slow corner with the fast one loaded

source $env(FLOW_DIR)/common.tcl
open_stage 6_place

set_dont_use $layout_dont_use

free_scan_ports

# Port buffers
# The sign-off wants a buffer between every port that switches and the logic.
# buffer_ports leaves out the outputs that the functional constraints hold
# constant, scan_out behind its test_mode gate. Those get theirs one by one,
# kept out of the repairs, which would take them out again.
buffer_ports
set block [ord::get_db_block]
set gate_buffers {}
foreach port [get_ports $gated_outputs] {
    set net [[$block findBTerm [get_name $port]] getNet]
    lappend gate_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell \
                              -buffer_name port_buffer -net_name port_net]
}
set_dont_touch $gate_buffers

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement
global_connect

estimate_parasitics -placement

# Worst paths of each clock, for the RTL's authors
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 -format end \
        > $reports_dir/7_repair_${clock}_ends.rpt
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 5 \
        -fields {fanout capacitance slew} -digits 3 > $reports_dir/7_repair_${clock}_paths.rpt
}
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $reports_dir/7_repair_hold_ends.rpt
report_checks -path_delay max -scenes slow -from [get_ports {core_rst_n axi_rst_n}] -group_path_count 5 \
    -digits 3 > $reports_dir/7_repair_reset_paths.rpt

save_stage 7_repair
