# Release 2.1 netlist patch on the routed 2.0 database
#
# Each step names the 2.0 cells that it changes and checks their function
# and connections first, so that a database other than the 2.0 one stops
# the ECO instead of being patched blindly. Register names follow the
# synthesized netlist of the patched RTL.

# Reset nets
# The 2.0 logic reads the synchronized core reset active high from the
# buffers behind the reset synchronizer's mux, and the AXI reset active high
# in the register block.
expect_cell rebuffer7469 sg13g2_inv_4 {A _00455_ Y net7469}
expect_cell {u_core_reset.u_bypass} sg13g2_mux2_1 {X _00455_}
set core_reset net7469
expect_cell rebuffer4036 sg13g2_inv_1 {Y net4036}
set axi_reset net4036

# Core reset delayed by one and two cycles
set reset_late [add_net core_reset_late]
set event_mask [add_net core_event_mask]
add_register {core_reset_late$_DFF_P_} sg13g2_sdfrbpq_1 core_clk \
    [list D $core_reset Q $reset_late]
add_register {core_event_mask$_DFF_P_} sg13g2_sdfrbpq_1 core_clk \
    [list D $reset_late Q $event_mask]

# Drop count modulo 4 in sample_in
# The 2.0 drop toggle is bit 0 of the count. Its next state is
# !reset & (toggle ^ drop), and the xnor term gives the drop as a nand.
set toggle_flop {u_sample_in.drop_toggle$_SDFFE_PP0P_}
expect_cell $toggle_flop sg13g2_sdfrbpq_1 {Q u_sample_in.drop_toggle D _37362_}
expect_cell _74524_ sg13g2_nor2_1 {Y _37362_ A net5662 B _37361_}
expect_cell _74523_ sg13g2_xor2_1 {X _37361_ A u_sample_in.drop_toggle B _37360_}
expect_cell _74522_ sg13g2_nand2_1 {Y _37360_}
expect_cell rebuffer5662 sg13g2_buf_1 {A net7469 X net5662}
rename_register $toggle_flop {u_sample_in.drop_mod4[0]$_DFFE_PP_} {u_sample_in.drop_mod4[0]}
set toggle_flop {u_sample_in.drop_mod4[0]$_DFFE_PP_}
set count_0 [find_net {u_sample_in.drop_mod4[0]}]
set count_1 [add_net {u_sample_in.drop_mod4[1]}]
set not_dropped [find_net _37360_]
set sample_reset [find_net net5662]

# The first reset cycle holds the count: reset and not reset_late
set sample_hold [add_cell sg13g2_nor2b_1 [list A $reset_late B_N $sample_reset]]
set next_0 [add_cell sg13g2_a21o_1 [list A1 $sample_hold A2 $count_0 B1 [find_net _37362_]]]
rewire $toggle_flop D $next_0

set carry_1 [add_cell sg13g2_nor2b_1 [list A $not_dropped B_N $count_0]]
set sum_1 [add_cell sg13g2_xor2_1 [list A $count_1 B $carry_1]]
set run_1 [add_cell sg13g2_nor2b_1 [list A $sample_reset B_N $sum_1]]
set next_1 [add_cell sg13g2_a21o_1 [list A1 $sample_hold A2 $count_1 B1 $run_1]]
add_register {u_sample_in.drop_mod4[1]$_DFFE_PP_} sg13g2_sdfrbpq_1 core_clk \
    [list D $next_1 Q $count_1]

# Done toggle in eq_control holds in the first reset cycle too
set done_flop {u_eq_control.done_toggle$_SDFFE_PP0P_}
expect_cell $done_flop sg13g2_sdfrbpq_2 {Q u_eq_control.done_toggle D _37334_}
expect_cell _74496_ sg13g2_o21ai_1 {Y _37334_ A1 u_eq_control.done_toggle}
expect_cell _45118_ sg13g2_or2_1 {B net7469}
set done_toggle [find_net u_eq_control.done_toggle]
set done_hold [add_cell sg13g2_nor2b_1 [list A $reset_late B_N [find_net net7469]]]
set done_next [add_cell sg13g2_a21o_1 [list A1 $done_hold A2 $done_toggle B1 [find_net _37334_]]]
rewire $done_flop D $done_next

