Releases of ``saic_eq``
=======================

Each release is named by its commit. To build one, check out its commit
and run ``make signoff`` there (``git checkout COMMIT``, then ``make
signoff``).

Release 5.0
-----------

Release 5.0 is a 156 MHz speed grade of the block for the same chip slot
(specification, section Speed grades): one layout, signed off at 156 MHz
by the locked limits of that grade and at 143 MHz by the mission's limits.
Its function is that of 4.0 but for ``STATUS``, which counts a burst in
``banks_full`` from the core edge that takes its ``tlast`` (interface,
section Registers), where 4.0 shows it in no field for two core cycles.
Every port keeps its cycle. Ports, outline, pins and pin
order are those of 4.0, held by the sign-off command's ``frozen`` check
against the routed 4.0 layout, which ``make slot-reference`` builds from
``9a20b85``. The netlist is synthesized and laid out against the 156 MHz
constraints. Release 4.0 stays the 143 MHz release of the handset platform
that it was made for; 5.0 is the 156 MHz part.

The layout closed both grades without an RTL change for timing or an
added cycle. The one RTL change is the ``STATUS`` fix, and the 5.0 RTL is
frozen at ``680cd4c``; ``burst_cycles`` stays 15,746 against the budget
of 18,000. A later change to the RTL must name its reason, which is a
report, a review finding or a failing test.

Contents
~~~~~~~~

* ``signoff/saic_eq_156.limits.toml``, the locked limits of the 156 MHz
  grade, and ``signoff/saic_eq_156.toml`` beside ``signoff/saic_eq.toml``;
  both include ``signoff/saic_eq_common.toml``, which holds no limit, and
  each runs the testbench and the power workload at its own period
  (``design_156.json``, generated from ``design.json`` by
  ``flow/design_grade.py``, with its check and bad case in CI). Goals:
  ``power_mw`` at most 26.5 at 156 MHz and 24.0 at 143 MHz,
  ``synth_cells`` at most 46,000 at both.
* Functional constraints that take the core period from the grade, with
  ``axi_clk`` and the reset inputs' half-period bound derived from it and
  nothing else changed.
* Layout settings: high effort in every stage, spare slack given back as
  area in placement and setup repair (setup repairs without a utilization
  cap), and a spare pitch of 220 um (37 groups, 44 in 4.0); four layout
  threads. Eleven trial layouts chose them (record Timing at 156 MHz).
* ``make timing-classes``, which groups the failing endpoints of a layout
  by unit and by cause, with its bad case; ``make area-account``, the
  placed cell area by class against 4.0 with the hold buffers by stage and
  by the pin that they end at.
* Hand-off views with the functional constraints of both grades
  (``saic_eq_func_156.sdc``, ``saic_eq_func_143.sdc``); the rest is the one
  layout's.
* Review findings N1 to N5 from the review of the 5.0 plan, the
  specification's section Speed grades, and the records of the count at
  6.410 ns before and after.
* ``sample_in``'s ``finishing`` output in the ``banks_full`` count of
  ``STATUS``, the unit bench ``status_tb`` that reads ``STATUS`` at every
  ``axi_clk`` edge around a ``tlast`` and across the end of processing,
  with its bad case, and the record STATUS at the tlast.
* ``make signoff`` builds the slot reference beside the layout and signs
  off both grades and the density configuration side by side.

What was run
~~~~~~~~~~~~

The record run, ``make signoff SIGNOFF_FLAGS=--record`` on ``680cd4c``
from a clean checkout and an empty build folder, rebuilt synthesis,
layout, fill, GDS and views from the committed files, built the routed
4.0 layout from ``9a20b85`` for the ``frozen`` check, and ran every check
of the sign-off command on both configurations, the kit's density rules in
their own configuration and every own check with its bad case. It gave
``SIGNOFF PASS`` for ``saic_eq_156`` (30 checks, the record written) with
setup +0.099 ns, hold +0.096 ns and ``power_mw`` 23.02 mW against the goal
of 26.5, and ``SIGNOFF PASS`` for ``saic_eq`` (30 checks) with setup
+0.682 ns, hold +0.096 ns and 21.10 mW against the goal of 24.0 (record
STATUS at the tlast). All 34 steps of ``make signoff`` passed: the
density configuration stayed open on the seven rules of
``signoff/pending`` alone, as in 4.0, and every own check passed with its
bad case. The failing endpoints by class
(``runs/timing_classes_5p0_at_156.rst``) are none at either corner.

