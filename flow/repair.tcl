# Timing repair after placement, at the slow corner with the fast one loaded

source $env(FLOW_DIR)/common.tcl
open_stage 6_place

set_dont_use $layout_dont_use

# scan_en is left free here, so that the shift paths get hold repair too.
# The sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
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
