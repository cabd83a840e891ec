Mossback-IRC specification
==========================

Mossback-IRC is an eigen-subspace interference-rejection detector for a
16-antenna receiver.  From a pilot covariance it computes the eigenvectors
with cyclic complex Jacobi sweeps on a 4x4 array of CORDIC tiles, picks the
interference subspace, and then projects each channel estimate and each
block of received vectors onto the rest.  A single-layer MMSE combiner and a
max-log demapper turn the projected vectors into 8-bit LLRs.  The block is an
ASAP7 hard macro clocked at 1.125 GHz (period 888.889 ps).

The ports, packets and status are in ``doc/interface.rst``.  The reference
model in ``model/`` is bit-exact with the RTL; where this text and the model
differ, the model is right and this text is corrected.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``irc_top``
     - The block: strip units, 16 tiles, four SRAMs
   * - ``irc_tile``
     - Hardened partition, 16 instances ``u_tile_r<R>c<C>`` (row 0 north,
       column 0 west)
   * - ``irc_bp``
     - 2x2 block processor, four per tile
   * - ``irc_cordic``
     - Word-serial CORDIC engine, ``N_ENG`` per block processor
   * - ``irc_angle``
     - Angle unit of a diagonal block processor
   * - ``irc_parser``
     - Header decode, validity, job descriptors, configuration registers
   * - ``irc_inbuf``
     - Ping-pong input buffer, two ``irc_sram_256x32``
   * - ``irc_loader``
     - Shadow chain loader and unloader, nulling
   * - ``irc_seq``
     - Sweep scheduler, step control, convergence
   * - ``irc_record``
     - Rotation record, two ``irc_sram_64x256``
   * - ``irc_eig``
     - Eigenvalue ranking, rank, noise and mask per context
   * - ``irc_mmse``
     - Context store (g, E, weight) and combiner
   * - ``irc_demap``
     - Max-log demapper
   * - ``irc_tx``
     - Output FIFO and packing
   * - ``irc_sts``
     - Status pulses and error queue
   * - ``irc_rst``
     - Reset pipeline
   * - ``irc_cg``
     - Clock gate wrapper (ASAP7 ICG cell)
   * - ``irc_sram_256x32``, ``irc_sram_64x256``
     - SRAM wrappers

``irc_pkg`` holds ``N_ENG`` (engines per block processor, 3) and the shared
widths and codes.

Number formats
--------------

Every data word inside the block is a 20-bit two's complement integer.  A
complex word is two of them.  Every narrowing rounds half up and saturates,
and so does every negation (``-2**19`` negates to ``2**19 - 1``).

The functions below define the arithmetic.  ``>>`` is an arithmetic shift,
``//`` is floor division.

* ``rhu(v, s) = (v + 2**(s-1)) >> s`` for ``s >= 1``
* ``sat(v, w)`` clamps ``v`` to ``[-2**(w-1), 2**(w-1) - 1]``
* ``neg(v) = sat(-v, 20)``
* ``sh(v, i) = v`` for ``i = 0``, else ``(v >> i) + ((v >> (i-1)) & 1)``
  (a shift that rounds half up)

Loading.  A 16-bit input value is sign-extended to 20 bits.  This cannot
saturate.  The lower triangle of a covariance is built by conjugation:
``A[c][r] = (re, neg(im))`` of ``A[r][c]``.  The quadrature part of a
diagonal entry is set to zero.

CORDIC engine
-------------

An engine holds ``(x, y)`` in 25 bits with 2 fractional bits: a 20-bit word
``v`` enters as ``v << 2``.  A direction word ``D`` has 16 bits, bit ``i``
for micro-rotation ``i``.  One micro-rotation takes one cycle:

* ``D[i] = 1`` (counterclockwise): ``x' = x - sh(y, i)``, ``y' = y + sh(x, i)``
* ``D[i] = 0`` (clockwise): ``x' = x + sh(y, i)``, ``y' = y - sh(x, i)``

``rot(x, y, D)`` applies micro-rotations 0 to 15 in order.

Vectoring of ``(x0, y0)`` chooses ``D[i] = 1`` when ``y_i < 0`` and 0
otherwise, and applies that micro-rotation; it turns ``(x0, y0)`` onto the
positive x axis.  When ``x0 = y0 = 0`` exactly, the vectoring returns the
fixed word ``P0 = 16'hCF2E`` (the directions that vectoring gives for
``(2**20, 0)``, the pattern nearest to 0 degrees) and a magnitude of 0.

