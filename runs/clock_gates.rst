Clock gates behind the wrapper
==============================

Up to commit ``c3ea5a8`` synthesis inferred the clock gates itself, 443
``sg13g2_slgcp_1`` for enables of 16 bits or more, and the layout moved
their test enables to ``scan_en``. The specification asks for clock gates
behind wrappers in the RTL, so that the RTL simulation, the netlist
simulations and equivalence all see the same latch. Commit ``169ac35``
instantiates ``clock_gate`` for every enable group of 16 or more flops
without a reset (specification, section Clock gates, gives the size and
its reason), and ``d7e9e03`` turns synthesis' own gating off.

The first sign-off reading of the new RTL stopped in its rtl check:
``read_slang: these cells are in no Liberty file and no [[macro]]:
$mem_v2``. Eight arrays written from several gated blocks (the
sequencer's buffer, the rotator's levels, the back-substitution's
reciprocals and results, the filter's row and queue) were read as memories
with one write port per gate, on mixed clocks, which the reader could not
map. The same arrays left the mutant check's proofs unable to run, so five
mutants that had been proved equivalent counted as survivors (24 of 30).
Commit ``164b382`` holds each element as a register of its own inside its
gate's block, with the array as a view of them. The netlist stayed the
same size.

Results
-------

Before is ``make signoff`` on ``c3ea5a8``; after is ``make signoff`` on
``7cfbfb8``, which also carries decap (record Decap before detailed
routing) and the timed ``scan_en`` (specification, section Clocks, resets
and modes).

============================================  ======================  ==========================
quantity                                      before (``c3ea5a8``)    after (``7cfbfb8``)
============================================  ======================  ==========================
clock gates in the netlist                    443, inferred           178, one per RTL instance
``clock_gate`` instances in the RTL           0                       178
flops behind gates                            3,485                   3,485
synthesized cells                             59,823                  59,294
placed and routed cells                       68,284                  67,843
equivalence, RTL to synthesis                 proved                  proved
equivalence, synthesis to final netlist       proved                  proved
gating setup at enable pins, slow             in sign-off slack       +1.65 ns
gating hold at enable pins, fast              in sign-off slack       +0.31 ns
gate clock pins, mean arrival slow / fast     not reported            0.886 / 0.395 ns
gate to the centre of its registers           not reported            median 11 um, max 103 um
core_clk registers, insertion slow            1.263 ns mean           1.373 ns mean
core_clk skew, slow / fast                    0.116 / 0.061 ns        0.150 / 0.061 ns
sign-off clock skew, port skew                0.116 / 0.064 ns        0.150 / 0.076 ns
mean gap core_clk - axi_clk, slow / fast      -0.015 / +0.010 ns      +0.031 / +0.026 ns
workload power, typical                       56.27 mW                56.18 mW
of which clock network                        16.26 mW                15.68 mW
setup, slow                                   +0.463 ns               +0.425 ns
hold, fast                                    +0.119 ns               +0.092 ns
testbench runs                                10 of 10                10 of 10
gate-level runs                               20 of 20                20 of 20
coverage, lines / branches                    99.1% / 98.5%           98.9% / 98.3%
unit benches                                  39 of 39                39 of 39
mutants, all / control                        25 of 30 / 17 of 20     26 of 30 / 18 of 20
============================================  ======================  ==========================

The worst gating setup is at
``u_eq_solver.u_sequencer.g_depth[0].g_element[6].u_gate.u_cell/GATE``
and the worst gating hold at
``u_eq_solver.u_regfile.g_read[2].u_gate.u_cell/GATE`` (``make
clock-report``, with the sign-off's parasitics). The gates stand close to
the centre of their registers. The boundary's output gate is the farthest,
103 um from the centre of 69 flops that spread over 389 x 711 um, because
those flops sit next to their many readers.

Before the change each inferred gate drove at most 8 flops, and the tree
builder balanced 443 small branches. Now 178 gates drive 16 to 69 flops
each, and the tree builder hangs a buffered subtree below each gate. The
skew of ``core_clk`` at the slow corner rose from 0.116 to 0.150 ns, and
hold at the fast corner is 27 ps lower, still with the flow's margins
unchanged. The clock network's share of the workload power fell by
0.6 mW.

Each register-file word gained a last arm that repeats port 0's write.
The gate opens only for a load or a write, so the arm is never taken, but
without it synthesis kept a hold path on every word and the netlist grew
by about 2,800 cells. That arm is the one new uncovered branch. Not checked: the
gates' own glitch behaviour, which the netlist simulations without cell
delays cannot show, and gating checks before the change, which the
sign-off judged within its slack check but which were not reported apart.
