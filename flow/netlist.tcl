# Verilog netlist of the repaired design

source $env(FLOW_DIR)/common.tcl

read_db $results_dir/7_repair.odb
read_timing_libraries
write_verilog $results_dir/7_repair.v
