Timing at 156 MHz: release 5.0
==============================

Release 5.0 signs off one layout at 156 MHz (6.410 ns) and at 143 MHz
(6.993 ns) in the chip slot of 4.0 (specification, section Speed grades).
This record gives the count of failing endpoints of the 4.0 layout at
6.410 ns, the layout trials that closed them, the area account against
4.0, the hold buffers, power and IR drop. The figures of the 5.0 layout
come from the record run, ``make signoff SIGNOFF_FLAGS=--record`` on
commit ``b5331b9`` from a clean checkout, unless a trial is named.
That layout carried the RTL of 4.0. The ``STATUS`` fix that followed
changed the RTL, and 5.0 was laid out again with the same settings
(record STATUS at the tlast), whose figures the documents now give.

The count before any change
---------------------------

The 4.0 layout (``make slot-reference``, DEF equal to the release's) was
timed at 6.410 ns by the sign-off command (``signoff run`` of the 156 MHz
configuration with its files pointed at that layout, ``--only slack``),
with its extraction, derates and uncertainty: setup -0.426 ns at the slow
corner, 276 of 17,211 endpoints failing, TNS -41.96 ns; hold +0.109 ns at
the fast corner and none failing at either corner. ``make timing-classes``
on the same layout and extraction groups the failing endpoints by unit
and by cause; it counts 275, one fewer than the sign-off (the difference was not
traced), with a total of -42.213 ns. The whole
report is ``runs/timing_classes_4p0_at_156.rst``, written by
``flow/timing_classes.py`` through ``make timing-classes
FLOW_BUILD=build/slot_4p0/build/flow SIGNOFF_OUT=DIR``, where DIR is the
folder of that sign-off run. The cause rules, first that holds, are: a path
from or to a port (port budget), an end at a clock gate's enable (gate
enable), a launch clock later than the capture clock by at least the
missing slack (skew), a net of 16 loads or more (select fanout), 600 um or
more from cell to cell (wire), and logic depth.

=================  =========  ========  ========
cause              endpoints  worst ns  total ns
=================  =========  ========  ========
wire               65         -0.429    -14.628
logic depth        79         -0.382    -17.055
port budget        3          -0.210    -0.380
skew               127        -0.192    -10.086
gate enable        1          -0.064    -0.064
select fanout      0          n/a       n/a
=================  =========  ========  ========

=================  =========  ========  ========
unit               endpoints  worst ns  total ns
=================  =========  ========  ========
register file      15         -0.429    -2.712
boundary           63         -0.382    -9.372
detector           97         -0.306    -17.221
rotator            48         -0.263    -7.491
back-substitution  4          -0.243    -0.607
solver control     6          -0.231    -0.964
soft output        3          -0.210    -0.380
row builder        9          -0.209    -1.050
correlator         16         -0.206    -1.418
top                14         -0.183    -0.998
=================  =========  ========  ========

Every one of the 25 worst paths has its launch clock 0.12 to 0.22 ns later
than its capture clock: the launching flops sit behind clock gates whose
subtrees are deeper than the capturing flops' free or differently gated
branch. No path fails for a select of 16 loads or more; ``bank_select``
into the row builder, 3.0's second path, keeps +0.648 ns at 143 MHz and is
not among the failing at 6.410 ns.

Trials
------

Each trial is a whole layout from the one netlist synthesized against the
156 MHz constraints (45,956 cells, 1,096,094 um2 with the SRAMs; 4.0's
netlist had 45,204 and 1,088,686 against 6.993 ns), on four threads but
e1 to e3, judged at the flow's own timing after the ECO stage and by the
sign-off's ``slack`` check at 6.410 ns. Utilization is over the L core, as
the floorplan check measures it; its band is 53% +- 2%.

====  ============================================  =========  ==========  ======  ======  =====================
run   change against the flow of 4.0                flow WNS   sign-off    hold    util    outcome
                                                    ECO (ns)   156 (ns)    (ns)    routed
