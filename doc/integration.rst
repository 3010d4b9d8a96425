Integration notes for ``saic_eq``
=================================

``saic_eq`` is a hard block with one instance on the modem chip. It takes
the receive front end's samples on its west edge and gives soft decisions
to the channel decoder on its south edge, with the AXI4-Lite port, the
interrupt, clocks, resets and test pins also on the south edge. Its
outline is an L in a bounding box of 1,972 x 1,479 um (2,916,588 um2),
whose north-east notch belongs to the transceiver's receive ADC (section
Pins).

These notes describe release 5.0, one layout of the block for the chip
slot of 4.0 in two speed grades: 156 MHz and 143 MHz (specification,
section Speed grades). Its function at the ports is that of release 4.0
but for ``STATUS``, which counts a burst in ``banks_full`` from the core
edge that takes its ``tlast`` (interface, section Registers), and every
port keeps its cycle. The layout is rebuilt from synthesis against the 156 MHz constraints; its ports,
outline, pins and pin order are those of 4.0, and the sign-off command's
``frozen`` check holds them against the routed 4.0 layout. The SRAMs stand
where they stood. The spare cells, scan chains, clock trees and every
timing and power figure are new, so a chip that takes 5.0 times the block
again with its views and runs its scan patterns anew.

Release 4.0 stays the 143 MHz release; 5.0 is the part for a modem clocked
at 156 MHz, and is signed off at 143 MHz as well.

The figures come from the 5.0 record run, ``make signoff
SIGNOFF_FLAGS=--record`` on commit ``680cd4c`` from a clean checkout
(sign-off folders ``build/signoff/saic_eq_156`` and
``build/signoff/saic_eq``), unless another run is named.

Clocks
------

=========  ==========  ==========  ===================================================
pin        143 MHz     156 MHz     requirement
=========  ==========  ==========  ===================================================
core_clk   6.993 ns    6.410 ns    11 or 12 x the 13 MHz reference
axi_clk    13.986 ns   12.820 ns   ``core_clk`` divided by two, synchronous to it
=========  ==========  ==========  ===================================================

The rising edges of ``axi_clk`` must fall on every other rising edge of
``core_clk`` at the block's pins, within 100 ps in either direction. The
block times every path between the two clocks as a single-cycle path of
one core period and adds these 100 ps to its setup and hold uncertainty,
so a chip whose divider and routes keep the pins within that window needs
no further check of the crossing. Inside the block both trees are balanced
to the same mean insertion delay within 100 ps.

The port budgets count from the block's mean insertion delay, from the
clock pin to the registers, so the chip balances its own tree against
these figures:

=========  ===================  =====================  ===================
clock      slow, 1.08 V, 125 C  typical, 1.20 V, 25 C  fast, 1.32 V, -40 C
=========  ===================  =====================  ===================
core_clk   1.600 ns             1.006 ns               0.670 ns
axi_clk    1.586 ns             0.996 ns               0.676 ns
=========  ===================  =====================  ===================

Most registers on ``core_clk`` hang one clock gate below the tree, and
the means are taken at the registers' clock pins, behind their gates. The
figures are the register means of the sign-off's port skew check in the
5.0 record run (the same at both grades, since the tree does not depend on
the period). The port registers lie within 0.059 ns of the mean in
function, and within 0.078 ns in shift, where ``scan_en`` makes every
register a port register (slow corner). The trees of 4.0 had means of
1.695 and 0.723 ns for ``core_clk`` at the slow and fast corners, so a
chip tree balanced to 4.0 must be balanced again to the figures above.

In scan shift both clock pins carry the tester's 25 MHz (40 ns) clock, in
phase and within the same 100 ps of each other.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and may be asserted at any
time, also one without the other. The block takes each into its domain on
clock edges, so the clocks must run while a reset is asserted, and an
``axi_rst_n`` pulse must last at least four cycles of ``axi_clk``. A
shorter ``core_rst_n`` pulse, even one shorter than a cycle, acts as a
core reset by every rule of this section. Within three clock edges every
port of the domain is idle. The wire from each reset pin to its
synchronizer is held to half a core period, 3.4965 ns at 143 MHz and
3.205 ns at 156 MHz, and no clock edge at the chip relates to the pins.

