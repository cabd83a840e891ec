Mossback-IRC interface
======================

The block is an interference-rejection detector for a 16-antenna receiver.
You feed it covariances, channel estimates and vector blocks on one
AXI4-Stream input, and it returns 8-bit LLRs on one AXI4-Stream output.
Status pulses report each decomposition and each error.  This document
gives everything that can be seen at the ports.  Internal formats and the
algorithm are in ``doc/plan.rst``, and the reference model
``model/irc_model.py`` (class ``Detector``) gives the exact output for any
input stream.  The constants named here are those of ``rtl/irc_pkg.sv``.

Ports
-----

Every port is synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 1.125 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - Input stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - Input stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - Input stream ready
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``m_axis_tdata``
     - out
     - 64
     - LLR stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - LLR stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - LLR stream ready
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a block's LLRs
   * - ``sts_evd_done``
     - out
     - 1
     - One-cycle pulse: a decomposition's rank and noise are final
   * - ``sts_evd_ctx``
     - out
     - 1
     - Context of that decomposition, valid with ``sts_evd_done``
   * - ``sts_rank``
     - out
     - 4
     - Interference rank chosen, valid with ``sts_evd_done``
   * - ``sts_err``
     - out
     - 1
     - One-cycle pulse for each error
   * - ``sts_err_code``
     - out
     - 4
     - Error code, valid with ``sts_err``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in function
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

Every functional output comes straight from a register.  The scan chains
exist in the layout only: in the RTL ``scan_out`` is tied low.
``doc/integration.rst`` describes the chains.

Packets
-------

A packet is a header beat followed by its payload beats, and
``s_axis_tlast`` marks its last beat.  The header is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - Marker, always ``16'hA5C3``
   * - 47:44
     - Kind: 1 configuration, 2 covariance, 3 channel estimate, 4 vector
       block.  Every other code is reserved.
   * - 40
     - Context (0 or 1), ignored in a configuration packet
   * - 35:32
     - Covariance: shared exponent ``exp`` (0 to 15).  Vector block
       (bits 33:32): modulation, 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM.
   * - others
     - Ignored

Payload lengths, in beats after the header:

.. list-table::
   :header-rows: 1

   * - Kind
     - Beats
     - Payload
   * - configuration
     - 1
     - the configuration word below
   * - covariance
     - 68
     - 136 complex words, the upper triangle in row-major order
       (0,0), (0,1) ... (0,15), (1,1) ... (15,15)
   * - channel estimate
     - 8
     - 16 complex words, antenna 0 first
   * - vector block
     - 128
     - 16 vectors of 16 complex words, vector 0 antenna 0 first, antenna
       index fastest

Each payload beat carries two complex words: the earlier word in bits 31:0,
the later one in bits 63:32.  A complex word holds the in-phase part in bits
15:0 and the quadrature part in bits 31:16, each a 16-bit two's complement
integer.  A covariance entry is worth ``value * 2**exp``.  A diagonal entry
of a covariance is real: its quadrature part is ignored.

Configuration word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
   * - 2:0
     - Sweep limit, 1 to 4
     - 4
   * - 9:8
     - Rank rule mode: 0 fixed, 1 relative to the trace
     - 0
   * - 23:16
     - Rank rule value.  Mode 0: the rank, limited to 15.  Mode 1: the
       rank is the number of eigenvalues above ``value / 256`` of their
       sum, limited to 15.
     - 0
   * - 31:24
     - LLR scale, unsigned with 4 fractional bits
     - 16 (1.0)
   * - 47:32
     - Convergence threshold ``T``: a decomposition stops after a sweep
       whose off-diagonal energy is below ``T / 2**24`` of the diagonal
       energy of its input.  0 never stops early.
     - 0
   * - others
     - Ignored
     -

A configuration takes effect for every packet whose last beat follows the
configuration's last beat, and never for an earlier one, even if that
packet is still waiting inside the block.  A covariance uses the sweep
limit, ``T`` and rank rule in force at its last beat, and a vector block
uses the LLR scale in force at its last beat.  An estimate's weight uses
the noise of the context's latest covariance before it.

