# Options and settings that only laypnr's own commands take, sourced by the
# layout scripts (flow/common.tcl)

# clock_tree_synthesis: laypnr delays the shallower of two trees on its own
# unless told not to. The tree stage lines up core_clk and axi_clk itself, by
# buffers on the earlier root, which comes out closer at both corners.
set cts_tool_options {-no_tree_balance}

# Session settings of each stage after the constraints are read.
# set_effort high (not kept in the database, so each stage sets it again):
# more rounds of setup repair, and placement again on new logic. At 6.410 ns
# it took the sign-off setup slack of the same netlist from +0.049 to +0.363
# ns (runs e1 and e2 of release 5.0).
# set_opt_config -spend_slack 1: timing-driven placement and setup repair
# give the slack beyond the target back as area and power. It works only in
# setup repair without -max_utilization, which the flow's setup repairs
# leave out for that reason; it took the routed utilization from 55.0% to
# 54.8% of the L core (runs e5 and e7 of release 5.0).
# layout_aim, if given, holds set_signoff_aim's options.
set layout_effort high
set layout_spend_slack 1
set layout_aim {}

proc layout_tool_session {} {
    if {$::layout_spend_slack} { set_opt_config -spend_slack 1 }
    if {$::layout_effort ne ""} { set_effort $::layout_effort }
    if {[llength $::layout_aim]} { set_signoff_aim {*}$::layout_aim }
}
