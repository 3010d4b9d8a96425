Sign-off: release 3.1
=====================

``make signoff SIGNOFF_FLAGS=--release`` ran on commit ``de2e6b4`` in a
fresh clone with an empty build folder, from 23:30 to 00:20 UTC, with eight
sign-off jobs. It rebuilt the 3.0 layout from the committed files, wrote
the record of the 3.0 synthesis's choices, synthesized the 3.1 copy with
it, ran the ECO and signed off on ``signoff/saic_eq_eco.toml`` with the
command's release bars, under which nothing may be open, comparing the
figures with the ``saic_eq-eco`` rows of ``runs/signoff.csv`` from the
record run on ``7ce7efd``.

::

   PASS  lock  design  size  structure  antenna  placement  crossings
   PASS  equiv  bench  parasitics  electrical  grid  slack  corners
   PASS  clocks  constrained  exceptions  sdc  frozen  coverage  power
   PASS  macros  lvs  drc  rtl  routing  gatesim  ir  mutants  goals
   PASS  record       16 of 16 items passed
   N/A   rebuilt, levels, faults
   SIGNOFF PASS saic_eq-eco: 31 passed; not applicable: rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

All 30 steps of the run passed: the sign-off run, the density
configuration on the 3.1 GDS (open on the seven rows of ``signoff/pending``
alone: AFil.g2, M1Fil.h to M5Fil.h and TM2.c, as in the record run), the
views, and every own check with its bad case, among them ``eco-equiv``,
``eco-equiv-bad``, ``eco-equiv-3p0-bad`` (differences at the three readies
alone) and ``eco-equiv-reset-bad`` (a difference at the write ready
alone). Of the 92 figures in the sign-off's report, every one equals the
record run's but the wall time of the RTL simulation (setup +0.343 ns at
the slow corner, hold +0.100 ns at the fast corner, 0 cells added,
removed, resized or moved, 12 nets rerouted, IR drop 0.1285% of VDD,
38.2 mW, 45,545 synthesized and 55,290 placed cells, mutants and coverage
as recorded, 15,746 burst cycles). The 3.0 DEF, the ECO'd DEF and the 3.1
netlist equal the record run's byte for byte (SHA-256
``3244650646063ab0...``, ``0b8aac522fe4a9de...`` and
``80d3f8304543d9a8...``), and the picture drawn from the ECO'd DEF equals
the committed one.

DRC ran the kit's main rules only (590 rules), as the command does at a
release of this size; the record run had run the deck's 862 rules on the
same GDS, with no marker. Not checked by the main configuration: the kit's
density rules (in the density configuration, open as above, with the own
check ``make density`` standing in), and the inside of the SRAM macros.

CI on ``de2e6b4`` (``.ci/run`` in a fresh clone, empty home folder)
passed 11 of 11 steps in 1,038 s, with this run beside it, the lock,
design and bench checks of the ECO's configuration on the 3.1 copy and the
layout step's bad case ``equiv-reset-bad`` among them.