Input handshake
---------------

``s_axis_tready`` is a register.  The block takes a beat in every cycle in
which ``s_axis_tvalid`` and ``s_axis_tready`` are both high.  You may hold
``s_axis_tvalid`` low for any number of cycles between or inside packets.

* A header beat, a configuration payload beat and every beat that is
  dropped can be taken in consecutive cycles.
* Each payload beat that is stored (a covariance, estimate or block with a
  valid header, up to its payload length) is followed by one cycle with
  ``s_axis_tready`` low, because the buffer takes one complex word per
  cycle.  So payload arrives at most every second cycle, and a block
  packet takes at least 257 cycles.
* While both input buffers are taken, ``s_axis_tready`` is low for every
  beat, headers included.  A buffer is taken from the last beat of a
  packet that becomes a job (every well-formed covariance and block, and
  every well-formed estimate of a context with a decomposition) until the
  load pass that reads it into the array ends.  A load pass starts when
  the array's shadow registers are free and takes about 330 cycles, longer
  when it also unloads a block, whose columns leave at the back end's
  pace.
* ``s_axis_tready`` is low during reset and for the first cycles after it
  (see `Reset`_).

Decisions at the last beat
--------------------------

After a reset and after every last beat, the block takes the next beat as a
header.  It decides each packet at its last beat, in stream order, with the
checks in this order: marker, kind, length, then the content.

* A header without the marker: that beat and every beat up to and
  including the next last beat are dropped with one ``MARKER`` error.  A
  beat with the marker inside this run does not start a packet.  Each
  later packet that lacks the marker gives its own error.
* A header of a reserved kind: the packet is dropped with one ``KIND``
  error.
* A packet whose payload length does not match its kind, shorter or
  longer: dropped with one ``LENGTH`` error.
* A configuration with a sweep limit outside 1 to 4, or rank mode 2 or 3:
  not committed, one ``CONFIG`` error.  Otherwise it replaces all five
  fields.
* A covariance: sets the context's decomposition bit, clears its estimate
  bit, and is decomposed.
* A channel estimate for a context whose decomposition bit is clear: one
  ``NO_EVD`` error, no output and no change of state.  Otherwise it sets
  the estimate bit and becomes the context's estimate.
* A vector block for a context that lacks either bit: one ``NO_EST``
  error and a whole block of zero LLRs, with the usual number of beats.
  Otherwise its LLRs.

A dropped packet changes no state.  Each packet gives at most one error at
its last beat.

Error codes
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - MARKER
     - header without the marker
   * - 2
     - KIND
     - reserved kind
   * - 3
     - LENGTH
     - payload length does not match the kind
   * - 4
     - CONFIG
     - configuration field out of range
   * - 5
     - NO_EVD
     - channel estimate for a context without a decomposition
   * - 6
     - NO_EST
     - vector block for a context without a decomposition or estimate
   * - 7
     - ZERO_E
     - vector block whose context's estimate has zero energy

Codes 1 to 6 are reported in stream order.  ``sts_err`` is high in the
third cycle after the cycle that takes the packet's last beat.  Code 7 is
raised only for a block whose context has both bits and whose nulled
estimate has ``E = 0``, in block order, and the block gives zero LLRs.
Code 7 goes out before the block's first output beat, or, when parser
errors take every cycle up to then, in the first later cycle without one.
Code 7 of a block follows the codes 1 to 6 of every packet up to that
block.  The order between a code 7 and the codes 1 to 6 of later packets is
free.

No error is lost.  A parser error goes out at once.  A code 7 waits in an
8-entry queue while a parser error goes out in the same cycle.  Only a run
of one-beat packets makes parser errors come in consecutive cycles, no
block enters during such a run, and at most 6 blocks can stand between the
parser and the combiner, so the queue never overflows.  ``sts_err`` pulses
once for each error.

Output
------

