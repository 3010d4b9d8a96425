ECO of release 2.1
==================

Release 2.1 changes how the drop and done events reach the register side
(specification, section Events between the clocks) as a functional ECO on
the routed 2.0 database (notes Release 2.1 functional ECO, in ``eco/``).
``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``d12e92d`` from an
empty build folder: it rebuilt the 2.0 database with the 2.0 figures at every stage,
synthesized the patched copy, ran the ECO stage, signed off on
``signoff/saic_eq_eco.toml`` with eight jobs and ran the own checks on
the ECO'd layout, in 39 minutes.

::

   PASS  lock  design  size  structure  placement  antenna  crossings  grid
   PASS  equiv  parasitics  bench  electrical  corners  slack  frozen
   PASS  constrained  exceptions  clocks  sdc  coverage  power  macros  lvs
   PASS  routing  gatesim  ir  rtl  mutants  drc  goals
   N/A   rebuilt, levels, faults, record (14 figures written)
   SIGNOFF PASS saic_eq-eco: 30 passed; not applicable: rebuilt, levels, faults, record
           pass cells_added: 29 (at most 150)
           pass cells_moved: 0 (at most 0)
           pass setup/func/slow_1p08V_125C: 0.25105 ns, u_eq_solver.u_boundary.valid[10] to u_eq_solver.u_boundary.m3_product[25]
           pass hold/func/fast_1p32V_m40C: 0.10914 ns, u_viterbi.g_table[7].even[4] to u_viterbi.g_table[3].odd[1]/SCD
           pass deck: ran 862 KLayout rules

16 of the 17 steps of ``make signoff`` passed. ``current-density-bad``
failed: it read the ECO run's current files, with its two planted faults,
against the 2.0 DEF, where 48 rows of cell pins that the ECO added or
moved have no shape, so the check saw more than its planted faults. The
target now reads the ECO'd layout (commit ``47eed9f``), and run again on
the same layout it flags exactly the two planted faults.

The change
----------

The patch (``eco/patch.tcl``) is written by hand against the 2.0 netlist.
Copying the new netlist's cones of the changed registers came to 164
cells, since synthesis rebuilds every cone that it touches, among them
the whole of both 16-bit counters. The patch keeps the 2.0 drop toggle
and the register side's drop copy in place as bit 0 of the new count and
of its sample, keeps the 2.0 adder of ``drop_count`` above bit 1 and gives
it the new steps and the carry into bit 2, and hands the done event the
mask in place of the reset by one rewired pin.

==========================================  ============  ===================================
figure                                      value         source
==========================================  ============  ===================================
cells added by the patch                    26            7 registers, 19 gates
hold buffers added by repair                1             on ``drop_mod4[1]`` to its sample
cells added (``frozen``)                    29            the 27 above and 2 renamed registers
registers removed                           11            the 2.0 drop pacing
gates swept                                 51            that only those or the 2.0 event read
cells removed (``frozen``)                  64            the 62 above and 2 renamed registers
cells resized, moved                        0, 0          ``frozen``
pins rewired in 2.0 cells                   13            ``eco_edits.rpt``
nets whose wires the ECO removed            90            ``eco_edits.rpt``
nets rerouted (``frozen``)                  160           nets whose wires differ
router violations                           15, then 0    first pass, then final
antenna violations                          0             router's check and sign-off
DRC markers, LVS                            0, pass       sign-off ``drc``, ``lvs``
ECO stage run time                          18 s          eight threads
==========================================  ============  ===================================

The legalizer moved four new cells more than 12 rows from their start,
``core_event_mask`` by 69.8 um, since the decap leaves few free sites; the
changed paths have at least 0.99 ns of setup slack all the same.

Scan chains
-----------

The eleven removed flops are bypassed in their chains, and each new flop
follows the nearest flop on a leaf of its clock. The scan shift
simulation passed a 512-bit pattern through every chain of the ECO'd
netlist, and its bad case with one broken link failed as it must.