A core reset alone loses every burst in the sample buffers, every soft
value not yet sent and the per-burst results. It cuts a soft packet in
flight, which then ends without ``m_axis_tlast``. The channel decoder must
discard an open packet when ``core_rst_n`` is asserted, for example by
taking the same reset. Because the front end is not reset with the block,
the block then discards sample transfers up to and including the next
``tlast``, so the burst in progress at the reset is lost and the next one is
taken normally. The registers ``CONFIG``, ``IRQ_STATUS`` and ``COUNT`` keep
their values. Since release 2.1 every drop and done taken up to the
core edge at which the reset takes effect is counted once, and the reset
adds no event, for a ``core_rst_n`` pulse of any length (interface,
section Resets). Release 2.0 could count a false event after a short core
reset and lose one taken as the reset took effect.

A reset of both domains, as at power-on, includes a core reset, so the
block then also discards the sample transfers up to and including the
first ``tlast``, and the front end's first burst after power-on is lost.

An AXI reset alone returns the registers to their reset values and lowers
``irq``. The core runs on: bursts in flight keep the configuration that
they took at their ``tlast``, and a burst whose ``tlast`` arrives during the
AXI reset takes the reset values of ``CONFIG``. As in 2.0, ``COUNT``
counts from the last AXI reset, and events during the AXI reset are not
counted.

A register access that the block took up to the first ``axi_clk`` edge
after ``axi_rst_n`` falls is in flight. Its response completes only if the
master takes it by the second edge, and is lost otherwise (interface,
section Resets). The ready outputs ``s_axil_awready``, ``s_axil_wready``
and ``s_axil_arready`` are gated with the synchronized AXI reset, so the
port takes no request from the second ``axi_clk`` edge of an AXI reset to
the first edge after its release. A request that the master holds across
the reset is taken two edges after the release and answered. Release 3.0
could take such a request in reset and never answer it (section Known
weaknesses). A master that can hold requests across the block's AXI reset
must therefore be reset or stopped with it, for example by the same reset
pin.

After either reset the ports show through their handshakes when the domain
is out of reset, so the chip needs no count of clock edges. A burst or a
register access may be offered in the first cycle after the reset pin
rises. The synchronized reset is released at the third rising edge of the
domain's clock after the pin rises. A burst transfer is taken from the
next edge on, and a register access at the second edge after the release
at the earliest. The testbench's runs ``core_reset`` and ``axi_reset`` offer a transfer in the
first cycle after each reset, in mid-traffic. The run ``drops``, added in
2.1, has one dropped burst in every core cycle and core reset pulses from
under one cycle to 20 cycles at both ``axi_clk`` phases. The run
``axil_port``, added in 3.1, holds requests across an AXI reset and clears
the interrupt. In the 5.0 record run all of the twelve runs passed on the
RTL and on both netlists, at 156 MHz and at 143 MHz.

Timing budgets at the pins
--------------------------

The chip may spend the input figure between its launching clock edge and
the block's input pin, and the output figure between the block's output pin
and its capturing edge. The block keeps the rest of the period, less the
clock uncertainty (200 ps for setup, 50 ps for hold, and 100 ps more
between the two clocks):

=================================  ==========  =========  ==========
interface                          clock       input      output
=================================  ==========  =========  ==========
sample stream ``s_axis_*``         core_clk    3.1 ns     3.1 ns
soft stream ``m_axis_*``           core_clk    3.5 ns     3.5 ns
AXI4-Lite ``s_axil_*``, ``irq``    axi_clk     5.6 ns     5.6 ns
every data and scan pin, shift     own clock   10 ns      10 ns
``scan_en``, shift                 both        10 ns
=================================  ==========  =========  ==========

