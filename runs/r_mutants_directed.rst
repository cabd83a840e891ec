Directed top bench runs for the mutant survivors and resets
===========================================================

Sign-off 1.6d (run F12, ``build/signoff/irc_top/mutants``)
catches 21 of the 30 mutants of its 'all' draw, against 26 needed, and 14 of
the 20 of its 'control' draw.  The nine survivors of the 'all' draw are 4, 5,
6, 12, 15, 21, 22, 24 and 26 (``tests/mutants/README.rst``,
``tests/mutants/patches/``).  Four of them, 5, 15, 21 and 24, change logic
that depends on the reset, the energy sums and the Dt words.  This record
gives the runs added to the top bench for them and for the reset cases of
``doc/review.rst`` (Reset requirement), what they catch, and why the
survivors stay.

Every figure below comes from the working tree on commit 4c0bec8 with the
changes of this record (RTL of commit c539b48, unchanged), in Verilator
5.046 and signoff 1.6d.

What was added
--------------

The sign-off bench allows twelve runs at most and the top bench had ten, so
the four subjects share two new runs.

``tb/irc_top_tb.sv``, in every run, from ``doc/interface.rst`` (Reset):

* From the fourth edge with ``rst_n`` low, ``s_axis_tready``,
  ``m_axis_tvalid``, ``m_axis_tlast``, ``sts_evd_done``, ``sts_err``,
  ``sts_evd_ctx``, ``sts_rank`` and ``sts_err_code`` are low.  The bench
  checked ``s_axis_tready``, ``m_axis_tvalid`` and the two pulses, and only
  from the sixth edge.
* After each reset, ``s_axis_tready`` is low for the first five edges with
  ``rst_n`` high and high at the sixth, unless another reset starts first.
  With the first beat presented from the cycle in which ``rst_n`` rises, as
  the bench does, the beat is taken at the seventh edge, the first that the
  interface allows.

``+test=reset_phases`` (``tests/cases/reset_phases``, ``gen_reset_phases``
in ``model/gen_cases.py``): twelve resets, each of exactly ``RESET_CYCLES``
(6) edges, each but the first in the middle of traffic and each followed by
a packet whose first beat is presented as the reset ends.  The waits in the
generator place them as below; the positions were measured with a copy of
the bench that prints the sequencer's state (scratch, not committed,
``build/bench/directed/probe_rp.log``).  "Edge 4" is the edge
at which the strip units take the reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Where it falls
   * - 1
     - Start of the run
   * - 2
     - Load pass of a covariance (``pass_busy`` high)
   * - 3
     - Two-sided steps of the first sweep
   * - 4
     - Energy request: edge 4 ten cycles after ``ctl_energy``, the sums
       inside the tiles
   * - 5
     - Edge 4 on the edge at which the four tile-row sums reach the
       sequencer (21 cycles after ``ctl_energy``)
   * - 6
     - Edge 4 one edge later: the sums taken, ``got_energy`` all set
   * - 7
     - Eigen unit busy, the array clock stopped
   * - 8
     - Replay of an estimate, after the covariance's ``sts_evd_done``
   * - 9
     - Unload of a block to the back end (a block without a decomposition,
       after an estimate that gives ``NO_EVD``)
   * - 10
     - An output beat held by ``m_axis_tready`` low after 5 beats
   * - 11
     - The first cycle after a block's last output beat (a whole
       covariance, estimate and block of context 0 before it), the array
       clock stopped
   * - 12
     - One cycle after reset 11, with no traffic on either side

After reset 12 an estimate gives ``NO_EVD``, a configuration with a sweep
limit of 5 gives ``CONFIG``, and a block gives ``NO_EST`` and zero LLRs:
the decomposition bits and the configuration were cleared.

``+test=sweeps`` (``tests/cases/sweeps``, ``gen_sweeps``):

* A near-diagonal covariance (diagonal 30,000 down to 3,000, coupling of
  about 300) has a diagonal energy ``dg`` of 5,479,881,006 and, after one
  sweep, an off-diagonal energy of 527,054, in tile rows of 172,977,
  145,943, 84,974 and 123,160.  It runs at sweep limit 2 with ``T = 1613``
  (context 0), one below the least ``T`` that stops it after one sweep, and
  with ``T = 1614`` (context 1).  Context 0 stops at its sweep limit after
  two sweeps, context 1 after one sweep by convergence.  The margins of the
  two decisions are 205.7 and 120.9 in units of the off-diagonal energy, so
  a tile-row sum lost, taken twice or taken from another sweep turns one of
  them; the generator asserts this for each of the four rows.
* The same estimate and block in both contexts give different LLRs, none at
  its limit (LLR scale 1/2, a weak estimate).  The generator asserts both.
