Mossback-IRC interface
======================

The block is an interference-rejection detector for a 16-antenna receiver.
You feed it covariances, channel estimates and vector blocks on one
AXI4-Stream input, and it returns 8-bit LLRs on one AXI4-Stream output.
This document gives everything that can be seen at the ports.  Internal
formats and the algorithm are in ``doc/plan.rst``.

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
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs

All outputs come straight from registers.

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
       block; every other code is reserved
   * - 40
     - Context (0 or 1); ignored in a configuration packet
   * - 35:32
     - Covariance: shared exponent ``exp`` (0 to 15).  Vector block
       (bits 33:32): modulation, 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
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
     - Sweep limit, 1 to 4; other values make the packet malformed
     - 4
   * - 9:8
     - Rank rule mode: 0 fixed, 1 relative to the trace; 2 and 3 make the
       packet malformed
     - 0
   * - 23:16
     - Rank rule value
     - 0
   * - 31:24
     - LLR scale, unsigned with 4 fractional bits
     - 16 (1.0)
   * - 47:32
     - Convergence threshold ``T``
     - 0 (never converge early)
   * - others
     - Ignored
     -

A configuration takes effect for the packets after it, and never for an
earlier one.  It is committed only at a well-formed last beat.

Input handshake
---------------

``s_axis_tready`` is low while any unit behind the input is in reset, and
while both input buffers are taken.  The parser writes one complex word per
cycle into a buffer, so it accepts at most one payload beat every second
cycle.  A header beat and a configuration payload beat can be taken in
consecutive cycles.

Malformed packets and validity
------------------------------

The parser decides every packet at its last beat, in stream order:

* A header without the marker, of a reserved kind, or whose packet length
  does not match its kind is dropped up to and including its last beat,
  with one error.
* A configuration with a sweep limit outside 1 to 4, or rank mode 2 or 3,
  is malformed: it is not committed, and gives one error.
* A well-formed covariance sets the context's decomposition bit and clears
  its estimate bit.
* A well-formed channel estimate for a context whose decomposition bit is
  clear gives an error and no output.  Otherwise it sets the estimate bit.
* A vector block for a context that lacks either bit gives an error and a
  whole block of zero LLRs, with the usual number of beats.

After a reset the parser takes the first beat with the marker as a header
and drops every other beat up to its last beat, with one error for the
dropped packet.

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
     - packet length does not match its kind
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

Codes 1 to 6 are reported in stream order.  Code 7 is reported when the
block reaches the combiner, in block order.  The order between a code 7 and
the codes 1 to 6 of later packets is free.  Errors are queued, so none is
lost, and ``sts_err`` pulses once for each.

Output
------

Each vector block gives exactly one output packet.  Each vector gives 2, 4,
6 or 8 LLRs for QPSK, 16-, 64- and 256-QAM.  LLR ``j`` of a vector belongs
to the in-phase dimension for even ``j`` and to the quadrature dimension
for odd ``j``, at level ``j/2`` (see the plan).  LLRs are packed densely,
lowest vector and lowest LLR first, byte ``k`` of a beat in bits
``8k+7:8k``.  A block gives 4, 8, 12 or 16 beats, with ``m_axis_tlast`` on
its last.  Covariances, channel estimates and configurations give no output
packet.

Status
------

``sts_evd_done`` pulses once for every well-formed covariance, after its
rank and noise are final, with ``sts_evd_ctx`` and ``sts_rank``.
