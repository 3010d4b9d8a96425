SAIC burst equalizer ``saic_eq``: specification
================================================

The block equalizes one GSM normal burst at a time for the 2G handset and
M2M modem. It takes the received burst as derotated I and Q at two samples
per symbol, treats I and Q of both sample phases as four real virtual
antennas, and solves a joint space-time filter and channel by a QR update
with Givens rotations. An 8-state Viterbi detector then decides the burst,
and a second, blind pass over all 145 symbol rows refines filter and
channel and gives every data bit an 8-bit reliability. It runs on one core
clock of 143 MHz or, from release 5.0, 156 MHz in IHP SG13G2 (section
Speed grades), with an AXI4-Lite port for configuration and status.

This document is the specification that the reference model, the RTL and
the testbench follow. It describes release 4.0, whose function is that of
release 3.1 cycle for cycle at the ports, with the clock of every register
group gated in the cycles in which it cannot load (section Clock gates).
Release 3.1 has the function of releases 3.0 and 2.1 except that the
AXI4-Lite port takes no request while its logic is in reset (section Resets
at the ports). Where an earlier
release differs, the section concerned says so. Ports,
registers and resets are specified in the document ``saic_eq``
interface.

Burst and sizes
---------------

A burst arrives as a sequence of 32-bit transfers on ``s_axis``. Transfers
alternate between sample phase 0 and sample phase 1, starting with phase 0,
so transfer ``t`` is phase ``t mod 2`` of symbol position ``m = t div 2``.
A burst holds ``L_b`` samples per phase, ``L_b`` from 150 to 256, so an
accepted burst is an even number of transfers from 300 to 512. A normal
burst from the front end is 312 transfers (156 samples per phase).

T is the number of taps per virtual antenna, fixed at synthesis by the
parameter ``T`` of ``saic_eq``. With four virtual antennas and four channel
taps there are ``N = 4T + 4`` unknowns.

=====  ====  ===============  =================  ====================
T      N     R entries        cycles per row     blind rows alone
=====  ====  ===============  =================  ====================
1      8     36               32                 4,640
2      12    78               70                 10,150
3      16    136              124                17,980
=====  ====  ===============  =================  ====================

A row is accepted every ``N(N-1)/2 + 4`` cycles. T = 3 cannot meet the
burst budget of 18,000 cycles, so T = 2 is built, and T = 1 is kept
working as the smaller choice.

Symbol positions of a burst, counted from lag 0 (section Timing search):

==================  ==========  =================================
positions           count       contents
==================  ==========  =================================
0 to 2              3           tail, symbol +1
3 to 60             58          data, including the stealing flag
61 to 86            26          training sequence
87 to 144           58          data, including the stealing flag
145 to 147          3           tail, symbol +1
==================  ==========  =================================

The block is tuned for samples whose RMS level is about half of full
scale. At a quarter of full scale and with a strong co-channel interferer,
some filter taps reach the Q4.11 limit of 16 in the training pass.

Symbols are +1 or -1. A burst bit of 0 is the symbol +1. Because the
differential encoding of GMSK (3GPP, Modulation, section 2.3) undoes the
symbol-by-symbol rotation, the derotated signal carries the burst bits
themselves, and the training symbols are the training bits of the 3GPP
specification Multiplexing and multiple access on the radio path, section
5.2.3, mapped 0 to +1 and 1 to -1. The eight training
sequences, bit 0 first:

=====  ==================================
TSC    bits
=====  ==================================
0      0 0 1 0 0 1 0 1 1 1 0 0 0 0 1 0 0 0 1 0 0 1 0 1 1 1
1      0 0 1 0 1 1 0 1 1 1 0 1 1 1 1 0 0 0 1 0 1 1 0 1 1 1
2      0 1 0 0 0 0 1 1 1 0 1 1 1 0 1 0 0 1 0 0 0 0 1 1 1 0
3      0 1 0 0 0 1 1 1 1 0 1 1 0 1 0 0 0 1 0 0 0 1 1 1 1 0
4      0 0 0 1 1 0 1 0 1 1 1 0 0 1 0 0 0 0 0 1 1 0 1 0 1 1
5      0 1 0 0 1 1 1 0 1 0 1 1 0 0 0 0 0 1 0 0 1 1 1 0 1 0
6      1 0 1 0 0 1 1 1 1 1 0 1 1 0 0 0 1 0 1 0 0 1 1 1 1 1
7      1 1 1 0 1 1 1 1 0 0 0 1 0 0 1 0 1 1 1 0 1 1 1 1 0 0
=====  ==================================

Cells at the first synthesis
----------------------------

The plan estimated about 33,000 cells. The first synthesis of release 1.0
gave 61,628 cells at T = 2, most of the excess in the detector (25,237
cells against 5,500), which formed all 16 branch metrics and all eight
add-compare-select steps of a symbol at once on 31-bit metrics, and in the
register file and sequencer, whose enables and row buffers the plan had
not counted. Release 2.0 rebuilt the detector with one butterfly a cycle
(section Viterbi detector) and took the reset off every data register
that is written before it is read. The 2.0 plan gives the detector at most
10,000 cells and the block about 44,000.

The table gives the cells by unit from builds that keep the hierarchy
(``make synth-units``: slow corner, registers kept, clock gates from the
RTL, before scan and repair), with the synthesis script of release 2.0
for both RTL versions. No logic was added or removed to reach a number.

==================  ===========  ===========  ===========  =============
unit                1.0, T = 2   2.0, T = 1   2.0, T = 2   2.0 plan
==================  ===========  ===========  ===========  =============
``eq_solver``       25,269       21,147       25,138       18,200
``viterbi``         22,997       11,375       11,357       10,000
``correlator``      4,668        4,609        4,602        3,000
``row_builder``     1,955        1,824        1,914        800
``soft_out``        642          585          579          800
``sample_in``       637          497          503          800
``axil_regs``       488          483          497          1,200
``eq_control``      459          382          385          600
wrappers, top       904          849          843          1,100
total               58,019       41,751       45,818       about 44,000
==================  ===========  ===========  ===========  =============

The flat netlist of the 2.0 RTL has 45,728 cells. The detector stays
about 14% above its plan. Its 1,920 flops are a sixth of it (the ``E2``
table alone 496, the metrics and holding register 234, the reliability
datapath about 300, the decisions 145). By the synthesis estimate the two
multipliers take about 17,000 um2 and the four branch-metric sums of a
butterfly, each three signed terms and ``E2`` rounded to 22 bits, about
12,000 um2, against about 91,000 um2 of logic in all. The library has no
adder cells, so every bit of a sum costs several cells.

Processing phases
-----------------

Samples of a burst are written into one bank of sample buffers while the
previous burst is processed from the other bank. When a burst ends with a
legal length, its bank is handed to the equalizer together with a
descriptor: slot number, training code, length and the configuration
registers as they stand at the ``tlast`` transfer. The equalizer then runs
these phases:

1. Correlation. 64 lags against the 26 training symbols, written to the
   cross-correlation store.
2. Timing search. The lag with the largest correlation energy.
3. Training QR. 23 rows, symbols 64 to 86, with the known symbols.
4. Back-substitution. Filter ``w`` and channel ``g`` from the triangle.
5. First filter and Viterbi pass. Hard decisions for symbols 3 to 147.
6. Blind QR. 145 rows, symbols 3 to 147, with the decisions of phase 5.
7. Second back-substitution.
8. Second filter and Viterbi pass. Final decisions.
9. Reliabilities and soft output. The filter runs once more, and 116 soft
   values go into one region of the soft store.

The equalizer waits before phase 9 while all four soft-store regions are
full. The bank is released, and the burst's processing ends, after phase 9.

Number formats and rounding
---------------------------

All values are two's complement integers. Two operations recur:

* ``rne(v, k)`` is ``v / 2^k`` rounded to the nearest integer, with ties
  to the even integer. ``rne(v, 0) = v``.
* ``sat_b(v)`` clamps ``v`` to ``[-2^(b-1), 2^(b-1) - 1]``. ``sat16`` is the
  usual case.

Every sum of products is formed exactly and rounded once. Unless a formula
says otherwise, the result is ``sat16(rne(sum, k))``. Every 16 x 16
multiply has its own pipeline stage, and the rounding and saturation are
done in the next stage.

==================  ================================  ============
quantity            format                            range
==================  ================================  ============
sample, I and Q     16-bit signed integer             full scale
correlation         16-bit signed                     ``rne(sum, 5)``
row element         16-bit signed                     see rows
R entry             16-bit signed, diagonal >= 0      saturating
c and s             16-bit signed, Q2.14              1.0 = 16384
``Y0``, ``Y1``      16-bit unsigned, Q1.15            1.0 = 32768
u (filter w, g)     16-bit signed, Q4.11              1.0 = 2048
filter output y     16-bit signed                     saturating
soft value          8-bit signed                      -127 to 127
==================  ================================  ============

