Back-to-back throughput
=======================

``scripts/measure/throughput.py`` runs the top bench at RTL with an
instrumented copy of ``tb/irc_top_tb.sv`` and prints the intervals
between completions; it needs no layout.  Run on commit e3dc793's RTL,
bench and model (unchanged since ac6817c: ``git diff ac6817c e3dc793 --
rtl tb model tests`` is empty) with the script of the commit that adds
this record::

  python3 scripts/measure/throughput.py build/measure/throughput
  python3 scripts/measure/throughput.py build/measure/throughput_fails --fails

24 seconds for the first, 8 for the second; both exit 0.  Every case's
bench run prints BENCH PASS.  Below are excerpts of the printed output:
the per-decomposition lines and most of the per-interval lines are left
out for the long cases (the run repeats exactly).

How an interval splits
----------------------

For decompositions the script splits each interval between
``sts_evd_done`` pulses into the array's job time (between the swaps
that start and end the job), the change in the unload of the diagonal
(from the swap that ends the job to the cycle in which the eigen unit
takes the diagonal) and the change in the eigen unit's time (from then
to ``sts_evd_done``).  It fails if the job time moves, if the unload takes
more than two values, or if the eigen unit's time moves by more than the
65 cycles that ``rtl/irc_eig.sv``'s states allow (8 + 17 in rank mode 1,
25 for the division, 15 for the exponent).  The bounds follow from these
three parts.

Case ``evd_long``: 16 covariances, rank modes 0 and 1 in pairs,
exponents 0 to 15, two zero matrices; intervals 2 and 4 pair the eigen
unit's longest and shortest times::

  evd_long: 16 sts_evd_done pulses after the figure mark, 15 intervals
    mean 7231.7 cycles, min 7040, max 7314
    split of interval 1: 7215 = job 7249 + unload +0 + eigen unit -34
    split of interval 2: 7314 = job 7249 + unload +0 + eigen unit +65
    split of interval 3: 7249 = job 7249 + unload +0 + eigen unit +0
    split of interval 4: 7184 = job 7249 + unload +0 + eigen unit -65
    split of interval 5: 7253 = job 7249 + unload +0 + eigen unit +4
    split of interval 6: 7310 = job 7249 + unload +0 + eigen unit +61
    split of interval 7: 7246 = job 7249 + unload +0 + eigen unit -3
    split of interval 8: 7215 = job 7249 + unload +0 + eigen unit -34
    split of interval 9: 7253 = job 7249 + unload +0 + eigen unit +4
    split of interval 10: 7282 = job 7249 + unload +0 + eigen unit +33
    split of interval 11: 7215 = job 7249 + unload +0 + eigen unit -34
    split of interval 12: 7219 = job 7249 + unload +0 + eigen unit -30
    split of interval 13: 7262 = job 7249 + unload +0 + eigen unit +13
    split of interval 14: 7040 = job 7249 + unload -256 + eigen unit +47
    split of interval 15: 7218 = job 7249 + unload +0 + eigen unit -31
    array period: 7249 cycles for every four-sweep decomposition
    unload: 327 cycles after the job where the pass loads the next job, 71 where it loads nothing (256 cycles earlier), the latter for decompositions 15, 16
    eigen unit: 38 to 103 cycles, a spread of 65 of the 65 that its states allow
    sustained: mean 7247.5 cycles over intervals 1 to 13 (up to the third-to-last completion), min 7184, max 7314
    bound: an interval between completions whose passes are of one kind is 7249 +/- 65, from 7184 to 7314 cycles
    bound: an interval after a completion whose pass loaded nothing, where the next pass loads, is 7249 + 256 +/- 65, up to 7570 cycles; one where the next pass loads nothing after a loading one is down to 6928

Case ``evd_late``: 12 covariances, the eighth after a wait, so that the
pass that unloads the sixth decomposition loads nothing; interval 6 is
the longest that this allows::

  evd_late: 12 sts_evd_done pulses after the figure mark, 11 intervals
    mean 7225.9 cycles, min 6955, max 7570
    split of interval 4: 7254 = job 7249 + unload +0 + eigen unit +5
    split of interval 5: 6955 = job 7249 + unload -256 + eigen unit -38
    split of interval 6: 7570 = job 7249 + unload +256 + eigen unit +65
    split of interval 7: 7215 = job 7249 + unload +0 + eigen unit -34
    array period: 7249 cycles for every four-sweep decomposition
    unload: 327 cycles after the job where the pass loads the next job, 71 where it loads nothing (256 cycles earlier), the latter for decompositions 6, 11, 12
    eigen unit: 38 to 103 cycles, a spread of 65 of the 65 that its states allow
    sustained: mean 7248.8 cycles over intervals 1 to 9 (up to the third-to-last completion), min 6955, max 7570
    bound: an interval between completions whose passes are of one kind is 7249 +/- 65, from 7184 to 7314 cycles
    bound: an interval after a completion whose pass loaded nothing, where the next pass loads, is 7249 + 256 +/- 65, up to 7570 cycles; one where the next pass loads nothing after a loading one is down to 6928

Case ``evd`` (the committed case whose interval is the bench's ``FIGURE
evd_cycles``; both of its passes load nothing)::

  evd: 2 sts_evd_done pulses after the figure mark, 1 intervals
    interval 1: 7250 cycles
    mean 7250.0 cycles, min 7250, max 7250
    decomposition 1: array job 7249 cycles, diagonal to the eigen unit 71 cycles after the job, sts_evd_done 63 cycles after that
    decomposition 2: array job 7249 cycles, diagonal to the eigen unit 71 cycles after the job, sts_evd_done 64 cycles after that
    split of interval 1: 7250 = job 7249 + unload +0 + eigen unit +1
    array period: 7249 cycles for every four-sweep decomposition
    unload: 71 cycles after the job for every decomposition
    eigen unit: 63 to 64 cycles, a spread of 1 of the 65 that its states allow
    sustained mean: not measured, the case gives 2 decompositions (needs 4)
    bound: an interval between completions whose passes are of one kind is 7249 +/- 65, from 7184 to 7314 cycles
    bench FIGURE evd_cycles 7250: the largest of intervals 1 to 1

Case ``blocks_long``::

  blocks_long: 33 blocks after the figure mark, 32 intervals
    modulations mixed: QPSK, 16-QAM, 64-QAM, 256-QAM
    16-QAM after 16-QAM: 2492 to 2492 cycles
    256-QAM after 256-QAM: 2476 to 2492 cycles
    64-QAM after 64-QAM: 2492 to 2492 cycles
    QPSK after QPSK: 2492 to 2492 cycles
    mean 2491.5 cycles, min 2309, max 2675

Faulty inputs
-------------

``--fails`` alters one event each in a copy of ``evd_long``'s output and
expects the split to refuse it for its own reason::

  fails: the fifth job one cycle longer: refused, as it must (evd_long: the array's job time moves from 7248 to 7250 cycles, which the bounds' derivation excludes)
  fails: the third diagonal five cycles sooner: refused, as it must (evd_long: the unload of a diagonal takes 3 values [71, 322, 327], where the bounds' derivation allows two (a pass that loads the next job, and one that loads nothing))
  fails: the longest eigen unit time one cycle longer: refused, as it must (evd_long: the eigen unit's time moves by 66 cycles, more than the 65 of its states)
