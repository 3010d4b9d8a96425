Detector area recovery: cells before and after
===============================================

Release 1.0 synthesized to 59,294 cells, about twice the plan, and the
detector alone to 25,237 at its first synthesis. Release 2.0 rebuilt the
detector with one butterfly a cycle on 26-bit modular metrics and took the
reset off the data registers that are written before they are read, in
the detector and in ``sample_in``, ``correlator``, ``eq_control`` and
``soft_out`` (specification, sections Viterbi detector and Clock gates).

Cells by unit
-------------

``make synth-units`` on the 1.0 RTL (``f59f429``) and on the 2.0 RTL
(``3cec848``), both with the 2.0 synthesis script (highest effort, buffer
trees built as the layout keeps them), at T = 2:

==================  ==========  ==========  ============
unit                1.0         2.0         2.0 plan
==================  ==========  ==========  ============
``eq_solver``       25,269      25,138      18,200
``viterbi``         22,997      11,357      10,000
``correlator``      4,668       4,602       3,000
``row_builder``     1,955       1,914       800
``soft_out``        642         579         800
``sample_in``       637         503         800
``axil_regs``       488         497         1,200
``eq_control``      459         385         600
wrappers, top       904         843         1,100
total               58,019      45,818      about 44,000
==================  ==========  ==========  ============

The flat netlist of the 2.0 RTL, which the layout and the sign-off read,
has 45,728 cells (``build/synth/results.txt``), against the project's goal
of 46,000 on ``synth_cells``. The detector has 1,920 flops against 2,338,
and 1,740 of them sit behind 30 clock gates.

The detector stays 1,357 cells above its plan of 10,000. By the synthesis
estimate of its largest operators the two 16 x 16
multipliers take 8,508 um2 each and the four branch-metric sums of a
butterfly, each ``E2`` plus three signed terms and the rounding half,
about 3,000 um2 each, against about 91,000 um2 of logic in the detector.
A sixth of its cells are flops: the ``E2`` table (496), the metrics and
their holding register (234), the reliability datapath (about 300) and
the decisions (145). The cell library has no adder cells, so every bit of
a sum costs several cells. No function was cut to reach a number.

Steps that decided the count
----------------------------

The first working 2.0 detector (two registered steps of branch metrics,
six symbol terms, three channel products at once) synthesized alone to
12,496 cells at the default effort. Each step below kept the unit bench
and the testbench passing, with the same results:

=======================================================  ==================
change                                                   detector alone
=======================================================  ==================
first 2.0 detector, default effort                       12,496
branch metrics in one registered step, two ``u`` terms   12,173
``P_1`` to ``P_3`` one a step, one shared expected        11,754 (high:
value base                                               11,654)
negated terms as complements with a carry                11,359 (high)
soft-value bits chosen by row shift                      11,241 (high)
``P^2`` terms added one a step                           11,156 (high)
rounding half added in the branch-metric sum             10,974 (high)
=======================================================  ==================

Two ideas were measured and dropped: the symbol terms sharing registers
with the reliability accumulators (13 cells fewer, with a less readable
datapath) and the traceback's decisions behind a gate, which moved the
count by less than the noise of a small text change (kept for the reset
rule, not for its size).

Synthesis effort
----------------

The same 2.0 RTL gave these flat counts, with the estimated worst slack
within 0.15 ns across them:

=============================================  ==========
synthesis                                      cells
=============================================  ==========
default effort                                 48,222
high effort                                    46,389
high, buffer trees built as kept               46,012
highest, buffer trees built as kept            45,728
=============================================  ==========

The layout removes no buffers that synthesis builds, so fan-out trees are
built as kept (at the default, 1,496 plain buffers were left for a
placement step that this flow does not run). ``tools/README.rst`` gives the
settings. A small change of the RTL text moved the count by up to 2% at the
default effort and by about 1% at the higher ones, so the margin of about
280 cells to the goal is thin. Every synthesis now takes about four
minutes.

Not done: the detector was not taken below 10,000 cells, and the
other units were not reworked beyond the reset rule, since no function
changes in release 2.0.
