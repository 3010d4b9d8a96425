Outline frozen at RTL freeze
============================

The provisional outline (2,124 x 1,593 um) had been sized from the
synthesized netlist, with an allowance for scan flops and 10% for repair.
Placement and repair on it gave 51.0% utilization over the L core, so the
allowance was about 4% of the cell area too generous.

At RTL freeze the outline was solved again from the cell area as placed and
repaired on the provisional outline (``make outline-freeze``, which reads
``build/flow/results/7_repair.def``):

.. code-block:: text

   outline 2084 x 1563 um, L core 2671729 um2, utilization 53.0%
   # cells 1089934 um2, macros 326059 um2, target utilization 0.53

The layout was then rebuilt on the frozen outline from the floorplan on.
Macros, pins and the grid follow the outline by query, so no script
changed. The figures below are from the flow's own reports (ideal clocks at
placement, the router's extraction after routing).

===========================  ===================  ===================
figure                       provisional outline  frozen outline
===========================  ===================  ===================
W x H                        2,124 x 1,593 um     2,084 x 1,563 um
L core                       2,776,686 um2        2,671,729 um2
utilization after repair     51.0%                53.1%
setup WNS after repair       +0.468 ns            +0.526 ns
hold WNS after repair, fast  +0.100 ns            +0.100 ns
cells after repair           66,818               67,020
cells after ECO              68,528               68,284
setup WNS, sign-off          +0.315 ns            +0.463 ns
global-route congestion      0 edges              0 edges
===========================  ===================  ===================

The smaller core cost no timing: the critical paths lie inside the detector
and the QR engine, whose cells sit no further apart. The rebuild from the
floorplan to GDS took 68 s on eight threads.