Release 5.0 is commit ``ceafb32``, which adds the record's figures to
``680cd4c``. The release run, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of ``ceafb32`` and an empty build folder, gave
``SIGNOFF PASS`` for ``saic_eq_156`` and ``saic_eq`` with the release bars
(31 checks each, record 18 of 18: every recorded figure equal to the
record run's), and all 34 steps of ``make signoff`` passed, the density configuration
open on the same seven rules. Its routed DEF equals the record run's byte
for byte, and it redrew the committed pictures byte for byte. It ran
with the steps of ``make signoff`` side by side (commit ``7528600``) and
took 97 minutes, against 210 for the record run with its steps one after the
other.

The layout of the record run on ``c5935d9`` (RTL of 4.0) was signed off
at both grades in the same way, with setup +0.110 ns at 156 MHz, and was
never released; it carries 4.0's ``STATUS`` gap (record Timing at 156
MHz).

Release 4.0
-----------

Release 4.0 folds release 3.1 into the RTL and rebuilds the block from
synthesis for the same chip slot, with the clock of every register group
gated in the cycles in which the group cannot load (specification, section
Clock gates). The goal is a power of at most 30.0 mW on the workload at the
typical corner, where 3.1 drew 38.20 mW. Its function at the ports is that
of 3.1, cycle for cycle, and every other target stays as it was. Ports,
outline, pins and pin order are those of 3.1, held by the sign-off
command's ``frozen`` check against the routed 3.1 layout, which ``make
slot-reference`` builds from ``de2e6b4``. Spares are placed afresh as in
3.0, fill and density follow 3.0, and the SRAMs stand where they stood. It
is the design of commit ``9a20b85``, signed off by ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of that commit.

The 4.0 RTL is frozen at ``611e9f4``, the last RTL change, which followed
the clock gating. A later change to the RTL must name its reason, which is
a report, a review finding or a failing test.

Contents
~~~~~~~~

* The fold of 3.1 (``54e9ef1``): the AXI4-Lite readies gated with the
  synchronized AXI reset in ``axil_regs``, and the 3.1 testbench with its
  run ``axil_port`` as the twelfth run. ``eco/`` and the 3.1
  configurations left ``main``, and 3.1 is built at its own commit.
* The 4.0 RTL with 62 new clock gates, 276 in all, in front of 7,969 of
  the 8,339 flops. Every gate hangs on the main tree, one gate deep, with
  ``scan_en`` as its test enable.
* The gate activity bench (``make gate-activity``), which holds every gate
  to its exact number of edges per burst on the workload, and its bad case
  (``make gate-activity-bad``), boundary stage 5 opened while the sequencer
  or back-substitution is busy, which passes 74,688 edges against 12,228
  while the testbench passes. Both run in CI and in ``make signoff``.
* The power summary (``make power-classes``), which sums the sign-off's
  power report by class and by unit, and its bad case (``make
  power-classes-bad``), two damaged copies of the report that must each
  fail on the damaged line.
* The clock report with every clock gate, its flops, its clock arrival and
  the setup and hold slack at its enable at the slow and fast corners. A
  gate without a timed enable stops the report.
* The synthesis estimate takes the flow's port buffer (``sg13g2_buf_2``)
  at the outputs in place of the smallest buffer, so the highest-effort
  build is kept (45,204 cells, where the estimate's port paths had kept a
  build of 47,869).
* Scan stitching that ends a chain on its last other flop when the chain's
  last flops are stages of one synchronizer.
* Review findings K1 and K2 from the review of 3.1 as signed off, and M1 to
  M5 from the review of the 4.0 plan.
* The specification's section Clock gates, and the specification,
  interface and integration notes for 4.0.
