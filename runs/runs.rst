Layout runs
===========

Every run is made by the make targets from committed files. Timing is at
the slow corner (1.08 V, 125 C) for setup and the fast corner for hold,
with 5% derates and 200 ps setup uncertainty. Placement figures use ideal
clocks; routed figures are the sign-off command's, with extracted
parasitics.

========================================  ==========  =========  ========  ==============  ========  =====  ==========  ======
run                                       stage       WNS (ns)   TNS (ns)  hold f/s (ns)   overflow  DRC    area (um2)  cells
========================================  ==========  =========  ========  ==============  ========  =====  ==========  ======
reset bypass of gates (stand-in AXI)      placement   -0.795     -0.795    +0.100/+0.177   n/a       n/a    n/a         69,730
reset bypass as mux cell (stand-in AXI)   placement   +0.459     0         +0.101/+0.186   n/a       n/a    n/a         66,366
commit 0216b31                            placement   +0.468     0         +0.100/+0.170   n/a       n/a    1,089,934   66,818
commit 0216b31                            CTS         +0.441     0         +0.100/+0.168   n/a       n/a    1,111,472   68,121
commit 0216b31                            route, ECO  +0.315     0         +0.107/+0.346   0         0      1,111,931   68,528
========================================  ==========  =========  ========  ==============  ========  =====  ==========  ======

The reset bypass run has its own record, Placement: reset bypass built
from gates.
