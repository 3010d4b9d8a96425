Design review
=============

The plan went through two reviews before design work, each working concrete
cases through it. Every finding below held for the plan as it stood and was
fixed in the specification. Findings with an L came from a review of the
first complete layout, after RTL freeze, findings with a D from the review
of the release 2.0 change to the detector and the outline, findings with an
E from the review of the release 2.1 change to the drop count, and findings
with an F from the review of release 3.0 (spare cells, fill and density,
and the clock tree). Findings with a G came from a review of the released
3.0 block against its interface, and findings with an H from the review of
the release 3.1 change, which gates the AXI4-Lite readies in reset as a
metal-only ECO. Findings with an I came from a review of release 3.1 as
it first landed, and findings with a J from the review of the plan for
its sign-off. Findings with a K came from a review of release 3.1 as
signed off, and findings with an M from the review of the release 4.0
plan, which gates the clock of every register group in the cycles in which
it cannot load. Findings with an N came from the review of the release 5.0
plan, a 156 MHz speed grade of the same layout in the same chip slot. The
last
column names the test or run that covers it. Where that test has not run
yet on the integrated design, the README's list of open items says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - main tap in column 9 of 12: back-substitution forces h1 to h3 to 0, so every burst gets the channel [1, 0, 0, 0]
     - main-tap symbol is the last row element, ``R[N-1][N-1]`` is the residual
     - model test against a floating-point constrained least-squares solution; workload run
   * - R2
     - high
     - core reset after transfer 150 of 312: the rest of the burst is taken as a new, partial burst with stale buffer data
     - after a core reset the stream discards up to the next ``tlast``; bursts outside 300 to 512 transfers are dropped and counted
     - testbench runs ``core_reset`` and ``lengths``
   * - R3
     - high
     - ``axi_rst_n`` falls 50 ps before the edge that copies the configuration, which is then torn
     - reset synchronizer output asserted on clock edges only, used by every flop that crosses
     - sign-off crossings check with the resets listed; testbench runs ``core_reset``, ``axi_reset``
   * - R4
     - high
     - outline sized from the die L, so utilization over the L core is 54.8%
     - outline solved for 53% over the L core: ``(W-20)(H-20) - 0.35W x 0.45H``
     - floorplan check in CI at RTL freeze
   * - R5
     - medium
     - a one-cycle burst-done pulse on a shared edge is never seen by ``axi_clk``; a two-cycle AXI strobe acts twice
     - events cross as toggles compared with a last-seen copy
     - testbench run ``irq`` at both ``axi_clk`` phases
   * - R6
     - medium
     - configuration copied at the start of the next burst's input reaches the running burst
     - configuration and slot copied into the bank's descriptor at the burst's ``tlast``
     - testbench run ``config``
   * - R7
     - medium
     - a status read a few cycles before an update has no expected value in an untimed model
     - the model is compared only on untimed results; status is checked by rules; the outcome of each collision is specified
     - testbench run ``regs``; interface document, section Requests that meet
   * - R8
     - medium
     - -32768 derotated at ``m mod 4 = 1`` wraps to -32768; a 26-term correlation saturates 16 bits and flattens the peak
     - saturating derotation; correlations shifted right by 5 with rounding half to even
     - testbench run ``edges``; model test
   * - R9
     - medium
     - shift 0 lets R reach 394,579; diagonal load 0 with a zero burst gives 1/0
     - shift at least 3 (training) and 4 (blind), load at least 1, clamped writes, zero diagonal gives a saturated reciprocal and the ``zero_diag`` bit
     - testbench runs ``regs`` and ``edges``
   * - R10
     - medium
     - four rotator and eight boundary multipliers exceed the cell estimate
     - boundary shares four multipliers over its 12 stages; filter and back-substitution use the rotator's multipliers
     - cell count per unit at the first synthesis
   * - R11
     - medium
     - 1,160 multiply-accumulates per filter pass on one multiplier take 1,325 cycles
     - filter on the rotator's four multipliers
     - ``FIGURE burst_cycles`` of the workload run
   * - S1
     - high
     - a reset asserted asynchronously drops ``s_axis_tready`` inside the front end's setup window, and tears a register write that the core then copies
     - every flop, port handshakes included, takes a reset asserted and released on clock edges; clocks run during reset and a pulse lasts four cycles
     - testbench runs ``core_reset``, ``axi_reset``; sign-off crossings check
   * - S2
     - high
     - after one burst only ``axi_rst_n`` is pulsed, the last-seen copy resets to 0 against a toggle of 1, and a phantom done event appears
     - the last-seen copy loads the toggle while either domain is in reset; there is no command from the AXI side to the core
     - testbench runs ``core_reset``, ``axi_reset``
   * - S3
     - medium
     - ``axi_clk`` arriving 150 ps after ``core_clk`` breaks hold on a crossing that block sign-off passed
     - a clock-pin skew of up to 100 ps is added to the setup and hold uncertainty of every crossing, and stated as a chip limit
     - SDC of both modes; integration notes
   * - S4
     - medium
     - lag 63 makes the last blind rows read addresses 156 to 210, which hold an older burst
     - lag 0 is buffer address 0; reads at or beyond the burst's length give 0
     - model and testbench case ``edges`` (lag 63)
   * - L1
     - medium
     - ``scan_en`` held at 1 by case analysis in shift and at 0 in function, so no mode times its port, its buffer tree to about 8,700 scan flops and every clock gate's test pin, or the capture edge after the last shift
     - in shift, ``scan_en`` gets the tester's 10 ns input budget against both clocks instead of a case value; ``test_mode`` stays a case, since it is static through a test
     - sign-off slack check in shift mode at both corners
   * - D1
     - high
     - the detector has no ``scan_en``, so about a thousand flops of its E2 table, metrics, products and accumulators, once behind clock gates, get no clock in shift and every chain through them stops
     - every unit that gains a clock gate takes ``scan_en`` as the gates' test enable; the units table lists the port
     - scan shift simulation of the routed netlist through every chain; the scan stage of the flow stops on a gate whose test enable is not ``scan_en``
   * - D2
     - medium
     - one butterfly a cycle in the order 0, 1, 2, 3 with a two-cycle loop: butterfly 0 writes the new ``PM[4]`` before butterfly 2 reads the old one, so states 2 and 6 take a metric of the same symbol; every order has such a conflict
     - the old ``PM[4]`` is kept in a holding register, the order is stated and shown free of other conflicts, the loop is two cycles, and the four branch metrics of a butterfly are registered ahead of it
     - detector unit bench over whole bursts against the model, ties included; testbench run ``workload``
   * - D3
     - medium
     - the notch is 35% of W by 45% of H, so a smaller outline shrinks it below the 729 x 703 um of release 1.0, and an ADC placed for that may not fit
     - the notch keeps the specification's proportions; the integration notes give its 2.0 size and state that the ADC must fit in it; nothing in the block grows for it
     - ``check-lef`` and ``check-placed`` on the 2.0 outline; integration notes
   * - D4
     - low
     - held modulo ``2^27``, exact metrics of 134,217,700 and 134,217,760 are stored as themselves and as 32, so the rule of a common value subtracted from all eight is broken by design
     - the specification states the modular rule (metrics modulo ``2^w``, compared by the sign of their modular difference) and derives w = 26 from the worst difference of about 27.4 x 10^6
     - specification, section Viterbi detector; detector unit bench case at the start metric ``2^24`` with the largest branch-metric spread
   * - E1
     - medium
     - a raw core reset shorter than a core period gives a synchronized reset from core edge 5 to edge 7, with ``axi_clk`` on even edges and the drop count or done toggle at 1: edge 6 sees the reset, holds off the event and loads its copy with 1 while the count clears; at edge 8 the reset is gone and 0 - 1 counts as 3 drops, or as one done, and sets ``IRQ_STATUS`` (2.0 has it too)
     - a core-side mask, the synchronized reset delayed by two core cycles, holds off the difference on every ``axi_clk`` edge from the first that can see a cleared count to the first at which both samples are cleared; the specification derives it for both phases and for resets of two, three and many cycles
     - testbench run ``drops`` of the 2.1 patch, with core resets shorter than one cycle, of one, two and many cycles at both phases and the count and done toggle at 1; it fails on 2.0
   * - E2
     - low
     - a one-transfer burst ends at edge 10, an ``axi_clk`` edge, so the count steps there; the reset rises at edge 11 and masks edge 12, where the copy loads the stepped count, and the drop is never added, while the same burst one edge later is counted
     - the mask starts late enough that the first ``axi_clk`` edge after the reset rises still adds what the count held; and since a drop taken at the very edge at which the reset rises is cleared one edge later, before an ``axi_clk`` edge of one phase can sample it, the count and the done toggle hold in the first reset cycle and clear from the second
     - testbench run ``drops`` with a drop in the cycle before each core reset and in the cycle of the reset's assertion, at both phases
   * - E3
     - medium
     - copying the new netlist's cone of every ``drop_count`` bit brings in a 16-bit adder, reset gates, the difference, the mask and their repair cells, about 90 cells, more if the increment became a path from ``core_clk`` with half the time; a 100-cell target leaves no room
     - the count is sampled on ``axi_clk`` before the difference is taken, so the counter stays a path inside ``axi_clk``; the target is at most 150 cells added, repair cells included, and no start cell moved; the patch changes bits 0 and 1 and the carry into bit 2 by hand and keeps the 2.0 adder above them
     - sign-off ``frozen`` figures and the goals of the ECO's configuration; sign-off ``equiv`` against the patched RTL's netlist
   * - E4
     - low
     - a patched copy of the locked testbench judges 2.1, so a patch that also changed an existing check could pass a broken design
     - the testbench patch only adds a run and its tasks; every run of the locked testbench still runs on 2.1 and must pass, and the project's own ``tb/`` stays the locked file
     - sign-off ``bench`` of the ECO's configuration on the patched copy; sign-off ``lock`` on the project's testbench
   * - F1
     - high
     - the standard-cell area of the L is about 2,062,500 um2 (L core 2,388,605 um2 less 326,059 um2 of SRAMs); spare groups within 100 um of Manhattan wire of every point need 103 to 206 groups, which at about 15 cells and 263 um2 a group is 1,545 to 3,090 cells against a 1% budget of about 553, and 1.1 to 2.3 points of utilization where the routed 2.1 layout, at 54.4%, has 0.6 left under the floorplan check's 55%
     - the group count and pitch follow from the cell budget and the utilization band, about 36 to 50 groups on a pitch of about 200 to 240 um, with every register within about 250 um of wire of a group; the integration notes derive them
     - floorplan check ``spares`` and ``utilization`` on the placed and the routed layout, with bad cases for a missing group and an untied input
   * - F2
     - high
     - the kit's density deck takes its area from prBoundary, then the seal ring, then the layout's extent; with the outline on 189/4 alone it measures the 1,972 x 1,479 um box, whose north-east 800 um window is 71.8% notch, so the 25% minimums need 88.6% cover over the window's L part, which no fill reaches
     - the L outline goes on prBoundary (189/0) in the block's top cell, so the global ratios are taken over the L; a configuration that keeps rows pending cannot pass a release run, so the density rules stand in one beside the released main configuration. The deck still counts a window's notch part as empty, so the windows at the notch stay pending there with TM2.c, and the project's check over the L part of each window stands in for them
     - sign-off ``drc`` of the density configuration on the GDS with fill; ``make density`` and its bad case without fill
   * - F3
     - medium
     - spare flops with a tied clock and data input, made before the CI constraint check, the floorplan check's chain count and the scan stitch, fail each of them: unclocked register pins, about 72 flops on no chain, a scan flop without a clock in the stitch
     - spares are made after stitching, under a name prefix that the stitch, the chain count and the constraint check skip; the floorplan check holds every spare input tied; a metal-only change that uses a spare flop clocks it from a leaf and stitches it into a chain of that clock
     - CI constraint check and floorplan check with spares in place; scan shift simulation through every chain
   * - F4
     - low
     - the platform's fill rules list TopMetal2 too, which belongs to the chip, and the floorplan check's layer rule reads nets and pins but not the DEF's fill; Activ and GatPoly fill can't be drawn over the rows, since the decks allow no device layer over a cell
     - the project's own fill rules name Metal1 to TopMetal1 with the kit's figures; Activ and GatPoly come from the fill and decap cells in every row; the layer rule reads the DEF's fill
     - floorplan check ``layers`` on the routed DEF with fill, with a bad case of TopMetal2 fill; sign-off density rules
   * - G1
     - medium
     - a master that is not reset with the block raises AW, W and AR just before E0, the first ``axi_clk`` edge after ``axi_rst_n`` falls. At E0 the flops still see the reset released and set both readies, which stay 1 until E1 while the logic is in reset. All three requests are taken at E1, where the reset branch runs, so ``CONFIG`` is not written, no B or R response ever comes, and the master hangs. The testbench's master drops its valids when the reset pin falls, so no run held a request across the reset
     - each ready is ANDed with the synchronized AXI reset (one gate for ``awready`` and ``wready``, one for ``arready``, no flop), as a metal-only ECO on the spare cells of 3.0 (release 3.1); a held request is then taken two edges after the release and answered
     - testbench run ``axil_reset_hold`` of the 3.1 testbench patch, with requests held across AXI resets at four phases; it fails on 3.0 in the G1 case and passes on 3.1
   * - G2
     - low
     - the interface lets the first cycle after a reset carry a transfer, but ``arready`` and ``awready`` rise one edge after they see a request, so a request raised in the first cycle after the release is taken at the second edge after it
     - the interface, the specification and the integration notes state that the first AXI4-Lite request after a reset is taken two edges after the release; no gate changes, since nothing is lost
     - testbench runs ``axil_reset_hold`` (held requests taken two edges after the release) and ``axi_reset`` (an access offered in the first cycle after the reset)
   * - G3
     - low
     - the interface says that ``irq`` is 1 while ``IRQ_STATUS & IRQ_ENABLE`` is not 0, but ``irq`` is a register loaded from them, so it rises and falls one ``axi_clk`` edge after them
     - the documents state that ``irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` one edge later, so it falls one edge after a clearing write is taken unless an event arrives at that edge
     - testbench run ``irq_clear`` of the 3.1 testbench patch
   * - G4
     - low
     - the interface says that ``RESULT`` and ``STATUS`` read as their reset values while the core is in reset, but they reset synchronously, so a read at the core edge at which the synchronized reset is asserted, or at the next, returns the running values (``busy`` = 1, for example)
     - the documents state that both read their reset values from the second core edge of a core reset
     - testbench run ``core_reset``, which reads both four core cycles into the reset; no run reads them at the first two core edges
   * - G5
     - low
     - the interface states the discard up to the next ``tlast`` for a core reset alone, but ``sample_in`` starts every core reset in discard, power-on included, so the first burst after a reset of both domains is lost
     - the documents state that the first burst after a reset of both domains, as at power-on, is discarded
     - every testbench run, whose leading dummy burst after the power-on reset must be discarded
   * - H1
     - high
     - AW and W raised two edges before E0 set the ready at the edge before E0, so the write is taken at E0 by logic still out of reset, lands, and is reset at E1, while ``bvalid`` shows from E0 to E1. The planned run, which required every held request to be taken after the release, fails at this phase on 3.0 and 3.1 alike, and the gate does not change it
     - a request taken at or before E0 is a transaction in flight, whose response completes at E1 only if the master is ready then and is otherwise lost, and the run expects that outcome at this phase. The valid outputs stay ungated, since gating them would lose every such response. The integration notes ask that a master that can hold requests across the block's AXI reset be reset or stopped with it
     - testbench run ``axil_reset_hold`` at its four phases
   * - H2
     - high
     - the plan listed the changed masks (Metal1 to Metal3, Via1, Via2) in the ``frozen`` check's ``layers``; the sign-off command compares the wires, vias and fill of every listed layer and fails on any difference, so the new Metal2 wire fails the check, while a moved Metal4 wire would pass unseen
     - ``layers`` names the layers that must stay as in 3.0 (Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1, and Metal1 or Via1 where the route leaves them alone), and the ECO record names the changed masks
     - sign-off ``frozen`` check of the ECO configuration, its ``layers`` list and ``nets_rerouted``
   * - H3
     - high
     - the router moves neighbouring wires and clock trunks whatever their wire type or ``dont_touch``, and lowering the top layer on a routed database stops at the old guides, so a reroute of the touched nets on the routed 3.0 database would change Metal4 or Metal5, or stop
     - the changed nets are routed in a scratch session read from the DEF, with every other net made special with its shapes and Metal3 as the top routing layer, and their wiring is spliced into the patched DEF; the 3.0 DEF is first checked for shapes of the touched nets above Via2
     - sign-off ``frozen`` check of the ECO configuration, its ``layers`` list and ``nets_rerouted``
   * - H4
     - medium
     - a clearing write taken at edge W makes ``irq`` fall at W + 1, but a master that holds ``bready`` low for k cycles completes the response at W + 1 + k, and an event at W wins over the clear and keeps ``irq`` at 1, so the planned statement that ``irq`` falls at the edge at which the clearing write's response completes fails in both cases
     - ``irq`` is registered and follows ``IRQ_STATUS & IRQ_ENABLE`` one edge later, so it falls one edge after a clearing write is taken unless an event arrives at that edge
     - testbench run ``irq_clear``, which clears an interrupt with ``bready`` held low and with an event at the clearing edge
   * - I1
     - high
     - the ECO changes three gates at the AXI4-Lite readies, yet the resynthesized 3.1 copy came out with 45,636 cells against 3.0's 45,237 and built the boundary multiplier anew, so the sign-off command's ``equiv`` left ``m3_product[19]`` to ``[30]`` undecided, and its ``tool:`` row stood after one attempt, with the cause of the 399 cells not looked into
     - cause: the gating adds paths from ``axi_rst_n`` through the test-mode bypass of the AXI reset synchronizer to the three readies, which the synthesis estimate takes as the block's latest paths (a miss of 0.41 ns, where 3.0's latest, ``core_rst_n`` to ``s_axis_tready``, missed by 0.59 ns); with other latest paths and another miss the timing-driven build draws the gates anew across the block. Three recorded attempts: the plain synthesis (12 undecided), the same with a proof budget twice as long (12 undecided, ended by the SAT step's conflict limit, not by time), and a synthesis of the 3.1 copy that builds its operators as the 3.0 synthesis built them, from the record of the 3.0 run's choices (``equiv`` passes, 6 of 6 items). The third is ``files.synth`` and the ``tool:`` row is gone
     - sign-off ``equiv`` of the ECO configuration in each attempt and in the record and release runs (ECO record of release 3.1, section Equivalence)
   * - I2
     - high
     - the own proof's layout step was recorded as answering EQUIVALENT for the ungated 3.0 netlist against the 3.1 synthesis, so it and CI's equivalence, which runs the same step, might never reach a state in reset
     - cause looked for and not reproduced: the layout step pairs registers and starts them from any state, the reset synchronizer's flops included, so it does reach states in reset. Run as committed, it ends NOT-EQUIVALENT at the three readies alone for the 3.0 netlist, also with ``axi_rst_n`` held at 1, and the RTL step likewise; the recorded answer came from a job that was not kept, and the only job found that answers EQUIVALENT compares the 3.0 netlist with the 3.0 synthesis. No setting changes; bad cases through the layout step now guard the step and its inputs
     - ``eco-equiv-3p0-bad`` (differences at the three readies and nowhere else), ``eco-equiv-reset-bad`` and CI's ``equiv-reset-bad`` (a placed or ECO'd netlist with the write ready's synchronous reset cut differs at that register alone)
   * - I3
     - medium
     - the sign-off command's ``frozen`` check counts 12 rerouted nets, the ECO touches eleven (ten routed, one trimmed), and the record's count of the checked nets made thirteen; a net changed by the splice or the fill removal that the change does not need would be a moved wire on a kept mask
     - the twelfth is the fill: the 48 fill shapes taken out of Metal2 and Metal3 beside the new wires count as one more net. A copy of the ECO'd DEF with the 3.0 fill put back gives 11. The change needs that removal, since every removed shape lies within the fill rules' spacing of a new wire; no net's wiring was restored. The record's count is corrected (eight 3.0 nets and three new ones besides the fill)
     - ``frozen`` figure ``nets_rerouted`` against the record's list, and the goal of J4
   * - J1
     - high
     - a 3.0 netlist with gates patched in as ``files.synth`` would share its edit with the layout ECO and move the multiplier's proof out of the sign-off command
     - ``files.synth`` is a synthesis of the 3.1 copy by the block's script and settings; the third attempt of I1 adds only the record of the 3.0 run's operator choices, which shapes how operators are built and cannot change what they compute
     - sign-off ``equiv`` and ``rtl`` of the ECO configuration; ``eco-equiv``, whose RTL step proves that netlist against the 3.1 RTL
   * - J2
     - medium
     - a bad case through the RTL step could fail at once while the layout step, the one recorded as blind, still passed an ungated netlist
     - both bad cases run the layout step and require NOT-EQUIVALENT with differences at the named points and nowhere else
     - ``eco-equiv-3p0-bad`` and ``eco-equiv-reset-bad`` in ``make signoff``; ``equiv-reset-bad`` in CI (the 3.0 netlist against the 3.1 synthesis needs the 3.1 synthesis, which CI does not build in its time)
   * - J3
     - medium
     - a patched reference has no synthesis whose hints fit it
     - no patched reference is used (J1). The hints of the own proof come from a synthesis with the same record of choices, and the flow now fails when the hints' netlist differs from the netlist under proof; without the record it differs and fails
     - byte comparison in the hints step of ``equiv`` and ``eco-equiv``
   * - J4
     - low
     - nothing bounded ``nets_rerouted``, so a rebuild that moved an untouched Metal2 wire would pass every kept item
     - a goal holds ``nets_rerouted`` at 12 (at least 12 and at most 12) in the ECO configuration
     - sign-off ``goals`` of the ECO configuration
   * - K1
     - low
     - the README had grown to about 330 lines, and its status retold the CI history of single commits and the runs of every release, which the release note and the run records already hold
     - the README keeps what the design is, the picture, the status in a few sentences with the commit of its figures, the targets table, open items and known weaknesses a sentence each, the releases, building and testing, and the documents; run histories are in the release note and the run records
     - reading the 4.0 README
   * - K2
     - low
     - the ECO's make include searched the synthesis log for one of the tool's message codes, although every tool's commands, options and messages stay in the tools folder
     - the ECO's make include left ``main`` with the fold of 3.1, and no new file outside the tools folder names a tool, its options or its messages
     - a search of the 4.0 tree for the four tool names and their message codes outside the tools folder
   * - M1
     - medium
     - unit gates above the fine gates of the correlator, row builder, back-substitution, filter and detector would put about 3,700 flops two gates deep; a gate and its fanout take about 0.49 ns at the slow corner, so each unit gate's clock pin would have to arrive at 0.4 to 0.6 ns, half the time the tree takes today to reach units 700 to 2,000 um away, and late branches shift launches into the rotator's multipliers while every control path into those units needs hold buffers at the fast corner
     - a unit gate clocks only the unit's registers that have no gate of their own and hangs beside the fine gates on the main tree, so every flop stays one gate deep; the fine gates' own enables keep them shut while the unit is idle (about 0.2 mW given up)
     - the clock report (insertion delay and enable slack of every gate) and the sign-off timing of the 4.0 layout
   * - M2
     - medium
     - a boundary stage gate enabled from the sequencer's busy flop instead of the valid of the stage before passes 12,206 edges a burst, exactly the QR phase's 77% share, so a bench held to the phase table accepts it, while the testbench, equivalence and the burst length do not move and about 2.2 mW are lost
     - a bench of the project's own holds every gate to the exact number of edges a burst that the model's schedule and the phase lengths give it, and its bad case, one boundary stage enabled from the busy flop, must fail
     - ``gate-activity`` and ``gate-activity-bad`` in CI and in ``make signoff``
   * - M3
     - medium
     - a ``layers`` list in the ``[frozen]`` table holds every wire, via and fill shape on those layers, while 4.0 is placed, routed and filled anew, so the check would fail on nearly every net
     - ``[frozen]`` keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` against the routed 3.1 layout, with no ``layers`` list; the layers in use are held by the locked routing limits and the floorplan check's layer rule
     - sign-off ``frozen`` of 4.0
   * - M4
     - low
     - a leaf cluster of 12 or 16 sinks chosen for power breaks the cell library's fanout limit of 8, which holds on clock nets, and weaker clock buffers run into the clock slew bar
     - leaf clusters stay at 8 sinks and the clock buffers keep the slew bar; the tree's saving is credited to buffers below closed gates alone
     - sign-off ``electrical`` and ``clocks`` of 4.0
   * - M5
     - low
     - listing ``axil_reset_hold`` and ``irq_clear`` as runs of their own would make thirteen runs, one more than the sign-off command takes
     - ``axil_port`` stays the one run that calls both tests
     - sign-off ``design`` and ``bench`` (12 runs)
   * - N1
     - high
     - 4.0 routes at 54.8% of the L core against the band's 55%, which leaves about 4,550 um2 (some 250 average cells or 72 scan flops) for every timing fix; ``synth_cells`` is 45,197 against 46,000, a synthesis against a tighter clock moved the netlist between 45,204 and 47,971 cells, and hold buffers rose from 390 to 1,082, so the floorplan check fails before timing closes
     - an area account against 4.0 judges each means by slack per um2; area comes back first from the spares, cut from 44 groups to the 36 that the spare target asks, then from hold buffers that a skew fix removes
     - the floorplan check placed and routed, ``synth_cells`` at both grades, and the area account of the 5.0 timing record
   * - N2
     - medium
     - the boundary's M0 takes its operand from the register file's read flop through the ``bnd_in_r`` and ``valid[10]`` multiplexers, and the rotator's lanes 0 and 3 through ``qr_mode``; an operand register there adds a cycle, the register-file read class has -0.429 and -0.375 ns at 6.410 ns, and the plan gave the QR loop no stage
     - those paths close by placement and select decoding alone; before 156 MHz is declared missed, a cycle inside the mission's fixed budgets is tried (a fourth rotator cycle with the row period kept at 70, or a transport cycle of the boundary moved into its arithmetic), each first in the model with its schedule check
     - the model's schedule check, the locked testbench with ``burst_cycles``, and the 156 MHz timing
   * - N3
     - medium
     - the worst clock gate enable has +0.519 ns at 143 MHz and -0.064 ns at 6.410 ns, because the gates' clock pins arrive at 0.952 to 1.407 ns against a register mean of 1.695 ns at the slow corner; balancing the flops below the gates leaves the gates' pins where they are
     - gate enables are a class of their own in the count at 6.410 ns, closed by an enable decoded a cycle earlier into a flop beside the gate, or by splitting the largest groups, with the gate activity bench's counts unchanged
     - the clock report's enable slack at both corners, the timing classes at 6.410 ns and the gate activity bench
   * - N4
     - medium
     - the one netlist is repaired for 6.410 ns; a 143 MHz power goal of 24.0 mW is 11% above 4.0's 21.60 mW, a missed 156 MHz would have released a larger layout that draws more at 143 MHz, and its scan chains are stitched anew, so the chip's 4.0 test patterns no longer fit
     - 4.0 stays the 143 MHz release; 5.0 is the 156 MHz part, also signed off at 143 MHz, and the README sets its 143 MHz slack, power, cells and utilization beside 4.0's; if 156 MHz is missed after three attempts, 5.0 is recorded as not signed off
     - sign-off of ``saic_eq`` and ``saic_eq_156`` and the README's comparison
   * - N5
     - low
     - the plan called 0.184% on ``VDD`` against 0.036% on ``VSS`` unexplained, as if the grid were symmetric; it is not: the last full-height ``VDD`` TopMetal1 strap west of the notch is at x = 1,201.9 um and the next stops at y = 802 um, while a ``VSS`` strap runs 2.7 um from the worst point (1237, 832) um, and a new TopMetal1 strap would change the supply pins of a frozen slot
     - the IR record states this cause, TopMetal1 stays as in 4.0, and any relief comes from Metal5 ``VDD`` straps in that corner; scaled to 156 MHz the drop is about 0.23%, inside the 0.3% asked of the chip
     - sign-off ``ir`` at both grades

E0 and E1 in G1 and H1 are the first two ``axi_clk`` edges of an AXI
reset, and Er is the edge at which its synchronized reset is released
(specification, section Resets at the ports). G2 to G5 describe 3.0 and
3.1 alike and were corrected in the documents alone. G1 is the only change
of behaviour in 3.1.

R10 differs from the plan, which asked for two or three boundary
multipliers. With the stage plan of the specification, three multipliers
forbid start distances of 2, 4, 6 and 10 cycles, and no modulo schedule
exists for T = 1 (period 32). Four multipliers forbid only 4 and 10, and the
schedule fits at all three sizes.

E2 as first planned moved the mask one core cycle later and left the count
to clear in the first reset cycle. Working the cases cycle by cycle for the
specification showed that a drop taken at the edge at which the
synchronized reset rises is then cleared before any ``axi_clk`` edge of one
phase samples it. The hold cycle of the count and the done toggle closes
that case, and the mask then needs a delay of two core cycles and no
stretch (specification, section Events between the clocks).