* ``signoff/saic_eq.toml`` with the goal ``power_mw`` at most 30.0, the
  clock and register power recorded beside it, and a ``frozen`` table of
  ports, pins, pin order and outline, with no layers list, against the
  routed 3.1 layout.

What was run
~~~~~~~~~~~~

The record run, ``make signoff SIGNOFF_FLAGS=--record`` on ``de88499``
from an empty build folder, rebuilds synthesis, layout, fill, GDS and views
from the committed files, builds the routed 3.1 layout from ``de2e6b4``,
runs every check of the sign-off command in both modes at the slow,
typical and fast corners, the kit's density rules in their own
configuration and every own check with its bad case. It gave ``SIGNOFF PASS`` for ``saic_eq`` (30 checks, the record written
anew, DRC with the deck's main and extra rules on the GDS with fill) with
``power_mw`` at 21.60 mW against the goal of 30.0, setup +0.157 ns and hold
+0.109 ns (record Sign-off of release 4.0).

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on ``9a20b85``
from a clean checkout, gave ``SIGNOFF PASS`` with the release bars (31
checks, the record check against the record run's figures among them; DRC
with the main rules, 590), and all 29 steps passed, the gate activity
bench's mutant cases among them. Every one of the 94 figures equals the
record run's but the RTL simulation's wall time, and the DEF and the
picture equal the record run's (record Sign-off of release 4.0). CI passed
13 of 13 steps on ``9a20b85`` in 1,076 s with an empty home folder.

What was not run
~~~~~~~~~~~~~~~~

The power figures come from the testbench's one workload at the typical
corner. Dynamic IR drop, glitch power, timing-annotated netlist simulation
and the return from test to function were not run, the SRAM macros are
black boxes to DRC and LVS, and the chip-level use of the views was not
tried beyond the abstract's own check. No metal-only change was tried on
the spare cells.

Release 3.1
-----------

Release 3.1 takes the routed 3.0 layout and gates the three AXI4-Lite
readies with the synchronized AXI reset, so that a request held across an
AXI reset is taken after it and answered (design review G1). The change is
a metal-only ECO on three spare cells: no cell is added, removed, resized
or moved, and the new wiring runs on Metal1 to Metal3. It is the design of
commit ``de2e6b4``, signed off by ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of that commit. Its first landing
(``1c1718e``) was not signed off, since the sign-off command's ``equiv``
left 12 registers of the boundary multiplier undecided against the plain
synthesis of the 3.1 copy; the 3.1 copy is now synthesized with its
operators built as the 3.0 synthesis built them, and ``equiv`` proves
every register (design review I1 to I3, J1 to J4).

Contents
~~~~~~~~

* ``eco/rtl.patch``, the readies ANDed with the synchronized AXI reset, and
  ``eco/tb.patch``, which adds the runs ``axil_reset_hold`` and
  ``irq_clear`` (``axil_port`` in the bench list); ``rtl/``, ``tb/`` and
  the flow are those of 3.0.
* The ECO on the routed 3.0 database (``eco/eco.tcl``, ``eco/route.tcl``,
  ``eco/splice_def.py``, ``eco/final.tcl``) and its configuration
  ``signoff/saic_eq_eco.toml`` with a ``frozen`` table against the routed
  3.0 layout, and ``signoff/saic_eq_eco_density.toml``.
* The floorplan check's spare rule with the ECO script's list, and bad
  cases of the constraint check and the scan chain tracer.
* Review findings G1 to G5 and H1 to H4; the specification, interface and
  integration notes with the edges of an AXI reset and G2 to G5 corrected.
* The synthesis of the 3.1 copy by the record of the 3.0 run's choices
  (``make eco-synth``); a goal that holds the ``frozen`` figure
  ``nets_rerouted`` at 12; bad cases of the own proof's layout step in
  reset (``eco-equiv-3p0-bad``, ``eco-equiv-reset-bad``, and
  ``equiv-reset-bad`` in CI); review findings I1 to I3 and J1 to J4.

What was run
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on ``7ce7efd``, from a clean
checkout and an empty build folder, rebuilt the 3.0 layout from the
committed files, synthesized the 3.1 copy by the record of the 3.0 run's
choices, ran the ECO and every check of the sign-off command on the ECO
configuration in both modes at the slow, typical and fast corners
(``SIGNOFF PASS``: 30 checks, DRC with the deck's main and extra rules on
the GDS with fill), ran the kit's density rules on the 3.1 GDS (open on
the rules of ``signoff/pending`` alone) and every own check with its bad
case: 30 of 30 steps passed (record ECO of release 3.1, in ``runs/``).

