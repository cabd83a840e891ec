Mossback-IRC specification
==========================

Mossback-IRC is an eigen-subspace interference-rejection detector for a
16-antenna receiver.  From a pilot covariance it computes the eigenvectors
with cyclic complex Jacobi sweeps on a 4x4 array of CORDIC tiles, picks the
interference subspace, and then projects each channel estimate and each
block of received vectors onto the rest.  A single-layer MMSE combiner and a
max-log demapper turn the projected vectors into 8-bit LLRs.  The block is an
ASAP7 hard macro clocked at 1.125 GHz (period 888.889 ps).

The ports, packets, status and latency bounds are in ``doc/interface.rst``,
and the views and integration rules of the macro in
``doc/integration.rst``.  The reference model ``model/irc_model.py`` is
bit-exact with the RTL.  Where this text and the model differ, the model is
right and this text is corrected.  The constants named here are those of
``rtl/irc_pkg.sv``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``irc_top``
     - The block: strip units, array clock gate, 16 tiles, four SRAMs
   * - ``irc_tile``
     - Hardened partition, 16 instances ``u_tile_r<R>c<C>`` (row 0 north,
       column 0 west)
   * - ``irc_bp``
     - 2x2 block processor, four per tile
   * - ``irc_cordic``
     - Word-serial CORDIC engine, ``N_ENG`` per block processor
   * - ``irc_angle``
     - Angle unit of a diagonal block processor
   * - ``irc_rst``
     - Reset pipeline
   * - ``irc_parser``
     - Header decode, validity, job descriptors, configuration registers
   * - ``irc_inbuf``
     - Ping-pong input buffer, two ``irc_sram_256x32``
   * - ``irc_loader``
     - Shadow chain loader and unloader, nulling, diagonal capture
   * - ``irc_seq``
     - Sweep scheduler, step control, convergence, job swaps
   * - ``irc_record``
     - Rotation record, two ``irc_sram_64x256``
   * - ``irc_eig``
     - Eigenvalue ranking, rank, noise and mask per context
   * - ``irc_back``
     - Back end: ``irc_mmse``, ``irc_demap`` and ``irc_tx``
   * - ``irc_mmse``
     - Context store (g, E, weight) and combiner
   * - ``irc_demap``
     - Max-log demapper
   * - ``irc_tx``, ``irc_tx_slot``
     - Output buffer of 16 combiner results and beat packing
   * - ``irc_sts``
     - Status pulses and error queue
   * - ``irc_cg``
     - Clock gate wrapper (``ICGx2_ASAP7_75t_L``)
   * - ``irc_sram_256x32``, ``irc_sram_64x256``
     - SRAM wrappers of ``fakeram7_256x32`` and ``fakeram7_64x256``

Everything outside the tiles is the strip, a column of logic along the west
edge of the block.

Budgets and sizing
------------------

The original plan set the cycle budgets below.  The design's figures are
the tile timing contract and the top bench's measurements.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan (cycles)
     - Design (cycles)
     - Source
   * - Two-sided step
     - 120
     - 119
     - ``TILE_STEP_CYCLES``
   * - Four-sweep decomposition, back to back
     - 7,500
     - 7,249 of the array each, mean 7,247.5 without a run's last two
       completions, single intervals 7,184 to 7,314
     - ``python3 scripts/measure/throughput.py OUT``, case ``evd_long``
       (``doc/interface.rst``, Throughput)
   * - Replay step
     - 42
     - 41
     - ``TILE_REPLAY_CYCLES``
   * - 16-vector block, back to back
     - 2,700
     - 2,492 mean, single intervals up to 2,675
     - ``python3 scripts/measure/throughput.py OUT``, case ``blocks_long``
   * - Angle broadcast to the farthest tile
     - 4
     - 4
     - tile bench ``+test=chain``, figure ``broadcast_cycles``

A decomposition at the sweep limit of 4 is 60 steps of 119 cycles (7,140
cycles) and four energy sums and tests of about 27 cycles each.  A block is
60 replay steps of 41 cycles (2,460 cycles), the replay tail of 19 cycles,
the first feed and the swap.  The limits 7,500 and 2,700 are sign-off goals
(``bench_max_evd_cycles`` and ``bench_max_block_cycles`` in
``signoff/irc_top.limits.toml``).

The number of engines per block processor, ``N_ENG``, sets both the cycle
figures and the tile's size.  With two engines a two-sided step cannot
overlap its phase and real rotations, so a decomposition takes about 8,190
cycles and a block at least 3,340.  Two engines miss both limits.  Three
engines keep both.  Four engines keep them too but make the tile larger
still.  ``N_ENG`` is the value nearest the planned 26,000 cells per tile
among those that keep the cycle limits, so ``N_ENG = 3``.

Cell counts (synthesis at the SS corner, LVT and SLVT, before placement):

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - First synthesis
     - Current synthesis
     - Ceiling
   * - ``irc_tile``, ``N_ENG = 3``
     - 26,000
     - 34,684
     - 33,035
     - 52,000
   * - ``irc_tile``, ``N_ENG = 4``
     -
     - not recorded
     - 39,388
     -
   * - ``irc_top`` own logic, tile as a black box
     - 16,000
     - 26,415
     - 25,794
     - 32,000
   * - Block, 16 tiles and the top
     - 432,000
     - 581,359
     - 554,354
     -

The current column is ``make synth-counts`` and ``make synth-top`` at high
synthesis effort (commit 2204d9f).  The ceilings are those of
``signoff/irc_tile.limits.toml`` and ``signoff/irc_top.limits.toml``.  In
the tile the engines take about 16,500 cells (1,374 cells each).  The top
includes the back end: ``irc_back`` 8,863 cells (``irc_mmse`` 5,911,
``irc_demap`` 1,612, ``irc_tx`` 1,376), ``irc_eig`` 3,250 and ``irc_sts``
224.  The tile is 33% above its plan, which sets the tile side and the die
in `Floorplan`_.

Number formats
--------------

Every data word inside the array is a 20-bit two's complement integer.  A
complex word is two of them, ``{im[19:0], re[19:0]}`` on every bus.  Every
narrowing rounds half up and saturates, and so does every negation
(``-2**19`` negates to ``2**19 - 1``).

The functions below define the arithmetic.  ``>>`` is an arithmetic shift,
``//`` is floor division, also for negative dividends.

* ``rhu(v, s) = (v + 2**(s-1)) >> s`` for ``s >= 1``
* ``sat(v, w)`` clamps ``v`` to ``[-2**(w-1), 2**(w-1) - 1]``
* ``neg(v) = sat(-v, 20)``
* ``sh(v, i) = v`` for ``i = 0``, else ``(v >> i) + ((v >> (i-1)) & 1)``
  (a shift that rounds half up)

Loading.  A 16-bit input value is sign-extended to 20 bits.  This cannot
saturate.  The lower triangle of a covariance is built by conjugation:
``A[c][r] = (re, neg(im))`` of ``A[r][c]``.  The quadrature part of a
diagonal entry is set to zero at load.  After the load it is carried like
any other part, and the angle unit, the eigen unit and the energy sums
ignore it.

Stored quantities:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Format
   * - Matrix and vector words in the array
     - 20 + 20
     - complex, integer
   * - Engine registers
     - 25
     - 2 fractional bits
   * - Direction word (``Dt``, ``P``)
     - 16
     - bit ``i`` for micro-rotation ``i``
   * - Record word, one per step
     - 256
     - 8 angle pairs
   * - Steps run per context
     - 6
     - 15 to 60
   * - Diagonal energy ``dg``
     - 35 (``DG_W``)
     - sum of 16 squares of 16-bit values
   * - Off-diagonal energy ``off``
     - 50 (``OFF_W``)
     - four tile-row sums of 48 bits (``ENW``)
   * - Eigenvalues
     - 20
     - real parts of the diagonal, integer
   * - Noise per context
     - 40
     - integer, reset value 1
   * - Interference mask per context
     - 16
     - bit ``i`` for coordinate ``i``, reset value 0
   * - ``g`` per context
     - 16 x 40
     - complex words of the nulled estimate
   * - ``E`` per context
     - 44
     - integer
   * - Weight ``w`` per context
     - 24
     - ``E / noise`` with 8 fractional bits
   * - Combiner result ``x``
     - 16 + 16
     - signed, 8 fractional bits
   * - Demapper level
     - 16
     - signed, 8 fractional bits, exact
   * - ``L * w * scale``
     - 48
     - exact product before rounding
   * - LLR
     - 8
     - signed