# Drop samples in axil_regs
# The 2.0 copy of the paced toggle becomes the sample of bit 0, and keeps
# its hold buffers, which now start at the count.
set seen_flop {u_axil_regs.drop_seen$_DFF_P_}
expect_cell _68971_ sg13g2_and2_1 {X _31809_ A _00455_ B _31808_}
expect_cell _68970_ sg13g2_xor2_1 {X _31808_ A u_axil_regs.drop_seen B drop_toggle}
expect_cell _70803_ sg13g2_nor2_1 {A u_axil_regs.drop_count[0] B _31809_ Y _33641_}
expect_cell _70804_ sg13g2_and2_2 {A _31809_ B u_axil_regs.drop_count[0] X _33642_}
expect_cell _70805_ sg13g2_nor3_1 {B _33641_ C _33642_ Y _33643_}
expect_cell _70806_ sg13g2_o21ai_1 {A1 u_axil_regs.drop_count[1] A2 _33642_ Y _33644_}
expect_cell _70807_ sg13g2_a21oi_1 {A1 u_axil_regs.drop_count[1] A2 _33642_ B1 _33644_ Y _33645_}
expect_cell _70808_ sg13g2_and3_2 {A _33642_ B u_axil_regs.drop_count[2] C u_axil_regs.drop_count[1] X _33646_}
expect_cell _70809_ sg13g2_a21oi_1 {A1 _33642_ A2 u_axil_regs.drop_count[1] B1 u_axil_regs.drop_count[2] Y _33647_}
expect_cell _68972_ sg13g2_a21oi_1 {A1 u_axil_regs.irq_status[1] B1 _31809_}
expect_cell $seen_flop sg13g2_sdfrbpq_1 {Q u_axil_regs.drop_seen}
expect_cell hold11391 sg13g2_dlygate4sd2_1 {A drop_toggle}
rewire hold11391 A $count_0
rename_register $seen_flop {u_axil_regs.drop_sample[0]$_DFF_P_} {u_axil_regs.drop_sample[0]}
set sample_0 [find_net {u_axil_regs.drop_sample[0]}]
set sample_1 [add_net {u_axil_regs.drop_sample[1]}]
set prev_0 [add_net {u_axil_regs.drop_prev[0]}]
set prev_1 [add_net {u_axil_regs.drop_prev[1]}]
set drop_hold [add_net u_axil_regs.drop_hold]
add_register {u_axil_regs.drop_sample[1]$_DFF_P_} sg13g2_sdfrbpq_1 axi_clk \
    [list D $count_1 Q $sample_1]
add_register {u_axil_regs.drop_prev[0]$_DFF_P_} sg13g2_sdfrbpq_1 axi_clk \
    [list D $sample_0 Q $prev_0]
add_register {u_axil_regs.drop_prev[1]$_DFF_P_} sg13g2_sdfrbpq_1 axi_clk \
    [list D $sample_1 Q $prev_1]
set hold_next [add_cell sg13g2_or2_1 [list A $event_mask B [find_net $axi_reset]]]
add_register {u_axil_regs.drop_hold$_SDFF_PP1_} sg13g2_sdfrbpq_1 axi_clk \
    [list D $hold_next Q $drop_hold]

# Drop steps: the sample minus the previous one, modulo 4, or 0 under hold
set diff_0 [add_cell sg13g2_xor2_1 [list A $sample_0 B $prev_0]]
set step_0 [add_cell sg13g2_nor2b_1 [list A $drop_hold B_N $diff_0]]
set borrow_0 [add_cell sg13g2_nor2b_1 [list A $sample_0 B_N $prev_0]]
set diff_1a [add_cell sg13g2_xor2_1 [list A $sample_1 B $prev_1]]
set diff_1 [add_cell sg13g2_xor2_1 [list A $diff_1a B $borrow_0]]
set step_1 [add_cell sg13g2_nor2b_1 [list A $drop_hold B_N $diff_1]]

# drop_count adds the steps
# In 2.0 the event e sets bit 0's sum through _70803_ and _70804_, whose
# and is the carry into bit 1. Bit 1 adds that carry, and bits 2 and up see
# the carry into bit 2 as the product of that carry and bit 1 in _70808_
# and _70809_. The patch feeds step 0 in place of e, adds step 1 into
# bit 1's sum, and gives bits 2 and up the carry out of the two low bits.

rewire _70803_ B $step_0
rewire _70804_ A $step_0
set count_bit_1 [find_net {u_axil_regs.drop_count[1]}]
set carry_0 [find_net _33642_]
set sum_bit_1 [add_cell sg13g2_xor2_1 [list A $count_bit_1 B $step_1]]
rewire _70806_ A1 $sum_bit_1
rewire _70807_ A1 $sum_bit_1
set both_1 [add_cell sg13g2_and2_1 [list A $count_bit_1 B $step_1]]
set carry_2 [add_cell sg13g2_a21o_1 [list A1 $sum_bit_1 A2 $carry_0 B1 $both_1]]
rewire _70808_ A $carry_2
rewire _70808_ C $carry_2
rewire _70809_ A1 $carry_2
rewire _70809_ A2 $carry_2

# IRQ_STATUS.drop is set by any step
set any_step [add_cell sg13g2_or2_1 [list A $step_0 B $step_1]]
rewire _68972_ B1 $any_step

# The done event is masked by the delayed reset in place of the reset
expect_cell _70758_ sg13g2_a21oi_2 {A1 u_axil_regs.done_seen A2 u_eq_control.done_toggle B1 net7469}
rewire _70758_ B1 $event_mask

# Drop pacing of 2.0
# The toggle that the register side read, its backlog and the flags go, and
# the sweep takes the logic that only they read.
foreach register {{drop_toggle$_SDFFE_PP0P_} {sample_drop_seen$_SDFF_PP0_} {drop_flipped$_SDFF_PP0_}
                  {drop_backlog[0]$_SDFF_PP0_} {drop_backlog[1]$_SDFF_PP0_} {drop_backlog[2]$_SDFF_PP0_}
                  {drop_backlog[3]$_SDFF_PP0_} {drop_backlog[4]$_SDFF_PP0_} {drop_backlog[5]$_SDFF_PP0_}
                  {drop_backlog[6]$_SDFF_PP0_} {drop_backlog[7]$_SDFF_PP0_}} {
    remove_register $register
}