* A random covariance at sweep limit 1 with ``T = 1``, which needs an
  off-diagonal energy below ``dg / 2**24``, stops at its sweep limit; the
  generator asserts that a sweep limit of 2 would change the block's LLRs.
* Every block row's Dt word differs from its word of the step before, at
  each step of the first sweep of the near-diagonal covariance (the first
  step against the last step of the run before it) and of the random
  covariance.  In the second sweep near convergence a word can repeat, so
  that sweep is not asserted.

``designs/irc_top.json`` lists the two runs, and ``tests/mutants/mutants.py``
expects twelve runs.

The arrival order of the energy sums cannot be changed from the ports.  In
every sweep of the ten earlier runs (41 energy requests) the four tile-row
sums reached the sequencer in the same cycle, 21 cycles after
``ctl_energy``, with ``got_energy`` clear and the sequencer in its energy
state, and tile r0c0 always had its own sum valid when the sum from the
east arrived (scratch probe, ``build/bench/directed/probe_test-*.log``).
The tile bench holds ``en_e_i`` valid.  So ``sweeps`` makes each row's sum
decide a stop instead of varying the order.

Bench
-----

``signoff run signoff/irc_top.toml --only design,bench -j 4 --out
build/bench/b1``: design and bench pass, all twelve runs end
with ``BENCH PASS``.  ``reset_phases`` takes 2.8 s (18 us simulated) and
``sweeps`` 2.4 s (13 us); the twelve runs took 37.2 s in all.  In the
mutants run below, on a busier machine, they took 42.6 s, and the check
notes that runs over 40 s in all make gatesim and mutants slow.  The ten
earlier runs took 40.2 s in F12's sign-off, so on that machine the twelve
would take about 47 s.

``make reset-random TESTS_BUILD=build/bench/verif`` passes
from each of the five starts with the changed bench, and ``make xprop``
gives ``XPROP PASS``.

The new tests on bad inputs
---------------------------

Each new check and run fails once on a bad input.  The bad inputs are
scratch copies under ``build/bench/directed``, not
committed: copies of ``rtl/irc_seq.sv``, ``rtl/irc_tx.sv`` and
``rtl/irc_rst.sv`` with faults chosen by plusargs (``bad_rtl/``), and a copy
of the bench whose two reset edges are set by plusargs (``edge_tb.sv``).
All twelve runs pass with no fault chosen.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail (of the twelve)
   * - Tile row R's sum left out of the off-diagonal energy, for each of
       R = 0 to 3
     - ``sweeps`` only
   * - Block row k's Dt word not taken in odd steps, for each of k = 0 to 7
     - ``sweeps``, ``config``
   * - One sweep more than the sweep limit
     - ``sweeps``, ``reset_phases``, ``quarter``
   * - Output unit's clock gate with its reset term inverted (sign-off
       control mutant 95): ``m_axis_tlast`` stays high through a reset
     - ``reset_phases``, ``resets1``, ``errors``, by the new check of
       ``m_axis_tlast`` in reset
   * - Bench expects ``s_axis_tready`` at edge 5 or edge 7 after a reset
     - ``reset_phases`` and ``sweeps``, the two runs tried
   * - Bench expects the outputs low from the third edge of a reset
     - ``reset_phases`` (``s_axis_tready`` is still high at the third edge
       of reset 2)

For example ``sweeps`` with row 2 left out: ``output beat 0: expected
15eaedc216ed12c4 last 0, got 16eaedc216ed12c4 last 0``, ``BENCH FAIL 7
mismatches in sweeps``.  The summary is
``build/bench/directed/bad_summary.txt``.

Mutants
-------

Before: sign-off of F12, ``build/signoff/irc_top/mutants/mutants.csv``,
ten runs: 'all' 21 of 30, 'control' 14 of 20.

After: ``signoff run signoff/irc_top.toml --only design,bench,mutants -j 4
--out build/bench/m1`` (16 min 28 s), twelve runs:

* 'all' 21 of 30 (70%, at least 85% needed).  The survivors are the same
  nine: 4, 5, 6, 12, 15, 21, 22, 24 and 26.