Gain correction multiplies by ``KINV = 39797`` (``round(2**16 / K)``,
``K = 1.6467602578``):

* ``gain(x) = rhu(x * KINV, 16)``, an internal value that keeps 2
  fractional bits (vectoring magnitudes inside the angle unit)
* ``out(x) = sat(rhu(x * KINV, 18), 20)``, a 20-bit word (every rotation
  result)

``apply(w, D)`` on a complex word ``w = (re, im)`` is
``(out(x), out(y))`` with ``(x, y) = rot(re << 2, im << 2, D)``.  The
inverted word ``~D`` rotates by the opposite angle.

Angle unit
----------

A diagonal block processor holds ``[[a, b], [conj(b), d]]``, ``a`` and
``d`` the real parts of its diagonal entries.  It computes:

1. Fold.  If ``re(b) < 0``, ``b = (neg(re), neg(im))`` and ``flip = 1``,
   else ``flip = 0``.
2. Theta.  ``(Dt, x) = vectoring(re(b) << 2, im(b) << 2)``,
   ``mb = gain(x)`` (``|b|`` with 2 fractional bits).
3. Magnitude.  ``h = |d - a| << 1`` (``|d - a| / 2`` with 2 fractional
   bits).  ``(_, x) = vectoring(h, mb)``, ``rr = gain(x)``.
4. Phi.  ``(Dp, _) = vectoring(rr + h, mb)``, which lies in 0 to 45
   degrees.
5. The phi word is ``P = Dp`` when exactly one of ``a > d`` and ``flip``
   holds, else ``P = ~Dp``.

The angle pair of the block processor's index pair is ``(Dt, P)``.

Two-sided step
--------------

Every block processor (i, j) holds rows ``2i, 2i+1`` and columns
``2j, 2j+1`` as a 2x2 block ``B``.  With ``(Dt_i, P_i)`` the pair of its
row and ``(Dt_j, P_j)`` that of its column, in this order:

1. ``B[1][0] = apply(B[1][0], ~Dt_i)``
2. ``B[0][1] = apply(B[0][1], Dt_j)``
3. ``B[1][1] = apply(apply(B[1][1], ~Dt_i), Dt_j)``
4. Left rotation, for each column ``c`` (0, 1): the real parts
   ``(B[0][c].re, B[1][c].re)`` become ``out`` of ``rot`` of them (``<< 2``)
   by ``P_i``, and the imaginary parts the same.
5. Right rotation, for each row ``r`` (0, 1): the real parts
   ``(B[r][0].re, B[r][1].re)`` by ``P_j``, and the imaginary parts the
   same, on the results of step 4.

Diagonal block processors do the same with ``i = j``.  Each rotation
result is narrowed to a 20-bit word before it is used again.

Exchange
--------

After each step the rows, and in a decomposition also the columns, move in
the parallel ordering with a fixed first slot.  With ``top[k]`` and
``bot[k]`` the first and second row of block row ``k`` (``k = 0..7``):

* ``top[0]`` stays; ``top[1]`` takes the old ``bot[0]``; ``top[k]`` takes
  the old ``top[k-1]`` for ``k = 2..7``
* ``bot[7]`` takes the old ``top[7]``; ``bot[k]`` takes the old
  ``bot[k+1]`` for ``k = 0..6``

Columns move the same way.  The 15 other slots form one cycle, so one sweep
of 15 steps rotates each of the 120 index pairs once and returns every row
and column to its starting slot.

Array and tiles
---------------

Tile (R, C) holds matrix rows ``4R..4R+3`` and columns ``4C..4C+3`` as
block processors (2R+p, 2C+q), p and q 0 or 1.  Tiles with ``diag_en = 1``
(R = C) compute the angle pairs of their two diagonal block processors.
``edge_n`` is tied to 1 in tile row 0 and ``edge_w`` in tile column 0,
because the first slot of the exchange stays in place.

