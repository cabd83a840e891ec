Power from gate-level activity
==============================

``scripts/measure/power_run.sh`` (the runs of ``measure-power``) on the
netlists of the first routed top (``build/pnr/irc_top/final.odb``) and the
routed tile (``build/pnr/irc_tile/route.odb``), copied to
``build/measure/power/nets_final``; power at TT with their extracted
parasitics and ``constraints/irc_top_func.sdc``, standard cells only (the
SRAMs apart).

How the activity was made
-------------------------

* A flat Verilator build of the top with all 16 tile netlists (650,000
  cells) had not finished after 25 minutes and 23 GB, so it was stopped.
* With the tile as a hierarchical block the build takes 7 minutes, but
  Verilator then traces nothing inside the tiles, and its SAIF writer stops
  on such a build.  So tiles (1,1) and (1,2) are renamed copies of the tile
  netlist built flat and traced; the other 14 are the hierarchical block.
  The activity of (1,1) stands for the diagonal tiles and that of (1,2) for
  the off-diagonal ones.  Top and the two tiles are gate level throughout,
  clock tree and clock gates included.
* The VCD (gigabytes at full load) is read through a pipe by
  ``scripts/measure/vcd_activity.cpp`` into a SAIF of the bench's window;
  only a bit's last value in each time step counts, since the dump repeats
  bits while the logic settles.
* The run's window is the bench's own (``FIGURE window_start_ns`` and
  ``window_end_ns`` of the RTL run of the same test); the gate-level run
  stops at the window's end.  Simulation speed: 20.7 ns of simulated time a
  second.

Figures
-------

* Idle (``+test=idle``, 103 to 7,208 ns): 2,920,872 pins annotated, none
  left; 39.2 mW of standard cells (sequential 5.2, combinational 31.8,
  clock 2.2), SRAMs 0.5 mW.  No bench mismatch in the window.  The tiles'
  clock pin toggles 0 times in the window: the array gate stops it.
* Quarter load (``+test=quarter``) and full load (``+test=blocks``): still
  running when this record was written; their figures and the ratios come
  from ``measure-power``.

Known wrong
-----------

In the idle run the top's nets driven by the 14 hierarchical tiles' outputs
(for example ``u_tile_r2c0`` ``sh_w_o``, through hold buffers) toggle up to
4 times a cycle while the tiles' clock is stopped, which the design cannot
do; the cause in the simulation is not found yet.  The idle figure is
therefore an upper bound.
