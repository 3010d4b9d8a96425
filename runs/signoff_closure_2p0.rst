Sign-off: closure run of release 2.0
====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``4221619`` (RTL
frozen at ``3cec848``, outline 1,972 x 1,479 um) from an empty build
folder, with eight sign-off jobs, and took 32 minutes from synthesis to
the last own check. It rebuilt the layout that the RTL freeze had placed,
with the same figures at every stage.

::

   PASS  lock  design  size  structure  placement  bench  antenna  grid
   PASS  crossings  equiv  parasitics  electrical  corners  slack  coverage
   PASS  constrained  exceptions  clocks  sdc  lvs  routing  macros  power
   PASS  rtl  gatesim  ir  mutants  drc  goals
   N/A   rebuilt, frozen, levels, faults, record (15 figures written)
   SIGNOFF PASS saic_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
           pass setup/func/slow_1p08V_125C: 0.25105 ns, u_eq_solver.u_boundary.valid[10] to u_eq_solver.u_boundary.m3_product[25]
           pass hold/func/fast_1p32V_m40C: 0.10914 ns, u_viterbi.g_table[7].even[4] to u_viterbi.g_table[3].odd[1]/SCD
           pass drop/VDD: 0.07825 % (at most 2), 0.939 mV
           pass synth_cells: 45721 (at most 46000)
           pass deck: ran 862 KLayout rules

All 17 steps of ``make signoff`` passed: the sign-off command, the views
and the 15 own checks (SRAM models and their broken copy, scan shift
through 8 chains of 1,176 x 7 and 98 flops and its broken chain, the
four-state reset simulation and its bad case, the RTL's four-state run,
``check-placed``, ``check-final``, the clock report and its bad case,
current density and its bad case, ``check-lef`` and its 9 bad abstracts).

Layout
------

===========  ==========  ==============  ========  ==========  ========
stage        setup (ns)  hold f/s (ns)   cells     area (um2)  util.
===========  ==========  ==============  ========  ==========  ========
placement    +0.589      +0.100/+0.128   52,343    936,425     52.9%
CTS          +0.491      +0.100/+0.154   54,310    965,313     54.1%
global rt    +0.445      +0.100/+0.272   54,389    966,079     54.1%
route        +0.331      +0.066/+0.195   54,389    966,079     54.1%
ECO          +0.331      +0.099/+0.307   55,349    973,279     54.4%
sign-off     +0.251      +0.109/+0.329   55,349    973,279     54.4%
===========  ==========  ==============  ========  ==========  ========

Stage rows are the flow's own reports, with the router's extraction after
routing; the last row is the sign-off command's. Global routing left 3
gcell edges over the adjusted capacity by 4 tracks, each with free tracks
left, and detailed routing ended with no violation. Decap: 33,131 cells,
1.1 nF. The worst setup path lies in the QR boundary unit, whose RTL did
not change. It lost 0.17 ns against 1.0 with the new synthesis and the
smaller outline; the path was not analysed further.

Clock gates
-----------

The netlist has 214 gates, one for each ``clock_gate`` instance of the
RTL, in front of 5,413 flops. The flow's scan stage stops on a gate whose
test enable is not ``scan_en`` and found none, and the scan shift
simulation passes through every chain, which covers review finding D1.

The clock report of this run showed a gating hold of -0.08 ns at the
fast corner at the two new descriptor gates of the sample input, whose
enable comes from ``s_axis_tvalid`` and ``s_axis_tlast``. The sign-off
command's gating check had passed. The report read the input budgets
without the built trees' mean arrival, which the flow and the sign-off
count them from, so the ports launched at an ideal clock. With that fixed
(commit ``cad6de9``) the report, on the same layout and parasitics, gives
the worst gating setup as +0.66 ns (``u_correlator.u_best_gate``, slow)
and the worst gating hold as +0.29 ns (fast). The report's checks (trees
built, mean gap between the trees) were not affected: gap +0.002 ns slow
and +0.027 ns fast.

The soft store's clock pin is reached 1.1 ns (slow) ahead of the mean of
the registers, against 0.02 to 0.07 ns for the other SRAMs. In the 1.0
layout (rebuilt from ``f59f429`` and read by the same clock report with its
own sign-off parasitics) it was 0.044 ns ahead. The tree builder hangs the
2.0 soft store alone on a leaf inverter behind the tree's second level
(``clkbuf_leaf_0_core_clk``), three inverters below the root, where the
registers sit deeper. The sign-off's timing passes with it at every corner,
and the tree was not changed for release 2.0.

Survivors
---------

The bars are met: 27 of 30 (bar 26) and 17 of 20 (bar 14). Each survivor
was traced:

* 5 (all): the correlator's ``busy`` cleared every cycle. It guards only
  a second start while the correlator runs, which the control never
  issues (as in 1.0).
* 12 (all): the filter's phase set to 1 when it equals ``T - 1``, the value
  it already holds at T = 2 (as in 1.0).
* 15 (all): the drop toggle inverted, which the register side's copy
  follows through every reset (as in 1.0).
* 93 (control): the row builder's symbol elements loaded in every cycle;
  their inputs hold through every QR pass (1.0's survivor 92).
* 95 (control): ``(state == RUN) && valid_d`` held at 1 in the detector's
  ``trace_start``. The butterfly index reaches 3 only while its valid bit
  is set, since it counts 0 to 3 only with that bit and then rests at 0,
  and the symbol count equals 147 only in a trellis pass, so the term
  never changes the result. No test can catch it.
* 99 (control): ``busy`` held at 0 where the correlator copies its
  training code and length at a start, so a start during a run would
  copy them again. The control never starts a running correlator, so no
  port shows it. The correlator's unit bench issues such a start, with
  other inputs, and fails with the mutant in place (case 2: lag 3 against
  63, and wrong store words), which was run on a copy of the RTL.

No survivor needed a test in the locked testbench, so no lock difference
was opened.

Not checked
-----------

Metal density (the command leaves it out and the block has no fill of
its own), glitch power (the activity comes from a run without cell
delays), and the inside of the SRAM macros (black boxes).