``make signoff SIGNOFF_FLAGS=--release`` on ``de2e6b4`` from a clean
checkout gave ``SIGNOFF PASS`` with the release bars (31 checks, the
record check against the record run's figures among them; DRC with the
main rules, 590), and 30 of 30 steps passed; every figure equals the
record run's but the RTL simulation's wall time (record Sign-off: release
3.1). CI passed 11 of 11 steps on ``de2e6b4`` in 1,038 s with an empty
home folder.

The first landing of 3.1, ``1c1718e``, had been recorded with ``SIGNOFF
OPEN``: 29 checks passed and ``equiv`` open on a ``tool:`` row for 12
undecided registers.

Release 3.0
-----------

Release 3.0 folds the 2.1 ECO into the RTL and testbench and rebuilds the
block from synthesis into the same chip slot, with spare cells, metal fill
of its own and every SRAM clock pin on the tree within 0.3 ns of the
registers' mean. Its function is that of 2.1, its ports, outline, pins,
layers and pin order are those of 2.1, and no target was relaxed. It is
the design of commit ``bd25c70``, built and signed off from a clean
checkout by ``make signoff SIGNOFF_FLAGS=--release``, which gave
``SIGNOFF PASS`` with the sign-off command's release bars for the main
configuration and passed every own check (record Sign-off of release
3.0, in ``runs/``). The density configuration beside it stays open on the
rules of ``signoff/pending`` alone.

Contents
~~~~~~~~

* RTL and testbench with the 2.1 patches applied exactly, frozen at
  ``9b68441``; the testbench is the locked 2.1 testbench with its run
  ``drops``.
* 43 spare groups made after scan stitching, fixed, inputs tied through
  tie cells (``flow/spares.tcl``), and the floorplan check's ``spares``
  rule with its bad cases.
* A fill stage with the project's own fill rules on Metal1 to TopMetal1
  (``flow/fill.tcl``, ``flow/fill_rules.json``), the L on prBoundary in
  the GDS, and the own density check over the L (``make density``).
* The clock tree stage without port budgets while the trees are built,
  and the clock report with every SRAM clock pin against the register
  mean (``make clock-report``, ``make clock-report-macro-bad``).
* ``signoff/saic_eq.toml`` with a ``frozen`` table against the routed 2.1
  layout, built from ``a4951c5`` by ``make slot-reference``, and
  ``signoff/saic_eq_density.toml`` with the kit's density rules, open on
  the rules of ``signoff/pending``.
* Review findings F1 to F4, the specification, interface, units and
  integration notes for 3.0, and the hand-off views of the 3.0 layout.

What was run
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on ``e422c91`` rebuilt synthesis,
layout, fill, GDS and views from the committed files and from an empty
build folder, built the routed 2.1 layout from ``a4951c5``, ran every check
of the sign-off command in both modes at the slow, typical and fast
corners (``SIGNOFF PASS``, 30 checks, DRC with the deck's main and extra
rules on the GDS with fill), ran the kit's density rules in their own
configuration (open on the rules of ``signoff/pending`` alone) and the
own checks, each with a bad case. Three own checks failed on their own
scripts and passed on the same layout after the fixes, and the density
check was added after that commit (record Sign-off of release 3.0).

The release run on ``bd25c70`` rebuilt the same from a clean checkout
with the release bars, under which nothing may be open, and compared the
main figures with ``runs/signoff.csv``: ``SIGNOFF PASS``, 31 checks. Its
DRC ran the kit's main rules, as the command does at a release of this
size; the record run had run the extra rules too on the same layout, with
no marker. The density configuration, the views and the 18 own checks
followed, each own check with its bad case, and all passed.

