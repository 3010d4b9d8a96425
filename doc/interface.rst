``saic_eq`` interface
=====================

This document specifies what is seen at the ports and registers of
``saic_eq``, fully enough to verify the block from outside. Formats and the
processing itself are in the document SAIC burst equalizer ``saic_eq``:
specification.

The document describes release 4.0, whose function at the ports is that of
release 3.1 exactly, cycle for cycle; 4.0 changes only how the clock
reaches the registers inside. It has the ports, registers and addresses of
release 2.0. Release 2.1 changed only how the burst-dropped and burst-done
events reach ``COUNT`` and ``IRQ_STATUS`` (specification, section Events
between the clocks), 3.0 has the function of 2.1, and 3.1 changes only the
AXI4-Lite readies during an AXI reset (section Resets).
Where an earlier release behaves differently, the section concerned says
so.

Ports
-----

=====================  =====  ======  ========  ==========================================
port                   dir    width   clock     function
=====================  =====  ======  ========  ==========================================
``core_clk``           in     1                 core clock, 143 or 156 MHz (speed grade)
``axi_clk``            in     1                 register clock, ``core_clk`` / 2
``core_rst_n``         in     1       async     core domain reset, active low
``axi_rst_n``          in     1       async     register domain reset, active low
``s_axis_tdata``       in     32      core      sample: I in 15:0, Q in 31:16
``s_axis_tuser``       in     6       core      slot in 2:0, training code in 5:3
``s_axis_tvalid``      in     1       core
``s_axis_tready``      out    1       core
``s_axis_tlast``       in     1       core      last transfer of a burst
``m_axis_tdata``       out    32      core      four soft values, first in 7:0
``m_axis_tuser``       out    3       core      slot of the burst
``m_axis_tvalid``      out    1       core
``m_axis_tready``      in     1       core
``m_axis_tlast``       out    1       core      29th word of a packet
``s_axil_awaddr``      in     8       axi       byte address
``s_axil_awvalid``     in     1       axi
``s_axil_awready``     out    1       axi
``s_axil_wdata``       in     32      axi
``s_axil_wstrb``       in     4       axi
``s_axil_wvalid``      in     1       axi
``s_axil_wready``      out    1       axi
``s_axil_bresp``       out    2       axi       always OKAY
``s_axil_bvalid``      out    1       axi
``s_axil_bready``      in     1       axi
``s_axil_araddr``      in     8       axi       byte address
``s_axil_arvalid``     in     1       axi
``s_axil_arready``     out    1       axi
``s_axil_rdata``       out    32      axi
``s_axil_rresp``       out    2       axi       always OKAY
``s_axil_rvalid``      out    1       axi
``s_axil_rready``      in     1       axi
``irq``                out    1       axi       level, ``IRQ_STATUS & IRQ_ENABLE`` one edge later
``test_mode``          in     1                 0 in function, 1 in scan
``scan_en``            in     1                 scan shift enable
``scan_in``            in     8                 scan chain inputs
``scan_out``           out    8                 scan chain outputs, 0 while ``test_mode`` is 0
=====================  =====  ======  ========  ==========================================

Both streams follow AXI4-Stream: a transfer happens on a rising
``core_clk`` edge at which ``tvalid`` and ``tready`` are both 1. The
AXI4-Lite port follows AXI4-Lite without ``awprot`` and ``arprot``.

Sample stream
-------------

A burst is the transfers up to and including the one with ``tlast``. The
slot and training code are taken from ``s_axis_tuser`` of the burst's first
transfer. A burst is accepted when it holds an even number of transfers
from 300 to 512. Any other burst is dropped: its bank is not handed to the
equalizer, it produces no output, and it counts as a dropped burst. A burst
longer than 512 transfers is taken in and dropped at its ``tlast``.

``s_axis_tready`` is 1 while a bank is free to take a burst. There are two
banks. One is being processed while the other fills, so the stream is
stalled only when a full bank waits for the equalizer, which is never the
case at the sustained rate of one burst per 18,000 cycles.

Soft stream
-----------

Every accepted burst gives one packet of 29 words in the order in which
the bursts were accepted. ``m_axis_tvalid`` stays 1 until each word is
taken, and words and ``tuser`` hold while ``tready`` is 0. With
``m_axis_tready`` held at 1 the words of a packet leave on consecutive
cycles, except that a soft-store write can delay the stream by one cycle
when a packet is sent while the next burst's soft values are written. When all four regions of the soft store are full, the equalizer
waits before it writes another burst, and the sample stream stalls once
both banks are full.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Writes take
``s_axil_wstrb`` into account byte by byte. An address whose two low bits
are not 0 is unmapped. A read of an unmapped address returns 0, a write to
it is ignored, and both answer OKAY.