Each vector block gives exactly one output packet, in the order of the
blocks.  Each vector gives 2, 4, 6 or 8 LLRs for QPSK, 16-, 64- and
256-QAM.  LLR ``j`` of a vector belongs to the in-phase part for even ``j``
and to the quadrature part for odd ``j``, at level ``j/2``, as defined in
``doc/plan.rst``.  LLRs are packed densely, lowest vector and lowest LLR
first, byte ``k`` of a beat in bits ``8k+7:8k``.  A block gives 4, 8, 12 or
16 beats, with ``m_axis_tlast`` on its last.  Covariances, channel
estimates and configurations give no output packet.

Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and
``m_axis_tlast`` unchanged, until the beat is taken.  You may hold
``m_axis_tready`` low for any number of cycles.

Status
------

``sts_evd_done`` pulses once for every well-formed covariance, in stream
order, after its rank and noise are final.  ``sts_evd_ctx`` and
``sts_rank`` are valid with the pulse.  ``sts_err_code`` is valid with
``sts_err``.  Between pulses these outputs hold their last value, and you
should not rely on it.

Reset
-----

Hold ``rst_n`` low for at least ``RESET_CYCLES`` = 6 rising edges.

* During the first three edges with ``rst_n`` low the block still works
  as before.  A beat taken on either stream in these cycles belongs to
  the state that the reset clears.
* ``s_axis_tready`` is already low when sampled at the fourth edge with
  ``rst_n`` low, so the last beat that can be taken is at the third.  The
  other outputs change at the fourth edge: sampled there they still show
  their earlier values (an output beat can be taken, and a parser error
  due at that edge is still reported), and from the fifth edge
  ``m_axis_tvalid``, ``m_axis_tlast``, ``sts_evd_done``, ``sts_err`` and
  the other status outputs are low.  ``m_axis_tdata`` is not reset.  In
  AXI4-Stream terms both streams enter reset at the fourth edge with
  ``rst_n`` low.
* Reset returns the configuration to its reset values and clears the
  decomposition and estimate bits of both contexts.  Every packet, job
  and output beat inside the block is lost without an error.
* ``s_axis_tready`` rises at the sixth edge with ``rst_n`` high, so the
  first beat can be taken at the seventh.  The block takes that beat as a
  header.
* A reset may begin at any edge.  Its first three edges work as before
  even inside the release of the reset before, so ``s_axis_tready`` can
  rise in them.

A reset in the middle of a packet loses that packet.  If you send the rest
of it after the reset, its first beat is taken as a header and the rest is
dropped to its last beat with one error, normally ``MARKER``.  A payload
beat that happens to carry the marker in bits 63:48 starts a packet that
is decided like any other.

Latency
-------

Latency is counted in cycles from the cycle that takes a packet's last beat
to the cycle of ``sts_evd_done`` for a covariance, or to the cycle that
transfers a block's last output beat.  The bounds hold for a packet that
finds the block idle, with ``m_axis_tready`` high.  For a covariance the
bound assumes that at most one job follows it before its
``sts_evd_done``.  A second job behind it shares the pass that unloads the
diagonal, which then runs at the load pace and adds up to
``LATENCY_LOAD`` = 350 cycles.

.. list-table::
   :header-rows: 1

   * - Bound
     - Cycles
     - Sum
     - Measured (top bench)
   * - ``LATENCY_EVD_MAX``
     - 7,914
     - 350 for the load, ``4 x (15 x 119 + 19 + 4 + 8)`` for four sweeps,
       300 for the diagonal unload, eigen unit and status
     - 7,715 (``+test=quarter``)
   * - ``LATENCY_BLOCK_MAX``
     - 4,529
     - 350 for the load, ``60 x 41 + 19`` for the replay, 1,700 for the
       unload, combiner, demapper and 16 beats
     - 4,202 (``+test=quarter``)

A covariance with a sweep limit below 4, or one that converges early, takes
about 1,816 cycles less per sweep not run.  A block whose context lacks
either bit runs no replay.  When other jobs are ahead, the packet also
waits for them.

Throughput
----------

The array runs one job at a time.  A four-sweep decomposition holds it
for 7,249 cycles, whatever the data.  Its ``sts_evd_done`` follows after
two parts that are not fixed:

* The unload of its diagonal.  The pass that unloads it starts when the
  next job enters the array, and it also loads the covariance after that
  job if that covariance's last beat has been taken by then.  The
  diagonal then reaches the eigen unit 327 cycles after the decomposition
  left the array, at the load pace.  A pass that loads nothing brings it
  in 71 cycles, 256 fewer.
* The eigen unit's time, which moves with the data by up to 65 cycles:
  25 in rank mode 1 (its threshold and count), 25 for the noise division,
  which is skipped when ``2 * s < n`` (``doc/plan.rst``, Eigen unit), and
  up to 15 for the shift by the exponent.

Every other part of a decomposition takes a fixed number of cycles.  So
an interval between two ``sts_evd_done`` pulses is 7,249 cycles, plus the
change in the unload from the first decomposition to the second, plus the
change in the eigen unit's time.

Back to back, each covariance's last beat is taken before the
decomposition two ahead of it leaves the array.  Four-sweep decompositions
then complete every 7,249 cycles (6.4 us) on average (7,247.5 over the 13
intervals of case ``evd_long`` before its last two completions), and a
single interval lies between 7,184 and 7,314 cycles.  The last two
decompositions of a run complete 256 cycles earlier, because their
diagonals are unloaded by passes that load nothing.  The interval before
the second-to-last completion is therefore shorter, down to 6,928 cycles,
and the mean over every interval of a run lies below 7,249 by about 256
cycles divided by the number of intervals.

A covariance whose last beat is taken after the decomposition two ahead
of it has left the array, and at least ``LATENCY_LOAD`` = 350 cycles
before the one ahead of it leaves, costs the array no time.  The
decomposition two ahead of it is then unloaded by a pass that loads
nothing and completes 256 cycles earlier, and the interval after that
completion is up to 7,570 cycles.  The mean is unchanged.  A covariance
that comes later still leaves the array idle until it is loaded.

Back to back, 16-vector blocks with all four modulations mixed complete
every 2,492 cycles (2.2 us) on average over a run.  A single interval
moves with the data, up to 2,675 cycles (a 256-QAM block after a QPSK
block).

``python3 scripts/measure/throughput.py OUT`` prints each of these
figures: the decompositions' with case ``evd_long`` (16 decompositions
whose eigen unit times reach both ends of their range next to each
other) and case ``evd_late`` (a late covariance), the blocks' with case
``blocks_long`` (33 blocks).  ``runs/measure_throughput.rst`` records the
run.  A channel estimate takes the array as long as a block.  The input
stream needs at least 137 cycles for a covariance and 257 for a block,
and the output at most 16 beats per block, so neither limits the
throughput while the other side keeps up.

Requests that meet
------------------

Jobs run in stream order.  Wherever requests meet on one resource, the
outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A covariance of context 1 decomposed while blocks of context 0 are
       queued
     - The blocks wait for the decomposition when they follow it in the
       stream, and run before it when they precede it.  Their LLRs are
       those of stream order.  Only the latency changes.
   * - A configuration between jobs
     - Applies to the packets after it only (see `Packets`_).
   * - Back-pressure on the input
     - None is needed.  The block waits for each beat.
   * - Back-pressure on the output
     - The held beat stays unchanged.  The block keeps taking input until
       its buffers are full, then holds ``s_axis_tready`` low.  No data is
       lost and no result changes.
   * - A new estimate while an earlier block is stalled at the output
     - The earlier block keeps the old estimate.  The new estimate takes
       effect only after every earlier block has left the demapper.
   * - A new covariance while blocks of its context are queued
     - Blocks before the covariance use the old decomposition and
       estimate.  Blocks after it give ``NO_EST`` until a new estimate of
       that context follows the covariance.
   * - Reset in the middle of a packet
     - See `Reset`_.
   * - A parser error and a code 7 in the same cycle
     - The parser error goes out first.  The code 7 follows in the first
       later cycle without a parser error.
   * - ``sts_evd_done`` and output beats or errors
     - The order between them is free.