=========  ==========  ============  ============
chains     clock       2.1           2.0
=========  ==========  ============  ============
0 to 3     core_clk    1,176 each    1,176 each
4          core_clk    1,178         1,176
5          core_clk    1,166         1,176
6          core_clk    1,176         1,176
7          axi_clk     102           98
all                    8,326         8,330
=========  ==========  ============  ============

Timing and power
----------------

====================================  ===================  ===================
figure                                2.0 (``4221619``)    2.1 (``d12e92d``)
====================================  ===================  ===================
setup, slow corner, func              +0.251 ns            +0.251 ns
setup, fast corner, func              +2.144 ns            +2.144 ns
hold, fast corner                     +0.109 ns            +0.109 ns
hold, slow corner                     +0.329 ns            +0.352 ns
setup, shift, slow corner             +21.9 ns             +21.9 ns
clock skew, port skew                 0.179, 0.091 ns      0.182, 0.084 ns
tree gap core_clk - axi_clk, s/f      +2, +27 ps           -6, +24 ps
static IR drop VDD, VSS               0.078%, 0.043%       0.078%, 0.043%
grid current density, worst           0.149 of the limit   0.149 of the limit
power, workload, typical              38.84 mW             38.81 mW
cells placed and routed               55,349               55,314
synthesized cells (sign-off count)    45,721               45,237
====================================  ===================  ===================

The worst setup and hold paths are those of 2.0, in logic that the ECO
did not touch. On the 44 registers that it changed or added, ``make
eco-changed-paths`` reads, with the sign-off run's parasitics:

::

   slow, setup, core_clk   u_sample_in.drop_mod4[1]/D          0.99 ns
   slow, setup, axi_clk    u_axil_regs.done_count[15]/D        3.05 ns
   fast, hold, axi_clk     u_axil_regs.drop_sample[1]/D        0.17 ns
   fast, hold, core_clk    core_event_mask/D                   0.26 ns

The count's worst setup path starts at ``s_axis_tvalid``; the hold buffer
on ``drop_mod4[1]`` gives its sample the 0.17 ns. The clock report passed
(tree gap within 100 ps, gating setup +0.66 ns and hold +0.29 ns at the
enables), and the soft store's clock pin is still 1.105 ns ahead of the
registers' mean at the slow corner, as in 2.0.

The testbench run ``drops``
---------------------------

On the 2.0 RTL with the patched testbench the sign-off's bench failed
this run alone (14 of 15 items)::

   BENCH FAIL COUNT.drop_count 602 while 1184 to 1208 bursts had been dropped, one a cycle (core cycle 1301)

A development copy of the run that skipped the sustained part also caught
2.0 losing a drop taken one edge before and on the edge at which the
synchronized reset rose after a pulse shorter than a cycle, and counting
a false done after such a pulse at one phase with the toggle at 1 (review
findings E1 and E2). On the 2.1 RTL the bench passed 15 of 15 items, all
eleven runs, and ``gatesim`` ran every run on the synthesized and the
routed netlist from four starts each (22 of 22 items).

Mutants and coverage
--------------------

Mutants were drawn on the patched copy: 27 of 30 (bar 26) and 17 of 20
(bar 14), lines 98.6% and branches 98.4%. Survivors 5, 12, 93, 95 and 99
are those traced in 2.0. Survivor 31 is new to the draw: the parity bit
inverted in the round-half-to-even tie of ``u[6]``'s final rounding in the
back-substitution, which no burst of the testbench rounds at an exact
tie. The back-substitution unit bench now has two exact ties in every
row, and with the mutant planted in a copy of the RTL it fails (case 17,
``U[6]`` 4701 against 4700, at T = 1 and T = 2), so the unit bench
catches it. The sign-off's draw judges the top-level testbench only, and
there it still survives: a top-level test would need a burst whose
solution rounds at an exact tie in ``u[6]``, with the model's results for
it, and the locked vectors hold no such burst.

Not checked
-----------

Metal density, glitch power and the inside of the SRAM macros, as in
2.0. The read of ``COUNT`` in the first cycle after a core reset is
checked as a range, since a drop may take three ``axi_clk`` edges to reach
it; the read 16 cycles later is exact.