The engine never overflows its 25 bits, so it needs neither wrap nor
saturation.  The largest value seen on any engine input in the model's
convergence check is 10,624,304 in the angle unit and 4,883,996 in a
rotation, against 2**24 = 16,777,216.  A valid covariance has a trace of at
most 16 x 32767, which keeps every eigenvalue inside 20 bits.  A covariance
that is not positive semidefinite can push eigenvalues past 2**19, and
``out()`` then saturates.

CORDIC engine
-------------

An engine holds ``(x, y)`` in 25 bits with 2 fractional bits: a 20-bit word
``v`` enters as ``v << 2``.  A direction word ``D`` has 16 bits, bit ``i``
for micro-rotation ``i``.  One micro-rotation takes one cycle:

* ``D[i] = 1`` (counterclockwise): ``x' = x - sh(y, i)``, ``y' = y + sh(x, i)``
* ``D[i] = 0`` (clockwise): ``x' = x + sh(y, i)``, ``y' = y - sh(x, i)``

``rot(x, y, D)`` applies micro-rotations 0 to 15 in order.

Vectoring of ``(x0, y0)`` chooses ``D[i] = 1`` when ``y_i < 0`` and 0
otherwise, and applies that micro-rotation.  It turns ``(x0, y0)`` onto the
positive x axis.  When ``x0 = y0 = 0`` exactly, the vectoring returns the
fixed word ``P0 = 16'hCF2E`` (the directions that vectoring gives for
``(2**20, 0)``, the pattern nearest to 0 degrees) and a magnitude of 0.

Gain correction multiplies by ``KINV = 39797`` (``round(2**16 / K)``,
``K = 1.6467602578``):

* ``gain(x) = rhu(x * KINV, 16)``, an internal value that keeps 2
  fractional bits (vectoring magnitudes inside the angle unit)
* ``out(x) = sat(rhu(x * KINV, 18), 20)``, a 20-bit word (every rotation
  result)

``KINV`` is 1.8e-6 above ``2**16 / K``, so eigenvalues read 2e-4 to 4e-4
high after four sweeps.

``apply(w, D)`` on a complex word ``w = (re, im)`` is
``(out(x), out(y))`` with ``(x, y) = rot(re << 2, im << 2, D)``.  The
inverted word ``~D`` rotates by the opposite angle.

Pipeline.  The engine loads its operands in the cycle of ``go`` (cycle 0)
and runs the 16 micro-rotations in cycles 1 to 16 through one 16-way
one-hot shifter and one 25-bit adder per coordinate, whose carry-in adds
the rounding bit of ``sh``.  The gain multiplier has its own stage: a
register after the last micro-rotation, the multiply, and a result
register.  The x result is valid in cycle 19 and the y result in cycle 20.
The engine can take its next ``go`` in cycle 17.  Synthesized alone, an
engine is 1,374 cells and its loop has 7.3 ps of slack at SS.

Angle unit
----------

A diagonal block processor holds ``[[a, b], [conj(b), d]]``.  ``b`` is the
upper entry ``B[0][1]``, and ``a`` and ``d`` are the real parts of the
diagonal entries.  The unit computes:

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

The unit runs on engine 0 of block processors (0, 0) and (1, 1) of a tile
whose ``diag_en`` is set.  Each vectoring starts from the gain result of the
one before.  The term ``h`` of step 4 is added in the magnitude's gain
stage, so the phi vectoring starts directly from ``rr + h``.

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

* ``top[0]`` stays, ``top[1]`` takes the old ``bot[0]``, and ``top[k]``
  takes the old ``top[k-1]`` for ``k = 2..7``
* ``bot[7]`` takes the old ``top[7]``, and ``bot[k]`` takes the old
  ``bot[k+1]`` for ``k = 0..6``

Columns move the same way.  The 15 other slots form one cycle, so one sweep
of 15 steps rotates each of the 120 index pairs once and returns every row
and column to its starting slot.  A lone tile uses the same rule with two
block rows: the source slots are ``[0, 3, 1, 2]`` and a sweep is 3 steps.

Array and tiles
---------------

Tile (R, C) holds matrix rows ``4R..4R+3`` and columns ``4C..4C+3`` as
block processors (2R+p, 2C+q), p and q 0 or 1, that is local rows ``2p,
2p+1`` and local columns ``2q, 2q+1``.  Tiles with ``diag_en = 1`` (R = C)
compute the angle pairs of their two diagonal block processors.
``edge_n`` is tied to 1 in tile row 0 and ``edge_w`` in tile column 0,
because the first slot of the exchange stays in place.  The top closes the
south and east edges by loop-backs: ``xs_i`` of tile row 3 takes its own
``xs_o``, ``xe_i`` of tile column 3 its own ``xe_o``, and ``sh_e_i`` of
column 3 its own ``sh_e_o``.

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
     - Tied by the top, ``diag_en`` registered in the tile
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
     - Shift the shadow chain by one position, ``TILE_CTL_STAGE`` cycles
       later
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
     - Shadow chain, eastward segment
   * - ``sh_e_i``, ``sh_w_o``
     - in, out
     - 40
     - Shadow chain, westward segment
   * - ``en_e_i``, ``en_w_o``
     - in, out
     - 49
     - Off-diagonal energy, ``{valid, sum[47:0]}``, summed westward
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - Scan, stitched after placement (the RTL ties ``scan_out`` low)

Angle buses.  An angle bus carries one 18-bit field per block row (``arow``)
or block column (``acol``) of the tile, local index 0 in bits 17:0:
``{valid, kind, dirs[15:0]}``, kind 0 for ``Dt`` and 1 for ``P``.  Every
angle output is a register.  In a two-sided step a diagonal tile drives its
own words on all four angle outputs, and otherwise forwards its inputs.
Every other tile forwards each input to the opposite output through one
register.  So a word reaches every tile of its row and column at most 4
cycles after the diagonal tile has it (its output register and at most 3
hops).  A tile takes a word from its own angle unit first, else from the
west (north) input when that is valid, else from the east (south) input.
In a replay step every tile forwards ``arow_w_i`` to ``arow_e_o``, and the
top feeds the record's words into the west tile of each row.  At the west
edge ``arow_w_o`` of tile (R, 0) carries the row's words to the record.

Exchange buses.  The exchange outputs are the working registers, word ``k``
of a bus in bits ``40k+39:40k`` as ``{im, re}``:

.. list-table::
   :header-rows: 1

   * - Output
     - Holds
     - Word ``k``
   * - ``xn_o``
     - local row 1
     - local column ``k``
   * - ``xs_o``
     - local row 2
     - local column ``k``
   * - ``xw_o``
     - local column 1
     - local row ``k``
   * - ``xe_o``
     - local column 2
     - local row ``k``