Tile ports (``irc_tile``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and synchronous reset (registered again in the tile)
   * - ``diag_en``, ``edge_n``, ``edge_w``
     - in
     - 1
     - Tied by the top
   * - ``ctl_step``
     - in
     - 1
     - Pulse: start a step
   * - ``ctl_replay``
     - in
     - 1
     - Level, with ``ctl_step``: 0 two-sided step, 1 replay step
   * - ``ctl_swap``
     - in
     - 1
     - Pulse: swap shadow and working registers
   * - ``ctl_energy``
     - in
     - 1
     - Pulse: compute the off-diagonal energy
   * - ``ctl_shift``
     - in
     - 1
     - Shift the shadow chain by one position this cycle
   * - ``arow_w_i``, ``arow_e_o``
     - in, out
     - 36
     - Angle words moving east
   * - ``arow_e_i``, ``arow_w_o``
     - in, out
     - 36
     - Angle words moving west
   * - ``acol_n_i``, ``acol_s_o``
     - in, out
     - 36
     - Angle words moving south
   * - ``acol_s_i``, ``acol_n_o``
     - in, out
     - 36
     - Angle words moving north
   * - ``xn_i``, ``xn_o``, ``xs_i``, ``xs_o``
     - in, out
     - 160
     - Row exchange with the tiles to the north and south
   * - ``xw_i``, ``xw_o``, ``xe_i``, ``xe_o``
     - in, out
     - 160
     - Column exchange with the tiles to the west and east
   * - ``sh_w_i``, ``sh_e_o``
     - in, out
     - 40
     - Shadow chain, eastward pass
   * - ``sh_e_i``, ``sh_w_o``
     - in, out
     - 40
     - Shadow chain, westward pass
   * - ``en_e_i``, ``en_w_o``
     - in, out
     - 49
     - Off-diagonal energy, ``{valid, sum[47:0]}``, summed westward
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - Scan

An angle bus carries one 18-bit field per block row (``arow``) or block
column (``acol``) of the tile, local index 0 in bits 17:0:
``{valid, kind, dirs[15:0]}``, kind 0 for ``Dt`` and 1 for ``P``.  Every
angle output is a register.  In a two-sided step a diagonal tile drives its
own pairs on all four angle outputs; every other tile forwards each input to
the opposite output through one register.  So a pair reaches every tile of
its row and column at most 4 cycles after the diagonal tile has it (its
output register and at most 3 hops).  In a replay step every tile forwards
``arow_w_i`` to ``arow_e_o``; the top feeds the record's words into the west
tile of each row.  At the west edge ``arow_w_o`` of tile (R, 0) carries the
row's pairs to the record.

Shadow chain.  Each tile has 16 shadow words, one per matrix entry, in two
segments of 8.  On ``ctl_shift`` the eastward segment ``e0..e7`` takes
``e0 = sh_w_i``, ``e_k = e_{k-1}`` and drives ``sh_e_o = e7``; the westward
segment ``w0..w7`` takes ``w0 = sh_e_i``, ``w_k = w_{k-1}`` and drives
``sh_w_o = w7``.  The top loops ``sh_e_o`` of column 3 into its
``sh_e_i``.  With (lr, lc) the local row and column:

* ``w7..w4`` hold (0,0), (1,0), (2,0), (3,0) and ``w3..w0`` hold (0,1),
  (1,1), (2,1), (3,1)
* ``e7..e4`` hold (0,2), (1,2), (2,2), (3,2) and ``e3..e0`` hold (0,3),
  (1,3), (2,3), (3,3)

A tile row's chain is 64 words.  Words leave at the west in this order of
global columns, each column's four local rows in order 0 to 3:
0, 1, 4, 5, 8, 9, 12, 13, 14, 15, 10, 11, 6, 7, 2, 3.  The loader enters
words in the same order, so 64 shifts load one job and unload the previous
result.  All 16 tiles shift together.  ``ctl_swap`` exchanges every shadow
word with its working word in one cycle.

Energy.  On ``ctl_energy`` each tile sums ``re**2 + im**2`` of its working
entries that lie off the matrix diagonal, adds the sum arriving on
``en_e_i`` and sends the total west on ``en_w_o`` with the valid bit.  The
top ties ``en_e_i`` of column 3 to zero with its valid bit set.

Sweep scheduler
---------------

A decomposition runs up to ``limit`` sweeps of 15 steps.  After each sweep
the scheduler compares the off-diagonal energy ``off`` with the
covariance's diagonal energy ``dg`` (the sum of the squares of the 16 loaded
diagonal values): the matrix has converged when ``off * 2**24 < dg * T``.
It stops on convergence or at the limit, and stores the number of steps run
(15 to 60) with the context.  Each step's angle pairs form one 256-bit
record word, written at the step's address in the context's
``fakeram7_64x256``: block row ``k`` holds ``Dt`` in bits ``32k+15:32k``
and ``P`` in bits ``32k+31:32k+16``.

