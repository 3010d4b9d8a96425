Sign-off: closure run
=====================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit ``7cfbfb8`` from an
empty synthesis and layout folder, with eight sign-off jobs, from 21:21 to
21:58 UTC. It carries every change made for closure after ``c3ea5a8``: the
locked outline, the clock gates of the RTL (record Clock gates behind the
wrapper), ``scan_en`` timed in shift, decap (record Decap before detailed
routing) and the testbench's SRAM models, which check the memory-enable
rule and caught the mutant that had kept the block open. The sign-off
command wrote ``runs/signoff.csv``.

Verdict
-------

::

   PASS  lock  design  size  structure  bench  placement  antenna  crossings
   PASS  grid  equiv  coverage  parasitics  electrical  corners  slack  power
   PASS  lvs  macros  rtl  routing  gatesim  exceptions  constrained  clocks
   PASS  sdc  ir  mutants  drc  goals
   N/A   frozen, rebuilt, levels, faults, record (written, not compared)
   SIGNOFF PASS saic_eq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
           pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (4 others proved equivalent)

The own checks of ``make signoff`` then passed, 17 of 17: views,
``sram-models`` and its bad case, ``scan-sim`` (8 chains, 512 bits each,
no mismatch) and its bad case, ``reset-x-sim`` (control outputs known for
800 cycles) with its bad case and RTL run, ``check-placed``,
``check-final`` (53.9% of the L core), ``clock-report`` and its bad case,
``current-density`` (worst 0.182 of the limit, on a Metal1 cell pin) and
its bad case, ``check-lef`` and ``check-lef-bad``.

Figures
-------

==========================================  ================================
figure                                      value
==========================================  ================================
setup, slow corner, func / shift            +0.425 ns / +18.917 ns
hold, fast corner, func / shift             +0.092 ns / +0.092 ns
``scan_en`` in shift, setup slow / hold     +18.917 ns / +0.160 ns fast
clock skew, port skew                       0.150 ns, 0.076 ns
gating setup slow / hold fast               +1.65 ns / +0.31 ns
static IR drop                              0.102% (1.23 mV)
workload power, typical corner              56.18 mW
cells, synthesized / placed and routed      59,294 / 67,843
DRC (extra rules) / LVS                     0 markers / pass
router violations                           0
mutants, all / control                      26 of 30 / 18 of 20
coverage, lines / branches                  98.9% / 98.3%
==========================================  ================================

The worst shift setup is now a ``scan_en`` path, to
``u_viterbi.mu[0][20]`` at 18.9 ns of slack, since ``scan_en`` arrives
10 ns into the 40 ns tester cycle and drives about 8,700 pins through its
buffer tree. Its worst hold in the sign-off's report is +0.160 ns at the
fast corner, at ``u_core_reset.reset_flop_n``.

Survivors
---------

The bars are met. Each survivor was traced, and none shows at a port or a
macro pin:

* 5: the correlator's ``busy`` cleared every cycle. It guards only a
  second start while the correlator runs, which the control never issues.
* 12: the filter's phase set to 1 when it equals ``T - 1``. At ``T = 2``
  that is the value it already holds.
* 15: the drop toggle inverted. The register side's copy follows the
  toggle in every reset, and an event is their difference, so the same
  events follow after any reset.
* 26: the detector's row shift copied in every idle cycle. It is read only
  outside idle, and a new copy is taken at every start.
* 92 (control): the row builder's symbol elements loaded in every cycle.
  Their inputs hold through every QR pass.
* 110 (control): a cleared delay stage of the correlator held at 0, which
  is the value it is given.

Not checked: metal density (the command leaves it out and the block has
no fill of its own), glitch power (the activity comes from a run without
cell delays), the inside of the SRAM macros (black boxes), and 287 of
27,453 compare points of the rtl check, which rest on 20,000 random cycles
rather than a proof.