With these, local row 0 takes ``xn_i`` (the north tile's row 2), or keeps
its place when ``edge_n`` is set.  Local row 1 takes local row 3, local row
2 takes local row 0 (local row 1 when ``edge_n`` is set), and local row 3
takes ``xs_i`` (the south tile's row 1).  Columns move the same way with
``xw_i``, ``xe_i`` and ``edge_w``.

Shadow chain.  Each tile has 16 shadow words, one per matrix entry, in two
segments of 8.  On ``ctl_shift`` the eastward segment ``e0..e7`` takes
``e0 = sh_w_i``, ``e_k = e_{k-1}`` and drives ``sh_e_o = e7``.  The westward
segment ``w0..w7`` takes ``w0 = sh_e_i``, ``w_k = w_{k-1}`` and drives
``sh_w_o = w7``.  With (lr, lc) the local row and column:

* ``w7..w4`` hold (0,0), (1,0), (2,0), (3,0) and ``w3..w0`` hold (0,1),
  (1,1), (2,1), (3,1)
* ``e7..e4`` hold (0,2), (1,2), (2,2), (3,2) and ``e3..e0`` hold (0,3),
  (1,3), (2,3), (3,3)

A tile row's chain is 64 words.  Words leave at the west in this order of
global columns, each column's four local rows in order 0 to 3:
0, 1, 4, 5, 8, 9, 12, 13, 14, 15, 10, 11, 6, 7, 2, 3 (``chain_column``).
The loader enters words in the same order, so 64 shifts load one job and
unload the previous result.  All 16 tiles shift together.  ``ctl_swap``
exchanges every shadow word with its working word in one cycle.  Both act
``TILE_CTL_STAGE`` cycles after their pulse, because the tile registers
them at its port.  The loader therefore sends its shift decision to the
tiles' registers directly, and the chain moves ``CTL_STAGES`` cycles after
the decision.

Energy.  On ``ctl_energy`` each block processor sums ``re**2 + im**2`` of
its working parts over 8 cycles with one squarer.  Block processors (0, 0)
and (1, 1) of a tile with ``diag_en`` set leave out the matrix-diagonal
entries.  The tile adds its four sums, adds the sum arriving on ``en_e_i``
and sends the total west on ``en_w_o`` with the valid bit for exactly one
cycle.  The top ties ``en_e_i`` of column 3 to zero with its valid bit set.

Tile timing contract
--------------------

Cycles are counted from the cycle in which ``ctl_step`` is high at the tile
port (cycle 0).  The top and the tile bench both rely on these constants.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Rule
   * - ``TILE_CTL_STAGE``
     - 1
     - Every ``ctl_*`` input is registered at the tile port before use.  A
       swap or shift acts at the end of cycle ``TILE_CTL_STAGE`` after its
       pulse, and a shift takes ``sh_w_i`` and ``sh_e_i`` in that cycle.
   * - ``TILE_STEP_CYCLES``
     - 119
     - Least spacing of ``ctl_step`` for two-sided steps
   * - ``TILE_DT_OUT``
     - 18
     - A diagonal tile drives its ``Dt`` words on all four angle outputs,
       a one-cycle pulse, both local rows at once
   * - ``TILE_P_OUT``
     - 54
     - The same for its ``P`` words
   * - ``TILE_ANGLE_SLACK``
     - 4
     - Every tile takes an angle input that arrives from ``TILE_DT_OUT``
       (``TILE_P_OUT``) up to 4 cycles later, and its results do not depend
       on the arrival cycle within this window
   * - ``TILE_ROW_CYCLE``
     - 118
     - Two-sided step: every tile samples ``xn_i`` and ``xs_i``
   * - ``TILE_COL_CYCLE``
     - 119
     - Two-sided step: every tile samples ``xw_i`` and ``xe_i``
   * - ``TILE_REPLAY_CYCLES``
     - 41
     - Least spacing of ``ctl_step`` for replay steps
   * - ``TILE_REPLAY_TAIL``
     - 19
     - After the last replay step's spacing, cycles until the working
       registers hold the result
   * - ``TILE_REPLAY_ROW_EVEN``
     - 42
     - Replay row exchange of local columns 0 and 2
   * - ``TILE_REPLAY_ROW_ODD``
     - 59
     - Replay row exchange of local columns 1 and 3, while the next step
       runs
   * - ``TILE_ENERGY_OWN``
     - 13
     - ``en_w_o`` of a tile whose ``en_e_i`` is held valid pulses this many
       cycles after ``ctl_energy``
   * - ``TILE_ENERGY_HOP``
     - 2
     - Each tile to the east adds this many cycles
   * - ``TILE_ENERGY_CYCLES``
     - 19
     - ``en_w_o`` of column 0 carries the tile row's sum

The angle pairs of a replay step must be on ``arow_w_i`` of a tile from
cycle ``TILE_CTL_STAGE`` of the step before up to two cycles before the
step's own ``ctl_step``.  The tile copies them to its current pair
registers at the registered step pulse.  The ``Dt`` and ``P`` words of a
pair may arrive in different cycles.

Block processor schedule.  The schedules are fixed tables, decoded one
cycle ahead.  Angle inputs are latched on arrival and used at a fixed cycle
after the latest arrival that the window allows.  In a two-sided step
(cycles counted from the registered step pulse):

.. list-table::
   :header-rows: 1

   * - Cycle
     - Engine
     - Operation
   * - 1
     - 0
     - Angle unit, diagonal block processors only (theta, magnitude, phi)
   * - 22
     - 1, 2
     - ``B[1][0]`` and ``B[1][1]`` by ``~Dt_i``
   * - 39
     - 1
     - ``B[0][1]`` by ``Dt_j``
   * - 42
     - 2
     - ``B[1][1]`` by ``Dt_j``
   * - 58, 61, 75
     - 0, 1, 2
     - Left rotations by ``P_i``: column 0 real and imaginary, column 1
       real, column 1 imaginary
   * - 80, 81, 94, 97
     - 1, 2, 0, 1
     - Right rotations by ``P_j``: row 0 real, row 1 real, row 0
       imaginary, row 1 imaginary
   * - 117, 118
     -
     - Row exchange, column exchange

A replay step runs the two block columns of a block processor on separate
counters 17 cycles apart.  For each column, engine 0 applies ``~Dt`` to
``B[1][c]`` in cycle 1, and engines 1 and 2 apply ``P`` to the real and the
imaginary pair in cycles 20 and 21.

Sweep scheduler
---------------

A decomposition runs up to ``limit`` sweeps of 15 steps.  The off-diagonal
energy ``off`` and the convergence test are taken after the exchange of the
last step of each sweep.  ``off`` covers all 240 off-diagonal entries.  The
diagonal energy ``dg`` is the sum of the squares of the 16 loaded 16-bit
diagonal values, without the exponent.  The matrix has converged when
``off * 2**24 < dg * T``.  The scheduler stops on convergence or at the
limit, and stores the number of steps run (15 to 60) with the context.  It
forms ``dg * T`` by shift and add in the first 16 cycles of the job.

Each step's angle pairs form one 256-bit record word, written at the step's
address in the context's ``fakeram7_64x256``: block row ``k`` holds ``Dt``
in bits ``32k+15:32k`` and ``P`` in bits ``32k+31:32k+16``.  The scheduler
collects the words from ``arow_w_o`` of the four west tiles and writes the
record word when all 8 ``Dt`` and 8 ``P`` words have arrived.

Replay
------

A channel estimate is loaded as column 0 of the array, with zeros in the
other columns.  A vector block is loaded with vector ``v`` as column ``v``.
The array replays the context's record, exactly the stored number of steps:
in each step, each block processor applies steps 1 (for both columns) and 4
of the two-sided step with its row's pair, then the rows exchange.  For
column ``c`` that is ``B[1][c] = apply(B[1][c], ~Dt_i)`` and then the real
and imaginary pairs of the column rotated by ``P_i``.

The scheduler reads the first step's record word 7 cycles before the first
``ctl_step``, so the east tile of each row has its pairs at least two cycles
before the step.  Each later step's word is read with the step before.  The
``Dt`` words leave one cycle after the read and the ``P`` words the cycle
after.

At unload, every row whose coordinate is in the context's interference mask
is set to zero.

Job sequencing
--------------

The parser turns every committed packet into a job with a 47-bit
descriptor: kind (``JOB_COV``, ``JOB_EST``, ``JOB_BLOCK``), context,
exponent, sweep limit, threshold ``T``, rank mode and value, modulation,
LLR scale and the validity bit ``ok`` (both context bits set).  The
configuration fields are those in force at the packet's last beat.  Jobs
enter the array one at a time in stream order.

The array works on the working registers while the loader fills the shadow
registers.  A pass of the loader is 64 shifts of the shadow chain.  Each
shift enters four words of the next job, one per tile row, and takes out
four words of the previous result.  A pass that has no job to load enters
zeros, and a pass that has no result to unload is a lone load.

The scheduler swaps at the end of every job.  At the swap the loaded job, or
the empty job of zeros when none is loaded, becomes the working job, and the
finished result moves into the shadow registers.  So every result is
unloaded even when no job follows it.  When the array is idle and a job is
loaded, the scheduler swaps at once.  A swap waits until the loader has
finished its pass and has taken out any waiting result.  After the last
replay step it waits ``TILE_REPLAY_CYCLES + TILE_REPLAY_TAIL`` cycles.  The
first step follows the swap by 2 cycles.

A block whose context lacks either bit still runs as a job with ``ok = 0``.
It runs no replay step, and the back end gives zero LLRs for it.

Ordering rules:

* An unload pass does not start while the eigen unit is busy, while a
  diagonal waits for it, or while a collected column waits for the back
  end.  So a job after a covariance in stream order is nulled with that
  covariance's mask, and a job before it with the earlier mask.
* A covariance writes its context's record during its own steps.  Every
  earlier job has finished its replay by then, and every later job of that
  context replays the new record.
* The back end takes an estimate's column only after every earlier block
  has left the demapper, and the estimate takes the context's noise at that
  time.  A block takes ``g``, ``E`` and ``w`` of its context when its first
  column is taken.
* Blocks leave the back end in stream order.

Strip units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Pipeline and cycle figures
   * - ``irc_rst``
     - ``rst_n`` passes a west register, a distribution register and one
       copy per unit or per tile.  Each tile registers it once more.
   * - ``irc_parser``
     - Takes a header or a configuration payload beat every cycle, and a
       stored payload beat every second cycle (two 32-bit buffer writes).
       Decides a packet in the cycle after its last beat, and queues its
       job 3 cycles after the last beat.  Holds two job descriptors.
   * - ``irc_inbuf``
     - Two 256 x 32 SRAMs.  The parser writes one while the loader reads
       the other.  Read data follows its address by one cycle.
   * - ``irc_loader``
     - A shift of a load pass takes four buffer reads and one landing
       cycle: 64 shifts take about 330 cycles (``LATENCY_LOAD`` = 350).
       The words of a shift leave the array ``CTL_STAGES + 1`` = 3 cycles
       after the shift decision.  A block's unload moves one column (4
       shifts) per back-end column interval.  A second 640-bit column
       register collects the next column while the back end reads the
       current one in place.
   * - ``irc_seq``
     - Two-sided steps every 119 cycles.  After the 15th step of a sweep
       it waits the step's 119 cycles, requests the energy (19 cycles in
       the array and the control registers on either side) and tests.  Replay steps
       every 41 cycles.
   * - ``irc_record``
     - Two 64 x 256 SRAMs, one per context.  A job writes or reads its own
       context's record.
   * - ``irc_eig``
     - 102 cycles at most: ordering 17, the rank threshold of mode 1 8 and
       its count 17, the noise sum 16, a 25-step restoring division and the
       shift by ``exp``.
   * - ``irc_mmse``
     - One 20 x 20 multiplier, a complex multiply-accumulate every 4
       cycles into two 45-bit accumulators in 23-bit halves: a column is
       read in place in 64 cycles.  One divider, 2 cycles per quotient bit,
       for both parts of ``x`` and for ``w``.  Columns of a block with
       ``ok = 0`` or ``E = 0`` skip the multiply (about 2 cycles).
   * - ``irc_demap``
     - One 17 x 16 multiplier: ``w * scale`` once per block in two passes,
       each LLR in two passes.  Holds two block descriptors.
   * - ``irc_tx``
     - 16 slots of ``x``, read in vector order by the demapper, and a byte
       packer with registered ``m_axis`` outputs.
   * - ``irc_sts``
     - Parser errors go out at once.  Back-end errors wait in an 8-entry
       queue behind them.