Derotation and virtual antennas
-------------------------------

A sample ``(I, Q)`` at symbol position ``m`` is multiplied by ``(-j)^m``:

===========  ====================
``m mod 4``  ``(I', Q')``
===========  ====================
0            ``(I, Q)``
1            ``(Q, -I)``
2            ``(-I, -Q)``
3            ``(-Q, I)``
===========  ====================

Each negation saturates, so -32768 becomes +32767. The buffer word at
address ``m`` of phase ``p`` holds ``I'`` in bits 15:0 and ``Q'`` in bits
31:16. The virtual antennas are ``x0 = I'`` and ``x1 = Q'`` of phase 0, and
``x2 = I'`` and ``x3 = Q'`` of phase 1. A read of ``x_a[m]`` with ``m`` at
or beyond the burst's ``L_b`` gives 0, so bytes left in a buffer by an
older burst never reach the arithmetic.

Correlation
-----------

For every lag ``L`` from 0 to 63 and antenna ``a`` from 0 to 3, with
training symbols ``t_0`` to ``t_25`` of the burst's training code::

    acc[L][a] = sum over k = 0..25 of t_k * x_a[61 + L + k]
    c[L][a]   = sat16(rne(acc[L][a], 5))

The sum reaches at most 26 x 32768, so ``c`` never saturates, and the
store keeps 16 bits. Word ``L`` of the cross-correlation store holds
``c[L][a]`` in bits ``16a+15 : 16a``. The hardware computes four lags at a
time by adding and subtracting samples. The largest address read is
``86 + 63 = 149``, so every burst of legal length covers the search.

Timing search
-------------

The energy of lag ``L`` is ``E[L] = sum over a of c[L][a]^2``, exact
(33 bits, unsigned). The chosen lag ``L*`` is the smallest ``L`` with the
largest ``E[L]``. From here on, symbol position ``n`` of the burst is
buffer address ``n + L*``.

Rows
----

The row for symbol ``n`` in a pass with row shift ``sh`` and symbol source
``s`` has ``N`` elements::

    element a*T + d     q(x_a[n + L* - d])      a = 0..3, d = 0..T-1
    element 4T          A * s(n-1)
    element 4T + 1      A * s(n-2)
    element 4T + 2      A * s(n-3)
    element 4T + 3      A * s(n)

with ``q(v) = sat16(rne(v, sh))`` and symbol amplitude ``A = 2^(15 - sh)``.
The main channel tap is fixed to one, and its symbol ``s(n)`` is the last
element of every row, so back-substitution from the bottom of R solves the
other unknowns (design review R1).

================  ===================  ====================  ============
pass              rows                 symbols ``s``         shift
================  ===================  ====================  ============
training          ``n`` = 64 to 86     training symbols      ``train_shift``
blind             ``n`` = 3 to 147     decisions of pass 1   ``blind_shift``
================  ===================  ====================  ============

In the blind pass ``s(0) = s(1) = s(2) = +1`` (tail). The decisions replace
every other symbol, training positions included.

Every column of R is bounded by the square root of the row count times the
largest element, plus the diagonal load. With ``sh = 4`` and 145 rows that
is ``sqrt(145) x 2048 = 24,660``, and with ``sh = 3`` and 23 rows it is
``sqrt(23) x 4096 = 19,640``, so ``train_shift`` is at least 3 and
``blind_shift`` at least 4 (design review R9). Both registers reset to
these values and clamp writes to 3..10 and 4..10.

QR update
---------

At the start of each QR pass every diagonal entry of R is loaded with the
diagonal load ``D`` (register ``diag_load``, 1 to 4095, reset 64) and every
other entry with 0. Then each row ``x`` is applied in the order of ``n``::

    for k = 0 .. N-1:
        (c, s, rho) = givens(R[k][k], x[k])
        R[k][k] = rho
        for j = k+1 .. N-1:
            Rn   = sat16(rne(c*R[k][j] + s*x[j], 14))
            x[j] = sat16(rne(c*x[j] - s*R[k][j], 14))
            R[k][j] = Rn

This yields the same triangle as Gram-Schmidt orthogonalization of the
rows, up to rounding. ``R[N-1][N-1]`` is the residual.

Rotation generation ``givens(r, x)``, with ``r >= 0``::

    d = r*r + x*x                                  exact, below 2^31
    if d == 0:
        e = 30, Y1 = 32767, c = 16384, s = 0, rho = 0
    else:
        z  = count of leading zeros of d as a 32-bit word
        e  = z with bit 0 cleared                  even, 0..30
        m  = d << e                                2^30 <= m < 2^32
        i  = m[31] ? 32 + m[30:26] : m[29:25]      table index 0..63
        mh = m >> 16                               16 bits, floor
        Y0 = RSQRT[i]
        a  = rne(Y0*Y0, 15)
        b  = rne(mh*a, 14)
        eps = 32768 - b
        Y1 = min(32767, Y0 + rne(Y0*eps, 16))
        c  = rne(r*Y1, 16 - e/2)
        s  = rne(x*Y1, 16 - e/2)
        rho = sat16(rne(mh*Y1, 14 + e/2))

``M = m / 2^30`` lies in [1, 4). The table holds, for ``i`` below 32, the
interval ``[1 + i/32, 1 + (i+1)/32)`` and, for ``i`` from 32, the interval
``[2 + (i-32)/16, 2 + (i-31)/16)``. ``RSQRT[i]`` is ``2^15 / sqrt(Mmid)``
rounded to the nearest integer, where ``Mmid`` is the middle of the
interval. All entries lie between 16384 and 32767. The Newton step
``y1 = y0 (3 - M y0^2) / 2`` is written as ``y0 + y0 eps / 2`` so every
operand stays within 16 bits. ``1/sqrt(d) = Y1 x 2^(e/2 - 30)``.

The boundary unit is a 12-stage pipeline with four multipliers, each used
at fixed stages, so two rotations started ``delta`` cycles apart collide
when ``delta`` is 4 or 10. The QR schedule avoids those distances.

==========  ============================================  ==============
stage       work                                          multipliers
==========  ============================================  ==============
1           ``r*r``, ``x*x``                              M0, M1
2           ``d``
3           leading zeros, ``e``, ``m``, zero flag
4           table, ``mh``
5           ``Y0*Y0``                                     M2
6           ``a``
7           ``mh*a``                                      M3
8           ``b``, ``eps``
9           ``Y0*eps``                                    M2
10          ``Y1``
11          ``r*Y1``, ``x*Y1``, ``mh*Y1``                 M0, M1, M3
12          ``c``, ``s``, ``rho``
==========  ============================================  ==============

QR schedule
-----------

The register file holds R in ``N(N+1)/2`` flop entries with three read
ports and two write ports. A read issued in cycle ``t`` (address flop loaded)
returns the entry in the operand flop at the end of cycle ``t`` and sees
every write issued in cycle ``t - 1`` or before. The units and their timing,
counted from the issue cycle:

* Boundary operation ``B(r, k)``: reads ``R[k][k]`` in cycle ``t``, takes
  ``x[k]`` of row ``r`` at ``t``, writes ``rho`` in ``t + 13``, and its
  ``c`` and ``s`` are at the rotator from ``t + 16``. The rotation
  generation is therefore exactly 16 cycles from the register-file read to
  ``c`` and ``s`` at the rotator.
* Rotator operation ``Q(r, k, j)``: reads ``R[k][j]`` and takes ``x[j]`` in
  cycle ``t``, multiplies in ``t + 1``, rounds in ``t + 2``, writes
  ``R[k][j]`` in ``t + 3``, and its new ``x[j]`` can be taken from
  ``t + 3``.

One boundary and one rotator operation can issue per cycle. Reads then use
two ports and writes at most two. The dependences are:

========================================  =====================================
operation                                 may issue at or after
========================================  =====================================
``B(r, k)``, ``k > 0``                    ``Q(r, k-1, k) + 3``
``B(r, k)``                               ``B(r-1, k) + 14``
``Q(r, k, j)``                            ``B(r, k) + 16``
``Q(r, k, j)``, ``k > 0``                 ``Q(r, k-1, j) + 3``
``Q(r, k, j)``                            ``Q(r-1, k, j) + 4``
``B(r+1, k) + 16``                        after every ``Q(r, k, j)``
========================================  =====================================

The last line holds because the rotator keeps one ``c, s`` pair per level,
which the next row's rotation of that level replaces.

The schedule is static and modulo the row period ``P = N(N-1)/2 + 4``: row
``r`` issues each of its operations at ``r P`` plus a fixed offset. The
offsets come from a greedy list schedule, level by level, that places
``B(k)`` at the earliest cycle allowed by its dependences whose offset
modulo ``P`` is free and not 4 or 10 from another boundary offset, then each
``Q(k, j)`` in the order of ``j`` at the earliest cycle whose offset modulo
``P`` is free on the rotator. The reference model computes
it, checks every dependence, port and multiplier conflict, and writes it
into the package ``qr_schedule_pkg``, which the RTL reads. The row latency is
the offset of the last ``rho`` write plus one.

