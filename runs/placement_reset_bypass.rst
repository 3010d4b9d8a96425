Placement: reset bypass built from gates
========================================

The first placement of the whole RTL missed setup on ``core_clk`` by
0.795 ns on a single path, while every register-to-register path had
+0.56 ns to spare. The AXI register unit was a stand-in with the final
ports in this run, because its RTL was not written yet.

The failing path ran from the ``core_rst_n`` pin through the test bypass of
``reset_sync`` to the functional reset of every core flop and to
``s_axis_tready``, against the 3.5 ns bound that the constraints set on the
reset inputs. Synthesis had built ``test_mode ? rst_in_n : reset_flop_n``
from gates in a form where case analysis on ``test_mode`` did not cut the
pin off, so the raw pin stayed a timed path into the whole domain. That is
also the structure that the sign-off's reset crossing check rejects.

The bypass is now one ``sg13g2_mux2_1`` instance in ``reset_sync``. Case
analysis stops at its select, and the raw pin reaches only the two
synchronizer flops.

=========================  ==================  ==================
figure (slow corner)       gate-built bypass   mux cell bypass
=========================  ==================  ==================
setup WNS, ``core_clk``    -0.795 ns           +0.459 ns
setup TNS                  -0.795 ns           0
hold WNS, fast / slow      +0.100 / +0.177 ns  +0.101 / +0.186 ns
cells after repair         69,730              66,366
utilization of L core      52.1%               51.0%
=========================  ==================  ==================

Timing is at placement with ideal clocks, 5% derates and 200 ps setup
uncertainty. The worst path after the change runs inside the detector
(``prep_step`` to a multiplier operand, 54 cells) at +0.459 ns. Not checked
in these runs: propagated clocks, routing, and shift mode beyond setup
+19.2 ns and hold +0.052 ns at the fast corner.
