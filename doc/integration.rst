Integration notes for ``saic_eq``
=================================

``saic_eq`` is a hard block with one instance on the modem chip. It takes
the receive front end's samples on its west edge and gives soft decisions
to the channel decoder on its south edge, with the AXI4-Lite port, the
interrupt, clocks, resets and test pins also on the south edge. This note
lists what the chip must provide and what it can rely on.

Clocks
------

=========  ==========  ===================================================
pin        period      requirement
=========  ==========  ===================================================
core_clk   6.993 ns    11 x the 13 MHz reference
axi_clk    13.986 ns   ``core_clk`` divided by two, synchronous to it
=========  ==========  ===================================================

The rising edges of ``axi_clk`` must fall on every other rising edge of
``core_clk`` at the block's pins, within 100 ps in either direction. The
block times every path between the two clocks as a single-cycle path of
one core period and adds these 100 ps to its setup and hold uncertainty,
so a chip whose divider and routes keep the pins within that window needs
no further check of the crossing. Inside the block both trees are balanced
to the same mean insertion delay within 100 ps.

In scan shift both clock pins carry the 25 MHz test clock.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and may be asserted at any
time, also one without the other. The block takes each into its domain on
clock edges, so the clocks must run while a reset is asserted, and a reset
pulse must last at least four cycles of its domain's clock. Within three
clock edges every port of the domain is idle.

A core reset cuts a soft packet in flight: the packet ends without
``m_axis_tlast``. The channel decoder must discard an open packet when
``core_rst_n`` is asserted, for example by taking the same reset. Because
the front end is not reset with the block, the block then discards sample
transfers up to and including the next ``tlast``, so the burst in progress
at the reset is lost and the next one is taken normally.

Timing budgets at the pins
--------------------------

=================================  =============  =========  ==========
interface                          clock          input      output
=================================  =============  =========  ==========
sample stream ``s_axis_*``         core_clk       3.1 ns     3.1 ns
soft stream ``m_axis_*``           core_clk       3.5 ns     3.5 ns
AXI4-Lite ``s_axil_*``, ``irq``    axi_clk        5.6 ns     5.6 ns
scan, in shift                     test clock     10 ns      10 ns
=================================  =============  =========  ==========

Budgets count from the mean clock arrival at the block's registers. The
block assumes ``sg13g2_buf_4`` driving every input and 20 fF on every
output.

Power
-----

The supply pins are the TopMetal1 straps, ``VDD`` and ``VSS``, 4 um wide
and running north to south, one of each net every 75.6 um. The chip feeds
them from its TopMetal2 straps at a 150 um pitch for each net. The block's
static IR analysis takes those straps to run east to west with ``VDD`` at
y = 75 + 150 k um and ``VSS`` at y = 150 k um in block coordinates, and
feeds the grid only where they cross. TopMetal2 over the
block belongs to the chip, and the notch belongs to the receive ADC. The
block is one flat level, and its analysis holds it to the whole limit of
2% per rail.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
final layout and the sign-off run's extraction:

=============================  ===============================================
file                           contents
=============================  ===============================================
``saic_eq.gds``                layout with the cells' and SRAMs' own layouts
``saic_eq.lef``                abstract: outline, pins, obstructions
``saic_eq_slow.lib``           timing model at 1.08 V, 125 C
``saic_eq_fast.lib``           timing model at 1.32 V, -40 C
``saic_eq.v``                  routed netlist
``*.spef``                     parasitics at the slow and the fast corner
``saic_eq.sdc``                functional constraints as resolved on the layout
=============================  ===============================================

Each timing model is written in a session with only its own corner loaded,
and without the constraints' driving cell, so its input arcs are the bare
pin arcs and the chip's own drivers time them. The models rest on the
SRAMs' Liberty views as the kit ships them.