On the back end's unit bench a block takes 1,122, 1,183, 1,250 and 1,305
cycles from its first column to its last beat for QPSK, 16-, 64- and
256-QAM, and blocks back to back take 1,072 cycles each (67 per column).
An estimate is committed about 90 cycles after its column is taken.

The unloader hands finished columns to the back end (``irc_back``) one at a
time, in the order in which they leave the array, with nulled coordinates
already zero:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``col_valid``, ``col_ready``
     - 1
     - Handshake, ``col_ready`` high on the column's last read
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
fractional bits, rounded half up.  The divider forms the floor of a
negative dividend as ``floor(N / D) = ~floor(~N / D)``.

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

Reset
-----

``rst_n`` is synchronous and active low.  It passes four register stages:
the west register, the distribution register, one copy per strip unit or
per tile, and the tile's own register (``RESET_STAGES`` = 4).  Gated
registers behind a reset-enable register need the reset for two cycles
(``RESET_CLEAR`` = 2).  So the minimum reset length is ``RESET_CYCLES`` = 6
cycles.  Every clock gate is enabled during reset, and the array clock
runs while any stage up to the tiles' registers holds the reset.

Reset clears every control register: packet state, configuration registers
(to their reset values), context bits, buffer and job queues, pass and step
state, stored step counts, masks (to 0), noise (to 1), the zero-energy
flags (set for both contexts), the demapper and output state, the error queue and every
valid bit in the tiles.  It does not clear data registers or SRAM contents,
which no later result reads before writing them.  ``doc/interface.rst``
gives the ports during and after reset.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
     - Use
   * - ``func``
     - 888.889 ps (1.125 GHz)
     - 0
     - Operation
   * - ``shift``
     - 10 ns (100 MHz)
     - 1
     - Scan shift: every register loads its scan input and every clock
       gate is open

Both modes use 27 ps of setup and 8 ps of hold uncertainty and derates of
0.95 and 1.05.  At the top the SRAMs, which have a typical view only, take
0.90 and 1.10 on their cells.

Scan is inserted in layout.  After the power grid every flop is swapped for
the ``SDFH`` cell of the same drive.  A QN flop keeps its polarity, and a Q
flop gets an inverter on D, so the polarity along a chain varies.  The
tile's chain is stitched by location after placement, row by row in
alternating directions, and the top's chains after its clock tree:

* The tile has one chain from ``scan_in`` through all its flops to
  ``scan_out``.
* The top has 16 chains, stitched after the clock tree is built.  Chain
  ``k`` runs from ``scan_in[k]`` through tile ``k`` in row-major order
  (``k = 4R + C``), a lockup latch (``DLLx1``, on the clock of the share's
  first flop) and a contiguous share of the top's flops to ``scan_out[k]``.
  The top's flops are ordered by the clock net that feeds them, the leaves
  along the strip and the flops of a leaf one after another, so that
  neighbours on a chain share a leaf; stitched by location before the tree
  (runs E2 to F5), neighbours sat on leaves up to 100 ps apart and hold
  repair put 12,200 buffers on their scan inputs.  The share ends at its
  end nearer the ``scan_out`` pin, so every scan output leaves from a flop
  in the strip; in run E2, whose chains ended on the tiles, the far tile's
  ``scan_out`` crossed the block and missed its functional-mode budget.

In the RTL each tile's ``scan_in`` is ``scan_in[4R+C]``, every
``scan_out`` is tied low, and ``scan_en`` reaches every clock gate's test
enable.  In the C2 run the top has 7,322 flops, 457 or 458 per chain, and
the T2 tile 4,378.  The SRAMs are not in the chains.

Clock gating
------------

All gates are ``irc_cg`` instances.

* Array gate.  One gate in the clock row drives the clock of all 16 tiles.
  Its enable register in the strip is set one cycle ahead of the edge it
  lets through, from the OR of: any reset stage up to the tiles'
  registers, the scheduler active or a swap requested, a loader pass, the
  scheduler's step, swap and energy pulses and the loader's shift, and the
  same four controls in their register to the tiles.  It then holds for 3
  more cycles for the tiles' own pipelines.  The enable register runs at
  the strip's normal clock latency.
