Design review
=============

The plan was reviewed before the RTL was written, by readers who had only
the requirements and the plan, and again later on the specification.  Each
case below was worked through by hand.  The fix is now part of the
specification, and the last column names the test or run that covers it.
``doc/review.rst`` tracks the result of each test or run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Diagonal block with a = 4, d = 3, b = 0: the vector (d - a, 2|b|)
       lies beyond the 99.9 degrees that 16 micro-rotations reach, so the
       sweeps never converge.
     - serious
     - r from (|d - a|, 2|b|); phi from (r + |d - a|, 2|b|), 0 to 45
       degrees; sign rule on the phi word
     - model convergence check; tile bench and top workload cases with
       a > d, b = 0, a = d
   * - R2
     - Replay with three engines: the two real rotations of a column need
       its phase rotation first, so a step took 55 cycles and a block
       3,340.
     - serious
     - the two columns of a block processor run one 17-cycle slot apart,
       42 cycles a step
     - ``FIGURE block_cycles`` in the back-to-back block run
   * - R3
     - A channel estimate before its covariance, or a new covariance
       without a new estimate, combined blocks in mismatched bases without
       an error.
     - serious
     - per-context decomposition and estimate bits, decided in stream
       order by the parser
     - top bench error run: each order of covariance, estimate and block
   * - R4
     - x = g^H z / (E + noise) is biased, so at low E/noise a 16-QAM
       amplitude bit flipped sign.
     - serious
     - x = g^H z / E; LLRs weighted by E / noise times the scale
     - model test and top bench: noise-free symbols at low E/noise
   * - R5
     - A configuration packet changed the sweep limit of a covariance
       that was still buffered ahead of it.
     - serious
     - fields copied into a job descriptor at the parser
     - top bench: a configuration between every pair of packet kinds,
       with random stalls
   * - R6
     - Rank 16 leaves no noise eigenvalue (0/0); an all-zero covariance
       gives noise 0; an all-zero estimate gives E = 0.
     - serious
     - rank limited to 15, noise floored at one LSB, E = 0 gives zero
       LLRs and an error
     - model tests and top bench error run
   * - R7
     - A lone block after idle waited for a next job that never came, and
       loads were lost behind the stopped array clock.
     - serious
     - swap at the end of every job; the array gate's enable includes
       loads, unloads and resets
     - top bench lone-job run against the stated latency bounds
   * - R8
     - A reset in mid-packet made the next data beat look like a header.
     - serious
     - header marker and reserved kinds; drop to TLAST with an error
     - top bench reset runs at every beat of every kind
   * - R9
     - The top clock trunk had no buffer sites and no horizontal layer.
     - serious
     - clock row along the north edge, trunk on M6, M7 drops to the tiles
     - flat insertion delay and skew report from the first clock tree
   * - R10
     - The array gate's enable register beside the root broke skew.
     - serious
     - enable register in the strip at normal latency, enable repeated
       along the clock row
     - gating check slack at SS and the flat skew report
   * - R11
     - Sizing by cells alone could choose two engines, which misses both
       cycle limits.
     - serious
     - N_ENG is the value nearest 26,000 cells per tile among those that
       keep the cycle limits
     - first synthesis cell counts at N_ENG = 3 and 4

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - R(0,0) = 2,000, the other diagonal entries 1,000, R(0,15) = 1,000,
       sweep limit 1.  Pair (14, 15) has a = d and b = 0, so the phi
       vectoring sees (0, 0) and takes 99.9 degrees.  The coupling moves
       to the wrong slot every step and the eigenvalues come out as 2,000
       and 1,000 instead of 2,618 and 382.
     - serious
     - a vectoring of exactly (0, 0) returns the fixed word ``P0``, the
       direction pattern nearest to 0 degrees
     - model convergence check (this covariance); top bench case
   * - S2
     - The LLR scale was applied from the block's descriptor in one place
       and from the channel estimate's in another.
     - serious
     - the context keeps only E / noise; the demapper multiplies by the
       block's own scale
     - model test and top bench: scale change between estimate and block
   * - S3
     - A new channel estimate overwrote g, E and the weight while two
       vectors of an earlier block waited behind a stalled output.
     - serious
     - an estimate's column is taken only after every earlier block has
       left the demapper
     - top bench stall run: long output stall at each FIFO fill level,
       then a new estimate
   * - S4
     - The parallel ordering keeps its first slot in place, so the
       north row and west column of tiles exchange differently from the
       others, and identical tiles cannot tell where they are.
     - serious
     - two more tied pins, ``edge_n`` and ``edge_w``, beside ``diag_en``
     - tile bench in the lone-tile configuration; top workload