=======  ==============  ======  ===========================================================
offset   name            access  fields
=======  ==============  ======  ===========================================================
0x00     ``ID``          RO      0x53414943
0x04     ``CONFIG``      RW      ``train_shift`` 3:0, ``blind_shift`` 7:4, ``diag_load`` 19:8
0x08     ``IRQ_ENABLE``  RW      ``done`` 0, ``drop`` 1
0x0C     ``IRQ_STATUS``  RW1C    ``done`` 0, ``drop`` 1
0x10     ``COUNT``       RO      ``done_count`` 15:0, ``drop_count`` 31:16
0x14     ``RESULT``      RO      ``lag`` 5:0, ``slot`` 8:6, ``tsc`` 11:9, ``zero_diag`` 12, ``residual`` 31:16
0x18     ``STATUS``      RO      ``busy`` 0, ``banks_full`` 2:1, ``soft_regions`` 5:3, ``receiving`` 6
=======  ==============  ======  ===========================================================

Unlisted bits read 0.

``CONFIG`` resets to ``train_shift = 3``, ``blind_shift = 4`` and
``diag_load = 64``. A write clamps each field to its range after the
strobes are applied: ``train_shift`` to 3..10, ``blind_shift`` to 4..10 and
``diag_load`` to 1..4095, so a read returns the clamped value. The core
copies ``CONFIG`` into the bank's descriptor at the burst's ``tlast``
transfer, so a write during processing applies to later bursts only.

``IRQ_STATUS.done`` is set for every burst whose processing ends, which is when its soft
values are in the soft store,
and ``drop`` for every dropped burst. Writing 1 clears a bit. Both
registers reset to 0. ``irq`` is registered and follows ``IRQ_STATUS &
IRQ_ENABLE`` one ``axi_clk`` edge later. It rises one edge after an event
sets an enabled bit. It falls one edge after the write that clears the
last enabled bit is taken, however long the master then holds ``bready``
low, unless an event arrives at the edge at which the write is taken. That
event wins over the clear, and ``irq`` stays 1.

``COUNT`` counts burst-done and burst-dropped events since the last AXI
reset, wrapping at 65,536. Each event counts exactly once, whichever
``axi_clk`` phase it falls on and however closely the events follow one
another, also with one burst dropped in every core cycle for any length of
time. A burst is dropped at the core edge at which its ``tlast`` transfer
is taken, and the drop reaches ``drop_count`` and ``IRQ_STATUS.drop`` on
the second or third ``axi_clk`` edge after that core edge. A done reaches
``done_count`` and ``IRQ_STATUS.done`` at the first ``axi_clk`` edge after
the core edge at which processing ends. That edge writes the burst's last
soft value into the store. With the soft stream idle and ready, the
packet's first word is taken four core edges later.

Release 2.0 set ``IRQ_STATUS.drop`` and counted a drop one ``axi_clk`` edge
earlier. It passed drops to the register side at most one in two core
cycles and kept the others in an 8-bit backlog. With one burst dropped in
every core cycle the backlog saturated after about 510 cycles, and from then
on ``drop_count`` missed every second drop.

``RESULT`` holds the figures of the last burst whose processing ended. It
resets to 0 with the core (section Resets).

``STATUS`` shows the core's state in the cycle that the read samples:
``busy`` while the equalizer processes a burst, ``banks_full`` the number
of banks that hold a burst not yet released, ``soft_regions`` the number
of soft-store regions not yet fully sent, and ``receiving`` while a burst
is in mid-transfer. A read taken at an ``axi_clk`` edge returns ``STATUS``
as the core stood two core edges earlier, and ``RESULT`` as it stood one
core edge earlier. A burst counts in ``receiving`` up to its ``tlast``
transfer and in ``banks_full`` from the core edge that takes its ``tlast``
until its bank is released, so every read counts an accepted burst that
is not yet released in exactly one of the two. ``busy`` rises at the third core edge after the ``tlast`` of a
burst that finds the equalizer idle. ``soft_regions`` counts a region from
the write of its first soft value until its last word is taken.
``receiving`` is 0 while the stream discards after a core reset.

Requests that meet
------------------

