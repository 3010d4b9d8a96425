Sign-off of release 4.0
=======================

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``de88499`` in a
fresh clone with an empty build folder, from 04:54 UTC, with eight
sign-off jobs. It synthesized the 4.0 RTL, laid it out to GDS, built the
routed 3.1 layout from ``de2e6b4`` as the start of the ``frozen`` check and
signed off on ``signoff/saic_eq.toml``:

::

   PASS  lock  design  size  structure  placement  grid  antenna  crossings
   PASS  equiv  bench  parasitics  electrical  corners  slack  exceptions
   PASS  constrained  sdc  clocks  frozen  coverage  power  macros  rtl
   PASS  routing  lvs  gatesim  ir  mutants  drc  goals
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS saic_eq: 30 passed; not applicable: rebuilt, levels, faults, record

The final DEF equals byte for byte that of the layout built in the working
tree from the same files before the run (SHA-256 ``ef4e6a9bfac4fc19...``),
on which the records Power recovery of release 4.0 and Worst setup paths of
release 4.0 were read.

========================================  ===============  ===============
figure                                    3.1 (release)    4.0 (record)
========================================  ===============  ===============
power, workload, typical corner           38.20 mW         21.60 mW
clock network / registers / logic         9.77 / 22.27 /   6.06 / 9.88 /
power (sign-off's split)                  6.07 mW          5.58 mW
setup, slow corner, function              +0.343 ns        +0.157 ns
hold, fast corner, both modes             +0.100 ns        +0.109 ns
setup, slow corner, shift                 +21.9 ns         +19.3 ns
clock skew (sign-off)                     0.131 ns         0.154 ns
port skew (sign-off)                      0.071 ns         0.079 ns
static IR drop, VDD                       0.128%           0.184%
burst cycles, workload                    15,746           15,746
synthesized cells (sign-off's count)      45,545           45,197
placed cells                              55,290           55,325
cell area, routed                         975,596 um2      983,122 um2
utilization over the L core, routed       54.5%            54.8%
flops behind a clock gate                 5,413 of 8,326   7,969 of 8,339
clock gates                               214              276
coverage, lines / branches                98.55% / 98.43%  98.6% / 97.8%
mutants, all / control                    27 of 30, 17/20  27 of 30, 16/20
========================================  ===============  ===============

The 3.1 column is the release run on ``de2e6b4`` (record Sign-off: release
3.1), whose power split is from its integration notes. The 4.0 setup slack
is 0.19 ns below 3.1's; its worst paths and their causes are in the record
Worst setup paths of release 4.0. The mutant draw is a new one, since the
RTL changed: of the control draw's survivors, 94 and 110 set the
correlation store's read flag on writes or hold it at 1, and 26 of the
full draw holds the correlator's squaring valid at 1. Each changes power
alone, and the gate activity bench catches all three (``make
gate-activity-mutants``, in CI). Survivors 93 (the detector's trace start)
and 99 (the correlator's ``len_held``) are of the kind that earlier draws
left too.

Own checks
----------

All 28 steps of the record run passed, in 70 minutes: the sign-off run,
the density configuration, the views and every own check with its bad
case. The density configuration on the 4.0 GDS stayed open on the seven
rows of ``signoff/pending`` alone (AFil.g2, M1Fil.h to M5Fil.h at the
windows that straddle the notch, and TM2.c), as for 3.0 and 3.1. Lines
from the own checks:

::

   SCAN SHIFT PASS: 8 chains, 512 bits each
   RESET X PASS: control outputs known for 800 core cycles after reset
   check utilization      PASS  54.8% = (983122 + 326059 um2) / 2388605 um2 of L core
   check spares           PASS  44 groups, 792 cells of 12055 um2, every register within 192 um
   gates    enable slack, worst of both corners: setup +0.519 ns, hold +0.207 ns
   current density PASS  (worst 0.124 of the limit, VDD Metal1 cell pins; 3.1: 0.177)
   check density/Activ PASS  global 35.97% (35-55%), windows min 33.42% max 38.03%
   check_lef.py: 0 of 5 checks failed on build/views/saic_eq.lef
   reset_bad: differences at u_axil_regs.write_ready$_SDFF_PP0_:data
   276 gates, 276 as expected, 0 differ, 6 bursts
   total                                      156,183    21.60

The clock report lists all 276 gates: their clock pins arrive between
0.952 and 1.407 ns at the slow corner (0.403 to 0.605 ns fast), against a
register mean of 1.695 ns (0.723 ns), and every SRAM clock pin lies within
0.104 ns of that mean at the slow corner and 0.042 ns at the fast one.
The tree's skew is 0.154 ns at the slow corner and the gap between the two
trees' means is -0.038 ns (slow) and -0.012 ns (fast).

Not run by the record run: ``make gate-activity-mutants``, which landed
after its commit (it runs in CI and in the release run). The sign-off's
power and the gate activity bench use the testbench's one workload.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on commit ``9a20b85`` in a
fresh clone with an empty build folder, from 05:47 UTC, with eight
sign-off jobs, and compared the figures with ``runs/signoff.csv`` from the
record run:

::

   PASS  record       18 of 18 items passed
   SIGNOFF PASS saic_eq: 31 passed; not applicable: rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

All 29 steps passed in 50 minutes, ``gate-activity-mutants`` among them. Of the 94
figures in the sign-off's report, every one equals the record run's but
the wall time of the RTL simulation, and the final DEF (SHA-256
``ef4e6a9bfac4fc19...``) and the picture equal the record run's. DRC ran
the kit's main rules only (590 rules), as the command does at a release of
this size; the record run had run the deck's 862 rules on the same GDS,
with no marker. Not checked by the main configuration: the kit's density
rules (in the density configuration, open as above, with the own check
``make density`` standing in), and the inside of the SRAM macros.

CI on ``9a20b85`` (``.ci/run`` in a fresh clone, empty home folder) passed
13 of 13 steps in 1,076 s, beside this run.
