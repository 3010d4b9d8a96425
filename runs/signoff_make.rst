Sign-off: make signoff on the frozen outline
============================================

``make signoff`` was run on commit ``89575b5``: the layout rebuilt from an
empty build folder to GDS (about three minutes), the sign-off command with
every check in both modes at every corner (26 minutes on eight jobs, with
``--record``, which wrote ``runs/signoff.csv``), then the project's own
checks. This is the run whose figures the README gives.

Sign-off command
----------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  slack        33 of 33 items passed
           pass setup/func/slow_1p08V_125C: 0.46339 ns (at least 0), u_viterbi.prep_step[1]$_SDFFE_PP0P_/Q
                to u_viterbi.operand_b1[5]$_SDFFE_PP0P_/D
           pass hold/func/fast_1p32V_m40C: 0.11872 ns (at least 0), u_sample_in.wr_data[8]$_DFF_P_/Q
                to u_sbuf_p0_b0.u_sram.u_macro/A_DIN[8]
   PASS  gatesim      20 of 20 items passed
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.058917 % (at most 2), 0.707 mV at clkbuf_leaf_404_core_clk (1632.46, 106.331)
           pass drop/VSS: 0.04625 % (at most 2), 0.555 mV at clkbuf_5_2_0_core_clk (1262.16, 72.209)
           note: static, with ideal supplies: VDD at the 230 points of power.sources; VSS at the 230 points
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
           pass deck: ran 862 KLayout rules; markers in .../drc
           note: density was not checked
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (4 others proved equivalent)
   SIGNOFF OPEN saic_eq (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
           levels, faults, record

Every other check passed as well: lock, design, size, bench, coverage
(lines 99.1%, branches 98.5%), equivalence, the RTL match, placement,
macros, grid, routing (0 router violations, no open or short), antennas,
power (56.3 mW on the workload at the typical corner), corners,
parasitics, clocks (skew 0.116 ns, port skew 0.064 ns), electrical, sdc,
constrained, exceptions and goals (15,734 burst cycles).

Own checks
----------

.. code-block:: text

   == scan-sim           SCAN SHIFT PASS: 8 chains, 512 bits each
   == scan-sim-bad       chain 3: 1236 flops, 512 bits checked, 255 mismatches: FAIL (as it must)
   == reset-x-sim        RESET X PASS: control outputs known for 800 core cycles after reset
   == reset-x-sim-bad    RESET X FAIL: 4 faults (as it must)
   == reset-x-sim-rtl    RESET X PASS
   == check-placed       utilization 53.1% of the L core, all seven checks pass
   == check-final        utilization 54.1% with the clock tree and hold buffers, all checks pass
   == clock-report       gap core_clk - axi_clk: -0.015 ns slow, +0.010 ns fast, limit 0.100
   == clock-report-bad   tree/core_clk FAIL on the placed design, 5612 pins on the port's net (as it must)
   == current-density    worst Metal1 cell pin 0.155 of its limit, vias 0.013, TopVia1 0.009: PASS
   == current-density-bad  TopVia1 2.5 mA/cut against 1.4: FAIL (as it must)
   11 passed, 1 failed

The one failed step is the sign-off command's verdict, OPEN on mutants. The
five survivors are traced in ``signoff/pending`` as changing nothing at the
ports. The command's proof did not decide them within its time-out, also
with ten times the patience.

A second ``make signoff`` on commit ``c3ea5a8``, which adds the hand-off
views as a step, gave the same figures: ``SIGNOFF OPEN``, 29 checks passed
(``record`` now among them, 16 of 16 figures within 2% of
``runs/signoff.csv``), mutants open at 25 of 30, and 12 of 13 steps passed,
the views included. It took 28 minutes.

Not checked: metal density (left to the chip's fill), and the SRAMs' inside
(black boxes for DRC). Timing rests on the SRAMs' Liberty views as the kit
ships them.
