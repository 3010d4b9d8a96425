Units of ``saic_eq``
====================

The top ``saic_eq`` holds the units below, one module per file in
``rtl/``. They are those of release 4.0, whose function is that of 3.1,
with the clock gates of the specification, section Clock gates. All core units run on ``core_clk`` and take the core's functional
reset ``rst_n``, which is synchronous and active low. ``axil_regs`` runs on
``axi_clk`` with the AXI domain's reset. Every unit is written for the
parameter ``T`` (taps per virtual antenna, 1 to 3), with ``N = 4T + 4``.

A pulse is one cycle wide. A read port returns data with the latency its
table gives, counted in cycles after the cycle in which the request is
presented. Signed values are two's complement.

Data flow
---------

``sample_in`` writes derotated samples into the bank being filled. When a
burst ends with a legal length it marks the bank full with its descriptor.
``eq_control`` takes full banks in turn and steps through the phases of the
specification, starting each unit with a ``start`` pulse and waiting for its
``done`` pulse. ``correlator`` reads the bank and the training code, fills
the cross-correlation store and returns the lag. ``row_builder`` forms rows
on request from the bank, the training symbols or the first pass's
decisions. ``eq_solver`` holds the QR engine (``qr_sequencer``,
``qr_boundary``, ``r_regfile``, ``qr_rotator``), ``back_subst`` and
``st_filter``. It takes rows, keeps R, solves ``u``, and streams the filter
output ``y`` to ``viterbi``. ``viterbi`` decides the burst into its
decision register and, in the last pass, sends soft words to ``soft_out``,
which stores them and drives ``m_axis``.

The sample read port of the active bank is shared by ``correlator`` and
``row_builder``, which never read at once. The top ORs their requests and
selects the address of the one that requests.

Wrappers
--------

``reset_sync``

============  ===  =====  =================================================
port          dir  width  function
============  ===  =====  =================================================
clk           in   1
rst_in_n      in   1      raw reset pin
test_mode     in   1      1 passes ``rst_in_n`` straight through
rst_out_n     out  1      functional reset, asserted and released on edges
============  ===  =====  =================================================

Two flops cleared asynchronously by ``rst_in_n`` release after two edges.
An output flop without a reset takes their value, so ``rst_out_n`` falls at
the first edge after the reset is seen and rises one edge after the
synchronizer releases.

``clock_gate``: ports ``clk``, ``enable``, ``scan_en``, ``gclk``, around
``sg13g2_slgcp_1``.

Memory wrappers ``sram_256x32``, ``sram_64x64``, ``sram_256x16``: ports
``clk``, ``scan_en``, ``req``, ``we``, ``addr``, ``wdata``, ``rdata``. A
request with ``we`` at 0 is a read. ``rdata`` is the wrapper's flop, which
takes ``A_DOUT`` with no logic in front at the edge after a read, through a
clock gate opened by a flag of the read, so the data of a read presented in
cycle ``t`` is on ``rdata`` in cycle ``t + 2`` and stays until the next
read. The macro's output changes only on a read. Writes are whole words.

``sbuf_ram`` wraps one sample buffer (``sram_256x32``, with ``scan_en``
passed to it) with a write port
(``wr_en``, ``wr_addr``, ``wr_data``) for ``sample_in`` and a read port
(``rd_en``, ``rd_addr``, ``rd_data``) for the equalizer. The two are never
used in the same cycle, because a bank is either filling or handed over,
and an assertion checks it.

``sample_in``
-------------

==================  ===  ======  ===================================================
port                dir  width   function
==================  ===  ======  ===================================================
scan_en             in   1       test enable of the unit's clock gates
s_axis_*            -    -       sample stream slave
cfg_train_shift     in   4       ``CONFIG`` fields from ``axil_regs``
cfg_blind_shift     in   4
cfg_diag_load       in   12
wr_en               out  4       bit ``2b + p``: write bank ``b``, phase ``p``
wr_addr             out  8       symbol position ``m``
wr_data             out  32      derotated ``{Q', I'}``
bank_full           out  2       bank holds a burst not yet released
bank_release        in   2       pulse from ``eq_control``
desc_slot           out  2x3     descriptor of bank ``b`` in ``[b]``
desc_tsc            out  2x3
desc_len            out  2x9     samples per phase, 150 to 256
desc_train_shift    out  2x4     ``CONFIG`` at the burst's ``tlast``
desc_blind_shift    out  2x4
desc_diag_load      out  2x12
reset_late          in   1       the core reset delayed one cycle; the drop count
                                 holds in the first reset cycle and clears from
                                 the second
