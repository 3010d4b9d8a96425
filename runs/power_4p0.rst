Power recovery of release 4.0
=============================

Release 3.1 drew 38.20 mW on the workload at the typical corner, and 17.05
mW of it went to the 2,811 ``core_clk`` flops that had no clock gate and
took every edge. Release 4.0 gates every register group in the cycles in
which it cannot load (specification, section Clock gates). This record
gives the power by class and by unit before and after, each line of the
plan's estimate against the result, and the runs that decided the RTL and
the synthesis settings. Every power figure is the sign-off command's
``power`` check (``signoff run --only power`` on its own ``--out``, or the
full run) summed by ``make power-classes`` from its instance report and the
layout's netlist.

The fold
--------

The fold of 3.1 into the RTL (commit ``54e9ef1``) was laid out again with
the 3.0 flow and measured before any gating change: 38.03 mW, 0.17 mW under
3.1's ECO'd layout. The register and gate counts are those of 3.1; the
rebuilt clock tree has 1,824 cells, all buffers, against 1,938 (mostly
inverters) in 3.1, and takes 0.33 mW less, while the logic takes 0.17 mW
more.

Power by class
--------------

============================================  ==============  ==============  ==============
class                                         3.1 release     fold            4.0
============================================  ==============  ==============  ==============
``core_clk`` flops without a gate             2,811  17.05    2,811  17.01    268    1.62
``core_clk`` flops behind a gate              5,413   4.93    5,413   4.95    7,969  7.97
clock gates                                   214     0.50    214     0.50    276    0.69
clock tree buffers                            1,938   9.27    1,824   8.94    1,755  5.36
logic                                         44,808  6.05    45,516  6.22    44,955 5.56
``axi_clk`` flops, SRAMs, fill and decap              0.41            0.41           0.40
total, mW                                             38.20           38.03          21.60
============================================  ==============  ==============  ==============

Counts are instances, power in mW. The 4.0 column is the layout of commit
``daf83e6`` (RTL of ``611e9f4``); the record run's figures are in the
record Sign-off of release 4.0.

Power by unit
-------------

==========================  ==================  ==================  =========  =========
unit                        flops without gate  flops without gate  total mW   total mW
                            fold                4.0                 fold       4.0
==========================  ==================  ==================  =========  =========
QR boundary                 815                 12                  5.57       1.52
correlator                  653                 0                   3.44       0.21
register file               0                   0                   3.18       2.99
QR rotator                  202                 3                   1.96       1.57
sequencer                   192                 87                  1.69       1.29
detector                    192                 16                  1.52       0.71
back-substitution           96                  0                   1.15       0.56
soft output                 119                 0                   0.71       0.01
sample input                122                 82                  0.67       0.47
filter                      43                  0                   0.48       0.28
control                     77                  24                  0.44       0.15
row builder                 31                  0                   0.27       0.15
SRAM wrappers (seven)       240                 7                   1.25       0.21
clock tree                                                          8.94       5.36
logic by synthesis names                                            6.24       5.58
==========================  ==================  ==================  =========  =========

The synthesis names most logic cells anew (``_12345_``), so logic is not
shared out by unit. A unit's total holds its flops, its gates and the few
cells that keep its names.

The estimate, line by line
--------------------------

======================================================  ===========  ============================
line of the plan                                        estimate     result, fold to 4.0
======================================================  ===========  ============================
correlator while idle                                   about 3 mW   3.23 mW (3.44 to 0.21)
boundary pipeline between rotations                     2.5 to 3 mW  4.05 mW (5.57 to 1.52)
detector, back-substitution, sample input, soft output  about 2 mW   2.30 mW
tree buffers below closed gates                         1 to 2 mW    3.58 mW (8.94 to 5.36)
not in the estimate: SRAM wrappers, rotator,            none         2.44 mW
sequencer, control, filter, row builder
cost: 62 more gates                                     none         +0.19 mW
logic                                                   none         0.66 mW
total                                                   8.5 to 10    16.43 mW (38.03 to 21.60)
======================================================  ===========  ============================

