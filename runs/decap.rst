Decap before detailed routing
=============================

Until commit ``7cfbfb8`` the routed layout held plain fill cells only,
because decap among the fill had once been seen to break rule M1.b
(Metal1 space or notch, 0.18 um, in the kit's KLayout deck). A block that
switches at 143 MHz should carry decap near its clock trees and its dense
logic, so we looked for the failing neighbours first and then put decap
into the flow.

Looking for the M1.b failure
----------------------------

The kit's decap cells keep their Metal1 0.13 um (``sg13g2_decap_4``) and
0.155 to 0.175 um (``sg13g2_decap_8``) from the cell edges. No kit cell
brings its Metal1 closer than 0.105 um to its own edge (pin A of
``sg13g2_and2_1``), so two kit cells side by side stand at least 0.235 um
apart, 55 nm above the rule. The tightest pair found in the routed layout
was exactly that, ``sg13g2_decap_4`` beside ``sg13g2_and2_1`` at (165.11,
510.96) um, measured in one window of 300 x 300 um with 2,947 decap cells,
not over the whole die.

Three layouts of commit ``c3ea5a8`` placed decap the way that had failed,
and none gave an M1.b marker:

==========================================  ======================  ===================================
decap placed                                decap_8 + decap_4       result
==========================================  ======================  ===================================
first in the fill list, before routing      3,179 + 12,179          Metal1 rules clean
and again after the ECO route
the platform's fill list, after the ECO     77,594 + 13,291         sign-off DRC 0 markers
route
as above, with the kit's routing tracks     76,161 + 13,565         Metal1 rules clean
==========================================  ======================  ===================================

The earlier failure was therefore not reproduced, and its cause is not
known. It may have come from Metal1 that the router drew past a pin edge
in an older flow, which was not tried.

Decap in the flow
-----------------

The route stage now runs a static analysis of the grid and inserts decap
before the fill, where the drop is largest, and before detailed routing,
so the router works round its Metal1. The ECO stage removes only the plain
fill to make room and keeps the decap locked. The target is 1.1 nF, twice
the capacitance that the block switches in one cycle at the slow corner
(93 mW at 1.08 V and 143 MHz by the router's own estimate with its default
activity). The kit's Liberty gives the decap cells no capacitance, so each
cell's capacitance comes from an AC analysis of its transistor netlist in
ngspice at 1.2 V with the typical models (it moves by less than 0.3%
between 1.08 and 1.32 V).

Results on the layout of ``c3ea5a8`` (route, ECO and GDS rerun from the
same global route):

=====================================  =================  =================
quantity                               before             after
=====================================  =================  =================
``sg13g2_decap_8``                     0                  28,138 (997.8 pF)
``sg13g2_decap_4``                     0                  5,648 (101.2 pF)
decap between VDD and VSS              0                  1.10 nF
decap area                             0                  398,366 um2
router violations, route / ECO         0 / 0              0 / 0
wire length                            3,582,185 um       the same
setup, slow, after the ECO             +0.492 ns          +0.491 ns
hold, slow / fast, after the ECO       +0.325 / +0.131    +0.326 / +0.131
hold buffers added by the ECO          373                340
DRC with the extra rules               0 markers          0 markers
LVS                                    pass               pass
=====================================  =================  =================

Each decap cell sits between VDD and VSS, so the 1.10 nF is the
capacitance between the two rails. Half of the decap lies within 20 um of
a clock buffer (41% of the plain fill did), and 12% of it among the 10% of
cells with the largest drop (5% of the fill). The drops on this grid are
small (30 mV at worst in the router's own analysis), so the placement
follows small differences.

Not checked: metal density, a picture of where the decap went, and the
gap between neighbours over the whole die. The figures of the closure run,
with the clock gates of the RTL, are in the record Sign-off: closure run.