======  =====  =====================
T       P      row latency (cycles)
======  =====  =====================
1       32     160
2       70     293
3       124    394
======  =====  =====================

Back-substitution
-----------------

Back-substitution solves ``R[0..N-2][0..N-2] u = R[0..N-2][N-1]`` for the
``N-1`` unknowns ``u``, with the main tap fixed. ``u[0..4T-1]`` is the
filter ``w`` and ``u[4T..4T+2]`` are ``g1, g2, g3``. ``R[N-1][N-1]`` is the
residual and is never read. For ``i`` from ``N-2`` down to 0, with ``U``
the Q4.11 integers::

    acc  = R[i][N-1] * 2^11 - sum over j = i+1..N-2 of R[i][j] * U[j]
    (e, Y1) from givens(R[i][i], 0)
    an   = sat16(rne(acc, 16 - e/2))
    U[i] = sat16(rne(an * Y1, 14))

``acc`` is exact (at most 40 bits). ``1 / R[i][i] = Y1 x 2^(e/2 - 30)``.
A zero diagonal takes the reciprocal of the zero case of ``givens``
(``Y1 = 32767``, ``e = 30``), the largest that any diagonal gives, and sets
the status bit ``zero_diag`` of the burst (design review R9). With a
diagonal load of at least 1 no diagonal can reach 0, because a rotation
never makes a diagonal smaller than its old value by more than rounding, so
the bit guards against a fault rather than a normal burst. The products use the
rotator's four multipliers and the reciprocals use the boundary unit.

The channel seen by the detector is ``h = [1, -g1, -g2, -g3]``. The model's
own tests hold ``u`` to a floating-point constrained least-squares solution
of the same rows.

Filter
------

For each symbol ``n`` from 3 to 147, with the row elements of the pass that
made ``u`` (training shift for the first pass, blind shift for the
second)::

    y[n] = sat16(rne(sum over i = 0..4T-1 of U[i] * row_n[i], 11))

The filter runs on the rotator's four multipliers.

Viterbi detector
----------------

Expected values. With ``A = 2^(15 - sh)`` of the pass and for ``k`` = 1 to
3, ``P_k = sat16(rne(U[4T+k-1], sh - 4))`` when ``sh >= 4`` and
``P_k = sat16(U[4T+k-1] * 2)`` when ``sh = 3``. For each of the 16 symbol
patterns ``v = (a0, a1, a2, a3)``, with ``a0`` the newest::

    ev[v] = sat16(A*a0 - P_1*a1 - P_2*a2 - P_3*a3)
    E2[v] = ev[v] * ev[v]

Branch metric for ``y[n]`` and pattern ``v`` (exact, then rounded)::

    mu[v] = rne(E2[v] - 2*(A*a0*y[n] - a1*P_1*y[n] - a2*P_2*y[n] - a3*P_3*y[n]), 12)

This is ``(y - ev)^2 - y^2`` without saturation effects, and needs only
the three products ``P_k * y[n]`` per symbol.

Trellis. The state after symbol ``n`` is ``(a_n, a_{n-1}, a_{n-2})``,
encoded as a 3-bit number with bit 2 for ``a_n``, bit 1 for ``a_{n-1}`` and
bit 0 for ``a_{n-2}``, and a bit of 1 for the symbol -1. The start state
after symbol 2 is 0 (tail) with path metric 0, and every other state starts
at ``2^24``. For ``n`` = 3 to 147, each new state takes the smaller of its
two candidate metrics ``PM[prev] + mu[v]``. On a tie it takes the
predecessor whose dropped symbol ``a_{n-3}`` is +1. The decision bit of the
state is 1 when it took the predecessor with ``a_{n-3} = -1``.

Path metrics are held modulo ``2^w`` and two candidates are compared by
the sign of their difference modulo ``2^w``, read as a ``w``-bit two's
complement number. The candidate of the ``a_{n-3} = -1`` predecessor wins
when its difference to the other (``-1`` candidate minus ``+1`` candidate)
is negative, so a tie keeps the ``+1`` predecessor. This gives the decision
of the exact integers whenever the exact difference lies below
``2^(w-1)`` in magnitude. A branch metric lies
between -6.25 x 2^18 and 7.25 x 2^18 (``|ev| <= 2^15`` and
``|A + P_1 + P_2 + P_3| <= 2^12 + 3 x 2^15``), so the branch-metric spread
is ``D = 13.5 x 2^18``. Up to symbol 5 a candidate is a start metric (0 or
``2^24``) plus at most three branch metrics, so two candidates differ by
at most ``2^24 + 3D``. From symbol 6 on, every state is reached in three
steps from any state, so with ``m`` the smallest metric four symbols
earlier, every candidate lies between ``m`` plus four smallest branch
metrics and ``m`` plus four largest, and two candidates differ by at most
``4D = 14.2 x 10^6``. The worst difference is therefore
``2^24 + 3D = 27.4 x 10^6``, below ``2^25``, and ``w = 26``. No port or
register shows a metric, so its modulus is never visible.

Traceback starts from state 0 after symbol 147, since the tail is +1, and
gives the decisions ``â_n`` for ``n`` = 3 to 147.

Schedule of the trellis. Each pass starts with 16 cycles of preparation,
in which ``P_1`` to ``P_3`` are formed one a cycle, and the table ``E2[v]``
and the constant part of ``lam`` on the two multipliers. The detector then takes
``y[n]`` at most once every four cycles and runs one butterfly a cycle,
four a symbol. Butterfly ``j`` (0 to 3) reads the metrics of states ``2j``
and ``2j+1`` and writes states ``j`` and ``j+4``, with the four branch
metrics ``mu[v]`` for ``v = 8b + 2j + x``, where ``b`` is the new symbol's
bit and ``x`` the dropped one. With ``c`` the cycle in which ``y[n]`` is
taken:

=============  ==========================================================
cycle          step
=============  ==========================================================
c + 1          products ``P_1 y`` and ``P_2 y`` at the two multipliers
c + 2          ``P_1 y`` held, product ``P_3 y``
c + 3          symbol terms registered: ``P_1 y + P_2 y``, ``P_1 y - P_2 y``
               and ``P_3 y - A y``, ``-P_3 y - A y``
c + 4 + j      the four branch metrics of butterfly ``j`` registered:
               ``E2`` read, the signed terms and ``2^11`` added, the sum
               rounded
c + 5 + j      candidates: metrics of ``2j`` and ``2j+1`` read, branch
               metrics added
c + 6 + j      compare and select, states ``j`` and ``j+4`` written with
               their decision bits
c + 9          survivor word of symbol ``n`` registered, and written to the
               store in c + 10
=============  ==========================================================

The bits of ``j`` are ``a_1`` and ``a_2``, so the ``P_1`` and ``P_2`` part
of a butterfly is ``+t_0``, ``+t_1``, ``-t_1`` or ``-t_0`` for ``j`` = 0 to
3, and the ``P_3`` and ``A`` part of ``a_0 = -1`` is the negated one of
``a_0 = +1`` with ``a_3`` flipped. The loop from a metric read to its write
is two cycles. The butterflies run in the order 0, 1, 2, 3, and the metrics
are written in place, with one holding register for state 4:

=========  ================================  ==============================
butterfly  reads, in cycle                   writes, at the end of cycle
=========  ================================  ==============================
0          states 0 and 1, c + 5             states 0 and 4, c + 6
1          states 2 and 3, c + 6             states 1 and 5, c + 7
2          holding register and 5, c + 7     states 2 and 6, c + 8
3          states 6 and 7, c + 8             states 3 and 7, c + 9
=========  ================================  ==============================

Butterfly 0 writes state 4 one cycle before butterfly 2 reads it, so the
holding register takes the old metric of state 4 on the edge that writes
the new one, and butterfly 2 reads the holding register. Every other state
is read in or before the cycle at whose end it is written (state 1 read in
c + 5 and written at the end of c + 7, state 5 read and written in c + 7,
states 2, 3 and 6 read in c + 6, c + 6 and c + 8 and written at the end of
c + 8, c + 9 and c + 8). So no butterfly reads a metric of its own symbol.
Symbol ``n+1`` is taken in c + 4 at the earliest and reads states 0 and 1
in c + 9, 2 and 3 in c + 10, the holding register and state 5 in c + 11
and states 6 and 7 in c + 12, each after symbol ``n`` has written it. The
holding register then holds the state-4 metric of symbol ``n``, which
butterfly 0 of symbol ``n+1`` copied into it at the end of c + 10.

A start loads the metrics with 0 for state 0 and ``2^24`` for the others.
The eight decision bits of a symbol are collected over its four
butterflies and written to the survivor store once, at the address ``n``.
In the reliability pass no trellis runs, and ``y`` is taken every second
cycle as before.