Budgets count from the mean clock arrival at the block's registers (see
Clocks). For hold the block assumes 0 ns outside it in both directions.
The chip must not change an input before its clock edge at that arrival,
and an output of the block does not change before that edge. Every input is
taken as driven by ``sg13g2_buf_4`` and every output as loaded with 20 fF.
Another driver or load must be checked against the block's timing models
(section Views). The sign-off holds every port path to its budget at
every corner and in both modes. In the 5.0 record run the outputs have at
least +0.888 ns of setup slack at 156 MHz and +1.471 ns at 143 MHz
(``s_axis_tready``, slow corner) and +0.156 ns of hold slack
(``s_axil_rdata[19]``, fast corner), against +1.137 ns and +0.151 ns in
4.0. In function ``test_mode``,
``scan_en`` and ``scan_in`` are held at 0 and have no budget. The reset
pins have none either (section Resets).

Power
-----

The supply pins are the TopMetal1 straps, ``VDD`` and ``VSS``, 4 um wide
and running north to south, one of each net every 75.6 um. In block
coordinates the ``VDD`` straps stand at x = 67.88 + 75.6 k um and the
``VSS`` straps at x = 30.08 + 75.6 k um, 26 of each. The straps west of
x = 1,272 um run from y = 11 um to y = 1,467 um (16 of ``VDD`` and 17 of
``VSS``), and the others end at y = 802 um, below the notch. The grid has
not changed since 2.0.

The chip feeds the block from its TopMetal2 straps, which must run east to
west across the TopMetal1 straps at a pitch of 150 um or less for each
net, and must be joined to them by TopVia2 at every crossing. The block's
static IR analysis places them at y = 75 + 150 k um for ``VDD`` and
y = 150 k um for ``VSS``, which gives 210 crossings for ``VDD`` and 198
for ``VSS``, and feeds the grid only there. At the typical corner at
156 MHz the block draws about 19.2 mA (23.02 mW over 1.20 V), so a
crossing carries about 0.091 mA on average on ``VDD`` (over 210) and
0.097 mA on ``VSS`` (over 198), against 10 mA for one TopVia2 cut.
TopMetal2 over the block belongs to the chip, and the notch belongs to the
receive ADC.

The block's own limit is a static drop of 2% per rail, from the crossings
to the cells (specification, section Floorplan). The worst drop found is
0.096% on ``VDD`` (1.16 mV) and 0.043% on ``VSS`` (0.52 mV) at 156 MHz,
and 0.088% and 0.040% at 143 MHz, static and with ideal supplies at those
crossings (4.0: 0.184% and 0.036%). The drop of the chip's grid up to the
crossings adds to the block's, so the chip's budget must hold both. We ask
for a share of 0.3% per rail for the block, as for 4.0. The worst ``VDD``
point lies at (16, 1104) um, a hold buffer at the west edge, west of the
first TopMetal1 ``VDD`` strap at x = 67.88 um, and the worst ``VSS`` point
at (1219, 1047) um, a clock buffer in the strip west of the notch.

The workload draws 23.02 mW at 156 MHz and 21.10 mW at 143 MHz at the
typical corner (1.20 V, 25 C), with both clocks at the grade's periods
(4.0: 21.60 mW at 143 MHz). At 156 MHz the clock tree takes 5.68 mW, the
clock gates 0.75 mW, the registers 10.78 mW, the logic 5.70 mW and the
SRAMs 0.09 mW, and leakage is 0.038 mW of the total (``make
power-classes`` in the record run). Because most registers take the clock only while their unit is
busy, the current follows the phases of a burst, and the figures here are
averages over the workload. The activity comes from the testbench's
sustained run (``workload``) on the layout's netlist without cell delays,
so glitch power is left out, and the SRAMs' share rests on their Liberty
views as the kit ships them. No figure was made at the slow or fast
corner.

Scan
----

The block has full scan with eight chains, each from ``scan_in[k]`` to
``scan_out[k]``. No chain crosses a clock:

