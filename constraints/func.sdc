# saic_eq functional mode

source /opt/signoff/sdc.tcl

# Clocks
# The speed grade sets the core clock period: 6.410 ns at 156 MHz and 6.993
# ns at 143 MHz (specification, section Speed grades). The run names it in
# CORE_PERIOD_NS; every other number of this file is the same at both
# grades, but the bounds that derive from the period. A run that names no
# period stops here.
if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "func.sdc: CORE_PERIOD_NS is not set (6.410 for 156 MHz, 6.993 for 143 MHz)"
}
set core_period $::env(CORE_PERIOD_NS)
if {$core_period != 6.410 && $core_period != 6.993} {
    error "func.sdc: CORE_PERIOD_NS is $core_period, which is neither speed grade's"
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period [expr {2.0 * $core_period}] [get_ports axi_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip divides core_clk by two to make axi_clk, and its divider may skew
# the two clock pins by up to 100 ps either way. Paths between the domains
# therefore carry that allowance on top of the uncertainty of each clock.
set_clock_uncertainty -setup 0.3 -from core_clk -to axi_clk
set_clock_uncertainty -setup 0.3 -from axi_clk -to core_clk
set_clock_uncertainty -hold 0.15 -from core_clk -to axi_clk
set_clock_uncertainty -hold 0.15 -from axi_clk -to core_clk

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test inputs held in function
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_in reaches only the scan data pins, which scan_en deselects in
# function, so it is held too and has no budget in this mode. scan_out is
# gated by test_mode and stays at 0.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Sample stream, against core_clk
set core_ref [at_mean_arrival core_clk]
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_ref -max 3.1 $sample_inputs
set_input_delay {*}$core_ref -min 0.0 $sample_inputs
set_output_delay {*}$core_ref -max 3.1 [get_ports s_axis_tready]
set_output_delay {*}$core_ref -min 0.0 [get_ports s_axis_tready]

# Soft stream, against core_clk
set soft_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_ref -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core_ref -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_ref -max 3.5 $soft_outputs
set_output_delay {*}$core_ref -min 0.0 $soft_outputs

# Register port and interrupt, against axi_clk
set axi_ref [at_mean_arrival axi_clk]
set register_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                                s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                                 s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$axi_ref -max 5.6 $register_inputs
set_input_delay {*}$axi_ref -min 0.0 $register_inputs
set_output_delay {*}$axi_ref -max 5.6 $register_outputs
set_output_delay {*}$axi_ref -min 0.0 $register_outputs

# Resets
# core_rst_n and axi_rst_n are asserted at any time and reach only the
# asynchronous clears of their reset_sync, which releases them on the clock.
# No clock edge relates to them, so the wire from the pin to the synchronizer
# is bounded at half a core period and its hold check is dropped.
set_input_delay {*}$core_ref 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi_ref 0.0 [get_ports axi_rst_n]
set reset_inputs [get_ports {core_rst_n axi_rst_n}]
set_max_delay [expr {$core_period / 2.0}] -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