* 'control' 15 of 20 (75%, at least 70%): mutant 95 (``irc_tx.sv:32``,
  ``~rst_n`` inverted in the output unit's clock gate) is now caught, by the
  check of ``m_axis_tlast`` in reset.  Survivors 91, 93, 96, 99 and 100.

The own comparison: ``make mutants`` (twelve runs each, 319,631 cycles a
mutant) finds no output of any of the nine survivors different in any
cycle; ``make mutants-fails`` refuses mutant 1, which differs in 11 of the
12 runs.  The survivor list in ``tests/mutants/`` is unchanged.

Why the survivors stay
----------------------

From the patch descriptions and the measurements above:

* 4, block processor clock gate with the shift term stuck at 1: the gate
  is open in every cycle, which only adds clock edges to a block processor
  at rest; no output differs in any cycle of the twelve runs.
* 5, tile r0c0 fires its energy sum without its own sum's valid bit: its own
  sum is valid before the sum from the east arrives, in every request, so
  the firing cycle and the sum are the same.
* 6, angle unit phase compare in an off-diagonal tile: proved to change no
  output (``make mutants-proof``), as ``diag_en`` is low there.
* 12, input buffer clock gate with its reset term inverted: only the read
  select register loses its reset, and it is written by every read before
  its value is used.
* 15, array reset without the first three reset stages: when the array
  clock is stopped at a reset (resets 7, 10 and 11 above), the array gate
  opens three edges later, and the tiles' reset register takes the reset at the
  sixth edge instead of the fourth.  The tiles' registers then see it for
  four edges (7 to 10) instead of six, more than the two that
  ``RESET_CLEAR`` needs (scratch probe,
  ``build/bench/directed/rst+bad_rst.log``).  When the array
  is busy, the sequencer or loader keeps the gate open and nothing changes.
  A reset of ``RESET_CYCLES`` cannot show it.
* 21, Dt flag of block row 1 toggling while no Dt word comes: the word of
  block row 1 reaches the sequencer 21 cycles after each step's collection
  starts (633 steps in the ten earlier runs, none other), so the toggling
  flag has the same value at every arrival, and it is clear then: the word
  is taken and the record is the same.
* 22 and 26, vectoring flag and direction of engine 2 in an off-diagonal
  block processor: the block processor ties engine 2's ``vec`` input low
  (only engine 0 takes the angle unit's vectoring), so engine 2 never uses
  them.
* 24, energy capture outside the energy state: the sums arrive only in the
  energy state, and once all four are taken ``got_energy`` blocks every
  later capture until the next request clears it.  A reset whose edge 4
  falls before, on or after the sums' arrival (resets 4 to 6) resets the
  sequencer, which takes the reset before any capture.

None of the nine can be reached at the ports by a run that keeps to the
interface.  'all' stays at 21 of 30, under the 26 needed.

The tool's proof
----------------

The mutants log shows the proof tried and stopped at its time limit.  For
each of the 50 mutants signoff writes ``mutants/proofs/proofN.blif`` (about
102 MB, the original and mutated top) and runs yosys-abc on it under
``prlimit --cpu=20``: a combinational check (``dsat``) for every mutant,
then a sequential one (``dprove``) for the 14 survivors of both draws
(``proofN.log.cmd``).  Every ``proofN.log`` is empty, and each of these
processes that was sampled (every 2 s with ``ps``: 48 of the 64 in m1,
from mutant 12 on, in ``build/bench/abc_watch.txt``) ran
until 18 to 20 s of CPU time and ended there.  The note
"survivors were not tried for differences that no output uses: the design
is too large" is about the other analysis, which sets aside changes to idle
RAM pins and reads that no output uses; that one is not tried.

A larger patience does not change this.  A copy of ``signoff/irc_top.toml``
with ``patience = 16`` (``build/bench/patience16/irc_top.toml``,
run from the repository root so that its paths hold):
``signoff run build/bench/patience16/irc_top.toml --only
design,bench,mutants -j 4 --out build/bench/p16`` (16 min
57 s).  Every proof command again has ``--cpu=20``, all 64 proof processes
ran to 18 to 20 s of CPU (``abc_watch_p16.txt``), and the verdicts equal those
of m1 mutant by mutant: 'all' 21 of 30, 'control' 15 of 20, and the same
note.

Tried again after release 1.2
-----------------------------

The check was run once more on its own, to see whether the ``tool:`` row
still holds: ``signoff run signoff/irc_top.toml --only mutants --out
build/signoff/mut_s19`` (signoff 1.6d, the RTL and benches of release 1.2,
510 s) gives the same verdict as before: 'all' 21 of 30 caught (26 needed),
'control' 15 of 20, no mutant proved equivalent, and the survivors of the
'all' draw are again 4, 5, 6, 12, 15, 21, 22, 24 and 26.  The pending row
stays as it was, with this run named in it.

Tried again after release 1.3
-----------------------------

Run once more on its own at commit 11f5c06 (the RTL and benches of
release 1.3): ``signoff run signoff/irc_top.toml --only mutants --out
build/signoff/mutants_try`` (signoff 1.6d, 578 s for the check) gives the
same verdict: 'all' 21 of 30 caught (26 needed), 'control' 15 of 20, no
mutant proved equivalent, and the survivors of the 'all' draw are again 4,
5, 6, 12, 15, 21, 22, 24 and 26.  The pending row stays, with this run
named in it.
