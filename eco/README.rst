Release 2.1 functional ECO
==========================

Release 2.1 changes how the drop and done events reach the register side
(specification, section Events between the clocks) as a functional ECO on
the routed 2.0 database. ``rtl/``, ``tb/`` and the flow stay as 2.0, so
``make signoff-base`` still rebuilds and signs off the 2.0 database alone.

Files
-----

==================  =========================================================================
file                contents
==================  =========================================================================
``rtl.patch``       the RTL change: the drop count modulo 4 in ``sample_in``, the done
                    toggle's hold cycle in ``eq_control``, the delayed core reset and the
                    event mask at the top, the samples and the drop steps in ``axil_regs``,
                    and the 2.0 drop pacing taken out
``tb.patch``        a new testbench run, ``drops``, and its tasks; it changes no existing
                    run, check or tolerance
``design_json.py``  writes the design description of the patched copy
``patch.tcl``       the netlist patch on the routed 2.0 database, cell by cell
``eco.tcl``         the ECO stage: the patch, the sweep of dead cells, placement, clocks,
                    scan, repair of the changed paths, routing of the touched nets, fill
``eco.mk``          the make targets
==================  =========================================================================

The run ``drops``
-----------------

The testbench patch adds one run to the locked testbench, on the
``workload`` case. It drops one single-transfer burst in every core cycle
for 2,500 cycles, then bursts 1, 2 and 3 cycles apart from both
``axi_clk`` phases. It resets the core alone with raw pulses shorter than a
cycle and of 1, 2 and 20 cycles at both phases, with the last drop on the
edge before the reset's first edge or on that edge, the drop count at 1 to
3 modulo 4 and, in four cases, the done toggle at 1. It sweeps core reset
pulses around the end of one burst's processing and resets the AXI side
in a stream of drops. ``COUNT`` and ``IRQ_STATUS`` must match the events
exactly, and the burst offered in the first cycle after each reset must
count nothing and give no output.

A drop may take three ``axi_clk`` edges to reach ``COUNT``, so the read in
the first cycle after a core reset checks a range (never above the
events, at most the last ten cycles' drops short of them), and a read 16
cycles later is exact. Around each AXI reset's release the stream leaves
out drops for eight cycles, so that the expected count is exact. The
done-event sweep times its resets from the ``irq`` rise of the same burst
run once before, and expects the count to switch from 0 to 1 exactly once
as the reset moves later.

How it is built
---------------

``make eco-src`` copies ``rtl/`` and the locked testbench into
``build/eco/src`` and applies both patches. ``make eco-synth`` synthesizes
the copy with the block's synthesis script and settings; its netlist is the
one that the sign-off's equivalence check proves the ECO'd layout against.
``make eco-layout`` runs the ECO stage on ``build/flow/results/11_eco.odb``
and streams the GDS. ``make signoff`` does all of this after rebuilding the
2.0 database from nothing, runs the sign-off command on
``signoff/saic_eq_eco.toml``, writes the hand-off views of the ECO'd layout
and runs the own checks on it.

The netlist patch is written by hand against the 2.0 netlist rather than
copied cone by cone from the new netlist. Synthesis rebuilds every cone
that it touches, so a copy of the counters' cones alone came to about 160
cells, against the target of 150 added cells. The patch checks each 2.0
cell that it changes, its master and the nets on the pins it relies on,
and stops on any difference, so it never edits a database other than the
one it was written for. Equivalence then judges the result.

The ECO stage
-------------

Fill cells are removed first; the decap stays, locked. The patch adds its
cells and registers, rewires the pins that it names, and takes out the 2.0
registers, each bypassed in its scan chain. Cells that then drive nothing
are swept until none is left, and a net with loads but no driver stops the
stage. Every start cell is locked while the legalizer places the new cells
in free sites near the cells on their nets. Each new register then takes
the nearest leaf of its own clock with fewer than eight sinks, the clear
and scan enable of the nearest register, and a place in the chain behind
the nearest register on a leaf of its clock. Setup and hold are repaired
where they fall below the flow's ECO margins, which the start layout met,
so only the changed paths are touched. The wires of every net whose pins
changed, or that has a new or moved cell, are routed again, and fill
returns. ``build/eco/flow/reports/eco_edits.rpt`` lists every edit.
