Sign-off: release 2.0
=====================

``make signoff SIGNOFF_FLAGS=--release`` ran on commit ``76c5ae0`` in a
fresh clone with an empty build folder, from 00:51 to 01:11 UTC, with
eight sign-off jobs. The sign-off command ran with its release bars,
under which nothing may be open, and compared the run's figures with
``runs/signoff.csv`` from the closure run on ``4221619``.

::

   PASS  lock  design  size  placement  structure  antenna  grid  bench
   PASS  equiv  crossings  parasitics  electrical  corners  slack  coverage
   PASS  constrained  exceptions  clocks  sdc  routing  macros  rtl  gatesim
   PASS  power  drc  mutants  lvs  ir  goals  record
   N/A   frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed
   SIGNOFF PASS saic_eq: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The own checks then passed, 17 of 17, as in the closure run. Of the 88
figures in the sign-off's report, every one equals the closure run's but
the wall time of the RTL simulation (setup +0.251 ns, hold +0.109 ns,
clock skew 0.179 ns, IR 0.078%, 38.84 mW, 45,721 synthesized and 55,349
placed cells, mutants 27 of 30 and 17 of 20, coverage 98.6% and 98.3%,
15,746 burst cycles), and the rebuilt pictures and power sources equal
the committed ones, so the layout is the same one.

DRC ran the kit's main rules only (590 rules), as the command does at a
release of this size; the closure run had run the extra rules (862 rules
in all) on the same layout, with no marker. Not checked: metal density,
and the inside of the SRAM macros.

CI on ``aba0d2c``, the commit that records this run (``.ci/run`` in a
fresh clone, empty home folder), passed 9 of 9 steps in 836 s, against
about 560 s for 1.0: the two syntheses of the flow and of the equivalence
hints now take about four minutes each. An earlier CI run on ``74792f8``
had failed the model step, because the cases' README had been edited by
hand instead of through its generator (fixed in ``ceb0f1c``).