The boundary saves more than planned because its product registers and
``d``, ``a_value`` and ``eps`` move onto the stage clocks too, and the tree
more than planned because nearly every leaf now sits below a gate that is
shut most of the time. The register file's 2.99 mW stand as they were: its
entries were gated already, and its read port loads every cycle of a QR
pass.

Runs that decided the RTL and the synthesis
-------------------------------------------

============================================  ===========  ==========  =====  =======================
run (layout from synthesis to GDS)            synthesized  routed      power  outcome
                                              cells        util.       mW
============================================  ===========  ==========  =====  =======================
fold, ``54e9ef1``                             45,636       not read    38.03  baseline
first 49 gates (boundary, rotator,            45,643       55.1%       26.76  placement stopped once:
sequencer, detector, soft output, sample                                      a scan chain ended on
input, control, SRAM wrappers)                                                two synchronizer stages
all 63 gates, ``105ad9f``                     47,971       55.8%       20.73  cells over 46,000,
                                                                              utilization over 55%
detector control and held transfer on the     47,869       55.7%       21.14  the same
free clock, ``611e9f4``
synthesis estimate with the flow's port       45,204       54.8%       21.60  kept
buffer, ``daf83e6``
============================================  ===========  ==========  =====  =======================

Placement stopped in the first run because the scan stitching moved only
one synchronizer stage away from a chain's end, and the gated placement put
two stages of one synchronizer last on chain 3. The stitching now moves
the last other flop to the end (``0fec9bf``).

With all 63 gates the synthesis came out 2,300 cells larger than the fold.
A hierarchical count by unit (``make synth-units``) put most of the growth
in the detector (11,244 to 12,217 at T = 2) and spread the rest over every
unit, the unchanged register file included, so the cause lay in the timing
that synthesis saw rather than in the new logic. Synthesis at its highest
effort also builds at the two lower efforts and keeps whichever rates best
by its layout estimate. That estimate timed the ports' paths (from
``fill_bank`` to ``s_axis_tready``, and from ``axi_rst_n`` through the reset
bypass to the AXI4-Lite readies) 0.5 to 0.6 ns short, with the smallest
buffer at every output, and on those paths the medium-effort build, about
5% larger, rated best. Seven syntheses alone, each on four threads, sorted
this out:

=========================================================  ==========  ===================
synthesis                                                  cells       build kept
=========================================================  ==========  ===================
all 63 gates                                               47,971      medium
same, false paths through the reset bypass's test arm      46,399      highest
same, detector control on the free clock                   45,661      highest
same, and the held transfer on the free clock              45,607      highest
RTL of ``611e9f4``, no false paths                         46,089      high
RTL of ``611e9f4``, false paths, port buffer               45,749      highest
RTL of ``611e9f4``, port buffer alone                      45,204      highest
=========================================================  ==========  ===================

The false paths did not change the estimate's listed paths, so they went
again. The port buffer is the flow's own (``sg13g2_buf_2`` at every port),
which the estimate now takes in place of the smallest buffer; with it the
highest-effort build rates best by 1.5% and 3.2% over the other two. The
detector's state and step counters stay on the free clock, since behind
the unit gate synthesis timed the operand preparation, the detector's
deepest path, from a later clock. The sample input's held transfer stays
on the free clock as well, since its gate's enable came from
``s_axis_tvalid``, 3.1 ns into the cycle.

The gated layout needs more hold buffers than 3.1 (the ECO stage put in
1,082, 3.0's put in 390). Most of them sit at scan inputs and on the
boundary's stage-to-stage wires, where the two ends now hang on different
gates. They cost about 0.2 points of utilization.

What was not run
----------------

The power figures come from the one workload of the testbench at the
typical corner, with its activity on the final netlist; no other workload
was measured. The unit figures rest on instance names and do not share out
logic or the clock tree.
