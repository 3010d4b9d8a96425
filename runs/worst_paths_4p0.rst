Worst setup paths of release 4.0
================================

``make worst-paths`` writes the five worst setup paths of the final layout
at the slow corner, with the sign-off run's slow extraction and derates and
every cell of each data path with its place, and two named paths: the QR
boundary's path that bound 2.0 and 2.1, and 3.0's second path, the sample
buffers' bank select into the row builder. The figures below come from the
layout of commit ``de88499`` with the extraction of a ``parasitics`` run of
the sign-off command on its own ``--out``; the record run rebuilt the same
layout (record Sign-off of release 4.0).

Paths
-----

=============================================  ==========  ==========  ==========
path (slow corner, function)                   3.0         4.0         length 4.0
=============================================  ==========  ==========  ==========
back-substitution ``rd_row[0]`` to register    not among   +0.154 ns   1,299 um
file ``rd_data[39]``                           the worst
boundary ``valid[10]`` to ``m3_product[30]``   +0.515 ns   +0.201 ns   486 um
                                               (``[25]``)
back-substitution ``rd_col[2]`` to register    not among   +0.208 ns   1,467 um
file ``rd_data[37]``                           the worst
detector ``prep_step[0]`` to                   +0.343 ns   not among   n/a
``operand_b1[13]``                                         the worst
control ``bank_select`` to row builder         +0.346 ns   +0.648 ns   1,108 um
``row_data[62]``
=============================================  ==========  ==========  ==========

Causes
------

Register file reads by the back-substitution, the new worst. The read
address registers ``rd_row`` and ``rd_col`` stand in the back-substitution
at x = 968 um, and the decode of their read port lies 270 um west of them,
near x = 700 um. The read multiplexer spans the register file from x = 420
to 915 um: its partial sums meet in a ``nor4_2`` at x = 584 um, which drives
335 um of wire to the last stage at a slew of 1.2 ns (1.3 ns of delay). The
path runs west and back east, 1,299 um in all. Its launch clock also
arrives 0.145 ns after the capture clock (1.784 against 1.639 ns). The
cause is placement, a wide select whose register stands far from the
multiplexer it steers, the same kind as 3.0's second path. Why it was not
among 3.0's worst paths was not read.

Boundary. ``valid[10]`` selects the operands of the three multipliers that
stage 11 shares; the path is compact (486 um) and its cause is the
multiplier's depth behind a wide select. The named endpoint of 2.0 to 3.0,
``m3_product[25]``, has +0.424 ns against 3.0's +0.515 ns, and
``m3_product[30]`` is now the worst bit. Of its slack, 0.147 ns goes to
clock skew: ``valid[10]``, a free-running flop, takes its clock at
1.794 ns, and the product register behind its gate at 1.647 ns.

Bank select. ``bank_select`` stands at (720, 1293) um in the control unit
and steers the sample buffers' read multiplexers at x = 315 to 363 um, 400
um west. It has +0.648 ns now, so it no longer limits the block, but its
cause is unchanged.

What was done
-------------

Nothing was changed for these paths. A fix for the register file's read
path would put copies of the read address next to the read port's decode
(an RTL change) or pull the address registers toward it in placement; the
same holds for ``bank_select``. Either needs a new layout and a new record
run, which this release did not take. The setup slack of 4.0 is +0.157 ns
against 3.1's +0.343 ns, and the README lists the causes as an open item.
