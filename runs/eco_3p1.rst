ECO of release 3.1
==================

Release 3.1 gates the three AXI4-Lite readies with the synchronized AXI
reset (design review G1; specification, section Resets at the ports) as a
metal-only ECO on the spare cells of the routed 3.0 layout (notes Release
3.1 metal-only ECO, in ``eco/``). ``make signoff SIGNOFF_FLAGS=--record`` ran on commit
``7ce7efd`` from a clean checkout and an empty build folder: it rebuilt the
3.0 layout, synthesized the 3.1 copy with the record of the 3.0 run's
choices (section Equivalence) and ran the ECO. The 3.0 and the ECO'd final
DEF equal, byte for byte, those of a build of the same files in the
working folder (SHA-256 ``3244650646063ab0...`` and ``0b8aac522fe4a9de...``),
and so does the 3.1 netlist (``80d3f8304543d9a8...``). It signed off on ``signoff/saic_eq_eco.toml`` with eight jobs, ran the density
configuration on the 3.1 GDS and the own checks on the ECO'd layout.

::

   PASS  lock  design  size  structure  placement  antenna  grid  bench
   PASS  equiv  parasitics  electrical  corners  slack  crossings  frozen
   PASS  clocks  exceptions  constrained  sdc  macros  coverage  routing
   PASS  power  gatesim  rtl  lvs  ir  mutants  drc  goals
   PASS  equiv        6 of 6 items passed
           pass registers: 8326 of 8326 registers' next states proved equal to the synthesised netlist
   SIGNOFF PASS saic_eq-eco: 30 passed; not applicable: rebuilt, levels, faults, record
           pass cells_added: 0 (at most 0)   (removed, resized, moved: 0)
           pass nets_rerouted/min: 12 (at least 12)
           pass nets_rerouted/max: 12 (at most 12)
           pass setup/func/slow_1p08V_125C: 0.34349 ns
           pass hold/func/fast_1p32V_m40C: 0.10038 ns
           pass deck: ran 862 KLayout rules
           pass drop/VDD: 0.1285 % (at most 2)
           pass synth_cells: 45545 (at most 46000)

All 30 steps of the run passed, in 67 minutes: the sign-off run, the
density configuration on the 3.1 GDS (open on the seven rows of
``signoff/pending`` alone, the same rules as before), the views and every
own check with its bad case, ``eco-equiv`` with ``eco-equiv-bad``,
``eco-equiv-3p0-bad`` and ``eco-equiv-reset-bad`` among them. The run
rewrote one row of
``runs/signoff.csv``: ``synth_cells`` of ``saic_eq-eco``, 45,636 to
45,545; every other figure equals the earlier record's.

Before and after the sign-off changes of 3.1:

==============================  ===============================  ===============================
item                            first landing, ``1c1718e``       record run, ``7ce7efd``
==============================  ===============================  ===============================
``files.synth``                 plain synthesis of the 3.1       synthesis of the 3.1 copy by
                                copy, 45,636 cells               the 3.0 record, 45,545 cells
sign-off ``equiv``              OPEN, 12 of 8,326 registers      PASS, 8,326 of 8,326
                                undecided (``tool:`` row)
sign-off verdict                SIGNOFF OPEN, 29 passed          SIGNOFF PASS, 30 passed
``nets_rerouted``               12, one not accounted for        12: eleven nets and the fill,
                                                                 held by a goal
bad cases of the own proof's    one (a changed gate)             three, two of them in reset;
layout step                                                      one more in CI
ECO'd layout, other figures     (as the record run)              equal; ``runs/signoff.csv``
                                                                 differs in ``synth_cells`` only
==============================  ===============================  ===============================

