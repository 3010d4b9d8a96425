Sign-off: release 1.0
=====================

``make signoff SIGNOFF_FLAGS=--release`` ran on commit ``8bf37fe`` in a
fresh clone with an empty build folder, started at 22:05 UTC, with eight
sign-off jobs. The sign-off command ran with its release bars, under which
nothing may be open, and compared the run's figures with
``runs/signoff.csv`` from the closure run on ``7cfbfb8``.

::

   PASS  lock  design  size  structure  placement  bench  grid  antenna
   PASS  crossings  equiv  coverage  parasitics  electrical  corners  slack
   PASS  constrained  clocks  exceptions  sdc  power  macros  lvs  routing
   PASS  gatesim  ir  drc  rtl  mutants  goals  record
   N/A   rebuilt, frozen, levels, faults
   PASS  record       16 of 16 items passed
   SIGNOFF PASS saic_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The own checks then passed, 17 of 17, as in the closure run. Every figure
equals the closure run's (setup +0.425 ns, hold +0.092 ns, clock skew
0.150 ns, IR 0.102%, 56.18 mW, 67,843 placed cells, mutants 26 of 30 and
18 of 20, coverage 98.9% and 98.3%), and the rebuilt pictures and power
sources equal the committed ones, so the layout is the same one.

DRC ran the kit's main rules only (590 rules), as the command does at a
release of this size; the closure run had run the extra rules on the same
layout, with no marker. Not checked: metal density, and the inside of the
SRAM macros. CI on ``8bf37fe`` (``.ci/run`` in a fresh clone, empty home
folder) passed 9 of 9 steps in 563 s.