drop_mod4           out  2       dropped bursts, counted modulo 4
receiving           out  1       a burst is in mid-transfer
finishing           out  1       a legal burst has ended and its bank is not yet
                                 marked full (two cycles after ``tlast``)
==================  ===  ======  ===================================================

Banks are filled strictly in turn, bank 0 first after reset. A dropped
burst leaves the fill pointer where it was. ``s_axis_tready`` is 1 when the
bank at the fill pointer is not full, or while the stream discards after a
reset. ``eq_control`` keeps its own pointer and takes the banks in the same
order. A bank is marked full two cycles after its ``tlast``, when the last
sample has reached the buffer, so the read of the equalizer cannot overtake
it. ``STATUS`` counts the bank in ``banks_full`` from the ``tlast`` on,
through ``finishing``.

``correlator``
--------------

==================  ===  ======  ===================================================
port                dir  width   function
==================  ===  ======  ===================================================
scan_en             in   1       test enable of the unit's clock gates
start               in   1       pulse
tsc                 in   3       training code of the burst
len                 in   9       ``L_b`` of the burst
rd_en, rd_addr      out  1, 8    sample read, both phases at once
rd_data_p0          in   32      phase 0 word, two cycles after the read
rd_data_p1          in   32      phase 1 word
xc_req, xc_we       out  1, 1    cross-correlation store
xc_addr             out  6
xc_wdata            out  64
xc_rdata            in   64      two cycles after the read
done                out  1       pulse, ``lag`` valid from then on
lag                 out  6       ``L*``
==================  ===  ======  ===================================================

It owns the shared training-symbol table ``training_symbols`` (a function
in ``rtl/saic_pkg.sv``). Addresses at or beyond ``len`` read as 0.

``row_builder``
---------------

==================  ===  ======  ===================================================
port                dir  width   function
==================  ===  ======  ===================================================
lag                 in   6       ``L*``
len                 in   9       ``L_b``
shift               in   4       row shift of the pass
blind               in   1       0: training symbols, 1: decisions
tsc                 in   3
decisions           in   148     ``decisions[n]`` is 1 for ``â_n = -1``
row_req             in   1       pulse
row_n               in   8       symbol position of the requested row
row_valid           out  1       row ready, held until the next ``row_req``
row_data            out  16N     element ``i`` in bits ``16i+15 : 16i``
rd_en, rd_addr      out  1, 8    sample read
rd_data_p0, _p1     in   32      two cycles after the read
==================  ===  ======  ===================================================

``row_valid`` falls with ``row_req`` and rises at most 12 cycles later.

``eq_solver``
-------------

==================  ===  ======  ===================================================
port                dir  width   function
==================  ===  ======  ===================================================
qr_start            in   1       pulse: load R with ``diag_load``, run ``qr_rows`` rows
qr_first_n          in   8       symbol position of the first row
qr_rows             in   8       23 or 145
diag_load           in   12
qr_done             out  1       pulse after the last write of the last row
bs_start            in   1       pulse: back-substitution
bs_done             out  1       pulse, ``u`` and ``zero_diag`` valid
u                   out  16N-16  ``U[i]`` in bits ``16i+15 : 16i``
zero_diag           out  1       a zero diagonal met in the last back-substitution
residual            out  16      ``R[N-1][N-1]``, valid after ``qr_done``
flt_start           in   1       pulse: filter symbols 3 to 147
row_req, row_n      out  1, 8    row requests to ``row_builder``
row_valid           in   1
row_data            in   16N
y_valid, y_ready    out  1, 1    filter output handshake (``y_ready`` in)
y_data              out  16      ``y[n]``, in the order of ``n``
flt_done            out  1       pulse after ``y[147]`` is taken
==================  ===  ======  ===================================================

