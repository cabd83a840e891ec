Power from gate-level activity
==============================

``make measure-power`` on the top of run E2 (``build/pnr/irc_top/final.odb``,
written 05:17 UTC; the last commit before its floorplan stage at 04:52 is
7a0cf2a) with the signed-off tile T5 (sign-off's final netlist
``build/signoff/irc_tile/layout/final.v`` of ``build/pnr/irc_tile/final.odb``
and its TT parasitics).  Scripts at commit 211d6a1.  Outputs in
``build/measure/power``.  Power at TT, standard cells only, the SRAMs apart,
with ``constraints/irc_top_func.sdc``.  The whole chain took 2 minutes 18
seconds once the gate-level bench was built (8.5 minutes, 4 threads).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - Cells (mW)
     - Sequential / combinational / clock
     - Tiles / top
     - SRAMs (mW)
   * - Idle, ``+test=idle``
     - 103 to 7,208
     - 4.73
     - 1.61 / 1.05 / 2.07
     - 1.39 / 3.34
     - 0.52
   * - Quarter load, ``+test=quarter``
     - 10,553 to 25,396
     - 82.77
     - 41.49 / 18.39 / 22.89
     - 77.00 / 5.77
     - 0.98
   * - Full load, ``+test=blocks``
     - 6,985 to 19,155
     - 217.66
     - 110.48 / 47.39 / 59.78
     - 208.08 / 9.58
     - 1.60

* ``FIGURE power_ratio_idle_full_pct 2.2 % limit <= 15 PASS``
* ``FIGURE power_ratio_quarter_full_pct 38.0 % limit <= 40 PASS``

Each window is the bench's own (``FIGURE window_start_ns`` and
``window_end_ns`` of the RTL run of the same test).  2,932,940 pins
annotated, none left, in each run.  The bench found no mismatch in any of
the three gate-level windows; the four output blocks of the full-load run
ended at the same times as in the RTL run.  The tiles' clock toggles 0 times
in the idle window, in 45% of the quarter window's cycles and in 97% of the
full window's.