What was not run
~~~~~~~~~~~~~~~~

The sign-off extraction leaves the fill out, so no timing figure includes
it; a bound with every fill shape tied to ``VSS`` was run outside the
sign-off (record Metal fill and density). The kit's density windows that
straddle the notch and its global TopMetal2 rule stay open on the block
alone. Dynamic IR drop, glitch power, timing-annotated netlist simulation
and the return from test to function were not run, the SRAM macros are
black boxes to DRC and LVS, and the chip-level use of the views was not
tried beyond the abstract's own check. No metal-only change was tried on
the spare cells.

Release 2.1
-----------

Release 2.1 fixes how the drop and done events reach the register side as
a functional ECO on the routed 2.0 database: ``COUNT`` counts every
dropped burst once at any rate, and a core reset of any length adds no
event and loses none taken before it (specification, section Events
between the clocks; review findings E1 to E4). Ports, registers, pins,
outline, placement and clock tree are those of 2.0, and no target was
relaxed. It is the design of commit ``a4951c5``, built and
signed off from a clean checkout by ``make signoff
SIGNOFF_FLAGS=--release``, which gave ``SIGNOFF PASS`` with the sign-off
command's release bars and passed every own check (record Sign-off:
release 2.1, in ``runs/``).

Contents
~~~~~~~~

* ``eco/rtl.patch`` on the 2.0 RTL: the drop count modulo 4 in
  ``sample_in``, its samples and the drop steps in ``axil_regs``, the
  delayed core reset and the event mask at the top, a hold cycle of the
  count and the done toggle in the first reset cycle, and the 2.0 drop
  pacing removed. ``rtl/`` stays as 2.0.
* ``eco/tb.patch``: the testbench run ``drops``, added to the locked
  testbench without changing any other run or check.
* ``eco/patch.tcl`` and ``eco/eco.tcl``: the netlist patch and the ECO
  stage on the routed 2.0 database, 29 cells added, none moved.
* ``signoff/saic_eq_eco.toml``: the ECO's sign-off configuration, with its
  goals and the ``frozen`` table against the 2.0 layout.
* The back-substitution unit bench with exact rounding ties, which catches
  the one mutant new to the 2.1 draw.
* Hand-off views of the ECO'd layout (``make eco-views``), and the
  specification, interface and integration notes for 2.1.

What was run
~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on ``d12e92d`` rebuilt the 2.0
database from the committed files, applied the ECO, ran every check of
the sign-off command on the ECO's configuration in both modes at the
slow, typical and fast corners, recorded the main figures in
``runs/signoff.csv`` and ran the own checks on the ECO'd layout (record
ECO of release 2.1). The testbench run ``drops`` was run on the 2.0 RTL
first and failed there. The release run rebuilt the same from a clean
checkout with the release bars, compared the main figures with
``runs/signoff.csv`` and ran the own checks, each with a bad case that
must fail. Its DRC used the kit's main rules; the record run, whose layout
is the same, ran all 862 rules of the deck and found no marker.

What was not run
~~~~~~~~~~~~~~~~

As for 2.0. The project makes no test patterns; the scan shift
simulation checks the 2.1 chains, whose lengths differ from 2.0's, so a
pattern set made for 2.0 would not fit 2.1.

Release 2.0
-----------

Release 2.0 rebuilds the Viterbi detector near its planned size and fixes
a smaller outline, with the block's ports and results bit-exact with
release 1.0 and no target relaxed (specification, sections Viterbi
detector and Floorplan). It is the design of commit ``76c5ae0``, built and signed off from a clean checkout by ``make signoff
SIGNOFF_FLAGS=--release``, which gave ``SIGNOFF PASS`` with the sign-off
command's release bars and passed every own check (record Sign-off:
release 2.0, in ``runs/``).

Contents
~~~~~~~~

* RTL frozen at ``3cec848``: the detector with one butterfly a cycle, a
  two-cycle add-compare-select loop on 26-bit modular metrics and its
  registers behind 30 clock gates; data registers without a reset in the
  sample input, correlator, control and soft output, behind 6 more gates.