Reliabilities (second pass only). With the decisions and ``â_0`` to
``â_2 = +1``, for ``m`` = 3 to 147 the residual is
``res[m] = sat16(y[m] - ev[v_m])`` where ``v_m = (â_m, â_{m-1}, â_{m-2},
â_{m-3})``. For each data symbol ``n``::

    lam[n]  = 4*A^2 + 4*(P_1^2 + P_2^2 + P_3^2)
              + 4*â_n*(A*res[n] - P_1*res[n+1] - P_2*res[n+2] - P_3*res[n+3])
    mag[n]  = min(127, max(0, rne(lam[n], 26 - 2*sh)))
    soft[n] = â_n * mag[n]                       8-bit signed

``lam`` is the change of the squared error over the four outputs that
symbol ``n`` reaches when only that symbol is flipped, so a noise-free
symbol gets a magnitude of about 64.

Soft output
-----------

A burst gives 116 soft values, for the data symbols 3 to 60 and 87 to 144
in that order, packed four to a 32-bit word with the first value in bits
7:0. That makes a packet of 29 words on ``m_axis``, with the burst's slot
number on ``m_axis_tuser`` and ``m_axis_tlast`` on the 29th word. The soft
store has four regions of 64 words, one per burst, and the stream drains
them in the order they were filled.

Per-burst results
-----------------

At the end of phase 9 the equalizer latches the lag ``L*``, the slot and
training code, the ``zero_diag`` bit of either back-substitution and the
blind pass's residual ``R[N-1][N-1]`` into the register ``RESULT``.

Cycle budget at T = 2
---------------------

The budget runs from the handshake of a burst's last input transfer, or
the end of the previous burst's processing if that is later, to the
handshake of its last soft-output word with the output always ready. The
row latency (293) and the phase estimates below are the plan's. The
testbench's sustained run prints ``FIGURE burst_cycles N``, the largest
figure over its bursts. Since release 2.0 the trellis takes a symbol at
most every four cycles, which the table counts as 290 cycles more in each
pass. In the sustained run the filter delivers ``y`` every five cycles
(1,692 of 1,740 gaps in the trellis passes, the rest four), so the
trellis keeps up with it: the 2.0 sign-off measured 15,746 cycles against
the 15,734 of release 1.0.

=====================================================  ======================
phase                                                  cycles
=====================================================  ======================
correlation (16 groups of 29 reads) and timing search  470 + 270 = 740
training QR, 23 rows                                   22 x 70 + 293 = 1,833
back-substitution                                      250
filter and Viterbi, first pass, 145 x 4 + 310          890
blind QR, 145 rows                                     144 x 70 + 293 = 10,373
back-substitution                                      250
second filter and Viterbi pass, reliabilities          1,290
soft store and output, control                         160
total                                                  15,786, against 18,000
=====================================================  ======================

Clocks, resets and modes
------------------------

=========  ==========  ==========  ==========  =================================
clock      port        143 MHz     156 MHz     notes
=========  ==========  ==========  ==========  =================================
core_clk   core_clk    6.993 ns    6.410 ns    all datapaths, SRAMs, both streams
axi_clk    axi_clk     13.986 ns   12.820 ns   AXI4-Lite slave, registers, interrupt
=========  ==========  ==========  ==========  =================================

``core_clk`` is 11 times the 13 MHz reference in the 143 MHz grade and 12
times in the 156 MHz grade (section Speed grades). The chip divides it by two
to make ``axi_clk``, whose rising edges fall on every other rising edge of
``core_clk``. Both enter as ports and are timed together as synchronous
clocks, so a path between the domains gets one core period and no
synchronizer. The two clock pins may be skewed by at most 100 ps in either
direction at the block's pins. That allowance is added to the uncertainty
of every path between the domains, for setup and for hold. The two trees
are balanced to the same mean insertion delay within 100 ps.

Each domain has an active-low reset (``core_rst_n``, ``axi_rst_n``) that
the chip may assert at any time. Each goes through its own ``reset_sync``,
whose two flops are cleared asynchronously and release after two edges,
and whose output flop then gives the domain's functional reset. That reset
is asserted and released on clock edges only, and every control flop of the
domain, port handshakes included, takes it synchronously. Data registers
that are always written before they are read have no reset. A reset asserted in one
domain therefore changes no flop between two clock edges, and the other
domain never samples a torn value. The clocks must run while a reset is
asserted, and an ``axi_rst_n`` pulse must last at least four cycles of
``axi_clk``. A shorter ``core_rst_n`` pulse, even one shorter than a
cycle, acts as a core reset by every rule of the interface's section
Resets, because the synchronizer stretches any pulse to a synchronized
reset of at least two core cycles. What a reset of each domain alone does is specified in the document
``saic_eq`` interface, section Resets, and the edges at which the ports
stop and start again in section Resets at the ports below.

Events never cross as one-cycle pulses. How the two core events reach the
register side is specified in section Events between the clocks.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1 by
case analysis, since it is static through a test, both clock ports carry
25 MHz (40 ns), the resets are held inactive and ``test_mode`` bypasses
the reset synchronizers. ``scan_en`` is timed there as an input with the
tester's 10 ns budget against both clocks, because the tester lowers it for
each capture cycle. Its buffer tree to the scan flops and to the clock
gates' test pins is then timed for setup and hold, and the functional paths
are timed at the 40 ns tester clock, which covers the capture edge after
the last shift. While ``scan_en`` is 1 it opens every clock gate. In
``func`` both test inputs are 0.

Speed grades
~~~~~~~~~~~~

From release 5.0 one layout serves two speed grades of the same chip slot:
143 MHz (``core_clk`` at 6.993 ns), the grade of releases 1.0 to 4.0, and
156 MHz (6.410 ns, 12 times the 13 MHz reference), the grade of the next
handset platform. Release 4.0 stays the 143 MHz release of the earlier
platform. Each grade has its own sign-off configuration and locked limits.

The functional constraints take the core period from the grade and derive
from it alone what depends on it: ``axi_clk`` at twice the period, and the
bound on the reset inputs at half a period (3.4965 ns at 143 MHz, where 4.0
wrote 3.5 ns, and 3.205 ns at 156 MHz). The uncertainties, the port delays
and the ports' driving cells and loads are the same nanoseconds at both
grades, so the stream ports lose the 0.583 ns by which the period shrinks;
no exception is added. The ``shift`` mode is the same at both grades.

The function is that of release 4.0 but for ``STATUS``, which counts a
burst in ``banks_full`` from the core edge that takes its ``tlast``
(interface, section Registers), and every port keeps its cycle. A burst
takes the same 15,746 core cycles at both grades, that is 110.1 us at 143
MHz and 100.9 us at 156 MHz, against the budget of 18,000 cycles. One netlist serves both grades: it is synthesized and laid out
against the 156 MHz constraints and signed off at both periods.

Events between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Two core events are counted on the register side: a burst dropped by
``sample_in`` at its ``tlast``, and a burst done by ``eq_control`` when its
processing ends. Releases 2.1, 3.0 and 3.1 carry them alike, as follows;
where 2.0 differs is stated at the end of this section.

Rule. Every dropped burst and every done burst is counted once in
``COUNT`` and sets its ``IRQ_STATUS`` bit, whatever ``axi_clk`` phase it
falls on and however closely the events follow one another, also at one
event in every core cycle. An event whose ``tlast`` (drop) or end of
processing (done) is taken on or before the core edge at which the
synchronized core reset rises is counted; none is counted twice; and no
event appears after a reset of either domain alone. Events taken while
the AXI domain is in reset are not counted, since ``COUNT`` counts from the
last AXI reset (document ``saic_eq`` interface, section Resets). The rule
holds for a raw core reset pulse of any length, shorter than one core
cycle included.

Core side. ``sample_in`` keeps ``drop_mod4``, a count modulo 4 of dropped
bursts that steps once per dropped burst on ``core_clk``. ``eq_control``
keeps ``done_toggle``, which flips once per burst done; a toggle is the
same count at one bit, and bursts end thousands of cycles apart. The top
level delays the synchronized core reset by one cycle into
``core_reset_late`` and by two into ``core_event_mask``, both active high.
In the first cycle of a core reset the count and the toggle hold; from the
second cycle on they clear. Their last value before the clear therefore
stands for two core cycles.