* Tiles.  One gate per block processor and one per engine: 16 per tile.
* Strip.  One gate per unit (parser, input buffer, loader, scheduler,
  record, eigen unit), and in the back end one per unit (combiner,
  demapper, output), one per context for the estimate store and one per
  output slot, 21 in the back end.  The top holds 28 gates with the array
  gate.  ``irc_rst`` and ``irc_sts`` are not gated.

Clocking
--------

``clk`` is the only clock, rising edge only.  It enters at the northeast
corner on M5.  A clock row of 10 um of standard-cell rows runs along the
north edge over the array and the strip and holds the array gate above the
middle of the array.  The targets are an insertion delay of at most 595 ps
and a skew within 100 ps over all registers of the tiles and the top,
measured flat (``scripts/measure/``, every corner and mode).  The tile's
own tree is built with the tile, so the top sees it in the tile's timing
views.  The top's clock stages (``flow/top/clock.tcl``,
``flow/top/cts.tcl``) build:

* Trunk.  A BUFx24 root at the corner pin, a BUFx24 repeater at the array
  gate and the strip's root at the strip's northeast corner, all in the
  clock row, on M6 and M7 at 0.16 um and twice the spacing.
* Array branch.  The gate drives one buffer whose net runs along the row to
  16 BUFx24 tile drivers, one above each tile column per tile row; each
  drops on M7 alone to its tile's ``clk`` pin in the middle of the north
  edge.  Row 3's drop is the longest; rows 0 to 2 take a delay cell ahead
  of their drivers, chosen so that their tiles' registers (pin arrival plus
  the tile's insertion at the pin's slew) come nearest to row 3's.  Each
  drop is one stage, since no cell stands over the array or in its
  channels: up to 322 um for row 3, which sign-off's extraction reads at
  about 4.1 kohm, so that row 3's clock pins see some 310 ps of slew at SS
  against the tile view's limit of 310.7 ps, and the flat timing with
  crosstalk terms loses most in those tiles (``doc/design_review.rst``,
  finding X21).  ``PNR_CLOCK_DROP_WIDTH`` and ``PNR_CLOCK_DROP_SPACING``
  give the drops a wider or wider-spaced M7 rule; both are off, since the
  router took such drops round through the channels (runs X34 and X35).
* Strip.  Two branches from the strip's root: one for the 27 strip gates,
  one for the free registers.  Each strip gate is moved to the middle of
  its registers' span before the trees are built, and every gate's group
  is then raised by delay cells ahead of its clock pin to the latest
  group's mean arrival.
* Balance.  The strip's registers are matched to the tiles' registers:
  the tiles' pin arrival plus the tile view's clock tree paths read at the
  pins' slew.  Delay cells go ahead of the strip's root, or of the array
  gate when the strip is the later; the routed ECO balances once more on
  extracted wires.
* SRAM clock pins are taken off before the trees and hung on the nearest
  leaf of the strip's trees after.  A pin more than 25 um from that leaf's
  driver gets a BUFx16f halfway between them: with a BUFx8 beside the pin,
  the record SRAM of context 0, 149 um from its gate's tree, was clocked
  135 ps after the registers that write it, and its inputs missed hold
  with crosstalk (run X12, ``runs/r_x_aim.rst``).

Run F16 measured 465.3 ps of insertion and 84.6 ps of skew at SS flat
(``runs/r_g_top_closure.rst``); the final figures are in the README.

Floorplan
---------

Tile.  The side follows the synthesized area.  The scan swap turns each
flop into an ``SDFH`` cell 0.0729 um2 larger, so the side is sized for the
cell area after the swap at a starting utilization of 58%, rounded up to
whole rows of 0.27 um::

  side = sqrt((cell area + 0.0729 * flops) / 0.58)

The plan's 26,000 cells of about 0.115 um2 gave about 3,000 um2 and a side
of about 72 um.  The T2 run (``runs/r_t2_c2_tile_size.rst``) had 4,761 um2
and 4,378 flops, so 5,080 um2 and a side of 93.69 um.  After repair it held
39,035 cells at 61.0% with 25.9 ps of slack at SS.  Pins are on M4 on the
west and east edges and on M5 on the north and south edges, each output
facing its partner input on the neighbour at the same offset.  ``clk``,
the controls, ``rst_n``, the ties and the scan pins sit in the middle of
the north edge, with ``clk`` in the middle of them.  The tile routes on M1
to M6.  The core stands 0.27 um (one row) inside the die at the south
and north edges, so the tile has 345 rows: on the die's edge, the edge
rows' rails and their via stacks reached 23 nm past the outline, which the
hand-off check of release 1.0 refused.  Its first M6 strap stays 0.513 um
above the die's origin.

Array.  The tile pitch is the side plus a channel of about 8 um, made a
whole number of tile M6 strap pitches and a multiple of the M4, M5 and M6
track pitches (0.048 um and 0.064 um), so every tile sees the top's tracks
and M8 straps at the same offsets.  For the T2 tile this is 19 strap
pitches of 5.376 um: a pitch of 102.144 um and channels of 8.454 um.  The
array is ``3 x 102.144 + 93.69 = 400.12`` um square in the east of the
core, R0, row 0 north.  Nets that join tile pins only cross one channel
face to face and are kept without buffers.  Nets between the strip and the
tiles run on M6 in the channels and on M7 over the tiles.  A hard blockage
covers the channels and the array, so no cell stands there.

Strip and clock row.  The strip is 55 um wide along the west core edge:
the widest SRAM (33.25 um) and about 20 um of logic beside it, with a
channel to the array.  Below the clock row the rows end at the strip's east
edge.  The clock row is 38 rows (10.26 um) along the north edge under a
soft blockage, so only repair and clock buffers enter it, and the array
gate is fixed in it.  Each tile's five control registers and its reset
copy, with the inverters and buffers between them and the tile's pins,
stand in the clock row straight above the tile's pins (rows 26 to 33, two a
tile row), and each tile's ``scan_en`` has a driver of its own beside them.  Their nets to the tile are then one drop on M7, and the long run
along the clock row is on the register's input.  In run E2, with the
registers in the strip, these nets ran 2 to 2.7 times the straight distance
and missed setup by up to 172 ps at sign-off.  Each control and reset pin
also has a fixed BUFx24 of its own in the clock row (rows 27, 29, 31 and 33
for tile rows 0 to 3), in one band of six drivers per tile row, 5.2, 17.0
and 28.8 um west and 12.5 um east of the pins for rows 0, 1, 3 and 2, so
that the drops to the lower rows pass over the tiles above them clear of
their pins.  The drop is fixed too: one wide M7 wire down the tile's
column, which steps across to its pin on M6 in the channel above its own
tile (``flow/top/scan_stitch.tcl``).  Left to the repairs, these drops
became chains of up to eleven buffers through the strip and the channels
(about 850 um for r3c2's ``ctl_shift``), which met on the layout tool's
extraction but lost up to 320 ps with crosstalk on sign-off's SPEF (runs
X13 and X14).  Each tile's ``scan_out`` drives one drop on M7 to a fixed
BUFx12f in the clock row (rows 27, 29, 31 and 33 for tile rows 0 to 3),
7 um east of the pin for row 0 and 0.864 um further east for each row
below, so that the drops of a column end on lines of their own and need
not cross (``flow/top/scan_chains.tcl``); with the four buffers at one x,
two drops stepped across each other and left a router marker that the ECO
did not clear (run X40).

Exit registers.  ``energy_exit`` and ``sh_exit`` take the west outputs of
the column-0 tiles, which lie on the top 16 um of each tile's west edge.
They stand at the strip's east edge in their pin's row, with the gate
before each beside them, so that a tile's output buffer drives a few um
and the long run to the sequencer and the loader follows the register
(``top_place_exit_registers``, fixed through global placement and then
released).  By their readers, up to 280 um away, the path from r0c0's
``en_w_o[7]`` lost 352 ps with crosstalk on sign-off's SPEF (run X20).

