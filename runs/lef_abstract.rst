LEF abstract of the L
=====================

The receive ADC sits in the block's north-east notch, so the chip must see
the block as an L. The abstract that ``make views`` wrote from the layout of
``make signoff`` on ``c3ea5a8`` was read against five points, and the
abstract written by the new flow (``b4d7bf1``) from the same database:

============================  =================================  ===============================
point                         before                             after
============================  =================================  ===============================
L outline on OVERLAP          none, only SIZE 2084 BY 1563       polygon of the L on OVERLAP
shapes inside the notch       whole-box obstructions on all      none of 554 shapes
                              11 layers reach into it
TopMetal2                     one whole-box obstruction          nothing
pin edges                     159 south, 41 west                 159 south, 41 west
pins against the routed DEF   all 202 equal                      all 202 equal
============================  =================================  ===============================

The router's abstract writer covers the whole bounding box of every layer
in use, also in its default mode, so a short script
(``flow/abstract_outline.py``) now cuts its obstructions to the L, leaves
one track clear around each pin, drops TopVia2 and TopMetal2, and writes
the L on OVERLAP. On a small test block the router's pin access found 359
access points with either abstract.

``make check-lef`` (``flow/check_lef.py``) reads the built abstract and the
routed DEF and checks the five points. On the old abstract it failed three
(outline, notch, TopMetal2); on the new one all five pass, also on the
layouts of the closure run (``7cfbfb8``) and of release 1.0. ``make
check-lef-bad`` runs it on nine bad abstracts under
``tests/cases/check_lef_bad/`` (drawn since release 2.0 by
``tests/cases/bad_layouts.py`` for the outline in use), each naming the
check that must fail, and each failed it. Not tried: placing the abstract
in a chip-level floorplan.
