Sign-off: first whole run
=========================

The first run of every check of the sign-off command, in both modes at
every corner, was made on the layout of the frozen outline (RTL and flow
of commit ``10208e9`` with the outline of ``2042af6``). It took 33 minutes
on eight jobs, 25 of them in the KLayout DRC deck with its extra rules.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output":
                s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input":
                s_axil_wdata[20], s_axil_wdata[21], ... and 8 more
   FAIL  crossings    2 of 4 items passed
           fail unlisted/func: 174 crossings with no [[crossing]] entry: drop_toggle (core_clk) to
                u_axil_regs.irq_status[1] (axi_clk), ...
           fail other/core_rst_n: core_rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL soft word on m_axis with
                no packet expected (core cycle 1)
   OPEN  mutants      1 of 2 items passed
   ERROR record       runs/signoff.csv has no row for saic_eq
   SIGNOFF FAIL saic_eq (not signed off): 25 passed; failed: gatesim, structure, crossings, record; open: mutants

Everything else passed: timing in both modes at three corners (setup
+0.463 ns at the slow corner, hold +0.119 ns at the fast one), clocks,
electrical, routing, antennas, grid, IR drop, power (56.3 mW on the
workload), DRC with no marker, LVS, equivalence and the RTL match.

Diagnosis and fixes
-------------------

Structure. The response outputs are constant by design, since every AXI
access answers OKAY, and no register has a field above bit 19 of the write
data or uses byte strobe 3. Both lists now stand under ``[[allow]]`` with
that reason.

Crossings. The command took ``core_clk`` and ``axi_clk`` as unrelated,
although the constraints time them together. ``axi_clk`` is ``core_clk``
divided by two in the chip, so the configuration now declares them related,
and their paths are left to timing, which passes. The shift-mode entry for
the reset pins matched nothing, because the command does not search a mode
that only shifts, so it went.

Gate simulation. From random and all-ones starts every run failed at core
cycle 1, on a soft word that the testbench saw before any reset had reached
the output registers. The functional reset is clocked and takes three edges
to reach the ports, which the interface states. The testbench now judges
the soft stream and counts ``irq`` edges only from the third edge of the
first reset. The RTL did not change.

Mutants. The same five survivors as before (see ``signoff/pending``). A
separate run with the proof time-outs raised from 3 to 10 times
(``patience``) still left all five undecided.

Record. ``runs/signoff.csv`` did not exist yet. The next whole run records
it.

================  ================  =======================
check             first run         after the fixes
================  ================  =======================
structure         FAIL (2 items)    PASS (separate run)
crossings         FAIL (2 items)    PASS (separate run)
gatesim           0 of 20           20 of 20 (separate run)
mutants           25 of 30, open    25 of 30, open
================  ================  =======================

Not judged by this run: the IR analysis was fed over the whole length of the
TopMetal1 straps (0.057% drop on VDD), not at the chip's strap crossings,
which the configuration gives from the next run on. Metal density was not
checked by the DRC run.