SRAMs.  All four stand flush with the west core edge, mirrored so their
pins face east.  The input-buffer SRAMs (8.36 x 42.0 um) sit on either side
of the input pins at mid-height, and the record SRAMs (33.25 x 46.8 um)
beyond them, partly beside tile rows 1 and 2.

Die.  With these figures the die of the C2 run was 468.3 x 413.9 um against
the planned 385 x 330 um.  Run E1 adds a row of tie cells south of the array,
a column of them east of it, and 4.32 um bands without rows for the
loop-back wires of row 3 and column 3, which makes the die 473.04 x
418.50 um.  The core is inset 2.16 um on the west for the
pin wires and 1.08 um elsewhere.

Block pins.  The input stream and ``rst_n`` leave the west edge at
mid-height on M4, between the input-buffer SRAMs, and the scan pins the
south part of the west edge.  The LLR stream and the status outputs leave
the north edge over the strip on M5.  ``clk`` is on the north edge 3 um from
the northeast corner.  The top routes signals up to M7.

Power grid.  The tile has M1 and M2 rails, M5 straps (0.12 um, pitch 5.4
um) and M6 straps (0.288 um, pitch of 5.376 um, VSS then VDD), and its
supply pins on M6 only.  The top repeats the tiles' M6 straps over the
strip at the same pitch and phase.  Its M8 straps (1.6 um) lie over every
second M6 pair of every tile, VSS over one pair's VSS strap and VDD over
the next pair's VDD strap.  M7 straps in VSS and VDD pairs every 10.8 um
join the M6 straps and the tiles' M6 pins to M8 at their crossings only, so
M7 stays open to signals over the tiles.  M9 straps (1.6
um, pitch 21.6 um) carry the supply pins.  The SRAMs get M5 straps over
their M4 supply pins.  Of the 3% static IR drop allowed per rail, the tile
takes 1% and the top 2%.

Spare cells
-----------

Both levels carry spare cells, so that a late functional fix can be made
in the metal layers alone (see "Late fixes (ECO)").  ``flow/spares.tcl``
puts them in, in a stage of each level's flow (``spares``) between the
scan stitch and the detailed placement: they take whitespace after global
placement, so the floorplan and the tile's starting utilization of 58% of
its synthesized logic stay as they were.

Mix.  A group holds, all LVT (the level's own flavour; no group sits on a
path that needs SLVT speed, and a fix that does can swap the flavour in
the metal-compatible footprint):

.. list-table::
   :header-rows: 1

   * - Cells
     - Reason
   * - 2 ``INVx2``
     - a polarity fix, or an inverted enable; x2 drives a few loads
   * - 2 ``NAND2x1``, 2 ``NOR2x1``
     - any missing term of two inputs, and with the inverters any small
       function; two of each allow a term and its complement
   * - ``AO21x1``, ``OA21x2``
     - an AND-OR or OR-AND in one cell: a forced value, a bypass or a
       select added to a control bit (``OA21`` has no x1 in the library)
   * - ``XOR2x1``
     - a parity, a compare bit, or an inversion under control
   * - ``BUFx2``, ``BUFx4f``
     - two drives for a new or rerouted net: a short one, and a long or
       loaded one, as the port buffers use
   * - ``DFFHQNx1``
     - a state bit: a new flag, or a pipeline stage for a fixed path
   * - ``TIELOx1``, ``TIEHIx1``
     - the ``TIELO`` holds every input of the group low; the ``TIEHI`` is a
       constant one for a fix

A group of 14 cells takes 1.40 um2, one without the flip-flop 1.11 um2.

Amount and spread.

* Tile: 49 groups on a 7 x 7 grid over the whole core, one in each square of
  13.4 um, 686 cells.
* Top: 42 groups on a 3 x 14 grid over the strip (about 18 by 29 um apart);
  6 more (2 x 3) over the middle of the back end's cells and 6 over the
  sequencer's, from the 10th to the 90th percentile of their places after
  global placement, so that the control logic where a fix is likeliest has
  groups twice as dense; and 8 groups without a flip-flop along the clock
  row, one every 52 um.  860 cells in 62 groups.  A centre that falls on an
  SRAM moves to the nearer side of it.  The tie row and column hold no
  group: their rows are closed to everything but the tie cells.

``make spare-cells`` gives their area against the level's other standard
cells (taps and fill apart) and the farthest logic cell from its nearest
group.  On the release 1.1 layouts (tile T10, top R2, ``make spare-cells``
in the release run): tile 68.6 um2, 1.23%, 9.4 um; top 84.4 um2, 1.54%,
26.3 um.  The top's tie cells east of the array stand up to 411.1 um from a
group.

Connection.  Each group's ``TIELO`` drives every input of the group (net
``spare_<GGG>_lo``); outputs are open.  A fix cuts a spare's input from the
tie net and joins its pins to the new nets in metal.  The flip-flop's data
input is tied low too; its clock pin goes on the clock port's net when the
group is put in, so that the tree builder hangs it on the nearest leaf of
the ungated tree (in the top, on the strip's free registers' branch; the
clock row's groups have none, since the registers there hang on the array's
tree, whose balance against the tiles a new sink would upset).  The spare
flip-flops are not scan cells and are in no scan chain: the chains and the
scan flush are those of the design.  They toggle their clock pin every
cycle, which the power figures include.

Kept.  After the legalization of the spares stage every spare is fixed
(``FIRM``), and every spare gate, tie and tie net is ``dont_touch``; the
flip-flops become ``dont_touch`` once the tree is built, since the tree
builder stops on a ``dont_touch`` sink.  No later repair, resizing, ECO
placement or fill moves, resizes or removes them.  Names are
``spare_<GGG>_<kind><K>`` with ``kind`` one of ``inv``, ``nand2``, ``nor2``,
``ao21``, ``oa21``, ``xor2``, ``buf``, ``bufh``, ``dff``, ``tielo`` and
``tiehi``.  The stage writes ``spares.txt`` beside its database: every
spare's master, place and orientation.  ``make spare-cells`` reads each
level's final database against that list and the plan's count (686 and
860), reports every spare by group, type and place for a fix to pick from
(``build/spares/irc_tile.txt``, ``irc_top.txt``), and fails if a spare is
missing, resized, moved, not fixed, not kept, not tied, or drives a net.
``make spare-cells-fails`` shows it refusing a tile with one spare removed
and one with a spare moved.

Power measurement
-----------------

Power is measured at TT on the standard cells, the SRAMs left out, with
switching activity from gate-level simulation of the final netlists (each
tile from its own trace) and the extracted parasitics
(``make measure-power``).  The windows are placed on the workload of three
runs of the top bench.  Cycle n is the bench's rising edge n; a beat taken,
an output block's last beat and a decomposition result are given the number
of the edge at which they happen.  A window [A, B) holds edges A to B - 1
and runs from a quarter period before edge A to a quarter period before
edge B.

* Full load, run ``+test=blocks`` (``tests/cases/blocks``: sweep limit 4,
  then four vector blocks sent back to back).  A full-load window is one
  block period in steady state: from the edge after the last output beat
  of block k - 1 to the edge of the last output beat of block k, for every
  block k whose next block's packet ended before the period began and
  whose period holds no other packet and no decomposition result.  The
  first block has no such period, nor has the last, which no block
  follows.  In this run: blocks 2 and 3.
* Quarter load, run ``+test=quarter`` (``tests/cases/quarter``: a lone
  vector block, then the stream empty, twice).  A quarter-load window is
  one whole period of this run, from the header of one vector block to the
  header of the next, and for the last block the same length from its
  header.  The headers must be evenly spaced, each window must hold its
  own block's last output beat and no other packet, and the run must last
  to the window's end.
* Idle, run ``+test=idle`` (``tests/cases/idle``): the 8,000 cycles from
  100 cycles after the last beat of the run's last packet, a
  configuration, which stays in force; no packet, output or status event
  falls in them.
* Every idle window is at most 15% and every quarter-load window at most
  40% of every full-load window.

Port budgets
------------