The earlier runs of 3.1 used the plain synthesis of the 3.1 copy.
``make signoff --record`` on ``73654f5`` gave ``SIGNOFF FAIL`` with 12
undecided registers, since ``signoff/pending`` had no row for them yet,
and its density step could not start: the density configuration included
the ECO configuration and both set a name. The shared settings moved to
``signoff/saic_eq_eco_common.toml`` (``1c1718e``). ``make signoff
SIGNOFF_FLAGS=--record`` on ``1c1718e`` from a clean checkout then gave
``SIGNOFF OPEN``: 29 checks passed and ``equiv`` open on a ``tool:`` row
for the 12 registers, in 68 minutes; 27 of its 28 steps passed, the
sign-off step failing because its verdict was not PASS.

``make signoff-3p0`` on ``1d0080a``, from a clean checkout, rebuilt the 3.0
layout and signed it off alone on ``signoff/saic_eq.toml``: ``SIGNOFF
PASS`` with 31 checks, the record check against the 3.0 rows among them,
and 23 of 23 steps, the new bad cases ``scan-sim-spare-bad`` and
``flow-checks-bad`` included.

Equivalence
-----------

The ECO'd netlist keeps every gate of the 3.0 synthesis, the boundary
multiplier's among them. ``files.synth`` of the ECO configuration is a
synthesis of the 3.1 copy with the block's script and settings
(``tools/synth.tcl``, unchanged for 3.0). Three attempts were made at the
sign-off command's ``equiv``, each on its own output folder, on the routed
ECO'd layout of this section's runs (its DEF equal to the record run's).

==  ===================================  ======================  ==========  =========================================
#   ``files.synth``                      run                     undecided   result and cause
==  ===================================  ======================  ==========  =========================================
1   the 3.1 copy synthesized as 3.0      ``signoff run``         12 of       OPEN on the ``tool:`` row, 389 s: the
    was (45,636 cells)                   ``signoff/saic_eq_``    8,326       SAT step gives up on
                                         ``eco.toml --only``                 ``m3_product[19]`` to ``[30]``
                                         ``equiv``
2   the same                             the same on a copy of   12 of       the same 12; the SAT step runs with the
                                         the configuration with  8,326       same conflict limit and ends without a
                                         ``patience = 6`` for 3              time-out, so the budget did not end it
3   the 3.1 copy synthesized with the    ``signoff run``         0           PASS, 6 of 6 items (ports, 80 outputs,
    operators built as the 3.0           ``signoff/saic_eq_``                8,326 registers, clocks, resets, 1,138
    synthesis built them (45,545 cells)  ``eco.toml --only``                 macro inputs), 44 s
                                         ``equiv,frozen,goals``
==  ===================================  ======================  ==========  =========================================

Why three gates moved 399 cells: the gating adds paths from the
``axi_rst_n`` port through the test-mode bypass multiplexer of the AXI reset
synchronizer (``u_axi_reset.u_bypass``) to the three ready ports. The
synthesis estimate times them as the block's latest paths, ``axi_rst_n`` to
``s_axil_wready`` with a slack of -0.41 ns, where the latest path of the
3.0 synthesis is ``core_rst_n`` to ``s_axis_tready`` at -0.59 ns
(``report_estimate`` of both runs). The timing-driven build spends its
effort by those figures, so with other latest paths and another miss it
draws the gates anew across the block: the worst path between registers
is -0.38 ns in 3.0 (the detector's ``index_b`` to ``mu``) and -0.11 ns in
the first 3.1 synthesis (the detector's ``operand_a0`` to ``product0``),
and the boundary multiplier is built otherwise. Equal operators
then have unequal gate structures, which the command's SAT step cannot
match within its conflict limit.

The third attempt keeps the synthesis of the 3.1 copy and adds one input
to it: the record of how the 3.0 run built its operators and which
polarity each register took, written by the synthesis itself after the 3.0
run (``tools/synth_choices.tcl``, whose netlist is checked to equal the
flow's byte for byte). The 3.1 synthesis (``tools/synth_like.tcl``) builds
120 of 120 operators as that record tells. The record shapes how an
operator is built and cannot change what it computes, and every other
gate is still built from the 3.1 RTL: 45,545 cells by the sign-off count
(45,552 by the synthesis's own), against 45,237 for 3.0 and 45,636 for the
first attempt. ``make eco-synth`` builds this netlist, so ``make signoff``
uses it, and the row ``saic_eq-eco:equiv:registers`` was taken out of
``signoff/pending``. The command's ``rtl`` check compares the ECO'd netlist
with the 3.1 RTL itself, and the own proof below compares this netlist
with the 3.1 RTL, so no proof rests on the record.

The own proof
~~~~~~~~~~~~~

``make eco-equiv`` runs the two steps of the flow's equivalence on the 3.1
copy: the 3.1 RTL against its synthesized netlist (registers free), then
that netlist against the ECO'd netlist, register by register (the layout
step). Its hints come from the same synthesis, with the same record, and
the step now stops unless the hints' netlist equals the netlist under
proof byte for byte: run without the record it differs, and the step
fails. Both steps answer ``EQUIVALENT``. Its bad cases, all through the
layout step:

================================  =============================================  ==================================
target                            bad netlist                                    required and seen
================================  =============================================  ==================================
``eco-equiv-bad``                 ECO'd netlist, ``sg13g2_o21ai_1 _59565_`` in   NOT-EQUIVALENT (exit 1)
                                  the cone of ``m3_product[25]`` turned into
                                  ``sg13g2_a21oi_1``
``eco-equiv-3p0-bad``             the routed 3.0 netlist, ungated readies        NOT-EQUIVALENT, differences at
                                                                                 ``s_axil_arready``,
                                                                                 ``s_axil_awready`` and
                                                                                 ``s_axil_wready`` and nowhere else
``eco-equiv-reset-bad``           ECO'd netlist, the reset input of the gate     NOT-EQUIVALENT, a difference at
                                  before ``u_axil_regs.write_ready``'s data pin  the next state of
                                  tied inactive                                  ``u_axil_regs.write_ready`` alone
``equiv-reset-bad`` (CI, 3.0)     placed 3.0 netlist, cut as above               as above
================================  =============================================  ==================================

The rule behind these bad cases (``prove_bad`` in ``flow/flow.mk``) was
seen to fail on wrong inputs: given the ECO'd netlist, which is good, it
stops with "the layout step passed a bad netlist", and given the 3.0
netlist with only two of the three readies named, it stops on the third
difference. The hints step's byte comparison was seen to fail on hints
written without the record of choices.

The earlier record said that the layout step found the ungated 3.0
netlist equal to the 3.1 synthesis, so that it might never reach a state
in reset. That answer was not reproduced. The layout step pairs registers
and starts them from any state, the reset synchronizer's flops included,
so states in reset are among those it compares: run as committed on the
3.0 netlist against the 3.1 synthesis it ends NOT-EQUIVALENT at the three
readies in 4 s, and so it does with ``axi_rst_n`` held at 1 as well; the
RTL step given the 3.0 synthesized netlist against the 3.1 RTL ends the
same way. The job behind the earlier answer was not kept. The only job
found that answers ``EQUIVALENT`` for the 3.0 netlist compares it with the
3.0 synthesis, so a job with the wrong golden netlist is the likely cause;
``eco-equiv-3p0-bad`` would now fail on such a job. No setting of the
proof changes, and CI's equivalence keeps its settings, with
``equiv-reset-bad`` beside it.

The change
----------

Spare group 0 stands at the south edge, between the ready flops
(``u_axil_regs.write_ready`` at 1102.6, 22.7 um and ``read_ready`` at
1071.4, 18.9 um) and the output buffers of the three ports. Three of its
cells are used, each in its place of 3.0.

==============  ==================  ==================  ============================================
cell            master              place (um)          inputs in 3.1
==============  ==================  ==================  ============================================
``spare_0_12``  ``sg13g2_inv_1``    1088.16, 18.90 N    A on ``_24182_``, the active-high AXI reset
``spare_0_11``  ``sg13g2_mux2_1``   1080.00, 15.12 FS   A1 on ``net8804`` (write_ready behind the
                                                        wready buffer), S on the reset, A0 tied low
``spare_0_4``   ``sg13g2_a21o_1``   1065.12, 15.12 FS   A1 on ``net8768`` (read_ready), A2 on the
                                                        reset, B1 tied low
==============  ==================  ==================  ============================================

The awready and wready output buffers take the MUX2's output and the
arready buffer the A21O's. The tapped reset net goes from two loads to
three and the inverter's output drives two, against the library's fanout
limit of 8. The AND2 of the group was the first choice. In the first
scratch routing one short stayed after 36 rounds, between the AND2's
output and a held Metal2 wire of ``net8647`` that crosses the cell, so its
output pin has no access while that wire stays; the MUX2 with A0 tied low
gives the same AND. The MUX2 takes write_ready from the output of the
wready buffer ``_73819_``, 175 um to the east, because the write_ready net
``net8769`` has 25 shapes on Via3 to Metal5 and would otherwise have to
take a new branch. The change to it is the cut of its branch to the awready
buffer: the Via1 on the buffer's pin, a Metal2 patch and the Via2 under a
12.5 um Metal3 stub, which stays with the Via3 and Metal4 above it.

Before any routing, ``eco.tcl`` checks the eleven touched nets: the ten to
be routed again have no shape above Via2 (seven 3.0 nets, and the three new
nets, which have no wiring yet), and ``net8769``, whose wiring is kept, has
25 shapes above Via2.

Masks
-----

======================  ========  ====================================================
layer                   changed   why
======================  ========  ====================================================
Metal1                  yes       the Via1 landings on the moved pins, and four short
                                  Metal1 segments of the reset nets
Via1                    yes       the new pins' connections and the cut branch
Metal2                  yes       new wires; 19 fill shapes taken out
Via2                    yes       new wires and the cut branch
Metal3                  yes       new wires; 29 fill shapes taken out
Via3 to TopMetal1       no        ``frozen`` layers: 0 changes each
base layers             no        ``frozen`` base_layers: 0 changes
======================  ========  ====================================================

Every new pin connection lands a Via1 on a cell pin, and the via's Metal1
pad is drawn on the Metal1 mask, so Metal1 changes with Via1 whatever the
router does. The change therefore costs five reticles.

Routing
-------

The ten nets (the three new ones, ``_24182_``, ``net8768``, ``net8804``
and four tie nets of the group) were routed in a scratch session from the
DEF in which the other 55,073 nets were special, on Metal1 to Metal3, in
4 s with no violation. Their routes were spliced into the patched DEF, and
48 fill shapes within the fill rules' 0.42 um of a new shape were taken
out. The router's antenna check finds nothing on any net.

=====================  ===========  ==============================================
net                    length (um)  what it joins
=====================  ===========  ==============================================
``axil_write_ready``   191.8        MUX2 to the awready and wready buffers
``net8804``            191.1        wready buffer ``_73819_`` to the MUX2
``spare_0_low_2``      75.6         tie net, less the MUX2's A1
``spare_0_low_0``      65.4         tie net, less the A21O's A1
``spare_0_low_3``      64.4         tie net, less the MUX2's S
``spare_0_low_4``      62.7         tie net, less the inverter and the A21O's A2
``net8768``            53.8         read_ready to its loads and the A21O
``_24182_``            36.8         reset inverter to its loads and the spare inverter
``axil_reset_n``       29.7         spare inverter to the MUX2 and the A21O
``axil_read_ready``    10.3         A21O to the arready buffer
total                  781.6        ten nets
=====================  ===========  ==============================================

The sign-off command's ``frozen`` check gives ``nets_rerouted`` as 12: the
eleven touched nets (the ten routed above and ``net8769``, trimmed) and the
fill. Its report names no net, so the count was taken apart: a comparison
of the two DEFs net by net finds exactly the eleven, with no other net
changed in wiring or connections, and a copy of the ECO'd DEF with the 3.0
fill section put back gives ``nets_rerouted`` 11 (``--only frozen`` on its
own output folder). The twelfth is therefore the 48 fill shapes taken out
of Metal2 and Metal3. The change needs that removal: each removed shape
lies within the fill rules' spacing to other shapes of a new wire, so no
wiring was restored. The ECO configuration now holds ``nets_rerouted`` at
12 with a goal (at least 12 and at most 12), so a rebuild that moves any
other wire fails the ``goals`` check.

Timing
------

Whole-block figures are those of 3.0: setup +0.343 ns (func, slow), hold
+0.100 ns (fast), port skew 0.071 ns, IR drop 0.1285% on VDD and 0.045% on
VSS, 38.2 mW on the workload, DRC 0 on the GDS with fill, LVS passes
(sign-off run below). The new paths run from the AXI reset flop through
the spare inverter and gate to the ready ports, under the 5.6 ns output
budget of ``axi_clk``. ``make eco-changed-paths`` reports them with the
sign-off run's parasitics, one corner at a time, and ``CHANGED_LAYOUT=3p0``
reports the same ports on the 3.0 layout with the 3.0 record run's:

==================  ==================  ==================  ==================  ==================
port                setup slow, 3.0     setup slow, 3.1     hold fast, 3.0      hold fast, 3.1
==================  ==================  ==================  ==================  ==================
``s_axil_awready``  +7.57 ns            +6.43 ns            +0.16 ns            +0.46 ns
``s_axil_wready``   +7.47 ns            +6.44 ns            +0.20 ns            +0.46 ns
``s_axil_arready``  +7.58 ns            +6.66 ns            +0.16 ns            +0.25 ns
==================  ==================  ==================  ==================  ==================

In 3.1 the worst setup path into each ready starts at
``u_axi_reset.reset_flop_n`` and the worst hold path into ``arready`` at
``read_ready``. In shift the tester holds the resets inactive, so these
paths are constant there.

New testbench runs
------------------

``make eco-new-runs`` runs the two new runs on a copy of the 3.0 RTL and on
the 3.1 copy, each with the testbench patch. ``axil_reset_hold`` fails on
3.0 with the request raised one edge before E0, with ``bready`` and
``rready`` at 1 and at 0 at E1 alike (ten misses), and passes on 3.1;
``irq_clear`` passes on both::

   axil_reset_hold, request raised at E0-1, bready and rready 1 at E1: AW taken at E1, while the synchronized AXI reset is asserted
   axil_reset_hold, request raised at E0-1, bready and rready 1 at E1: write taken at E1 never answered (no B by Er+24)
   axil_reset_hold, request raised at E0-1, bready and rready 1 at E1: AW E1, W E1, B none, AR E1, R none, then CONFIG 00004043
   BENCH FAIL axil_reset_hold: 10 port checks missed

On 3.1 the same case reads::

   raised at E0-1, bready and rready 1 at E1: AW Er+2, W Er+2, B Er+3 (OKAY), AR Er+2, R Er+3 (OKAY), then CONFIG 0000a165
   raised at E0-2, bready and rready 0 at E1: AW E0, W E0, B none, AR E0, R none, then CONFIG 00004043

A request raised two edges before E0 is taken at E0 and is in flight: its
response completes at E1 when the master is ready then and is lost
otherwise, on 3.0 and 3.1 alike (H1). Each run was also seen to fail on a
broken copy of ``axil_regs``: ``irq`` following the clear in the same
cycle, the clear winning over an event at the same edge, and the B and R
valids gated with the reset. In the bench list of the sign-off the two
runs are one run, ``axil_port``, since the list takes at most 12 runs.

The kit's density rules, tried again
------------------------------------

The sign-off command is now at version 1.6d. Its density rules were run
again on the 3.0 GDS before the ECO (``make signoff-density``, 864 s): the
same seven rules fail as in 3.0, AFil.g2 and M1Fil.h to M3Fil.h at the two
windows that straddle the notch (at 1572, 800 and 1572, 1079 um, and
AFil.g2 at 1200, 1079 um as well), M4Fil.h and M5Fil.h at 1572, 1079 um,
and TM2.c, so the rows of ``signoff/pending`` stay, and ``make density``
stands in as before.