====  ============================================  =========  ==========  ======  ======  =====================
e1    none (default effort)                         +0.107     +0.049      +0.100  55.6%   over the band
e2    high router effort in every stage             +0.392     +0.363      +0.104  55.3%   over the band
e3    e1 with the tree builder's useful skew 0.3    +0.107     +0.049      +0.100  55.6%   same layout as e1
e4    e2, spare pitch 210 um (39 groups)            +0.385     +0.334      +0.102  55.2%   over the band
e5    e2, spare pitch 225 um (36 groups)            +0.362     +0.341      +0.106  55.0%   55.04%, fails
e6    e4, power recovery of 100% at global route    +0.222     +0.141      +0.102  55.1%   0.2% less area,
                                                                                           0.2 ns less slack
e7    e5, spare slack given back as area in         +0.132     +0.085      +0.111  54.8%   34 groups, fails
      placement and setup repair (setup repairs                                            the spare target
      without a utilization cap)
e8    e5, area worth 0.6% per 1% of period          +0.332     n/a         +0.112  55.2%   no gain
e9    e7 and e8 together                            +0.116     +0.084      +0.106  54.8%   as e7
e10   e7, spare pitch 215 um                        +0.116     n/a         +0.114  55.0%   over the band
e11   e7, spare pitch 220 um (38 groups)            +0.159     +0.110      +0.114  54.7%   chosen; +0.693 ns
                                                                                           at 143 MHz
====  ============================================  =========  ==========  ======  ======  =====================

The router's settings of each trial are named in ``tools/README.rst``.
e1 to e3 ran before this record's other runs on the same netlist; their
figures are from their own logs, and e2's layout was overwritten before its
area was counted. Hold is the sign-off's at the fast corner (the flow's
for e8 and e10).

Causes and fixes by class
-------------------------

No class needed a change of the RTL or an added cycle, so items of the
plan that change the RTL (register copies of wide selects, operand selects
decoded a stage earlier, clock gate enables decoded a cycle earlier) were
not made, and the RTL of 4.0 (``611e9f4``) is the RTL of 5.0. Each class
closed by the layout alone:

* Skew (127 endpoints). The clock tree was not changed for them: the
  tree builder's own useful skew changed nothing (e3), and no insertion
  delay was matched by hand. None of them fails in the 5.0 layout; that
  the shorter data paths of the high-effort repair absorb the skew is read
  from the worst paths and was not traced endpoint by endpoint.
* Wire (65), mostly the register file's reads by the back-substitution.
  ``rd_row[0]`` to ``rd_data[39]`` went from -0.429 ns over 1,299 um (4.0
  layout at 6.410 ns) to +1.126 ns over 1,018 um (e11, ``make
  worst-paths`` with named ends on e11's sign-off extraction at 6.410 ns),
  and ``rd_col[2]`` to ``rd_data[37]`` from -0.375 to +1.255 ns over 915
  um. The ``nor4`` of the read multiplexer still drives its last stage at
  a slew of 0.85 ns: the library's limit is 2.507 ns and the constraints
  set none, so repair changes that stage only on a failing path, and in
  4.0 the path met at 143 MHz (+0.154 ns). The placement now keeps the
  address near the decode.
* Logic depth (79), the boundary's products behind ``valid[10]`` and the
  detector's operand preparation: ``valid[10]`` to ``m3_product[25]`` has
  +0.194 ns over 586 um in e11, and ``prep_step[0]`` to
  ``operand_b1[14]`` +0.182 ns, by restructured logic of the high-effort
  repair.
* Port budget (3), the soft output stream's ports, and gate enable (1,
  -0.064 ns): no failing endpoint in the 5.0 layout; what changed on
  these paths was not traced.

The five worst setup paths of e11 at 6.410 ns (``make worst-paths``) are
the rotator's ``s_operand[2]`` into ``product_q[3][30]`` (+0.110 ns, 644
um), the detector's ``index_b[0]`` into ``mu[2][21]`` (+0.115 ns, 763 um),
the rotator again (+0.140 ns) and the boundary's ``y1_word[3]`` into
``m3_product[30]`` and ``[25]`` (+0.144 and +0.145 ns). ``bank_select``
into ``row_data[62]`` has +0.634 ns.

After
-----