======================================================  =====================================================
case                                                    outcome
======================================================  =====================================================
AXI write and read of one address accepted together     the read returns the value before the write
``IRQ_STATUS`` event and write-1-to-clear in one cycle  the event wins and the bit stays 1
``RESULT``, ``STATUS`` or ``COUNT`` read while updated  old or new value, order free; all bits of one register come from the same cycle
two events in one ``axi_clk`` cycle                     both count
soft-store write and stream read in one cycle           the write goes first and the stream may pause one cycle
``CONFIG`` written in the cycle of a ``tlast``          a write taken at an ``axi_clk`` edge before the ``tlast`` edge applies to that burst, and one taken at that edge or later to later bursts, every field from the same write
======================================================  =====================================================

Resets
------

Both resets may be asserted at any time. Each is taken into its domain on
clock edges (specification, section Clocks, resets and modes), so the clocks must
run during reset and an ``axi_rst_n`` pulse must last at least four cycles
of ``axi_clk``. A shorter ``core_rst_n`` pulse, even one shorter than a
cycle, acts as a core reset by every rule of this section, because the
synchronizer stretches any pulse to a synchronized reset of at least two
core cycles.
Within three clock edges of a reset's assertion every port of that domain
is idle: ``s_axis_tready``, ``m_axis_tvalid``, the AXI4-Lite ready and
valid outputs and ``irq`` are 0. In release 3.1 no port accepts a transfer
while the logic behind it is in reset, and 3.0 has one exception (see AXI
reset alone). A transfer may be offered in the first cycle after a reset
ends. The sample stream takes it at the first ``core_clk`` edge after the
synchronized reset is released, and the AXI4-Lite port at the second
``axi_clk`` edge after it.

Core reset alone. Every burst in the buffers, every soft value and the
per-burst results are lost. A soft packet in flight ends without
``m_axis_tlast``. Because the front end is not reset with the block, the
sample stream then discards every transfer up to and including the next
``tlast`` and counts nothing for it. The next burst is taken normally.
``RESULT`` and ``STATUS`` take their reset values at the second core edge
of the reset. A read taken at an ``axi_clk`` edge up to and including that
core edge can still return the running values (``busy`` = 1, for
example), and a later read while the core is in reset returns the reset
values. No new event arises during the reset. ``CONFIG``, ``IRQ_STATUS``
and ``COUNT`` keep their values.

The synchronized core reset is asserted at the first rising ``core_clk``
edge after ``core_rst_n`` falls. Every drop whose ``tlast`` and every done
whose end of processing was taken on or before that edge is counted and
sets its ``IRQ_STATUS`` bit, even if it reaches ``COUNT`` during the reset.
No event is counted twice, and no event appears for the reset or for the
burst discarded after it. Release 2.0 could count a false drop or done
after a short core reset that started on a core edge between two
``axi_clk`` edges. At one ``axi_clk`` phase it could also lose an event
taken at the edge at which the reset was asserted, or one core edge before
it.

Reset of both domains. A reset of both domains, as at power-on, includes
a core reset, so the sample stream then also discards every transfer up to
and including the first ``tlast``. The first burst after power-on is lost
and counts nothing.

AXI reset alone. The registers return to their reset values and ``irq``
falls. The core runs on. Bursts in flight keep the configuration of their
descriptors, and a burst whose ``tlast`` arrives during the AXI reset
takes the reset values of ``CONFIG``. As in release 2.0, ``COUNT`` counts
from the last AXI reset, and events taken while the AXI domain is in reset
are not counted.

Three ``axi_clk`` edges describe the AXI4-Lite port around the reset. E0
is the first edge after ``axi_rst_n`` falls, at which the synchronized
reset is asserted. E1 is the next edge, the first at which the registers
take their reset. Er is the edge at which the synchronized reset is
released, the third rising edge after ``axi_rst_n`` rises. On each channel
(AW with W and B, and AR and R), release 3.1 behaves as follows:

* A request taken at or before E0 was taken by logic out of reset and is
  in flight. Its write lands and is reset at E1. A response still pending
  at E1 completes there if ``bready`` or ``rready`` is 1, and is lost
  otherwise.
* No request is taken at E1 or at a later edge up to Er, nor at Er + 1.
* A request held across the reset is taken at Er + 2 and answered OKAY.
  Its write lands, and its read returns the register's value after the
  reset.

The specification gives the edges of each channel in a table (section
Resets at the ports). Release 3.0 differs in one case. Its readies are not
gated, so a request first seen at E0 is taken at E1, while the registers
are in reset, and is never answered.

Memories
--------

The seven SRAM macros are inside the block and show at no port. Their
enables follow a power rule, stated in the specification (section Memory
enables): a macro is enabled only for one access that the design needs, and
it never reads the word that it already drives. The testbench checks the
rule at the macro pins through its own models of the kit's macros, since a
port-level check cannot see it.
