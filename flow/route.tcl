# Detailed routing and fill

source $env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_stage 9_groute
set_propagated_clock [all_clocks]
free_scan_ports

# Decap and fill
# Decap goes in first, next to the cells with the largest IR drop on a grid fed
# along its top straps, and before detailed routing, so that the router works
# round its Metal1. The target of 1.1 nF (in pF, the Liberty's unit) is twice
# the capacitance that the block switches in a cycle at the slow corner
# (93 mW at 1.08 V and 143 MHz, with the default activity). Plain fill takes
# the gaps that are left.
analyze_power_grid -net VDD -corner slow -source_type STRAPS
insert_decap -target_cap 1100 -cells $decap_cells
filler_placement $fill_cells
global_connect
check_placement

# Routes
detailed_route -output_drc $reports_dir/10_route_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/10_route_antennas.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results_dir/10_route.odb
write_def $results_dir/10_route.def

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach clock {core_clk axi_clk} {
    report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 20 -format end \
        > $reports_dir/10_route_${clock}_ends.rpt
}
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/10_route_hold_ends.rpt
report_stage 10_route