The record run built the same layout as trial e11 with the ECO stage's
SRAM slew buffers (its final DEF equals the trial's byte for byte). A first
record run on ``b5331b9`` was stopped after its 156 MHz sign-off, whose
``electrical`` check failed on one SRAM address pin (0.617 ns against the
macro's 0.5952 ns, at the slow corner); the ECO stage of ``c5935d9``
buffers the four SRAM inputs that come within 15% of that limit, and the
worst SRAM input slew is now 0.514 ns.

==========================================  ==============  ==============
sign-off, record run on ``c5935d9``         5.0, 143 MHz    5.0, 156 MHz
==========================================  ==============  ==============
verdict                                     ``SIGNOFF       ``SIGNOFF PASS``
                                            PASS`` (30      (30 checks)
                                            checks)
setup, slow corner, func                    +0.693 ns       +0.110 ns
hold, fast corner                           +0.114 ns       +0.114 ns
failing endpoints, setup and hold           0               0
synthesized cells (sign-off count)          45,949          45,949
==========================================  ==============  ==============

``make timing-classes`` in the record run, on its 156 MHz extraction,
finds no failing endpoint for setup at the slow corner or for hold at
either (``runs/timing_classes_5p0_at_156.rst``, written by
``flow/timing_classes.py``). The clock report of the record run gives the
worst clock gate enable +0.710 ns of setup and +0.216 ns of hold at 156
MHz (4.0: +0.519 ns of setup at 143 MHz, -0.064 ns at 6.410 ns), a
register skew of 0.185 ns at the slow corner (4.0: 0.154 ns) and every
SRAM clock pin within 0.130 ns of the register mean.

Every class of the count before is closed at both grades. The worst
setup path at 156 MHz is the rotator's ``s_operand[2]`` into
``product_q[3][30]`` (644 um); it is not among the 25 worst endpoints of
the 4.0 layout at 6.410 ns.

Area account
------------

``make area-account`` counts the placed cell area by class against the
4.0 layout. Fill, decap and the SRAMs are left out. The class of a repair
cell follows its instance name, and the high-effort repair writes much of
the netlist's logic anew under its own names, so logic and repair are best
read together: 390,375 um2 in 4.0 and 389,298 um2 in 5.0.

========  =========  =========  =========  =========  ==========
class     4.0 cells  4.0 um2    5.0 cells  5.0 um2    change um2
========  =========  =========  =========  =========  ==========
flops     8,339      529,812    8,339      529,663    -149
gates     276        8,513      276        8,513      +0
logic     36,120     344,997    25,527     240,078    -104,919
repair    6,536      45,378     18,180     149,220    +103,842
clock     1,755      29,662     2,040      31,385     +1,723
hold      1,507      12,704     1,271      11,315     -1,389
spares    792        12,055     684        10,411     -1,644
total     55,325     983,122    56,317     980,585    -2,537
physical  100,851    1,020,580  98,371     1,023,117  +2,537
macros    7          326,059    7          326,059    +0
========  =========  =========  =========  =========  ==========

The routed layout fills 54.7% of the L core (980,618 um2 of cells and
326,059 um2 of SRAMs over 2,388,605 um2, ``check-final``) against 54.8% in
4.0, and 53.3% after placement (4.0: 53.4%). "physical" is fill, decap,
taps and antenna diodes, and stays outside the utilization; the floorplan
check counts the diodes in, which is the 33 um2 between its cell area and
the account's total.

Spares came back first: the pitch of their grid went from 190 to 220 um,
which cut the groups from 44 to 38 and their area by 1,644 um2. At 225 um
the layout of e7 had 34 groups, two fewer than the spare target's 36, since
the groups for far registers follow the placement. Giving spare slack back
as area in placement and setup repair then took another 6,451 um2 (e7
against e5, 548 um2 of it in spares). Judged by slack per area, the high effort (e2 against e1)
gave +0.314 ns of sign-off slack and 0.3 points less utilization at once,
and the slack given back (e11 against e5) returned 0.3 points for 0.23 ns.

Hold buffers
------------

``make area-account`` also counts the hold buffers that each stage put
in, from the stage logs (the router's RSZ-0032 lines), and gives each
hold buffer the kind of pin that its chain ends at:

=====================  ======  ======
hold buffers           4.0     5.0
=====================  ======  ======
placement repair       213     226
clock tree stage       102     87
global route           110     76
ECO stage              1,082   882
all                    1,507   1,271
ending at a scan       754     561
data input (shift)
ending at an SRAM      445     400
input
ending at a register   230     200
data input
ending at an output    12      25
port
ending at another      66      85
cell's input
=====================  ======  ======

Most hold buffers sit on scan shift paths (a scan flop's scan data input):
neighbours of one chain hang on different gates, and at the fast corner
their clocks arrive apart by more than the short wire between them. The
next are the SRAMs' inputs, whose hold margin of 0.10 ns the flow keeps
for the sign-off. The higher-effort repair and the changed placement put in
fewer at both. No skew fix was made, so none was removed by one.

Power
-----

``make power-classes`` sums the sign-off's power report of each grade by
class (typical corner, the testbench's workload, each grade at its own
period; ``make power-classes-143`` for 143 MHz). The 4.0 column is the
layout of ``daf83e6`` from record Power recovery of release 4.0, whose
total equals the 4.0 record run's.

======================================  ==============  ==============  ==============
class                                   4.0, 143 MHz    5.0, 143 MHz    5.0, 156 MHz
======================================  ==============  ==============  ==============
``core_clk`` flops without a gate       268    1.62     268    1.62     268    1.77
``core_clk`` flops behind a gate        7,969  7.97     7,969  7.95     7,969  8.68
clock gates                             276    0.69     276    0.69     276    0.76
clock tree buffers and inverters        1,755  5.36     2,040  4.76     2,040  5.20
logic                                   44,955 5.56     45,662 5.16     45,662 5.63
``axi_clk`` flops, SRAMs, fill, decap          0.40            0.41            0.42
total, mW                                      21.60           20.59           22.46
goal, mW                                       30.0            24.0            26.5
======================================  ==============  ==============  ==============

At 143 MHz the 5.0 layout draws 1.01 mW less than 4.0: its clock tree
takes 0.60 mW less and its logic 0.40 mW less, although the tree has 285
more cells. The class counts rest on instance names; the tree's extra cells
are the 285 of the ``clock`` class of the area account, and why the larger
tree draws less was not read. From 143 to 156 MHz the power rises by
9.1%, the ratio of the two clocks, since the activity per cycle is the
same workload.

IR drop
-------

The sign-off's static analysis, fed at the 210 ``VDD`` and 198 ``VSS``
crossings with the chip's TopMetal2 straps (integration notes, section
Power), at the typical corner on each grade's workload:

==========  ========================  ========================  ========================
rail        4.0, 143 MHz              5.0, 143 MHz              5.0, 156 MHz
==========  ========================  ========================  ========================
``VDD``     0.184% at (1237, 832)     0.083% at (1269, 968)     0.091% at (1269, 968)
``VSS``     0.036%                    0.043% at (651, 397)      0.047% at (651, 397)
==========  ========================  ========================  ========================

The cause of the ``VDD`` figure being the larger (review finding N5): the
grid is not symmetric near the notch. West of x = 1,272 um the TopMetal1
straps run the full height of the core, and the last ``VDD`` strap there
is at x = 1,201.9 um; the next ``VDD`` strap, at x = 1,277.5 um, stops at
y = 802 um below the notch. The ``VSS`` strap at x = 1,239.7 um runs the
full height. So the cells between x = 1,202 and 1,272 um above y = 802 um
draw ``VDD`` from one side only, over up to 70 um of Metal5, and both the
4.0 and the 5.0 worst ``VDD`` points lie in that strip; the ``VSS`` worst
point lies elsewhere, under a clock buffer of the core's south-west. The
5.0 drop is less than half of 4.0's at a similar power; which cells drew
the current at 4.0's worst point was not read. TopMetal1 is as in 4.0, and
no Metal5 ``VDD`` strap was added, since the worst drop at 156 MHz is
0.091% against the block's 2% and the 0.3% asked of the chip.

What was not run
----------------

No RTL change and no added cycle were tried, since the layout closed both
grades without them. No release run (``--release`` from a clean checkout)
was made on 5.0. The trials were not repeated at other thread counts.
The classes rest on the rules above, applied to the sign-off's own paths;
a path can have more than one cause, and only the first that holds is
counted.