=========  ==========  ===================  ===================
chains     clock       flops, 4.0 and 5.0   flops, 3.0 and 3.1
=========  ==========  ===================  ===================
0          core_clk    1,176                1,174
1 and 2    core_clk    1,177 each           1,175 each
3          core_clk    1,176                1,175
4 to 6     core_clk    1,177 each           1,175 each
7          axi_clk     102                  102
all                    8,339                8,326
=========  ==========  ===================  ===================

Every register of the block is on a chain, and no spare flop is. The 5.0
chains are stitched anew by location on the new placement, with the
lengths of 4.0, so patterns made for 4.0 or earlier releases do not fit
5.0. The order of each chain is traced from the routed
netlist by ``make scan-sim`` into ``build/sims/scan-sim/chains.txt``, and
``make signoff`` shifts a pattern of 512 bits through every chain of the
routed netlist.

``test_mode`` is held at 1 for the whole test. It passes the reset pins
straight to the functional resets, around the synchronizers, and enables
``scan_out``, which is 0 while ``test_mode`` is 0. The tester holds both
resets inactive while it shifts. ``scan_en`` is an ordinary input in
shift, with the tester's budget of 10 ns against both clocks. It selects
the scan data at every flop and opens all 276 clock gates through their
test enable, and the block drives it through its own buffer tree. In
capture, with ``scan_en`` low, every gate follows its functional enable,
so a pattern generator must model the gates (the kit's latch gate
``sg13g2_slgcp_1``). Shift and capture run at 25 MHz on both clock pins.

Scan leaves every register at a pattern's value, so the chip must reset the
block before it uses it again:

1. Lower ``scan_en`` after the last shift.
2. Assert ``core_rst_n`` and ``axi_rst_n`` with both clocks running. While
   ``test_mode`` is 1 they reach the functional resets at once, and the
   ports go idle.
3. After at least one rising edge of each clock, lower ``test_mode``. The
   synchronizers were cleared in step 2, so the functional resets stay
   asserted.
4. Hold both resets for at least four more cycles of each clock, then
   release them as after any reset.

This order follows from the reset synchronizer's design and was not
simulated.

SRAM test pins
--------------

The seven SRAMs are the kit's single-port macros with a BIST port. Their
wrappers tie every BIST input to 0 (``A_BIST_EN``, ``A_BIST_CLK``,
``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN`` and ``A_BIST_BM``), so the functional port always drives
the memory. ``A_DLY`` is tied to 1, as the kit requires, and the bit mask
``A_BM`` to all ones. None of these pins reaches the block's boundary. The
scan chains end at the wrappers' read data flops, so the memory arrays
themselves are covered by no test of the block.

Spare cells
-----------

The block holds 37 spare groups for metal-only changes after tape-out, 666
cells of 10,137 um2 in all, spread over the standard-cell area of the L
with the arm beside the notch (specification, section Spare cells). Each
group has two scan flops with reset (``sg13g2_sdfrbpq_1``) and one each of
``xor2``, ``nor2b``, ``a21o``, ``a21oi``, ``or2``, ``and2``, ``o21ai``,
``nand2``, ``nor2``, ``mux2`` and ``inv``, all of drive 1. Their names
start with ``spare_`` followed by the group number, and their inputs are
tied low through the group's five ``sg13g2_tielo`` cells (nets
``spare_N_low_K``). Outputs are open. The cells are fixed, every register
lies within 222 um of Manhattan distance of a group, and the routed
netlist of the views holds them. No spare is in
use in 5.0. A spare flop has no
clock and is on no chain. A change that uses one must clock it from a leaf
of its clock's tree and stitch it into a chain of that clock. A change that uses any
spare must run the sign-off again on the changed layout.

Fill and density
----------------

The block is filled on Metal1 to Metal5 and TopMetal1 over the whole L,
to the kit's density rules over the L part of each window (specification,
section Fill and density). The chip must add no fill over the block on
those layers, and the abstract says so in its comments. TopMetal2 over the
block is the chip's, for its straps, routing and fill. Activ and GatPoly
come from the block's cells, and every row is filled with fill and decap
cells. The GDS holds the L outline on prBoundary (189/0) in the block's
top cell, next to the 189/4 outline.

