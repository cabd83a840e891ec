Power from gate-level activity
==============================

Layouts: the top of run F12 (``build/pnr/irc_top_f12/final.odb``, built at
commit 5fd69fc; the layout of sign-off's whole run in
``signoff_irc_top.txt``) with the tile of run T6
(``build/pnr/irc_tile_t6/final.odb``).  Command, from the checkout with the
measurement scripts of this record::

  make measure-power MEASURE_OUT=build/measure/f12 \
    MEASURE_TOP_DB=build/pnr/irc_top_f12/final.odb \
    MEASURE_TILE_DB=build/pnr/irc_tile_t6/final.odb \
    MEASURE_TILE_VIEWS=build/pnr/irc_tile_t6/views

Outputs in ``build/measure/f12/power_irc_top_f12_final`` (``ratios.txt``,
``units.txt``, one folder per run and one below it per window).  Power at
TT, standard cells only, with ``constraints/irc_top_func.sdc`` and the
parasitics extracted from both layouts.  The four gate-level benches took
16 minutes each to build alone (4 threads, 5.8 GB at most); then the
target, with the benches built, took 7 minutes 51 seconds and exited 0.  These are
F12's figures; the final figures will come from the final layouts, which
the same target reads by default.

Windows
-------

Text for the specification:

  Power is measured at TT on the standard cells, the SRAMs left out, with
  switching activity from gate-level simulation of the final netlists (each
  tile from its own trace) and the extracted parasitics.  The windows are
  placed on the workload of three runs of the top bench.  Cycle n is the
  bench's rising edge n; a beat taken, an output block's last beat and a
  decomposition result are given the number of the edge at which they
  happen.  A window [A, B) holds edges A to B - 1 and runs from a quarter
  period before edge A to a quarter period before edge B.

  * Full load, run ``+test=blocks`` (``tests/cases/blocks``: sweep limit 4,
    then four vector blocks sent back to back).  A full-load window is one
    block period in steady state: from the edge after the last output beat
    of block k - 1 to the edge of the last output beat of block k, for
    every block k whose next block's packet ended before the period began
    and whose period holds no other packet and no decomposition result.  The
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

``scripts/measure/power_windows.py`` places the windows from the RTL run of
each case (``windows.txt`` of each run) and refuses a run that does not
allow them.  ``tests/cases/workload`` is not used: its contexts run one or
two sweeps, so its block periods (1,317 to 1,329 cycles by the same rule)
are not full-load periods, and decompositions fall between its blocks.

.. list-table:: Windows of this run
   :header-rows: 1

   * - Window
     - Edges
     - Cycles
     - What
   * - ``full_2``
     - 14,110 to 16,480
     - 2,370
     - block 2 of 4, output ends at cycles 14,109 and 16,479
   * - ``full_3``
     - 16,480 to 19,078
     - 2,598
     - block 3 of 4, output ends at 16,479 and 19,077
   * - ``quarter_1``
     - 11,884 to 20,241
     - 8,357
     - block 1 of 2, header at 11,884
   * - ``quarter_2``
     - 20,241 to 28,598
     - 8,357
     - block 2 of 2, header at 20,241
   * - ``idle_1``
     - 115 to 8,115
     - 8,000
     - from 100 cycles after the configuration's last beat at cycle 14

Each quarter window is split, for diagnosis only, into its busy part (header
to last output beat, 4,458 cycles) and its rest (3,899 cycles).  The
bench's own windows (its marks) are given as well, for comparison with the
earlier figures.

Every tile from its own trace
-----------------------------

Each of four gate-level benches traces one row of tiles (4 tiles as a
traced flat copy of the tile) and holds the other 12 as the untraced
hierarchical block; each run goes through the four side by side, each
dumping from its first window to its last.  ``power_merge.py`` takes the
top's nets from the first bench and each tile from the bench that traced
it.  Checks, all passed in every window:

* The top's activity is the same in all four benches, in every one of the
  389,050 lines of the top's part of the SAIF files.
* Every tile is traced in exactly one bench.
* The gate-level runs give the same workload events at the same cycles as
  the RTL run up to the dump's end (2, 13 and 19 events), and no bench
  mismatch.
* 2,904,734 pins annotated from the activity, none left.
* No bit is written twice in a time step (0 in all twelve dumps).
* No tile whose clock stops in a window toggles an output in it
  (``power_ports.py``: 0 toggles; in ``idle_1`` all 16 clocks stop).