During QR the sequencer asks for row ``r + 1`` when row ``r`` starts, so
the row is ready long before its first operation. An assertion checks that
``row_valid`` is 1 when the schedule takes a row.

Inside, ``qr_boundary`` takes ``in_valid``, ``in_r`` and ``in_x`` in the
cycle after the register-file read and gives ``out_valid``, ``out_c``,
``out_s``, ``out_rho``, ``out_y1``, ``out_e`` and ``out_zero`` exactly 12
cycles later, with the stage and multiplier plan of the specification.
``r_regfile`` takes registered (row, column) addresses on three read ports
and gives each entry in the operand flop one cycle later, takes two write
ports, and loads the diagonal with ``load``.

``viterbi``
-----------

==================  ===  ======  ===================================================
port                dir  width   function
==================  ===  ======  ===================================================
scan_en             in   1       test enable of the unit's clock gates
start               in   1       pulse
mode                in   2       0: forward and traceback, 1: reliabilities
shift               in   4       row shift of the pass
g                   in   3 x 16  ``U[4T]``, ``U[4T+1]``, ``U[4T+2]``
y_valid, y_ready    in   1, 1    filter output handshake (``y_ready`` out)
y_data              in   16
sv_req, sv_we       out  1, 1    survivor store
sv_addr             out  8
sv_wdata            out  8
sv_rdata            in   8       two cycles after the read
decisions           out  148     hard decisions, bit ``n`` for symbol ``n``
soft_valid          out  1       a word of four soft values
soft_ready          in   1
soft_data           out  32
soft_last           out  1       29th word
done                out  1       pulse
==================  ===  ======  ===================================================

Mode 0 runs the trellis over ``y[3..147]`` and the traceback, and leaves
the decisions in ``decisions`` (bits 0 to 2 are 0, the tail). It takes
``y`` at most once every four cycles, one butterfly a cycle (specification,
section Viterbi detector). Mode 1 takes ``y[3..147]`` again and the
decisions, at most once every two cycles, and sends the 29 soft words.

``soft_out``
------------

==================  ===  ======  ===================================================
port                dir  width   function
==================  ===  ======  ===================================================
scan_en             in   1       test enable of the unit's clock gates
wr_valid, wr_ready  in   1, 1    soft words from ``viterbi`` (``wr_ready`` out)
wr_data             in   32
wr_last             in   1
wr_slot             in   3       slot of the burst being written
region_free         out  1       a region can take a burst
m_axis_*            -    -       soft stream master
sr_req, sr_we       out  1, 1    soft store
sr_addr             out  8       region in 7:6, word in 5:0
sr_wdata            out  32
sr_rdata            in   32      two cycles after the read
regions_used        out  3       0 to 4
==================  ===  ======  ===================================================

``axil_regs``
-------------

==================  ===  ======  ===================================================
port                dir  width   function
==================  ===  ======  ===================================================
clk, rst_n          in           ``axi_clk`` and the AXI domain's reset
s_axil_*, irq       -    -       register port
cfg_train_shift     out  4       ``CONFIG``
cfg_blind_shift     out  4
cfg_diag_load       out  12
core_event_mask     in   1       the core reset delayed two cycles; holds off
                                 the drop and done events
done_toggle         in   1       from ``eq_control``
drop_mod4           in   2       from ``sample_in``
result              in   32      ``RESULT`` as the core holds it
status              in   32      ``STATUS`` as the core holds it
==================  ===  ======  ===================================================

Every input from the core is a core flop, read on ``axi_clk`` edges as a
synchronous crossing. The drop count is sampled on every ``axi_clk`` edge, and the
difference of two samples, modulo 4, is added to ``COUNT``, unless
``core_event_mask`` holds it off (specification, section Events between
the clocks).

``eq_control``
--------------

Steps through the phases, selects the active bank's read port, keeps the
burst's descriptor, latches ``RESULT``, flips ``done_toggle`` at the end of
phase 9, and releases the bank. Like the drop count, ``done_toggle``
holds in the first cycle of a core reset (``reset_late`` low) and clears
from the second. It also takes ``scan_en``, the test enable of its clock
gates.
