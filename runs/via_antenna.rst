Via arrays and antenna repair
=============================

We checked two things on the layout of ``make signoff`` on commit
``c3ea5a8``: whether the grid's via arrays have the cuts that the kit's DC
current limits ask for, and how the router cured antenna violations. The
layout, logs and sign-off reports of that run were copied to
``build/docs/`` and read there. The derivations stand in the specification,
sections Power grid and Routing.

Via arrays
----------

The arrays were counted from the routed DEF with::

    python3 flow/via_arrays.py --def build/docs/flow/final.def \
        --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.. code-block:: text

   net  crossing              cut layer    array  cuts  arrays  limit mA/cut  array mA
   VDD  Metal5 to Metal4      Via4         4 x 6    24    1308           0.4       9.6
   VDD  TopMetal1 to Metal1   Via1        1 x 10    10    3933           0.4       4.0
   VDD  TopMetal1 to Metal1   TopVia1      1 x 4     4    3933           1.4       5.6
   VDD  TopMetal1 to Metal5   TopVia1      1 x 4     4     402           1.4       5.6
   VSS  TopMetal1 to Metal1   Via1        1 x 10    10    4110           0.4       4.0

Via2 to Via4 of the stacks match Via1. The totals per cut layer agree with
the grid check's own count of the same DEF (``current_density.rpt``: 3,933
``VDD`` Via1 arrays, 4,335 TopVia1 arrays). With the design case of one
feed point's whole share through one array (0.224 mA at 1.32 V), each array
needs one cut for the current and a second one for redundancy. The grid
draws 10, 4 and 24. The grid check of the same run found the worst stack at
a small fraction of the limits:

.. code-block:: text

   VDD  Via1       via arrays      3933    0.005185  mA/cut    0.4   0.013  (899.48, 1149.12)
   VDD  TopVia1    via arrays      4335     0.01296  mA/cut    1.4   0.009  (899.48, 1149.12)

The README lists as a weakness that the cut limits might be meant per
square micron of cut. The kit's process specification (section Maximum
Current Densities) gives them in mA per via, which is how the grid check
reads them, so the figures above stand. No change to the grid followed.

Antenna repair
--------------

The antenna repair after global routing found no violation that a jump
could not cure and added nothing. The detailed router found 104 nets over
the rule at the end of routing and bridged them with 107 jumps to an upper
layer. A second pass found one more net and bridged it with one jump, and
the third pass found none. The ECO routed 785 nets again with no new
violation. The router's checks after routing and after the ECO, and the
sign-off's antenna check, found none:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
           pass nets: 0 nets break an antenna rule

To see whether the flow should ask for jumps more firmly, the routing
stages were run again from the saved databases of the same run, on two
threads, in ``build/docs/trial_*``:

==========================================  ==============  =============  ============
run                                         violations      cure           cells added
==========================================  ==============  =============  ============
flow as is, detailed routing                104 + 1 nets    108 jumps      0
detailed routing, jumps alone               104 + 1 nets    108 jumps      0
global-route repair restricted to diodes    171             171 diodes     171
==========================================  ==============  =============  ============

Both detailed routings gave the same wires (3,582,185 um, 545,985 vias),
so the flow already cures by jumps, and an explicit request changes
nothing on this layout. A repair restricted to diodes would have put 171
diodes into a 54% full core, where the jumps needed no cell.

Not checked
-----------

The router's log gives counts only, so the nets and layers of the jumps
were not listed. The sign-off's antenna check reports pass or fail, not
the margin left under each ratio. The current check covers average DC
current from the workload, not peaks, and the kit gives no current limits
at 125 C. The TopVia2 arrays at the feed points belong to the chip.
