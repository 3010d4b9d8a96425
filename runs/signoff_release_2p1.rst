Sign-off: release 2.1
=====================

``make signoff SIGNOFF_FLAGS=--release`` ran on commit ``a4951c5`` in a
fresh clone with an empty build folder, from about 03:58 to 04:24 UTC,
with eight sign-off jobs. It rebuilt the 2.0 database from the committed
files, synthesized the patched copy, ran the ECO stage and signed off on
``signoff/saic_eq_eco.toml`` with the command's release bars, under which
nothing may be open, comparing the figures with the ``saic_eq-eco`` rows
of ``runs/signoff.csv`` from the record run on ``d12e92d``.

::

   PASS  lock  design  size  structure  placement  bench  antenna  grid
   PASS  crossings  parasitics  equiv  electrical  corners  slack  clocks
   PASS  frozen  exceptions  constrained  sdc  macros  coverage  power
   PASS  routing  gatesim  rtl  drc  ir  lvs  mutants  goals  record
   N/A   rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS saic_eq-eco: 31 passed; not applicable: rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The own checks then passed, 17 of 17, ``eco-current-density-bad``
included. Of the 92 figures in the sign-off's report, every one equals
the record run's but the wall time of the RTL simulation (setup
+0.251 ns, hold +0.109 ns, 29 cells added and none moved, IR 0.078%,
38.81 mW, 45,237 synthesized and 55,314 placed cells, mutants 27 of 30
and 17 of 20, 15,746 burst cycles), and the picture drawn from the ECO'd
DEF equals the committed one, so the layout is the same one.

DRC ran the kit's main rules only (590 rules), as the command does at a release of
this size; the record run had run the deck's 862 rules on the same
layout, with no marker. Not checked: metal density, and the inside of the
SRAM macros.

CI on ``a4951c5`` (``.ci/run`` in a fresh clone, empty home folder)
passed 10 of 10 steps in 953 s, the lock, design and bench checks of the
ECO's configuration on the patched copy among them.
