Failing endpoints at 6.410 ns
========================================

Written by flow/timing_classes.py from build/flow/reports/timing_classes. Cause rules, first that holds: port budget,
gate enable, skew (launch later than capture by the missing slack), select fanout (a net of
16 loads or more), wire (600 um or more cell to cell), logic depth.

Setup at the slow corner: 0 failing endpoints, worst +0.000 ns, total +0.000 ns
-------------------------------------------------------------------------------

Hold at the slow corner: 0 failing endpoints, worst +0.000 ns, total +0.000 ns
------------------------------------------------------------------------------

Hold at the fast corner: 0 failing endpoints, worst +0.000 ns, total +0.000 ns
------------------------------------------------------------------------------

