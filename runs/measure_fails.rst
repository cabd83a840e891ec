Measurements refusing faulty inputs
===================================

``make measure-fails`` builds a faulty copy of an input for each
measurement and expects the measurement to exit non-zero; where the
measurement prints the figure at fault, the refusal must come from that
figure.  The target fails itself if any measurement passes its faulty
input, refuses it for another reason, or if the timing or power runs it
reads do not exist yet.

Run on the top of run F12 and the tile of run T6, after the timing and
power runs of ``runs/measure_flat_timing.rst`` and
``runs/measure_power.rst``::

  make measure-fails MEASURE_OUT=build/measure/f12 \
    MEASURE_TOP_DB=build/pnr/irc_top_f12/final.odb \
    MEASURE_TILE_DB=build/pnr/irc_tile_t6/final.odb \
    MEASURE_TILE_VIEWS=build/pnr/irc_tile_t6/views

58 seconds; outputs in ``build/measure/f12/fails``.  All ten refused, exit
0:

* Broadcast: a register added between tiles (0,0) and (0,1) on the row's
  angle bus of the synthesized top: ``FIGURE broadcast_registers 5 cycles
  limit <= 4 FAIL``.
* Flat timing and clock: 16 ``BUFx2`` in front of the clock pin of tile
  (3,3), at TT: latest insertion 644.5 ps against 595 and skew 227.6 ps
  against 100, both FAIL.
* Flat timing and parasitics: the top's SPEF without the parasitics of net
  ``_00001_``, which joins a driver to a load:
  ``FIGURE unannotated_drivers_unexplained 1 drivers limit 0 ... FAIL``.
* Every mode and corner: the flat summaries of the timing run with shift
  at FF taken out: ``timing_table.py`` reports "shift FF has no flat
  summary" and fails.
* Utilization: the tile's database with 20% of its core area added as
  placed ``BUFx2`` cells: ``FIGURE tile_utilization 83.9 % limit <= 70
  FAIL``.
* SLVT share: the tile netlist with every cell turned SLVT: 100.0% against
  28%, FAIL.
* Power ratios: an idle run whose windows are the full-load run's:
  ``FIGURE power_ratio_idle_full_pct 100.4 % limit <= 15 FAIL``.
* Power windows: the idle run's RTL log read as a full-load run: "0 output
  blocks; a full-load period needs a block before it and one after it",
  FAIL.
* Power events: the full-load run's RTL events against a gate-level run of
  the quarter case: "gate-level events differ from the RTL run's:
  ('packet_start', 15, 2) against ('packet_start', 16, 2)", FAIL.
* Power traces: one window's merged activity given as the file of each of
  the four trace groups, so that every tile is traced in four groups and in
  groups that do not list it: ``power_merge.py`` writes nothing and fails.

In an earlier form the flat timing cases of this target ran with the
tile's Liberty views, because ``MEASURE_TILE_VIEWS`` given to make reached
the sessions' environment; the delayed clock was then refused for the slew
of the far tiles' pins rather than for skew.  The target now clears that
variable for its flat sessions and checks that the refusal comes from the
skew figure.
