Release 3.1 metal-only ECO
==========================

Release 3.1 gates the three AXI4-Lite readies with the synchronized AXI
reset (specification, section Resets at the ports), on spare cells of the
routed 3.0 layout and in metal alone. ``rtl/``, ``tb/`` and the flow stay as
3.0, so ``make layout`` still rebuilds the 3.0 layout and ``make signoff-3p0``
signs it off alone.

Files
-----

======================  ===============================================================
file                    contents
======================  ===============================================================
``rtl.patch``           the RTL change: ``s_axil_awready``, ``s_axil_wready`` and
                        ``s_axil_arready`` ANDed with the synchronized AXI reset
``tb.patch``            new testbench runs, ``axil_reset_hold`` and ``irq_clear``, and
                        ``axil_port``, which runs both as one run of the bench list;
                        it changes no existing run, check or tolerance
``runs.mk``             the two runs on the 3.0 and the 3.1 copy
``design_json.py``      writes the design description of a patched copy
``eco.tcl``             the netlist edit on the routed 3.0 database: the spare cells
                        used, the pin moves, the wiring that a kept net loses
``splice_def.py``       the DEF edits: trimmed wiring, spliced routes, fill taken out
``route.tcl``           the scratch routing session of the touched nets
``final.tcl``           the checks and views of the ECO'd layout
``changed_paths.tcl``   setup and hold into the three ready ports
``eco.mk``              the make targets
======================  ===============================================================

The change
----------

The spare group ``spare_0`` stands at the south edge between the read and
write ready flops and their output buffers. Three of its cells are used.

==============  ==================  ====================================================
cell            master              use
==============  ==================  ====================================================
``spare_0_12``  ``sg13g2_inv_1``    the active-high AXI reset ``_24182_`` turned into
                                    ``axil_reset_n``
``spare_0_11``  ``sg13g2_mux2_1``   ``awready`` and ``wready``: A1 takes write_ready
                                    behind the wready buffer, S the reset, A0 stays
                                    tied low
``spare_0_4``   ``sg13g2_a21o_1``   ``arready``: A1 takes read_ready, A2 the reset,
                                    B1 stays tied low
==============  ==================  ====================================================

The output buffers of the three ports take the gates' outputs. No cell is
added, removed, resized or moved, and every other spare keeps its inputs
tied. The tapped reset net goes from two loads to three.

The group's AND2 was tried first. A held Metal2 wire of another net crosses
its output pin, so the router found no access to it, and the MUX2 with A0
tied low serves instead. The MUX2 takes write_ready from the output of the
wready buffer ``_73819_`` because the write_ready net ``net8769`` itself has
wiring on Metal4 and Metal5. That net only loses the branch to the awready
buffer below Via3 (its Via1, a Metal2 patch and a Via2); its Metal3 stub,
Via3 and everything above stay as they are.

How it is built
---------------

``make eco-src`` copies ``rtl/`` and the locked testbench into
``build/eco/src`` and applies both patches; ``make eco-src-3p0`` applies the
testbench patch alone to a copy of the 3.0 RTL. ``make eco-synth``
synthesizes the 3.1 copy with the block's script and settings, and its
netlist is the one that equivalence proves the ECO'd layout against.

``make eco-layout`` runs the ECO on ``build/flow/final.odb``, the routed 3.0
database with its fill:

1. ``eco.tcl`` checks every spare cell, net and driver that it relies on and
   stops on any difference, moves the pins, and holds the touched nets to the
   library's fanout limit. A touched net with a shape above Via2 must be named
   in the trim list and keeps its wiring. Every other touched net must have no
   shape above Via2, and loses its wiring.
2. ``splice_def.py trim`` drops the listed lines of the kept net.
3. ``route.tcl`` reads that DEF into a scratch session, takes the fill out,
   makes every other net special with its shapes as special wires, and routes
   the touched nets on Metal1 to Metal3. The router moves wires of nets that it
   was not asked to route, fixed or not, so nothing else may be a regular net
   there. It stops on any routing violation.
4. ``splice_def.py splice`` puts those routes into the patched DEF and takes
   out the Metal1 to Metal3 fill that lies closer than the fill rules' spacing
   to a new shape.
5. ``final.tcl`` checks that every net has exactly the pins of the edited
   netlist, checks antennas on every net, and writes the database and netlist.

The GDS is then streamed as for 3.0. ``build/eco/flow/reports/eco_edits.rpt``
lists every edit and ``eco.rpt`` the wiring of each rerouted net.

Equivalence
-----------

The sign-off command's ``equiv`` compares the ECO'd netlist with the
synthesized 3.1 copy. A plain synthesis of the whole block does not repeat
the 3.0 structure after the change: the gated readies become its latest
paths, it draws the gates anew, and the command then leaves 12 registers
of the boundary multiplier undecided. ``make eco-synth`` therefore first
synthesizes the 3.0 RTL again with a record of how its operators were
built (its netlist must equal the flow's byte for byte) and then
synthesizes the 3.1 copy with the block's script and settings and that
record, so its operators are built as in 3.0 and ``equiv`` proves every
register. ``make eco-equiv`` runs the project's two-step proof on the 3.1
copy beside it. Its bad cases run the layout step: ``eco-equiv-bad``
changes one gate in the cone of ``m3_product[25]`` in a copy of the ECO'd
netlist, ``eco-equiv-3p0-bad`` gives it the routed 3.0 netlist, which must
differ at the three readies and nowhere else, and ``eco-equiv-reset-bad``
cuts the write ready's synchronous reset in a copy, which must differ at
that register alone.