The tiles now differ by place: at full load from 14.75 to 14.94 mW
(``full_2``) and 14.88 to 15.02 mW (``full_3``), in the quarter windows
from 4.82 to 4.88 mW, idle 0.087 mW each.

Figures
-------

.. list-table:: Power at TT (mW); the SRAMs apart
   :header-rows: 1

   * - Window
     - Cells
     - Sequential / combinational / clock
     - Tiles / top
     - SRAMs (estimate)
   * - ``full_2``
     - 248.236
     - 123.61 / 58.21 / 66.42
     - 237.79 / 10.45
     - 1.47
   * - ``full_3``
     - 249.311
     - 123.99 / 58.91 / 66.41
     - 239.26 / 10.05
     - 0.82
   * - ``quarter_1``
     - 83.435
     - 41.71 / 18.46 / 23.26
     - 77.71 / 5.72
     - 0.98
   * - ``quarter_2``
     - 83.549
     - 41.74 / 18.54 / 23.26
     - 77.82 / 5.73
     - 0.98
   * - ``quarter_1_busy``
     - 151.494
     - 75.90 / 33.82 / 41.78
     - 143.65 / 7.85
     - 1.38
   * - ``quarter_1_rest``
     - 4.694
     - 1.61 / 0.99 / 2.09
     - 1.36 / 3.33
     - 0.52
   * - ``idle_1``
     - 4.727
     - 1.61 / 1.02 / 2.09
     - 1.39 / 3.33
     - 0.52

* ``FIGURE power_ratio_idle_full_pct 1.9 % limit <= 15 PASS`` (highest of 2
  pairs; lowest 1.9%)
* ``FIGURE power_ratio_quarter_full_pct 33.7 % limit <= 40 PASS`` (highest
  of 4 pairs, ``quarter_2`` / ``full_2``; lowest 33.5%, ``quarter_1`` /
  ``full_3``)

Every pair: ``idle_1`` against ``full_2`` and ``full_3`` 1.9%;
``quarter_1`` 33.6% and 33.5%, ``quarter_2`` 33.7% and 33.5%.

The SRAM figures come from the typical-only Liberty model of the fakeram
macros and are estimates; they are in no ratio.  The simulated clock period
is 888 ps (the bench's half period of 0.44445 ns comes out as 444 ps at 1 ps
resolution), 0.1% short of 888.9 ps, which scales all windows alike.

The quarter ratio and what a quarter period holds
-------------------------------------------------

The quarter ratio is 33.5 to 33.7%, 6.3 points within its limit.  Nothing
burns power in the idle part of a quarter period: after its block's last
output beat the block draws 4.694 mW, against 4.727 mW idle, and in that
part no clock gate passes a single pulse (``units.txt``, share of cycles
with a pulse at each gate's output):

.. list-table::
   :header-rows: 1

   * - Gate
     - ``full_2`` / ``full_3``
     - ``quarter_1``, ``quarter_2``
     - rest of a quarter period, idle
   * - Array gate (``u_array_cg``)
     - 100% / 100%
     - 44.9%
     - 0
   * - Block processors (64)
     - 99.5% / 99.7%
     - 31.2%
     - 0
   * - Engines (192)
     - 89.0% / 89.2%
     - 26.6%
     - 0
   * - Sequencer
     - 100% / 100%
     - 29.9%
     - 0
   * - Loader
     - 45.0% / 40.5%
     - 16.5%
     - 0

Against a full-load block spread over the same 8,357 cycles with idle power
in the rest, the quarter windows draw 6.2 mW more (7.4% of their 83.5 mW);
without it the ratio would be 31.0 to 31.1%.  That is the price of a lone
block: its array gate is open for 3,750 cycles (44.87% of 8,357), its
block-processor gates for 2,608 and its sequencer's for 2,495, where a
full-load period of 2,370 or 2,598 cycles has all three open for nearly all
of it.  The difference is the loader's passes before and after the replay
(its gate open 1,378 cycles per lone block), which at full load fall within
other blocks' replays.  By unit (``units.txt``, standard cells, unnamed
logic shared among the registers it feeds):

