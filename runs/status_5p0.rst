STATUS at the tlast: release 5.0
================================

A burst leaves ``receiving`` at the core edge that takes its ``tlast``,
and from that edge its bank holds it until the release, so every read of
``STATUS`` should count it in ``receiving`` or in ``banks_full``
(interface, section Registers). The RTL of 4.0, which the layout of the
record run on ``c5935d9`` carried, did not. This record gives the reads
before and after the fix, the tests, and the new layout of 5.0 that the
fix needed, signed off at both grades.

The fault
---------

``sample_in`` cleared ``receiving`` at the ``tlast`` edge t, but marked
the bank full only at t + 2, through the two-stage finish delay that lets
the last sample reach the buffer before the equalizer may read it. The
``STATUS`` register counted ``banks_full`` from ``bank_full`` alone and
adds a cycle of its own, so the core state after edges t and t + 1 held
the burst in neither field. A driver that polls ``STATUS`` for 0 before it
stops the clocks or resets the core loses such a burst.

The unit bench ``status_tb`` (``tb/unit``, in ``make unit``) reads
``STATUS`` once per run at the ``axi_clk`` edge t + k, for k from -6 to
+24 over both ``axi_clk`` phases of t, with a reset between runs. Both
builds (T = 2 and T = 1) read the same values:

==================  ==================  ======================
read taken at       other bank idle     other bank processing
==================  ==================  ======================
RTL of ``eabfa6c``
t + 1 and earlier   0x40                0x43
t + 2, t + 3        **0x00**            **0x03**
t + 4               0x02                0x05
t + 5 and later     0x03                0x05
RTL of ``680cd4c``
t + 1 and earlier   0x40                0x43
t + 2 to t + 4      0x02                0x05
t + 5 and later     0x03                0x05
==================  ==================  ======================

The fix
-------

``sample_in`` now puts out ``finishing``, set while either finish stage
holds a legal ``tlast``, and the ``banks_full`` count adds it (commit
``680cd4c``). A bank being finished is not full and only the other bank
can be, so the count stays within two. ``bank_full`` itself, which guards
the buffer read, is unchanged, and so is every other port cycle.

The other hand-over, from ``banks_full`` and ``busy`` to ``soft_regions``
at the end of processing, has no gap. The second part of ``status_tb``
reads ``STATUS`` at every core edge from 256 before to 96 after the first
soft word, once with the output ready and once held off: ``soft_regions``
counts the burst from 693 core edges before the first word (555 at
T = 1), ``busy`` is last seen 3 edges and ``banks_full`` 2 edges before
it, and the last word is taken 28 edges after it.

Tests
-----

* ``status_tb`` at T = 2 and T = 1: every read must count each burst held
  in exactly one of ``receiving`` and ``banks_full``. On the RTL of
  ``eabfa6c`` it fails 4 reads in each build (k = +2 and +3, both cases);
  on ``680cd4c`` it passes.
* ``status_finishing_bad`` in ``make unit``: the bench on a copy of
  ``saic_eq`` without the ``finishing`` term must fail on a named read,
  and does.
* ``sample_in_tb`` checks ``finishing`` high for exactly the two edges
  between a legal ``tlast`` and its bank full; a copy of ``sample_in``
  with ``finishing`` from the first stage alone fails it (20 errors).
* Unit benches 42 of 42 in 8 min 15 s. The locked testbench is
  unchanged, and its 12 runs pass at both grades in the record run.

What ``status_tb`` does not check: one burst length (312) with arbitrary
samples and ``CONFIG`` at reset; no dropped burst, stalled stream, both
banks full or full soft store; no reset in mid-burst; a burst counted in
two fields at once during the soft pass is allowed, so a
``soft_regions`` that counts too early would pass; the end of processing
is anchored on the first soft word, not on the done event.

The new layout
--------------

The fix changes the logic of two ``STATUS`` bits. A metal-only change
on the spares would need an XOR, a majority gate and an OR from three
groups, and the sign-off's equivalence of the patched netlist against a
fresh synthesis of the new RTL, which left registers undecided in 3.1
(record ECO of release 3.1). The flow rebuilds the block from the RTL in
about half an hour with the settings that closed 156 MHz in 5.0, so the
layout was made anew. No ECO script or patch was written.

Synthesis of the new RTL gives 45,797 cells by the sign-off's count
(45,949 before), within the goal of 46,000. The flow's own figures at its
stages, at 156 MHz:

=========  ==========  ==============  ==========  ======
stage      WNS (ns)    hold f/s (ns)   area (um2)  cells
=========  ==========  ==============  ==========  ======
placement  +0.146      +0.100/+0.188   947,360     53,056
CTS        +0.175      +0.100/+0.242   978,673     55,614
global rt  +0.168      +0.100/+0.190   980,420     55,812
route      +0.145      +0.067/+0.198   980,442     55,816
ECO, fill  +0.145      +0.105/+0.322   987,638     56,787
=========  ==========  ==============  ==========  ======

Global routing left 9 gcell edges over the adjusted capacity, each with
free tracks, and the router ended with no violation.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``680cd4c`` with an empty build folder:

It gave ``SIGNOFF PASS`` for ``saic_eq_156`` and for ``saic_eq``, 30
checks each, and all 34 steps of ``make signoff`` passed: the density
configuration stayed open on the seven rules of ``signoff/pending`` alone
(tried again, the kit's deck fails the same windows that straddle the
notch, and TM2.c), and every own check passed with its bad case. The run
took 210 minutes with the steps one after the other. A second build of the
4.0 slot reference, started by hand in the same checkout while the layout
ran, was stopped when the run reached its own step, which rebuilt the
reference from an empty folder. Lines from the 156 MHz report::

    PASS  slack        33 of 33 items passed
        pass setup/func/slow_1p08V_125C: 0.098805 ns (at least 0),
          u_eq_solver.u_boundary.g_refined[10].y1_word[1]$_DFF_P_/Q to
          u_eq_solver.u_boundary.m3_product[23]$_DFF_P_/D
        pass hold/func/fast_1p32V_m40C: 0.096214 ns (at least 0)
    PASS  power        4 of 4 items passed
        pass total: 23.02 mW on the run test=workload, mode func,
          corner typ_1p20V_25C
    PASS  electrical   19 of 19 items passed
        pass slew/func/slow_1p08V_125C: 0 pins over; worst
          u_sbuf_p1_b1.u_sram.u_macro/A_ADDR[6] 0.5017 ns (at most 0.5952)
    PASS  goals        8 of 8 items passed
        pass synth_cells: 45797 (at most 46000)
        pass power_mw: 23.02 (at most 26.5)
    SIGNOFF PASS saic_eq_156: 30 passed; not applicable: rebuilt, levels,
      faults, record

==========================================  ==============  ==============
sign-off                                    ``c5935d9``     ``680cd4c``
==========================================  ==============  ==============
verdict at 156 MHz, 143 MHz                 PASS, PASS      PASS, PASS
setup, slow corner, 156 MHz                 +0.110 ns       +0.099 ns
setup, slow corner, 143 MHz                 +0.693 ns       +0.682 ns
hold, fast corner                           +0.114 ns       +0.096 ns
power at 156 / 143 MHz                      22.46 /         23.02 /
                                            20.59 mW        21.10 mW
clock / register power at 156 MHz           5.95 / 10.77    6.43 / 10.78
                                            mW              mW
static IR drop, VDD, 156 MHz                0.091%          0.096%
synthesized cells (sign-off count)          45,949          45,797
placed cells, cell area                     56,323,         56,787,
                                            980,618 um2     987,638 um2
utilization of the L core, routed           54.7%           55.0%
spare groups                                38              37
register clock skew, slow                   0.185 ns        0.154 ns
SRAM clock pins from the register mean      0.130 ns        0.074 ns
worst clock gate enable, setup / hold       +0.710 /        +0.706 /
                                            +0.216 ns       +0.158 ns
worst output setup at 156 MHz               +0.772 ns       +0.888 ns
==========================================  ==============  ==============

The worst setup path at both grades is the QR boundary's ``y1_word[1]``
of refined stage 10 into ``m3_product[23]``, the logic-depth class of the
count at 6.410 ns, which stood at +0.144 ns in the layout of ``c5935d9``.
``make timing-classes`` finds no failing endpoint at either corner, and
its report equals ``runs/timing_classes_5p0_at_156.rst``. The descriptor
gate of ``sample_in`` bank 0, whose enable comes from the pins, has the
worst enable setup, +0.706 ns at 156 MHz (clock report).

The new netlist drew more hold buffers: 1,545 against 1,271 (``make
area-account``), 224 in placement repair, 156 after the clock tree, 197
after global routing and 968 in the ECO stage, most at scan data inputs
(701) and SRAM inputs (451). With them the cell area is 987,605 um2 by
the account, 4,483 um2 over 4.0 where the layout of ``c5935d9`` was 2,537
um2 under, and the routed utilization of the L core is 55.0%, at the top
of the band of 53% +- 2%. Where the extra hold buffers come from was not
traced. The spare grid gave 37 groups (29 on the grid), one fewer than
before, still over the 36 required.

The power at 156 MHz rose by 0.56 mW, nearly all in the clock tree (5.68
against 5.20 mW): the tree has 2,071 cells against 2,040.


Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
``ceafb32`` (``680cd4c`` with the record's figures, the documents and the
side-by-side steps of ``make signoff``) and an empty build folder gave
``SIGNOFF PASS`` for ``saic_eq_156`` and ``saic_eq`` with the release
bars, 31 checks each, the record 18 of 18: every recorded figure equal to
the record run's. All 34 steps passed in 97 minutes, the density
configuration open on the same seven rules. The routed DEF equals the
record run's byte for byte (the GDS files differ, and were not compared
further), the committed pictures were redrawn byte for byte, and the own
checks gave the same lines (utilization, spares, clock gate enables, hold
buffers, power by class, density).

CI (``make ci`` through ``.ci/run`` with an empty HOME) passed 17 of 17
steps on ``ad04000`` in 1,736 s and on ``6c67704`` in 1,901 s, each beside
a sign-off run on the same machine, so over the 20 minutes that CI may
take there; no CI run was made on an idle machine.