Register side. On every ``axi_clk`` edge, resets of either domain
included, ``axil_regs`` loads ``drop_sample`` from ``drop_mod4``,
``drop_prev`` from ``drop_sample``, ``done_seen`` from ``done_toggle``, and
``drop_hold`` from ``core_event_mask`` or its own reset. ``drop_steps`` is
``drop_sample - drop_prev`` modulo 4, or 0 while ``drop_hold`` is set, and
is added to the 16-bit ``drop_count``; ``IRQ_STATUS.drop`` is set when it
is not 0. The difference is taken between two ``axi_clk`` registers, so
the counter's adder is a path inside ``axi_clk``, as in 2.0; only the
2-bit sample is a path from ``core_clk``, a timed single-cycle path
between the related clocks that needs no exception. A done event is
``done_toggle != done_seen`` while neither ``core_event_mask`` nor the AXI
reset is set, as in 2.0 but with the mask in place of the core reset. One
``axi_clk`` period holds two core edges, so ``drop_mod4`` steps at most
twice between two samples and the difference is 0, 1 or 2 and never
ambiguous modulo 4. A drop reaches ``COUNT`` and ``IRQ_STATUS`` on the
second ``axi_clk`` edge after the core edge at which ``drop_mod4`` stepped,
or on the third.

``irq`` is a register, loaded on every ``axi_clk`` edge with the OR of
``IRQ_STATUS & IRQ_ENABLE`` as they stood before that edge, so it follows
them one edge later. It rises one edge after an event sets an enabled bit,
and it falls one edge after a clearing write is taken, however late the
master takes the write response, unless an event arrives at the edge at
which the write is taken. That event wins over the clear, and ``irq`` stays 1
(design review G3 and H4).

Derivation of the mask. Number the core edges so that the synchronized
reset ``R`` is 1 after edges ``r`` to ``r + L - 1`` and 0 after
``r + L``. A raw pulse that spans ``k`` rising edges gives ``L = k + 2``,
so ``L`` is at least 2 (a raw pulse shorter than one cycle between two
edges). The count ``C`` then reads:

==================  ====  ===========  ===============  =====================================
after core edge     R     late (R-1)   mask (R-2)       count ``C`` (toggle alike)
==================  ====  ===========  ===============  =====================================
``r - 1``           0     0            0                may step
``r``               1     0            0                may step: the last event counted
``r + 1``           1     1            0                holds: ``C(r + 1) = C(r) = V``
``r + 2``           1*    1            1                0 (cleared)
``r + L``           0     1            1                0 (cleared, last)
``r + L + 1``       0     0            1                0: ``sample_in`` discards, no drop
``r + L + 2``       0     0            0                may step again
==================  ====  ===========  ===============  =====================================

\* 0 when ``L = 2``. An ``axi_clk`` edge ``n`` reads the core flops as they
were after edge ``n - 1``: it samples ``C(n - 1)`` and ``mask(n - 1)``, and
the pair it judges is ``C(n - 3)`` to ``C(n - 1)``, the steps at edges
``n - 2`` and ``n - 1``. The two phases:

=========================  ====================================  ====================================
``axi_clk`` edge           phase 0: edges ``r``, ``r + 2``, ...  phase 1: edges ``r + 1``, ``r + 3``, ...
=========================  ====================================  ====================================
first after the rise       ``r + 2`` samples ``V``, mask 0:      ``r + 1`` samples ``V``, mask 0:
                           the step at ``r`` is counted          the step at ``r`` is counted
second                     ``r + 4`` samples 0, mask 1:          ``r + 3`` samples 0, mask 1:
                           ``V`` to 0 held off                   ``V`` to 0 held off
during the reset           0 to 0, mask 1                        0 to 0, mask 1
first unmasked             sample after ``r + L + 1`` or later:  the same
                           both ends are 0 or later steps
=========================  ====================================  ====================================

For ``L = 2`` the mask is 1 after edges ``r + 2`` and ``r + 3``, so each
phase has exactly one masked edge, the one that sees the clear. For
``L = 3`` the mask adds one edge, which judges 0 to 0, and for a long reset
every edge from the first clear to two edges after the release is masked,
judging 0 to 0. A masked edge never holds a real step: the last step before
the reset is at ``r`` and is sampled unmasked at either phase, and the
first step after it is at ``r + L + 2``, since ``sample_in`` discards up to
the next ``tlast`` and a burst cannot end so soon after a core reset. The
mask ends at ``r + L + 1``, so the first pair that can hold such a step is
unmasked. An AXI reset alone clears ``drop_count`` and sets ``drop_hold``,
so the first edge after it adds nothing and the next adds the steps from
the edge at which the AXI reset was released, as 2.0 counted them.

Where 2.0 differs. Release 2.0 carried drops as a toggle too. Since the
register side samples on every other core edge, the top level paced the
toggle to one flip in two core cycles and kept closer drops in an 8-bit
backlog, which saturates after about 510 cycles of one drop a cycle; from
then on every second drop was lost. Its mask was the synchronized core
reset itself, and the toggles cleared in the first reset cycle. A reset of
two cycles that starts on a core edge between two ``axi_clk`` edges was
then seen by one ``axi_clk`` edge only, the one at which the toggle
cleared, so the copy kept the old value and the next edge counted a false
drop or done. An event taken at the edge at which the reset rose was lost
at one phase, since the toggle cleared before any ``axi_clk`` edge sampled
it, and an event one edge earlier was lost when the mask covered the edge
that sampled it. In 2.0 a drop reached ``COUNT`` one ``axi_clk`` edge
earlier than in 2.1.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

Release 3.1 changes one thing against 3.0 here, the gating of the three
AXI4-Lite readies with the synchronized AXI reset (design review G1), and
4.0 keeps it in the RTL. Everything else in this section describes all
three releases.

Edges of an AXI reset. We name three ``axi_clk`` edges:

=====  =====================================================================
edge   definition
=====  =====================================================================
E0     the first ``axi_clk`` edge after ``axi_rst_n`` falls, at which the
       synchronized reset is asserted
E1     the edge after E0, the first at which the registers take their reset
Er     the edge at which the synchronized reset is released, the third
       rising edge after ``axi_rst_n`` rises
=====  =====================================================================

At E0 the flops of ``axil_regs`` still see the reset released and update as
in normal operation. They take their reset at every edge from E1 to Er and
run again from Er + 1.

Handshake. ``awready`` and ``wready`` come from the flop ``write_ready``,
and ``arready`` from ``read_ready``. Such a flop is set at an edge at which
it sees its request (AW with W, or AR) and no response of its channel
pending, and cleared at the next edge, at which the request is taken. A
response taken at an edge is still pending at that edge, so the ready is
set at the next one. A request is therefore taken at the second edge at which the master holds
it, and the first request after a reset is taken at Er + 2, two edges
after the release, however early it was raised (design review G2). In
3.1 each ready leaves the block ANDed with the synchronized AXI reset. The
valid outputs ``bvalid`` and ``rvalid`` are not gated, since that would
lose every response in flight.

Write channel in release 3.1, for AW with W held by the master and its B
response:

============  ===========================================  =========================================
edge          AW and W                                     B
============  ===========================================  =========================================
E0            taken if the ready was set at the edge       ``bvalid`` rises for a write taken here
              before, and the write lands
E1            not taken                                    a pending response completes if
                                                           ``bready`` is 1, and ``bvalid`` falls
E1 + 1 to Er  not taken                                    ``bvalid`` stays 0
Er + 1        not taken, the ready is set for it           ``bvalid`` stays 0
Er + 2        taken, and the write lands                   ``bvalid`` rises, the response is OKAY
============  ===========================================  =========================================

Read channel in release 3.1, for AR held by the master and its R response:

============  ===========================================  =========================================
edge          AR                                           R
============  ===========================================  =========================================
E0            taken if the ready was set at the edge       ``rvalid`` rises for a read taken here
              before, and ``rdata`` is loaded
E1            not taken                                    a pending response completes if
                                                           ``rready`` is 1, then ``rvalid`` falls
                                                           and ``rdata`` clears
E1 + 1 to Er  not taken                                    ``rvalid`` stays 0
Er + 1        not taken, the ready is set for it           ``rvalid`` stays 0
Er + 2        taken                                        ``rvalid`` rises with the register's
                                                           value after the reset, OKAY
============  ===========================================  =========================================

So in 3.1 no request is taken at E1 or at a later edge while the reset is
asserted, nor at the first edge after Er. A request held across the reset
is taken at Er + 2 and answered. Its write lands, and its read returns the
register's value after the reset (the reset value of ``CONFIG``, for
example). A request taken at or before E0 was taken by logic out of reset
and is in flight. Its write lands and is reset at E1. If its response is
still pending at E1, it completes there only if the master is ready, and it
is lost otherwise. A read that completes at E1 returns the value read at
E0.

In 3.0 the readies come straight from their flops. A request first seen at
E0 sets its ready there, and the ready stays 1 until E1, so the request is
taken at E1 while the logic is in reset and is never answered. The B or R
response never comes, and the master hangs. Every other row of the two
tables holds for 3.0 as well.