Full-load window.  The full run took 45 seconds, so its window was not
shortened.  How much the quarter ratio depends on the full-load window was
measured with ``MEASURE_POWER_WINDOW_BLOCKS`` (whole output blocks after the
first block's end, ``build/measure/power/steady_b2`` and ``steady_b3``):

* 12,529 to 16,941 ns, two blocks, the tiles' clock running in every cycle:
  246.44 mW, quarter/full 33.6%, idle/full 1.9%.
* 12,529 to 19,154 ns, three blocks including the last block's drain
  (clock in 94% of the cycles): 206.39 mW, quarter/full 40.1%, over the
  limit.

The bench's window includes the first block's fill and the last block's
drain, so it averages below the steady state of back-to-back blocks; the
quarter window likewise includes its own fill and drain.  The margin of
the quarter ratio, 2 points on the bench's windows, is within this spread.

Cause of the toggling tile outputs
----------------------------------

In the previous idle run the top's nets at the 14 untraced tiles' outputs
toggled with the tiles' clock stopped.  Verilator 5.046 builds the tile's
hierarchical block with a trace of its own when the bench is traced.  The
VCD header declares none of the block's signals, yet the block writes its
changes under code numbers that the header gives to the top's nets and to
cells of the two traced tiles.  In 600 ns of the old idle dump, 35,304 value
changes 160, 49, 40 and 36 bits wide (the tile's port widths) were written
under codes declared 1 bit wide, 18,254 under codes never declared, and the
code of the top net ``_16023_`` (tile (0,2) ``xe_o[159]``) was written twice
in every time step, 1 by the block and 0 by the top.  The reader kept each
bit's last value in a time step, so a net toggled wherever the block's write
came last.  None of the other suspects was the cause: X initialization was
left as it was, and no bit is written twice in a time step once the block
is untraced.

Fixes:

* ``scripts/measure/power_hier.vlt`` turns tracing off for the block's file;
  the two traced tiles are renamed copies built flat and keep their trace.
* ``scripts/measure/vcd_activity.cpp`` refuses a dump with changes of
  undeclared codes or without a code (it refuses the old idle dump) and
  counts bits written twice in a time step (0 in all three runs).
* The cell models leave their internal signals untraced; only pins carry
  activity for the power session.  The dump fell from 607,048 to 117,971
  bits, and the simulation from 20.7 ns a second to 1.5 us (idle), 659 ns
  (quarter) and 434 ns (full) a second.

Checks
------

``scripts/measure/power_ports.py`` reads each tile's clock and outputs from
the top's nets at its ports (dumped for the untraced tiles too) and fails
when a tile with a stopped clock toggles an output.

* Idle: 0 output toggles at every one of the 16 tiles, whose clocks all
  stop (``FIGURE power_idle_stopped_tile_output_toggles 0 toggles limit 0
  PASS``).  On the previous idle dump the same check counts 59,124,581
  toggles and fails.
* The traced tiles against the untraced ones, output toggles in the window:

  - Full load: diagonal (1,1) 179,876, the other three 178,793 to 181,090;
    off-diagonal (1,2) 180,460, the other eleven 174,040 to 184,778.
  - Quarter load: (1,1) 90,100 against 86,880 to 89,092; (1,2) 89,212
    against 86,738 to 89,684.

* Bad input: ``power_ratios.py`` with the full-load run given as the idle
  run gives 100.0% against 15%, FAIL, exit 1 (the case of
  ``measure-fails``).

Netlists and parasitics
-----------------------

``scripts/measure/power_nets.sh`` exports both levels into the run's folder,
apart from ``measure-nets``, so that each layout keeps its own runs
(``MEASURE_TOP_DB=build/pnr/X/Y.odb`` gives ``build/measure/power_X_Y``).
The E2 top has 423 wiring faults (shorts); the plain extraction of
``export.sh`` refuses such a layout (RCX-0577), so ``measure-nets`` fails on
E2.  The power chain then extracts the top as the flow's final stage does
(``extract_parasitics -for_timing``), keeping the shorts.  On the tile's
layout both extractions give the same total capacitance, 97.3 pF, against
90.8 pF in sign-off's TT parasitics, which the tiles use here.

The E2 top names 1,956 tie cells after the nets they drive, which Verilator
refuses; the bench's copy of the netlist renames those nets
(``power_netlist.py``), and the power session reads the exported netlist.

Other layouts
-------------

The same command with ``MEASURE_TOP_DB`` ran on more tops, each in a
folder of its own (bench windows, ratios idle/full and quarter/full):

* Run F12, the top of the whole sign-off in ``signoff_irc_top.txt``
  (``build/pnr/irc_top/final.odb`` built at commit 5fd69fc on the tile T6,
  ``make measure-power MEASURE_TOP_DB=build/pnr/irc_top/final.odb
  MEASURE_TILE_DB=build/pnr/irc_tile/final.odb``, folder
  ``build/measure/power_irc_top_final``): idle 4.727 mW (tiles 1.39, top
  3.33), quarter 82.722 mW (77.00, 5.72), full 217.566 mW (208.08, 9.49),
  SRAMs 0.52, 0.98 and 1.60 mW apart; idle/full 2.2% and quarter/full
  38.0%, both within their limits; 2,904,734 pins annotated in each run,
  none left.  These are the block's figures in the README.

* ``build/pnr/irc_top_f1/final.odb``, written 06:38 UTC, 8,070 wiring
  faults kept (``build/measure/power_irc_top_f1_final``): 4.80, 82.92 and
  217.94 mW, 2.2% and 38.0%.  No later F1 layout had appeared by 08:25 UTC.
* ``build/pnr/irc_top/final.odb`` rebuilt at 07:53 UTC over E2 (last commit
  before its floorplan stage: 5e65fa9), extracted without faults
  (``build/measure/power_irc_top_final``): 4.74, 82.75 and 217.60 mW, 2.2%
  and 38.0%.  E2's own netlists are kept in ``build/measure/power/nets``.
* ``build/pnr/irc_top_e1/final.odb``: idle and quarter ran, but the
  full-load run stopped with 20 bench mismatches from the third output
  block, as E1 was placed (03:15 UTC) from a synthesized top older than the
  present one (03:40 UTC), whose RTL the bench follows.

No bench mismatch in any window of the first two, every pin annotated, and
no tile output toggling with its clock stopped.  The tiles' 208.08 mW at
full load are the same in all, since all use one tile netlist.

Known wrong or estimated
------------------------

* Tiles (0,0), (2,2) and (3,3) take the activity of (1,1), and the other
  eleven that of (1,2); their port toggles agree within 3.4%.
* The simulation has no delays, so glitches are not counted; the E2 top
  misses setup by 110.9 ps at SS.
* The top's parasitics include the 423 shorts of E2's route.
* The quarter ratio depends on the full-load window (33.6% to 40.1% above).
* ``measure-fails`` as a whole stops at ``measure-nets`` on E2; its power
  case was run alone.