Every budget is the delay outside a port, counted from the mean clock
arrival at the level's registers.

Tile.  Every tile output is a register that drives a register of a
neighbour tile or of the strip.  Each side keeps 45% of the period inside
its own tile, 400 ps, and the rest of the cycle is the channel's:
``888.889 - 27 - 2 x 400 = 62`` ps.  So every tile input and output has 462
ps outside (``888.889 - 27 - 400``), with a 4 fF load and a ``BUFx4``
driver.  The strip's registers that drive or sample tile pins take the same
400 ps inside the strip, and the long nets to the far tiles have to fit in
the rest.

Top.  The input stream, ``s_axis_tready``, ``rst_n`` and the scan ports
have 355 ps outside (west edge), and the LLR stream, ``m_axis_tready`` and
the status outputs 480 ps (north edge).  In shift mode every port of either
level has 5,000 ps, half the shift period.

Timing with crosstalk
---------------------

From release 1.2 the layout flow times every step under the layout tool's
aim at sign-off with its crosstalk terms on (``flow_aim`` in
``flow/common.tcl``: ``set_signoff_aim`` with the tool's own factors after
every read of the SDC, ``-share 0.94`` at the tile and ``1.04`` at the top,
``-coupling 2``), so that timed placement and every repair see what
switching neighbours do to late and early edges; the same model is the
project's crosstalk measure (``make measure-xtalk``, ``runs/r_xtalk.rst``).
Sign-off itself times by tables and has no crosstalk term; it must pass as
before.  What the flow adds for it (``runs/r_x_aim.rst``):

* Every port keeps its buffer (``set_signoff_parts -bare_ports 0``), as
  sign-off's electrical check asks; under the aim alone the tool leaves
  ports whose outside the constraints give without one.
* The top keeps the noise cures off (run F12); the timing views are
  written by the tables alone, so that the top's aim does not count the
  tile's twice.
* Tile registers sized for their nets: after global placement a scan
  register of drive 1 whose QN net spans more than 25 um takes the drive-2
  cell of its flavour (2,563 of 4,556 in the release tile).  Its
  clock-to-QN arc on such a net took the tile's largest crosstalk terms
  (133 ps on a 39 um net in run X3), and the repairs size no register.
* The tile's hold repair behind the tree runs with the crosstalk terms
  off: on estimated wires they cost 4,700 hold buffers there (run X1) and
  the tile then did not route; hold with crosstalk is repaired on global
  routes and routed wires.  The top keeps them on at the tree.
* Routed repair aims 10 ps past setup at the tile and 20 ps at the top.
* Repeaters on long SRAM inputs: an SRAM input whose driver stands more
  than 100 um from its pin gets a BUFx4f halfway, before the global route
  (51 in run X12).  The record SRAM of context 0 stands 130 um and more
  from the sequencer's registers that write it; as one stage, its inputs
  lost up to 80 ps to crosstalk at SS and as much of their early edge at
  FF, and the repairs ended 40 to 74 ps short.
* Every repair call is counted (``repair:`` lines of the stage logs) and
  stops its stage above a budget of 8,000 buffers (``PNR_REPAIR_BUDGET``).
* The top's control and reset drops are designed stages, and the exit
  registers of the west column stand beside the outputs they take (see
  Strip and clock row, and Exit registers, under Floorplan).
* The far record SRAM's clock pin gets a BUFx8 beside it, behind the
  halfway buffer, in the ECO on the routed database
  (``clock_sram_slew_fix``): the 85 um of plain M7 beyond the halfway
  buffer gave the pin 94.6 ps of slew at TT (limit 60 ps); the buffer
  brought it to 32.9 ps at SS (run X20).  Put in at the tree, or the
  halfway buffer moved along its wire, the change of the tree alone moved
  the routed result by 30 to 50 ps (runs X15, X18, X19).

Net spacing rules on the top's long nets were tried and are not in the
flow: twice the spacing on every net over 100 um (M3 to M7 or M5 to M7)
and on the SRAM input nets alone (M6 and M7) left the detailed router with
44,000 to 97,000 markers, or stuck at 563 (runs X3, X4, X7).

Sign-off partitions
-------------------

``irc_tile`` signs off alone: its bench (``designs/irc_tile.json``) drives
the ports by the tile timing contract and checks against the model's lone
tile and 4x4 functions.  Its limits are 52,000 cells, 1% IR drop and
routing to M6.  ``irc_top`` signs off with the tile's views (LEF, GDS and
Liberty at the slow, typical and fast corners) from the tile's layout.  Its
bench (``designs/irc_top.json``) runs the whole block with all 16 tiles in
RTL and the SRAM models of ``tb/sram/``, against the model's stream-level
``Detector``.  Its limits are 32,000 cells of its own logic, 2% IR drop,
signals to M7 with supplies on M8 and M9, and the cycle goals above.

RTL freeze
----------

The RTL is frozen at commit c539b48.  A later change to ``rtl/`` needs a
reason from a sign-off or flow report, a review finding or a failing test,
and goes through the normal flow: synthesis, the physical stages and the
whole sign-off again.  The ECO form (a patch in ``eco/`` on a frozen routed
database) is kept for a change that is asked for as an ECO.

Areas of the last layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Die and core
     - Cell area
     - Run
   * - ``irc_tile``
     - 93.69 x 93.69 um, 8,777.8 um2
     - 5,607.4 um2 (38,983 placed cells)
     - T6, sign-off PASS
   * - ``irc_top``
     - 473.04 x 418.23 um, 197,838 um2 (core 195,335 um2)
     - 150,653 um2 with the 16 tiles and four SRAMs, 68,808 cells of the
       top's own before fill (F12)
     - F12, not signed off (``runs/signoff_irc_top.txt``)

The die is larger than the plan's 385 x 330 um because the tile holds
32,882 cells rather than 26,000, so its side at the starting utilization is
93.69 um and the array is 400.1 um square.

Late fixes (ECO)
----------------

A change that is asked for as an ECO (a late fix on a frozen release) is
made in the metal layers alone, on the routed layout of the frozen release,
with the spare cells that both levels carry.  The method below holds for
either level.  No fix is made in this release: ``eco/`` holds no patch, no
ECO script has been written, and there is no ECO layout.  The two ECO
sign-off configurations are validated only.

Frozen tree.  The frozen release's RTL, benches, constraints, design
descriptions, flow and sign-off scripts stay as they are, so that make
rebuilds the frozen database from them (``build/pnr/irc_tile/final.odb``
and ``final.def``, and the same in ``build/pnr/irc_top``).  The copied
paths are ``ECO_SRC_PATHS`` in ``eco/eco.mk`` (``Makefile``, ``designs``,
``rtl``, ``tb``, ``constraints``, ``flow``, ``scripts``, ``tools``,
``tests``, ``model``, ``signoff``), and the frozen revision is
``ECO_FROZEN_REV`` (default ``HEAD``; in an ECO checkout that is the
release commit with only files in ``eco/`` added).  ``make
eco-frozen-check`` fails if the checkout's files under those paths differ
from that revision or include an untracked file.  The flow's own ``eco``
stages (``flow/tile/eco.tcl``, repairs at DRC markers, and
``flow/top/eco.tcl``, clock balance and last repairs) are stages of that
build, not late fixes.