Core reset. The synchronized core reset is asserted at the first
``core_clk`` edge after ``core_rst_n`` falls, and the core flops take it
from the next core edge on. ``RESULT`` and ``STATUS`` reset synchronously,
so they read their reset values from the second core edge of a core reset.
A read taken at an ``axi_clk`` edge up to and including that core edge can
still return the running values, ``busy`` = 1 during a burst for example
(design review G4). ``s_axis_tready`` is ANDed with the synchronized core
reset in every release, so the sample stream takes no transfer from the
second core edge of a reset up to its release, and takes one again at the
first core edge after the release.

Reset of both domains. A reset of both domains, as at power-on, is a core
reset as well, so ``sample_in`` starts in discard after it too. The
transfers up to and including the first ``tlast`` are discarded and
counted nowhere, and a front end that starts at a burst boundary loses its
first burst (design review G5).

Clock gates
~~~~~~~~~~~

Every register group on ``core_clk`` takes the clock only in the cycles in
which it can load. The group is clocked through its own ``clock_gate``
instance, the wrapper of the kit's latch gate ``sg13g2_slgcp_1``, and its
flops load on every edge that the gate passes, with no enable multiplexer.
A pipeline stage is enabled by the valid of the stage before it, so the
QR boundary's eleven stages each pass one edge for every rotation that the
boundary starts (2,038 a burst at T = 2) and stay shut in between. The
units that are idle for whole phases (correlator, row builder,
back-substitution, filter, detector and soft output) have a unit gate for
their registers that have no gate of their own: counters, state and small
groups. A unit gate opens on the unit's start, so the first edge of the
phase reaches those registers, and stays open while the unit is busy and
for the edge that clears its done flag.

Every gate hangs on the main tree beside the others, never behind another
gate, so every flop is exactly one gate deep and the tree reaches all of
them at the same depth. A unit gate therefore does not hold the unit's
fine gates shut; their own enables keep them shut while the unit is idle.
Registers with a synchronous reset join gates whose enable includes the
reset, so every such gate is open during a core reset and the resets act
as before. The test enable of every gate is the port ``scan_en``, passed
down to every unit that holds a gate, so that shift reaches every flop
through its one gate; in capture the gates follow their function.
Synthesis adds no gates of its own.

A gate samples its enable at a clock that runs ahead of its flops by its
own delay and the leaf buffer below it (about 0.5 ns at the slow corner),
so every enable comes from flops, or from a shallow expression of flops,
near the gate. The sample input's held transfer stays on the free clock,
since its enable would come from ``s_axis_tvalid``, which arrives 3.1 ns
into the cycle. The two descriptor gates of ``sample_in`` are the one
exception. They load the descriptor at the transfer of a legal ``tlast``,
so their enable comes from ``s_axis_tvalid`` and ``s_axis_tlast`` at the
pins. Sign-off times that enable with the port delays and it passes, and
the clock report lists its setup and hold with those of the other gates
(``u_sample_in.g_desc[0].u_gate`` and ``g_desc[1]``). The row builder's unit gate takes the filter's row request,
a compare of flops in the filter. The clock report lists the setup and
hold of every enable.

At T = 2 there are 276 gates in front of 7,969 of the 8,339 flops:

================  =====================================================  =====  ===============
unit              registers                                              gates  flops per gate
================  =====================================================  =====  ===============
``r_regfile``     ``word`` of each stored entry                          78     16
``r_regfile``     ``rd_data``, one gate per read port                    3      16
``qr_sequencer``  ``buffer``, one gate per element                       48     16
``qr_sequencer``  boundary delay line, one gate per stage                13     5
``qr_sequencer``  ``row_count``, ``base_n``, ``diag_value``              1      28
``qr_sequencer``  ``residual``; ``bnd_x``; rotator write-back            3      16, 16, 24
``qr_boundary``   pipeline stages 1 to 11, on ``in_valid`` and           11     20 to 84
                  ``valid[1]`` to ``valid[10]``
``qr_boundary``   shared products M0 and M1, M2, M3, each on the         3      64, 32, 32
                  valids of the two stages that use it
``qr_boundary``   ``out_c``, ``out_s``, ``out_rho``, ``out_y1``,         1      69
                  ``out_e``, ``out_zero``
``qr_rotator``    ``level_c``, ``level_s``, one gate per level           11     32
``qr_rotator``    transport stages                                       2      36
``qr_rotator``    ``c_operand``, ``s_operand``, ``x_operand``            1      48
``qr_rotator``    products, on an issue or outside a QR pass             1      128
``back_subst``    ``recip_y1_q``, ``recip_half_e_q`` per row             11     20
``back_subst``    ``u_q``, one gate per unknown                          11     16
``back_subst``    ``u_operand``, ``acc``, ``an`` and ``y1_operand``      3      16, 40, 32
``back_subst``    unit gate                                              1      97
``st_filter``     ``row_q`` 0 to 3, loaded and shifted                   1      64
``st_filter``     ``row_q`` 4 to 7, loaded only                          1      64
``st_filter``     ``sum_q``, ``acc``                                     2      36
``st_filter``     ``queue``, one gate per entry                          2      16
``st_filter``     unit gate                                              1      43
``row_builder``   ``row_data`` of the antennas, one gate per tap         2      64
``row_builder``   ``row_data`` of the symbols                            1      64
``row_builder``   unit gate                                              1      31
``correlator``    accumulators, one gate per lag                         4      84
``correlator``    read address, samples, store write data                3      18, 64, 64
``correlator``    squaring pipeline: operand, product, energy            3      16, 32, 33
``correlator``    ``best_energy``, ``best_lag``                          1      39
``correlator``    unit gate                                              1      92
``viterbi``       preparation: settings, products, ``lam_base``,         11     36 to 62
                  ``E2`` table (8)
``viterbi``       operands and products of the two multipliers           4      16 to 48
``viterbi``       symbol stages: ``p1y``, terms, ``mu``, ``candidate``   4      32 to 132
``viterbi``       path metrics, one gate per butterfly                   4      52
``viterbi``       ``metric_held``, ``decided``, ``y_hold``               3      26, 145, 16
``viterbi``       ``finished`` and accumulators, ``projection``,         5      24 to 132
                  ``lam``, ``word_low``, output buffer (2)
``viterbi``       unit gate                                              1      114
``sample_in``     descriptor of each bank                                2      29
``sample_in``     buffer write                                           1      40
``soft_out``      ``write_addr``, ``write_data``                         1      40
``soft_out``      output buffer, one gate per entry                      2      36
``soft_out``      unit gate                                              1      47
``eq_control``    burst descriptor copy; ``blind_residual``              2      35, 16
``eq_control``    pass settings; ``RESULT``                              2      21, 32
SRAM wrappers     read data, on a read issued the cycle before           7      8 to 64
================  =====================================================  =====  ===============

The flop counts are those of the synthesized netlist. The 370 flops without
a gate are the two reset synchronizers, the event handshakes between the
clocks and the AXI4-Lite registers on ``axi_clk``, valid and state flags
with a reset (``valid`` of the boundary, the transport valids of the
rotator, the read flags of the SRAM wrappers), the sequencer's, sample
input's and control's counters, state and small groups, which load in most
cycles of their phase or hold fewer flops than a gate pays for, the sample
input's held transfer (above), and the detector's state and step and
symbol counters. Those launch the operand preparation, the detector's
deepest path; behind the unit gate, synthesis timed that path from a later
clock and built the detector some 700 cells larger.

The size of 16 flops comes from the clock tree rather than from the cell.
A gate has 30.8 um2 against the 18.1 um2 of the two-input multiplexer that
it saves at each flop, so it pays in area from two flops. At the typical
corner it spends about 22 fJ a cycle at its clock pin, against 25 to 35 fJ
that a flop spends on each clock edge that reaches it, so it pays in power
from one flop that is mostly idle. The cost that grows as groups get
smaller is the gate as a node of the tree: every gate is one more branch
that the tree builder must balance, in leaf clusters of at most 8 sinks,
the cell library's fanout limit. Groups below 16 flops therefore keep their
multiplexers, or, inside a unit that is idle for whole phases, join its
unit gate. Two kinds are gated below the size: the boundary delay line of
the sequencer, whose 13 stages of 5 flops are each open 2,016 of the
15,746 cycles of a burst, and the survivor memory's read data (8 flops),
which is read 284 cycles a burst.

Every gate is held to the exact number of edges a burst that the schedule
gives it by the gate activity bench (Testbench of ``saic_eq``, section Clock gate
activity), since a gate that stays open changes only power.

Memories
--------

All seven are single-port IHP macros behind wrappers. The read data of
every macro is captured by a flop in its wrapper with no logic in front,
because the slow-corner clock-to-output takes about 5.2 ns of the 6.993 ns
period. A read issued in cycle ``t`` is in the wrapper's flop at the end of
cycle ``t + 1``. ``A_DLY`` is tied to 1 and the BIST inputs are tied off in
the wrappers.

