ECO of release 3.1
==================

Release 3.1 gates the three AXI4-Lite readies with the synchronized AXI
reset (design review G1; specification, section Resets at the ports) as a
metal-only ECO on the spare cells of the routed 3.0 layout (notes Release
3.1 metal-only ECO, in ``eco/``). ``make signoff SIGNOFF_FLAGS=--record``
ran on commit ``1c1718e`` from a clean checkout and an empty build folder:
it rebuilt the 3.0 layout, whose final DEF equals the 3.0 record's byte for
byte, synthesized the patched copy, ran the ECO, signed off on
``signoff/saic_eq_eco.toml`` with eight jobs, ran the density
configuration on the 3.1 GDS and the own checks on the ECO'd layout, in 68
minutes (at low priority, with CI beside it for its first 16). Its ECO'd
DEF and its figures in ``runs/signoff.csv`` equal those of the first such
run, on ``73654f5`` in the working folder.

::

   PASS  lock  design  size  structure  placement  bench  antenna  grid
   PASS  crossings  parasitics  electrical  slack  corners  frozen
   PASS  exceptions  constrained  clocks  sdc  coverage  macros  power  lvs
   PASS  routing  gatesim  rtl  ir  mutants  drc  goals
   OPEN  equiv        5 of 6 items passed, 482 s
           error registers: 12 of 8326 registers' next states are undecided:
                 u_eq_solver.u_boundary.m3_product[19] ... and 7 more
   SIGNOFF OPEN saic_eq-eco (not signed off): 29 passed; open: equiv
           pass cells_added: 0 (at most 0)   (removed, resized, moved: 0)
           pass setup/func/slow_1p08V_125C: 0.34349 ns
           pass hold/func/fast_1p32V_m40C: 0.10038 ns
           pass deck: ran 862 KLayout rules
           pass drop/VDD: 0.1285 % (at most 2)
           pass synth_cells: 45636 (at most 46000)

27 of the 28 steps of ``make signoff`` passed: the density configuration
(open on the seven rows of ``signoff/pending`` alone), the views and every
own check with its bad case, ``eco-new-runs``, ``eco-equiv`` and
``eco-equiv-bad`` among them. The one step that failed is the sign-off run
itself, whose verdict is OPEN, not PASS.

The first run on ``73654f5`` gave ``SIGNOFF FAIL`` with the same
undecided registers, since ``signoff/pending`` had no row for them yet,
and its density step could not start: the density configuration included
the ECO configuration and both set a name. The shared settings moved to
``signoff/saic_eq_eco_common.toml`` (``1c1718e``), and the density rules
then ran on the same GDS, open on the seven rows alone. Every own check of
that run passed.

``make signoff-3p0`` on ``1d0080a``, from a clean checkout, rebuilt the 3.0
layout and signed it off alone on ``signoff/saic_eq.toml``: ``SIGNOFF
PASS`` with 31 checks, the record check against the 3.0 rows among them,
and 23 of 23 steps, the new bad cases ``scan-sim-spare-bad`` and
``flow-checks-bad`` included.

Equivalence
-----------

The 12 undecided registers are the outputs of the QR boundary's multiplier.
The ECO'd netlist keeps that multiplier as the 3.0 synthesis built it.
The 3.1 copy differs from 3.0 in three output gates, yet its synthesis
comes out with 45,636 cells against 45,237, with other gate choices across
the block, and the multiplier built anew, and the command's proof gives up
on those cones. It is a limit of the command, so the item stands in
``signoff/pending`` with a ``tool:`` reason. The project's own proof stands
in (``make eco-equiv``, 2 minutes): the 3.1 RTL to its synthesized netlist
(``EQUIVALENT``, registers free), and that netlist to the ECO'd netlist,
strict, register by register (``EQUIVALENT``). Its bad case changes the
``sg13g2_o21ai_1`` ``_59565_`` in the cone of ``m3_product[25]`` into an
``sg13g2_a21oi_1`` and ends ``NOT-EQUIVALENT (exit 1)``.

The own proof does not see the ready gating. Given the 3.0 netlist, whose
readies are ungated, its second step also answered ``EQUIVALENT``. The
readies differ only while the synchronized reset is low; why the proof
misses that state was not looked into. The gating
rests on the command's ``equiv``, which proves all 80 outputs equal to the
3.1 synthesized netlist, and on its ``rtl`` check against the 3.1 RTL.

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

Before any routing, ``eco.tcl`` checks that every other touched net has no
shape above Via2; the nine 3.0 nets and the three new nets among them pass.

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

The sign-off command's ``frozen`` check gives ``nets_rerouted`` as 12. The
ECO routed the ten nets above and trimmed ``net8769``; which further net
the command counts was not looked into. The scratch routing left no
violation, and the sign-off ``routing`` and ``antenna`` checks pass.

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