* 3.0 mW in the tile registers that the array gate alone clocks (536 per
  tile: ``out_data``, ``out_valid``, the energy chain ``en_*``, the angle
  pipelines ``p_*`` and ``dt_*`` and the five control registers); they
  take 47% more energy per lone block than per full-load block;
* 1.7 mW in the block processors' other registers (working, shadow, energy,
  destination), 1.1 mW in the engines and angle units;
* 0.3 mW in the top's logic and 0.3 mW in the SRAMs (estimate).

Two things raised the earlier figure of 38.0%, neither of them the design:

* The bench's full-load window runs from before the first block's header
  to the last block's drain, so it holds fill and drain; its average is
  219.77 mW, 12% under the steady state of 248.2 to 249.3 mW.  On the
  bench's own windows this run gives idle 2.2% and quarter 37.9%.
* The quarter case waits ``3 * slot`` cycles after each block's packet, so
  its headers are 8,357 cycles apart: 3.22 full-load periods of 2,598, not
  four.  Spread over 10,392 cycles (four full-load periods) at the power of
  the rest of the period, each quarter window would give 27.4% (lowest
  27.3%; ``FIGURE power_estimate_quarter_*_four_periods_pct``, an
  estimate).

No change to the RTL is needed for the limits.  A gate for the 536 tile
registers that the array gate alone clocks, open only with the tile's step,
shift and energy controls and their pipelines, would save part of the 3.0
mW of a lone block; it is not proposed, since the quarter ratio keeps 6.3
points of margin.

Changes from the earlier record
-------------------------------

The earlier figures (idle 2.2%, quarter 38.0%, other full-load windows 33.6
to 40.1%) came from the bench's own windows, one window each, and from two
traced tiles whose activity stood for the other 14.  The highest of them,
40.1%, had a full-load window that held the last block's drain.  On the same
layouts, the tiles' total in the bench's full-load window is now 210.28 mW
against 208.08 mW with two tiles standing for all.

The tile is still untraced as a hierarchical block: Verilator 5.046 builds
a traced hierarchical block with a trace of its own that the VCD header does
not declare, and writes its changes under codes of the top's nets, so that
the top's nets at the tiles' outputs toggled with the tiles' clock stopped
(the cause found on run E2).  ``vcd_activity.cpp`` refuses a dump with
changes of undeclared codes, and ``power_hier.vlt`` keeps the block
untraced.

Known wrong or estimated
------------------------

* The SRAMs' power rests on their typical-only model (estimate, outside the
  ratios).
* The simulation has no delays, so glitches are not counted.
* The full-load run has only two steady-state periods, and the quarter run
  two periods; longer cases would give more windows and, with four
  full-load periods between headers, a quarter load as the specification
  states it.

Release run R1
--------------

``make own-checks`` in the clean clone of commit 875dda6 that built and
signed off the release, starting with ``build/`` a link to a fresh
empty folder (run R1 on tile T8), with sign-off's final netlists
and parasitics of both levels; the four gate-level benches each traced one
row of tiles, and every tile took its activity from its own trace.  The
gate-level events of each run equal the RTL run's; no tile with its clock
stopped toggles an output.  Power at TT, standard cells only; the SRAMs'
power is an estimate from their typical-only model and stays out of the
ratios.

.. list-table::
   :header-rows: 1

   * - Window
     - Cycles
     - Power (mW)
     - Ratio to full load
     - Limit
   * - ``full_2``
     - 14,110 to 16,480 (2,370)
     - 244.011
     - -
     - -
   * - ``full_3``
     - 16,480 to 19,078 (2,598)
     - 245.095
     - -
     - -
   * - ``quarter_1``
     - 11,884 to 20,241 (8,357)
     - 81.950
     - 33.6 % / 33.4 %
     - 40 %
   * - ``quarter_2``
     - 20,241 to 28,598 (8,357)
     - 82.064
     - 33.6 % / 33.5 %
     - 40 %
   * - ``idle_1``
     - 115 to 8,115 (8,000)
     - 4.600
     - 1.9 % / 1.9 %
     - 15 %

Ratios are given against ``full_2`` / ``full_3``.  SRAMs apart: 0.52 mW
idle, 0.98 mW in the quarter windows, 1.48 and 0.82 mW in the full-load
windows (estimates).  Outputs in the clone's ``build/measure/power``
(``ratios.txt``, ``units.txt``).