The kit's density deck counts the notch part of an 800 um window as
empty, so on the block alone its windows that straddle the notch fail,
and its global TopMetal2 minimum fails for want of TopMetal2. In the chip
the notch holds the receive ADC and the chip's fill, and TopMetal2 is the
chip's, so the chip's density run judges those windows and that rule.
The project's own check (``make density``) measures every window of the
kit's rules over its part inside the L, with the kit's limits. In the 5.0
record run every window lay between 33.1% and 56.4% on every layer, and
Activ stood at 36.04% over the L against its global minimum of 35%. TopMetal2 is 0% in the block.

Known weaknesses
----------------

* The timing search can lock onto a strong co-channel interferer. At a C/I
  of 0 dB about one burst in twenty is lost (reference model's tests).
* The block is tuned for samples whose RMS level is about half of full
  scale. At a quarter of full scale and with a strong co-channel
  interferer, some filter taps saturate in the training pass.
* Release 2.0 only: a stream of dropped single-transfer bursts that lasts
  over about 510 cycles overflows the 255-deep drop backlog, and ``COUNT``
  then misses every second drop. Later releases have no backlog and count
  every drop.
* Release 3.0 only: a request that a master raises just before the first
  ``axi_clk`` edge of an AXI reset, and holds, is taken at the next edge
  while the registers are in reset and is never answered, so a master that
  is not reset with the block hangs (design review G1). Release 3.1 and
  later gate the readies with the reset.
* Release 4.0 and earlier: a ``STATUS`` read taken two or three
  ``axi_clk`` edges after the core edge that takes a burst's ``tlast``
  shows that burst in no field (0x00 with the block otherwise idle), so a
  driver that polls ``STATUS`` for 0 before it stops the clocks or resets
  the core can lose the burst. Release 5.0 counts it in ``banks_full``.
* The netlist simulations run without cell delays, so hold in the scan
  chains rests on static timing alone.

What is not signed off
----------------------

The verdicts of the 5.0 record run are given in Releases of ``saic_eq``,
section Release 5.0, with its release run on ``ceafb32``. The density configuration beside the
main one stays open on the seven rules listed in ``signoff/pending``.
These points stand outside what the main configuration judges:

* The kit's density windows that straddle the notch and its global
  TopMetal2 rule fail on the block alone (section Fill and density). The
  project's own check over the L part of each window stands in for the
  windows.
* The sign-off extraction leaves the fill out, so no timing figure
  includes it.
* The SRAMs are black boxes for DRC, and timing and power rest on their
  Liberty views as the kit ships them.
* The IR analysis is static and assumes the TopMetal2 straps described in
  section Power. Dynamic drop was not analysed.
* Current density in the grid was checked by the project's own check
  against the kit's limits for average current, which the kit gives at
  105 C.
* Glitch power is not in the power figure, and the figure rests on the
  testbench's one workload at the typical corner.
* The return from test to function (section Scan) was not simulated.

Pins
----

Every signal pin lies on the west or the south edge of the bounding box:
the sample stream on the west edge in Metal3, and everything else on the
south edge in Metal2. Each pin is 0.2 um wide and reaches 0.72 um into the
block. Positions below are the pin centres along the edge, in um from the
block's lower-left corner. The clock column gives the clock that the arcs
of the functional timing model refer to.

West edge, from south to north:

======================  ======  ==================  =========  ========
pin                     layer   position (um)       direction  clock
======================  ======  ==================  =========  ========
``s_axis_tvalid``       Metal3  1041.18             input      core_clk
``s_axis_tuser[5:0]``   Metal3  1043.28 to 1054.20  input      core_clk
``s_axis_tready``       Metal3  1056.72             output     core_clk
``s_axis_tlast``        Metal3  1058.82             input      core_clk
``s_axis_tdata[31:0]``  Metal3  1060.92 to 1128.96  input      core_clk
======================  ======  ==================  =========  ========

South edge, from west to east:

=======================  ======  ==================  =========  ========
pin                      layer   position (um)       direction  clock
=======================  ======  ==================  =========  ========
``core_clk``             Metal2  973.92              input      clock
``core_rst_n``           Metal2  982.08              input      core_clk
``axi_rst_n``            Metal2  990.24              input      axi_clk
``axi_clk``              Metal2  997.92              input      clock
``scan_en``              Metal2  1006.08             input      none
``scan_in[0:7]``         Metal2  1008.00 to 1023.84  input      none
``scan_out[0:7]``        Metal2  1025.76 to 1041.12  output     none
``test_mode``            Metal2  1043.52             input      none
``irq``                  Metal2  1045.44             output     axi_clk
``s_axil_araddr[0:7]``   Metal2  1047.84 to 1063.20  input      axi_clk
``s_axil_arready``       Metal2  1065.60             output     axi_clk
``s_axil_arvalid``       Metal2  1067.52             input      axi_clk
``s_axil_awaddr[0:7]``   Metal2  1069.92 to 1085.28  input      axi_clk
``s_axil_awready``       Metal2  1087.20             output     axi_clk
``s_axil_awvalid``       Metal2  1089.60             input      axi_clk
``s_axil_bready``        Metal2  1092.00             input      axi_clk
``s_axil_bresp[0:1]``    Metal2  1093.92 to 1096.32  output     none
``s_axil_bvalid``        Metal2  1098.24             output     axi_clk
``s_axil_rdata[0:31]``   Metal2  1100.64 to 1168.80  output     axi_clk
``s_axil_rready``        Metal2  1171.20             input      axi_clk
``s_axil_rresp[0:1]``    Metal2  1173.12 to 1175.52  output     none
``s_axil_rvalid``        Metal2  1177.44             output     axi_clk
``s_axil_wdata[0:19]``   Metal2  1179.84 to 1221.60  input      axi_clk
``s_axil_wdata[20:31]``  Metal2  1224.00 to 1248.00  input      none
``s_axil_wready``        Metal2  1250.40             output     axi_clk
``s_axil_wstrb[0:2]``    Metal2  1252.32 to 1256.64  input      axi_clk
``s_axil_wstrb[3]``      Metal2  1259.04             input      none
``s_axil_wvalid``        Metal2  1261.44             input      axi_clk
``m_axis_tdata[0:31]``   Metal2  1263.36 to 1331.52  output     core_clk
``m_axis_tlast``         Metal2  1333.92             output     core_clk
``m_axis_tready``        Metal2  1335.84             input      core_clk
``m_axis_tuser[0:2]``    Metal2  1338.24 to 1342.56  output     core_clk
``m_axis_tvalid``        Metal2  1344.96             output     core_clk
=======================  ======  ==================  =========  ========

The tables are printed by ``make pin-table`` (``flow/pin_table.py``) from
the routed DEF and the slow timing model of the 2.0 closure run on commit
``4221619``. Every later release keeps every pin, its layer and its
position, and the ``frozen`` check of 5.0 holds pins, pin order and
outline against the routed 4.0 layout. No pin lies on the north or east
edge or on an edge of the notch.

Pins whose clock is "none" have no arc in the functional model. The scan
pins are held or idle in ``func`` and are timed only in ``shift``, where
chains 0 to 6 run on ``core_clk`` and chain 7 on ``axi_clk``. No logic
reads ``s_axil_wdata[20:31]`` or ``s_axil_wstrb[3]``, and ``s_axil_bresp``
and ``s_axil_rresp`` are tied to OKAY. The resets have a setup (recovery)
arc but no hold arc, because the block drops the hold check on its
asynchronous resets (section Resets).

The notch, from x = 1,281.8 um to the east edge and from y = 813.45 um to
the north edge, belongs to the receive ADC. It keeps the specification's
proportions, 35% of the width by 45% of the height, and measures
690.2 x 665.55 um. The receive ADC must fit in this notch. Nothing in the
block was enlarged for it, and the notch is smaller than the
729.4 x 703.35 um of release 1.0 (outline 2,084 x 1,563 um), so an ADC
laid out for that notch must be checked against this one.

The block has no cell, wire, strap or pin in the notch on any layer.
Inside the block, nothing stands within 10 um of the notch edges or the
north edge, so the nearest metal of the block is 10 um from the ADC. The
cells, macros and straps keep the same 10 um from the west, south and east
edges. The pins and their wires cross that band on the west and south
edges, and so do a few other wires of the block, most of them near the
sample stream pins. No wire comes within 10 um of the east edge. The band
is obstructed in the abstract, so the chip must keep its own wires out of
it, and the ADC must not reach into it either.
TopMetal2 is free for the chip over the whole L.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
final layout and the sign-off run's extraction:

==========================  =========================  ======  ======================  =====================
file                        contents                   mode    corner                  made by
==========================  =========================  ======  ======================  =====================
``saic_eq.gds``             layout with the cells'     all     all                     ``make gds``
                            and SRAMs' own layouts
``saic_eq.lef``             abstract: L outline,       all     all                     ``make views``
                            pins, obstructions
``saic_eq.v``               routed netlist             all     all                     ``make views``
``saic_eq_slow.lib``        timing model               func    slow, 1.08 V, 125 C     ``make views``
``saic_eq_fast.lib``        timing model               func    fast, 1.32 V, -40 C     ``make views``
``slow_1p08V_125C.spef``    parasitics, maximum RC     all     slow                    ``make signoff-run``
``fast_1p32V_m40C.spef``    parasitics, minimum RC     all     fast                    ``make signoff-run``
``saic_eq_func_156.sdc``    constraints as resolved    func    slow                    ``make views``
                            on the routed trees, the
                            156 MHz grade
``saic_eq_func_143.sdc``    the same, 143 MHz grade    func    slow                    ``make views``
``saic_eq_shift.sdc``       constraints as resolved    shift   slow                    ``make views``
                            on the routed clock trees
``vectors/``                the reference model's      func    none                    ``make views``
                            test cases and their
                            format
==========================  =========================  ======  ======================  =====================

``make views`` makes them from the 5.0 layout, and ``make signoff`` runs
it. One layout serves both speed grades: the GDS, abstract, netlist,
timing models and parasitics are the same for both, and only the
functional constraints differ, by the core period and what derives from it
(specification, section Speed grades). The timing models are written under
the 156 MHz constraints; their arcs do not depend on the period. The GDS holds the block's fill on each metal layer's fill datatype and
the L outline on prBoundary, and the netlist holds the spare cells. The
timing models have the ports of every release since 2.0, but every arc is
the new layout's, so a chip that takes 5.0 must time the block again with
these views. The views of 4.0 are built at its commit ``9a20b85``.

``make views`` copies the GDS and the parasitics, and writes the rest.
The abstract gives the L as a polygon on the OVERLAP layer, so a placer
sees the notch. Its obstructions cover the L on every layer that the block
uses up to TopMetal1, and leave a gap of one track around each pin. It
holds nothing on TopMetal2. Comments in the abstract name the layers that
the block has filled and say that the chip adds no fill over them. ``make check-lef`` holds the abstract to the
outline, the notch, the pin edges and the pins of the routed DEF.

Each timing model is written in a session with only its own corner loaded,
and without the constraints' driving cell, so its input arcs are the bare
pin arcs and the chip's own drivers time them. Every input of the model
has setup and hold arcs, and every output a clock-to-output arc, except
the pins listed under Pins. There is no timing model for ``shift``, so
the chip times its scan paths from the block's netlist and parasitics with
``saic_eq_shift.sdc``.

The models rest on the SRAMs' Liberty views as the kit ships them:
``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``RM_IHPSG13_1P_64x64_c2_bm_bist`` and
``RM_IHPSG13_1P_256x16_c2_bm_bist``, at ``slow_1p08V_125C`` for the slow
model and ``fast_1p32V_m55C`` for the fast one. The kit has no SRAM view
at -40 C, so the fast model joins the cells at -40 C with the SRAMs at
-55 C.