====================================================  ======================================  =================
instance                                              macro                                   use
====================================================  ======================================  =================
``u_sbuf_p0_b0``, ``u_sbuf_p1_b0``,                   RM_IHPSG13_1P_256x32_c2_bm_bist         derotated samples
``u_sbuf_p0_b1``, ``u_sbuf_p1_b1``
``u_xcorr_ram``                                       RM_IHPSG13_1P_64x64_c2_bm_bist          correlations
``u_surv_ram``                                        RM_IHPSG13_1P_256x16_c2_bm_bist         survivor bits
``u_soft_ram``                                        RM_IHPSG13_1P_256x32_c2_bm_bist         soft values
====================================================  ======================================  =================

The survivor store keeps the eight decision bits of symbol ``n`` at address
``n`` in bits 7:0. The soft store is written by the equalizer and read by
the output stream. Writes have priority, and a two-word output buffer keeps
the stream at one word per cycle between writes.

Memory enables
~~~~~~~~~~~~~~

A macro draws most of its power in the cycles in which ``A_MEN`` is 1, so
every macro is enabled only for an access that the design needs. Two
rules state this at the macro pins, and they hold in every cycle from the
end of a core reset on:

- While ``A_MEN`` is 1, exactly one of ``A_WEN`` and ``A_REN`` is 1, and
  while it is 0, both are 0. A macro is never read during its own write.
- A read never fetches the word that the macro already drives on
  ``A_DOUT``. A macro reads the address of its previous read again only
  if a write to that address came between the two.

The second rule follows from the way the macro holds ``A_DOUT`` from one
read to the next. A macro whose unit is idle therefore stays at
``A_MEN`` = 0, even when its address lines hold still (a sample buffer
between two rows, for example). The readers keep to it because each steps
to a new address with every read. The correlator reads 29 consecutive
addresses for each group of lags, and the next group starts 24 addresses
below the last of them. The row builder reads the ``T`` addresses of a row from
``n + lag`` downwards. The timing search reads each lag's word once and
takes its four antennas from the wrapper's flop in the next four cycles.
The detector's trace and the soft stream also move to a new address on
every read.

After a core reset the macros still drive the word of their last read,
but the design no longer knows which word that is, so the second rule
counts reads from the end of the reset only. The testbench's models of the
three macros check both rules at all seven instances and stop the run at
the first violation.

Floorplan
---------

The die is the L outline itself: a bounding box of W x H with H = 0.75 W,
less a north-east notch of 0.35 W by 0.45 H that belongs to the receive
ADC. No cell, wire, strap or pin of the block lies in the notch, on any
layer. The core is the die less 10 um on every edge, the notch edges
included, so its area is::

    A_core = (W - 20)(H - 20) - 0.35 W x 0.45 H     (um)

Utilization is the placed cell area (scan flops and repair buffers in,
clock tree not yet built) plus the macro area, over the L core. The outline
is fixed at each RTL freeze from the cell area measured after placement and
repair on a provisional outline. At the 2.0 freeze that area was 936,570
um2, with 326,059 um2 of macros, so 53% needs an L core of 2,382,319 um2,
and W is rounded up to a multiple of 4 um.

=========================  ===================  ===================
quantity                   releases 2.0 to 3.0  release 1.0
=========================  ===================  ===================
W x H                      1,972 x 1,479 um     2,084 x 1,563 um
notch, W x H               690.2 x 665.55 um    729.4 x 703.35 um
notch corner (x, y)        1,281.8, 813.45 um   1,354.6, 859.65 um
bounding box               2,916,588 um2        3,257,292 um2
L core                     2,388,605 um2        2,671,729 um2
=========================  ===================  ===================

The data flow runs from west to east. The four sample buffers form a
2 x 2 block at the west end of the north arm, the upper row in R0 and the
lower row in MX, so that all four pin edges face one 80 um channel that
holds their wrapper flops. The two columns stand 60 um apart. The
cross-correlation store lies along the south edge at its west end in MX,
pins up towards the correlator. The soft and survivor stores stand against
the east edge of the south-east arm with the detector between them, the
soft store lower, next to the soft stream pins. The QR engine, the filter
and back-substitution fill the middle of the south band. Every macro keeps
a halo of 10 um at its sides and 5 um at its ends, and only repair buffers
may stand within 15 um of its pin edge.

The sample stream pins lie on the west edge just below the sample buffers
(Metal3). Every other pin lies on the south edge (Metal2), between the
cross-correlation store and the soft store, with the clock and reset pins
near the middle. No pin lies on the north edge, the east edge or the notch.
Signals use Metal2 to Metal5, with Metal1 inside the cells. The 3.1 ECO
added four short Metal1 segments on the reset nets that it tapped; 4.0 is
routed anew.

The power grid has Metal1 rails along the rows (0.44 um), TopMetal1 straps
of 4 um every 75.6 um for each net over the whole L but the notch, and
Metal5 straps of 2 um every 151.2 um over the logic. Over each SRAM, Metal5
straps of 2 um every 20 um cross its Metal4 supply pins. The TopMetal1
straps are the block's supply pins. The chip feeds them from its TopMetal2
straps, which the static IR analysis takes to run east to west every
150 um for each net, VDD at y = 75 + 150 k um and VSS at y = 150 k um.
The IR-drop limit of 2% per rail belongs to this level alone, because the
design is one flat level.

Both clock trees are built with leaf clusters of at most 8 sinks, to keep
the cell library's fanout limit. The SRAM clock pins are sinks of the
``core_clk`` tree beside its registers, and each must arrive within 0.3 ns
of the mean arrival at the registers, at the slow and the fast corner.
``axi_clk`` has about a hundred sinks and comes out shallower, so delay
buffers next to its port bring its mean insertion delay to within 100 ps
of ``core_clk``'s at both corners.

The tree builder weighs timing while it builds, so the port budgets are
taken off for the build and put back against the built tree. With them in
place before the tree, a budget counts from an ideal clock edge, and a
port's hold check seems to lose all the latency that the tree gives its
sink. In 2.0 and 2.1 the builder therefore hung the soft store's SRAM,
whose read enable comes from ``m_axis_tready`` through four gates, on a
leaf of its own four levels deep, 1.1 ns ahead of the registers at the
slow corner. Release 3.0 has no deliberate clock offset at any SRAM.