The change.  The change is a patch in ``eco/``, ``NNN_name.patch``, to the
RTL and, where the change needs them, to benches, constraints or scripts:
a unified diff for ``patch -p1`` from the tree's root (``eco/README.rst``
gives the format).  ``make eco-copy`` extracts the frozen revision's files
under the copied paths with ``git archive`` to ``build/eco/src``, applies
every ``eco/*.patch`` in name order with ``patch -p1 --forward --fuzz=0``,
and stops if a patch does not apply, with the previous copy left in place.
With no patch it says so (``eco-copy: no patch in eco/ (*.patch): the copy
is the frozen tree, unchanged``), and the copy is identical to the frozen
revision.  Its last step, the check of ``make eco-copy-check``
(``scripts/eco_copy.py``), compares every file of the copy with the
revision in content and mode and allows only the files that the patches
change, add or remove.  ``make eco-copy ECO_FROZEN_REV=875dda6`` (release
1.0, no patch) printed ``eco_copy: PASS: build/eco/src is identical to
875dda6: 232 files, none changed, added or deleted``, and ``diff -r`` of
that copy against a checkout of 875dda6 found no difference.  ``make
eco-copy-fails`` shows a patch whose context is not in the file stopping
the target with the old copy unchanged, and a copied file changed outside
any patch failing the check.  ``make eco-copy`` also writes
``build/eco/designs/irc_tile.json`` and ``irc_top.json``, the design
descriptions with their RTL, bench sources and constraints in the copy, so
that the ECO's sign-off judges the patched RTL.

The new logic.  No tool computes a functional patch (``signoff help
closing``, ECOs).  The copy is synthesized as the frozen tree is, into
``build/eco/synth/irc_tile/irc_tile.v`` (``irc_top`` the same), which is
the ECO sign-off's ``files.synth``.  The fan-in cones of the registers and
outputs whose logic changes are taken from that netlist, where register
names match those of the frozen layout and gate and net names do not.

The ECO script.  The ECO is a script, ``eco/NNN_name.tcl`` beside its
patch, run by ``laypnr`` on the routed frozen database
(``build/pnr/LEVEL/final.odb``), that writes the ECO layout to
``build/eco/pnr/LEVEL``.  It maps each gate of the changed logic onto the
nearest free spare of its function, found by the spares' names:

* Every spare instance is named ``spare_<GGG>_<kind><K>``: ``GGG`` is the
  group's number (three digits, per level; in the top the spares stand in
  the strip, outside the tiles), ``kind`` one of ``inv``, ``nand2``,
  ``nor2``, ``ao21``, ``oa21``, ``xor2``, ``buf``, ``bufh`` (higher drive)
  and ``dff``, and ``K`` an index.  Each group's tie cell
  ``spare_<GGG>_tielo`` (``TIELOx1``) drives every spare input of the
  group, and the outputs are open; ``spare_<GGG>_tiehi`` (``TIEHIx1``) is
  a constant one for a fix.  Every spare is fixed (``FIRM``) and
  ``dont_touch``, and so is each tie net ``spare_<GGG>_lo``; a spare
  flip-flop has D tied low and its clock pin on the nearest clock leaf net
  (see "Spare cells").
* A spare is free while each of its signal inputs is on a net driven by a
  tie cell and no output has a load.  ``flow/eco/spares.tcl`` lists the
  free spares of a kind nearest to a point (Manhattan distance between cell
  centres); an ECO script sources it and calls ``eco_spares::nearest`` with
  the spares it has taken already excluded.  ``make eco-spares
  ECO_LEVEL=LEVEL ECO_KIND=KIND ECO_AT="X Y"`` (or ``ECO_NEAR=INSTANCE``)
  runs it alone, and it exits 1 with ``eco_spares: FAIL`` when no free spare
  of that kind is found.  ``make eco-spares-test`` runs its cases on a group
  that ``flow/eco/spares_test.tcl`` makes in memory (nearest first, a
  claimed spare left out, ``buf`` apart from ``bufh``, a loaded output, an
  input off the tie, a name that does not match its cell, a lost tie cell)
  and its refusal of a database without spares.  The release 1.0 layouts
  have no spare cell: on the tile's floorplan database it printed
  ``eco_spares: FAIL: the database has no spare cell``.
* A function outside the nine kinds is built from them (an AND2 as a NAND2
  and an inverter).  A new register takes a ``dff``, whose clock pin is
  already on a leaf of the tree; a new long or heavily loaded net takes a
  ``bufh``.
* The spare's inputs leave the group's tie net for the logic nets and its
  output takes the loads.  The script clears ``dont_touch`` on the spares
  it takes and on their group's tie net (the database refuses to
  disconnect a pin from a ``dont_touch`` net, ODB-0372), and sets it again
  once they are wired.  Cells that the change
  leaves without a load stay where they are, their outputs cut: removing
  one would change the base layers.
* No cell is added, moved, resized or removed: no ``detailed_placement``,
  no ``remove_fillers`` (the filler cells are base layers too) and no
  antenna diodes.  A rerouted net that breaks an antenna rule is routed
  again, not given a diode.

Only what changed is routed: ``global_route -start_incremental``, the
edits, ``odb::dbWire_destroy`` on each net whose pins changed,
``global_route -end_incremental``, then ``detailed_route``, as ``signoff
help closing`` (ECOs) describes.  Where ``detailed_route`` stops with
DRT-1231 on nets that were not touched, their wires are destroyed too and
it runs again (the same help, ASAP7).  The script then writes
``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` to
``build/eco/pnr/LEVEL``, and for the tile its abstract and timing views,
one session per corner, as ``flow/tile/views.tcl`` does.  The top's GDS
takes the tile's ECO GDS, or the frozen one where the tile is unchanged.

Sign-off.  Each level has its own ECO configuration,
``signoff/irc_tile_eco.toml`` and ``signoff/irc_top_eco.toml``.  Each
includes the same limits file as ``signoff/irc_tile.toml`` and
``signoff/irc_top.toml``, has the same modes, port budgets, inserted ports,
allowed latches, macros and power window, and reads the ECO's build
folders: the design descriptions in ``build/eco/designs``, the copy's
constraints and SRAM models in ``build/eco/src``, the netlist in
``build/eco/synth/LEVEL``, and the layout, and at the top the tile's
views, in ``build/eco/pnr/LEVEL``.  Its ``[frozen]`` table compares the
ECO layout with the frozen release layout, ``start =
"build/pnr/LEVEL/final.def"`` (the base configuration's own ``files.def``,
through the variable ``frozen``), with ``keep = ["base_layers", "pins",
"outline"]``: the same cells in the same places, filler cells and, at the
top, the tiles included; the same pin shapes; the same die and core.  The
check ``frozen`` then shows the change to be metal-only, and gives
``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved`` and
``nets_rerouted``.  The table names no ``layers`` and no ``except``, so
wires and vias may change on every layer and no cell change is excused.
``equiv`` compares the ECO layout's netlist with the synthesis of the
patched copy, ``rtl`` with the patched RTL, and the bench runs on the
patched RTL.

The ECO's targets are ``make eco-signoff-tile`` and ``make
eco-signoff-top`` (``make eco-signoff`` runs both, tile first).  For an ECO
of the top alone, ``SIGNOFF_RUN_ARGS="-D tile=build/pnr/irc_tile"`` gives
the top the frozen tile's views.  The run's outputs go to
``build/signoff/irc_tile_eco`` and ``irc_top_eco``.  Two items of such a
run differ from the release runs by name: ``record`` compares with rows of
``runs/signoff.csv`` named ``irc_tile_eco`` and ``irc_top_eco``, which a
first run with ``--record`` writes; and the open row of the top's mutants
in ``signoff/pending`` is keyed ``irc_top``, so a top ECO run needs its own
row under ``irc_top_eco``, or the mutants caught.

Validation.  ``make eco-config-check`` runs ``signoff validate`` on both
files, which printed for each ``The keys, types and limits are valid. No
check was run.``, and ``scripts/eco_config_check.py``, which passed both:
the same include and tables as the base configuration once the paths are
mapped, every input under ``build/eco/``, ``frozen.start`` on the base
configuration's layout and ``keep`` holding ``base_layers``, ``pins`` and
``outline``.  ``signoff validate`` reads keys and types only: it also
accepted ``keep = ["base-layers"]``, which the tool does not define, and
the project's check refused it (``make eco-config-fails``, with a
misspelt key, a missing ``base_layers``, another limits file, a changed
port load and a start on the ECO layout).  ``signoff run FILE --only
design`` passed on each configuration (14 of 14 items, on the generated
design descriptions of ``make eco-copy``), and ``--only lock`` passed on
each.  No whole sign-off was run with these configurations: there is no
ECO layout in this release.