Replay
------

A channel estimate is loaded as column 0 of the array, with zeros in the
other columns.  A vector block is loaded with vector ``v`` as column ``v``.
The array replays the context's record, exactly the stored number of steps:
in each step, each block processor applies steps 1 (for both columns) and 4
of the two-sided step with its row's pair, then the rows exchange.  For
column ``c`` that is ``B[1][c] = apply(B[1][c], ~Dt_i)`` and then the real
and imaginary pairs of the column rotated by ``P_i``.

At unload, every row whose coordinate is in the context's interference mask
is set to zero.

Eigen unit
----------

The 16 diagonal values of the decomposed matrix are the eigenvalues, one
per coordinate.  Their order is by value, larger first, and equal values
keep coordinate order.  The rank ``r`` is:

* mode 0: ``min(value, 15)``
* mode 1: the number of eigenvalues ``l`` with ``256 * l > value * S``,
  ``S`` the sum of all 16, limited to 15

The mask holds the coordinates of the first ``r`` eigenvalues in that
order.  With ``n = 16 - r`` and ``s`` the sum of the other eigenvalues,
``noise_m = max(1, (2 * s + n) // (2 * n))`` and
``noise = noise_m << exp``.  Rank, mask and noise are kept per context.

Combiner and demapper
---------------------

For a channel estimate ``g`` (column 0 after replay and nulling):
``E = sum(re**2 + im**2)`` over the 16 coordinates, and the weight
``w = min(2**24 - 1, (E * 2**9 + noise) // (2 * noise))`` (E / noise with
8 fractional bits).  The context keeps ``g``, ``E`` and ``w``.

For each vector ``z`` of a block:
``acc = sum(conj(g_i) * z_i)`` (exact), and each part of ``x`` is
``sat((acc * 2**9 + E) // (2 * E), 16)``, that is ``acc / E`` with 8
fractional bits, rounded half up.

The demapper forms, for each of the two parts ``u`` of ``x`` (in-phase and
quadrature), levels ``L1 = u`` and ``L(k+1) = A_k - |L_k|``:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Levels per part
     - ``A_1, A_2, A_3`` (times 256)
   * - QPSK
     - 1
     - none
   * - 16-QAM
     - 2
     - 2
   * - 64-QAM
     - 3
     - 4, 2
   * - 256-QAM
     - 4
     - 8, 4, 2

LLR ``j`` of the vector is level ``j // 2 + 1`` of the in-phase part for
even ``j`` and of the quadrature part for odd ``j``:
``llr = sat(rhu(L * w * scale, 20), 8)``, with ``scale`` the block's LLR
scale.  A block that is not valid, or whose context has ``E = 0``, gives
zero LLRs.

Strip units
-----------

The unloader hands finished columns to the back end (``irc_mmse``) one at a
time, in the order in which they leave the array, with nulled coordinates
already zero:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``col_valid``, ``col_ready``
     - 1
     - Handshake
   * - ``col_kind``
     - 2
     - 2 channel estimate, 3 vector block
   * - ``col_ctx``
     - 1
     - Context
   * - ``col_index``
     - 4
     - Vector index (0 for an estimate)
   * - ``col_last``
     - 1
     - Last column of the job (the only one of an estimate)
   * - ``col_data``
     - 640
     - Coordinate ``i`` in bits ``40i+39:40i``, ``{im[19:0], re[19:0]}``
   * - ``col_mod``, ``col_scale``, ``col_ok``
     - 2, 8, 1
     - The block's modulation, LLR scale and validity

A channel estimate's column is taken only after every earlier block has left
the demapper, so a new estimate never changes the weights of a block that is
still in flight.

Clocking, reset and test
------------------------

One clock, ``clk``, rising edge only.  ``rst_n`` is registered at the west
edge and passes through a pipeline of registers to the strip units and to
every tile, which registers it again.  Gated registers are enabled during
reset.  The minimum reset length is given in ``doc/interface.rst``.

Clock gates are ``irc_cg`` instances: one array gate in the clock row, a
gate per block processor and per engine in each tile, and a gate per unit in
the strip.  Scan uses the ``shift`` mode at 100 MHz.
