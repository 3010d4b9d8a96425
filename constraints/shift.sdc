# saic_eq scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# Both clock ports carry the tester's 25 MHz shift clock in phase.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name axi_clk -period 40.0 [get_ports axi_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock pins may be skewed by up to 100 ps at the block's pins, so
# paths between the domains carry that allowance on top.
set_clock_uncertainty -setup 0.3 -from core_clk -to axi_clk
set_clock_uncertainty -setup 0.3 -from axi_clk -to core_clk
set_clock_uncertainty -hold 0.15 -from core_clk -to axi_clk
set_clock_uncertainty -hold 0.15 -from axi_clk -to core_clk

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test_mode is static through a test, so it is held. scan_en is not: the
# tester lowers it for the capture cycle and raises it again, so it gets the
# tester's budget below like any other input, and its buffer tree to the scan
# flops and the clock gates' test pins is timed. With scan_en free, the
# functional paths are timed at the shift period too, which covers capture.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive during shift, and test_mode passes
# them straight to the functional resets, so we hold them at 1.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports axi_rst_n]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester timing, 10 ns on every port against the clock of its logic
set core_ref [at_mean_arrival core_clk]
set axi_ref [at_mean_arrival axi_clk]

set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast m_axis_tready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set axi_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                           s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready scan_in[7]}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                            s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq scan_out[7]}]

set_input_delay {*}$core_ref -max 10.0 $core_inputs
set_input_delay {*}$core_ref -min 0.0 $core_inputs
set_output_delay {*}$core_ref -max 10.0 $core_outputs
set_output_delay {*}$core_ref -min 0.0 $core_outputs
set_input_delay {*}$axi_ref -max 10.0 $axi_inputs
set_input_delay {*}$axi_ref -min 0.0 $axi_inputs
set_output_delay {*}$axi_ref -max 10.0 $axi_outputs
set_output_delay {*}$axi_ref -min 0.0 $axi_outputs

# scan_en reaches registers of both clocks
set_input_delay {*}$core_ref -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_ref -min 0.0 [get_ports scan_en]
set_input_delay {*}$axi_ref -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$axi_ref -min 0.0 -add_delay [get_ports scan_en]
