# Layout settings of saic_eq, by stage

# Floorplan
set site_name CoreSite
set row_height 3.78
set site_width 0.48
set notch_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Macros
set macro_masters {
    sample_buffer RM_IHPSG13_1P_256x32_c2_bm_bist
    correlation_store RM_IHPSG13_1P_64x64_c2_bm_bist
    survivor_store RM_IHPSG13_1P_256x16_c2_bm_bist
    soft_store RM_IHPSG13_1P_256x32_c2_bm_bist
}
set sample_buffer_channel 80.0
set sample_buffer_column_gap 60.0
set macro_halo_x 10.0
set macro_halo_y 5.0
# Only repair buffers may stand right at a macro's pin edge, so that its
# pins keep room for their escapes on Metal2 and Metal3.
set macro_pin_keepout 15.0

# Pins
set pin_layer_south Metal2
set pin_layer_west Metal3

# Routing layers
set signal_min_layer Metal2
set signal_max_layer Metal5
set cell_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
set logic_strap_width 2.0
set logic_strap_pitch 151.2
set logic_strap_offset 40.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# Scan
set scan_flop_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_master sg13g2_slgcp_1
set scan_gate_master sg13g2_and2_1
set core_chains 7

# Cells that layout never adds
set layout_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Placement
set place_density 0.60

# Spare cells
# A group holds one of each gate that the 2.1 patch used and two of its scan
# flops. Groups stand on every other point of a square grid of the pitch, so
# that every point of the core is within one pitch of Manhattan distance of a
# group, and a register still farther gets a group of its own. The floorplan
# check holds the layout to the least count and the greatest reach.
set spare_prefix spare_
set spare_cells {
    sg13g2_sdfrbpq_1 2
    sg13g2_xor2_1 1
    sg13g2_nor2b_1 1
    sg13g2_a21o_1 1
    sg13g2_a21oi_1 1
    sg13g2_or2_1 1
    sg13g2_and2_1 1
    sg13g2_o21ai_1 1
    sg13g2_nand2_1 1
    sg13g2_nor2_1 1
    sg13g2_mux2_1 1
    sg13g2_inv_1 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
# Release 5.0 widened the pitch from 190 to 220 um, which cut the groups
# from 44 to 38 (36 or more asked), every register within 220 um of one.
set spare_pitch 220.0
set spare_groups_min 36
set spare_reach 250.0

# Repair
set gated_outputs {scan_out[*]}
set port_buffer_cell sg13g2_buf_2
set setup_margin 0.0
# Hold into the SRAM inputs needed this margin to pass at sign-off.
set hold_margin 0.10
# Recovery of area and power at global route: the share of paths that give
# slack (0 turns it off) and the setup slack that they keep
set recover_percent 0
set recover_setup_margin 0.20
# Cap on the cell area of hold repair. Setup repairs take none, so that they
# can give the slack beyond their target back as area (the layout tool's
# setting, tools/README.rst); their own limit is rows about 99% full.
set max_utilization 80

# Clock tree
set clock_cluster_size 8
set clock_delay_cell sg13g2_buf_2
set clock_gap_limit 0.1
# An SRAM clock pin may arrive this far from the mean of its clock's
# registers, at either corner (ns)
set macro_clock_limit 0.3
set clock_ports {
    core_clk {s_axis_* m_axis_*}
    axi_clk {s_axil_* irq}
}

# Global routing
# Less of Metal2 and Metal3 for global routes leaves the detailed router room
# at the pins, which shortened its run to under half on a flat block of this
# size against one reduction of 0.2 on every layer.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Detailed routing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Decap cells with their capacitance from VDD to VSS in pF, from an AC
# analysis of the kit's cell netlists at 1.2 V with the typical models, since
# the Liberty gives none
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}

# ECO
# Detailed routing takes up to 80 ps of the hold margin, and the sign-off
# reads hold about 30 ps worse than the router's own extraction, so the
# routed design gets its hold repaired up to the margin again. Setup is
# mended only where it fails.
set eco_setup_margin 0.0
set eco_hold_margin 0.10