The design is one level with no hardened partition, so timing across a
hierarchy (a flat run over the partitions' netlists and parasitics) does not
apply. The sign-off times the whole block flat.

Spare cells
-----------

A change after tape-out that needs only a few gates is made in the metal
layers, with spare cells that stand in the layout from the start. The
block has 37 spare groups spread over the standard-cell area of the L, the
arm beside the notch included. A group holds the kinds of cell that the
2.1 change needed: two scan flops with reset and one each of XOR2, NOR2B,
A21O, A21OI, OR2, AND2, O21AI, NAND2, NOR2, MUX2 and an inverter, 13 cells
whose 35 inputs are tied low through five tie cells of seven loads each
(the cell library allows eight). That is 18 cells and 274 um2 a group.
The outputs are left open. A spare flop has its clock, data, scan and reset
pins at 0, so it is no clock sink, sits in reset and is on no chain.

Two budgets bound the count. About 1% of the 56,000 placed cells is about
560 spare gates and flops, or about 43 groups of 13, and the utilization
of the L core must stay within 53% +- 2%. At 156 MHz the area is worth
more to timing than spares beyond the 36 required, so the groups stand on
every other point of a square grid of 220 um (a checkerboard). Every point
of the core is then within 220 um of Manhattan distance of a group, and a
register that a macro or the notch leaves farther away gets a group of its
own near it. The grid gives 29 groups and the registers eight more:

=================================  ============================
quantity                           layout
=================================  ============================
groups                             37 (at least 36 required)
cells, spare gates and flops       666, 481 without tie cells
share of the placed cells          1.2%, 0.8% without tie cells
area                               10,137 um2, 0.42 points
farthest register from a group     222 um (at most 250 allowed)
=================================  ============================

A pitch of 225 um left 34 groups on the placement of the record run on
``c5935d9``, under the 36 required.

The groups are made in the placement stage after the scan chains are
stitched, under the name prefix ``spare_``, legalized and then fixed, so
that repair, the clock tree, routing and fill work round them. The scan
stitch, the chain count of the floorplan check and the flow's constraint
check leave the prefix out. The floorplan check counts the groups, measures
the reach from every register and holds every spare input on a tie cell
and every spare fixed, on the placed and the routed layout. A metal-only
change that uses a spare flop clocks it from a leaf of its clock and
stitches it into a chain of that clock.

Fill and density
----------------

The block fills its own metal layers, Metal1 to Metal5 and TopMetal1, to
the kit's density rules, so that the chip need not fill over it. TopMetal2
belongs to the chip, which routes and fills it, and the block draws nothing
on it. A fill stage after the last routing adds the fill to the database
with the project's own fill rules: squares and bars of 1 to 5 um on Metal1
to Metal5 and of 5 x 10 um on TopMetal1, 0.42 um (TopMetal1 3 um) from
other fill and from drawn metal, the kit's figures. Fill in the notch and
its 10 um margin is taken out again. Activ and GatPoly are not filled,
since no device layer may lie over a cell; they come from the cells, and
the rows are filled end to end with fill and decap cells.

The kit's density deck takes its area from prBoundary, so the GDS holds
the L outline on prBoundary (189/0) in the block's top cell, besides its
189/4 outline. The global ratios are then taken over the L. The deck's
800 um windows, however, count their part in the notch as empty, so a
window that straddles the notch needs more cover over its L part than any
fill reaches (the north-east window is 72% notch and would need 89%). The
project's own check therefore measures each window over its L part, with
the kit's windows and limits: 25% to 75% in a window and 35% to 60% over
the L on Metal1 to Metal5, 25% to 70% over the L on TopMetal1, and the
kit's figures for Activ and GatPoly. The kit's rules run beside it in a
configuration of their own (integration notes, section Fill and density).

In the 3.0 layout (record run, ``make density``) the densities are, in
percent:

==========  ============  ==============  ==================  ==============
layer       fill shapes   over the L      windows, L part     limits, L /
                                                              window
==========  ============  ==============  ==================  ==============
Activ       none          35.89           32.86 to 37.91      35-55 / 25-65
GatPoly     none          23.97           no window rule      15 or more
Metal1      38,990        44.24           41.85 to 45.65      35-60 / 25-75
Metal2      121,126       40.18           36.42 to 41.00      35-60 / 25-75
Metal3      93,434        39.00           35.55 to 41.10      35-60 / 25-75
Metal4      106,063       47.98           41.32 to 51.68      35-60 / 25-75
Metal5      129,431       53.02           47.05 to 53.96      35-60 / 25-75
TopMetal1   14,606        39.99           no window rule      25-70
==========  ============  ==============  ==================  ==============

Activ stands 0.89 points above its global minimum, with no fill to add.

The fill is in the database and the DEF, where the floorplan check's layer
rule reads it, and the GDS carries it on each layer's fill datatype (22).
The sign-off extraction reads the DEF but leaves the fill out, so the
timing figures do not include it.

Power grid
----------

Every standard cell draws its current through a stack of vias from a
TopMetal1 strap down to a Metal1 rail. A stack stands wherever a strap
crosses a rail of its own net, so each rail is fed every 75.6 um. The
Metal5 straps over the logic run east to west, parallel to the rails, and
only tie the TopMetal1 straps together. The Metal5 straps over the SRAMs
carry the macros' supply.

The kit limits the DC current of each via layer per cut, to 0.4 mA for
Via1 to Via4 and 1.4 mA for TopVia1, for 11 years at 105 C (SG13G2 process
specification, section Maximum Current Densities). The technology LEF
carries the same figures. Following the reference document "Vias and
contacts in IC layout: cut layers, enclosure, and via rows", section Rows
and arrays: more cuts, not bigger ones, a current-carrying joint is made
stronger by adding cuts of the fixed size, and we give every array at least
two, so that a single defective cut cannot open the joint.

We size the arrays from the workload's current in the run of ``make
signoff`` on commit ``c3ea5a8``. Dynamic current grows with the supply, so
the typical figure is scaled to the 1.32 V of the fast corner:

=============================================  ==================
quantity                                       value
=============================================  ==================
workload power, typical corner (1.20 V)        56.27 mW
current per rail at 1.20 V                     46.9 mA
current per rail at 1.32 V                     51.6 mA
feed points per rail (chip strap crossings)    230
share of one feed point at 1.32 V              0.224 mA
TopMetal1 straps, VDD / VSS                    27 / 28
stacks to the rails, VDD / VSS                 3,933 / 4,110
mean current of a stack at 1.32 V              13 uA
=============================================  ==================

As the design case we let one array carry the whole share of a feed point,
0.224 mA, which is about 17 times the mean current of a stack. That takes
0.224 / 0.4, rounded up to one cut, on Via1 to Via4 and 0.224 / 1.4, also
one cut, on TopVia1. Every array therefore needs two cuts, the second one
for the redundancy above. With one of the two cuts open, the other runs at
0.56 of its limit.

The arrays that the grid generator draws were counted from the routed DEF
of the same run by ``flow/via_arrays.py``:

===============================  =========  ======  ====  ===========  ========  ======
crossing                         via layer  array   cuts  arrays       capacity  needed
                                                          VDD / VSS    (mA)      (cuts)
===============================  =========  ======  ====  ===========  ========  ======
TopMetal1 strap to Metal1 rail   Via1-Via4  1 x 10  10    3,933/4,110  4.0       2
TopMetal1 strap to Metal1 rail   TopVia1    1 x 4   4     3,933/4,110  5.6       2
TopMetal1 to Metal5 strap        TopVia1    1 x 4   4     402/432      5.6       2
Metal5 strap to SRAM Metal4 pin  Via4       4 x 6   24    1,308/1,404  9.6       2
===============================  =========  ======  ====  ===========  ========  ======

The rows of ten fill the crossing of a 4 um strap and a 0.44 um rail, and
the row of four TopVia1 cuts spans the 4 um strap at the TopVia1 pitch.
Every array holds at least twice the cuts it needs. One stack could carry
4.0 mA, which is more than a whole TopMetal1 strap draws at 1.32 V
(51.6 mA / 27 = 1.9 mA), so the grid needs no change for its vias.
Release 2.0 draws less: 38.84 mW at the workload, 35.6 mA per rail at
1.32 V over 210 feed points on ``VDD`` and 198 on ``VSS`` (closure run on
``4221619``), or at most 0.18 mA a point, so the sizing above holds.

The grid check of the same run (``make current-density``), which reads the
currents of the sign-off's IR analysis, agrees. Its worst stack carries
52 uA, that is 5.2 uA on each Via1 to Via4 cut (0.013 of the limit) and
13 uA on each TopVia1 cut (0.009), at (899.48, 1149.12) um on ``VDD`` and
(483.68, 480.06) um on ``VSS``. That is 4.4 times the mean share of a stack
at 1.20 V and a quarter of the design case. The kit gives its limits at
105 C and none at the 125 C of the slow corner. The worst via leaves a
factor of about 75 for any derating to that temperature.

Routing
-------

Signals are routed on Metal2 to Metal5. The global router is given only
35% of the Metal2 and 50% of the Metal3 capacity, which leaves the detailed
router room at the cell pins.

Antenna violations are cured by layer jumps, and a diode is used only where
a jump cannot help. This follows the reference document "Vias and contacts
in IC layout: cut layers, enclosure, and via rows", section Vias and
antenna rules. The router interrupts the offending wire near the gate and
completes it on a higher layer. While the lower layer is etched, its long
piece then has no path to the gate, and by the time the higher layer joins
the pieces the lower one is covered. A jump adds only a short upper-layer
wire with its two vias, so it moves no placement and leaves the timing
repair before it intact. A diode needs a free site beside the input pin in
a core that is 54% full, and it loads the net.

The flow works in two steps. After global routing, the antenna repair runs
with the kit's diode (``sg13g2_antennanp``) and keeps the ratios 10% below
the rule. On global routes it counts only the violations that no jump can
cure, so it adds a cell only for those. The detailed router then cures the
rest with jumps at the end of routing, and the ECO's routing of the nets it
touches does the same. Note that the repair must not be restricted to
diodes. On the global routes of the same layout it then found 171
violations and placed 171 diodes, where the detailed router needed 108
jumps on 105 nets (run record: Via arrays and antenna repair).

Results of ``make signoff`` on commit ``c3ea5a8``:

=========================================  =====================  =============
step                                       violations             cured by
=========================================  =====================  =============
antenna repair on the global routes        0 that need a diode    nothing added
detailed routing, first cure               104 nets               107 jumps
detailed routing, second cure              1 net                  1 jump
router's check after routing               0 nets, 0 pins
ECO routing of 785 nets                    0
router's check after the ECO               0 nets, 0 pins
sign-off antenna check                     0 nets
=========================================  =====================  =============

The layout holds no diode, and detailed routing kept the cell count at
67,911.

Test
----

Full scan with eight chains: seven on ``core_clk`` and one on ``axi_clk``,
so no chain crosses a clock. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. No
chain ends on a synchronizer's first stage. The clock gates are written
into the RTL with their test enables on ``scan_en`` (section Clock gates),
so shift clocks every flop.
``scan_out`` is gated by ``test_mode``, so it is 0 in ``func``. The layout's
repair builds a buffer tree on ``scan_en`` with at most 8 loads a buffer.
In the routed 3.0 block chain 0 holds 1,174 flops, chains 1 to 6 hold
1,175 each and the chain on ``axi_clk`` 102, 8,326 in all. Spare flops are
on no chain (section Spare cells).