* The outline fixed at that freeze: 1,972 x 1,479 um, notch 690.2 x
  665.55 um, held by goals in ``signoff/saic_eq.toml``.
* Synthesis at the highest effort, with fan-out trees built as the layout
  keeps them (``tools/README.rst``).
* The detector's unit bench rewritten for its schedule; the testbench,
  its SRAM models and the model's vectors as locked for this release.
* Hand-off views as in 1.0, built by ``make views`` (integration notes,
  section Views), and the integration notes for the 2.0 outline, notch,
  pins, grid and power.

What was run
~~~~~~~~~~~~

The release run rebuilt synthesis, layout, GDS and views from the
committed files, ran every check of the sign-off command in both modes at
the slow, typical and fast corners with its release bars, compared the
main figures with ``runs/signoff.csv``, and ran the own checks, each with
a bad case that must fail. Its DRC used the kit's main rules. The closure
run on ``4221619``, whose layout is the same, ran the extra rules as well
and found no marker (records Sign-off: closure run of release 2.0, and
Release 2.0 against release 1.0).

What was not run
~~~~~~~~~~~~~~~~

As for 1.0: metal density, dynamic IR drop, glitch power, timing-annotated
netlist simulation and the return from test to function were not run,
the SRAM macros are black boxes to DRC and LVS, and the chip-level use of
the views was not tried beyond the abstract's own check. The detector's
compare was not driven to its bound of 2^24 + 3 x 13.5 x 2^18; the unit
bench reaches 60% of 2^25.

Release 1.0
-----------

Release 1.0 is the first hand-off of the SAIC burst equalizer to chip
integration. It is the design of commit ``8bf37fe``, built and signed off
from a clean checkout by ``make signoff SIGNOFF_FLAGS=--release``, which
gave ``SIGNOFF PASS`` with the sign-off command's release bars and passed
every own check (record Sign-off: release 1.0, in ``runs/``).

Contents
~~~~~~~~

* RTL of the block (``rtl/``), frozen at ``10208e9`` and changed after
  that only for the clock gates behind the ``clock_gate`` wrapper
  (``169ac35``, ``164b382``).
* The reference model and its cases (``model/``, ``tests/cases/``), the
  self-checking testbench with its SRAM models (``tb/``) and the unit
  benches (``tb/unit/``).
* Constraints of both modes (``constraints/``), the layout flow
  (``flow/``) and the sign-off configuration (``signoff/``).
* Hand-off views, built by ``make views`` into ``build/views/`` (README,
  section Hand-off views, and integration notes, section Views): GDS, LEF
  abstract with the L outline, timing models at the slow and fast corners,
  the routed netlist, SPEF at both corners, the SDC of both modes and the
  model's vectors. Views are built, never committed.
* Specification, interface, integration notes, design review and run
  records (``doc/``, ``runs/``).

What was run
~~~~~~~~~~~~

The release run rebuilt synthesis, layout, GDS and views from the
committed files and ran every check of the sign-off command in both modes
at the slow, typical and fast corners. With its release bars, the DRC run
uses the kit's main rules and leaves the extra rules out, as the command
does for a block of over 10,000 cells; the closure run on ``7cfbfb8``,
whose layout is the same, ran them and found no marker. The record check
compared the run's main figures with ``runs/signoff.csv``. The own checks
covered the SRAM models, scan shift through the routed netlist, the
four-state reset, the floorplan and scan targets, the clock trees and
gates, the grid's current density and the LEF abstract, each with a bad
case that must fail. CI (``make ci`` through ``.ci/run``, from a fresh
clone with an empty home folder) passed 9 of 9 steps on ``8bf37fe``.

What was not run
~~~~~~~~~~~~~~~~

Metal density, dynamic IR drop, glitch power, timing-annotated netlist
simulation and any simulation of the return from test to function were
not run. The SRAM macros are black boxes to DRC and LVS, and their timing
and power rest on the kit's views. The chip-level use of the views, such
as placing the abstract or timing the block in the chip, was not tried
beyond the abstract's own check.
