Measurements refusing faulty inputs
===================================

``make -f scripts/measure/measure.mk measure-fails`` builds a faulty copy of
an input for each measurement and expects the measurement to exit non-zero.
Run on the first routed top (``build/pnr/irc_top/final.odb``) with the
routed tile (``build/pnr/irc_tile/route.odb``):

* Broadcast: a register added between tiles (0,0) and (0,1) on the row's
  angle bus of the synthesized top: ``FIGURE broadcast_registers 5 cycles
  limit <= 4 FAIL``.
* Flat timing and clock: 16 ``BUFx2`` in front of the clock pin of tile
  (3,3), at TT: setup WNS -40.5 ps, latest insertion 609.2 ps against 595,
  skew 246.1 ps against 100, all FAIL.
* Utilization: the tile's routed database with 20% of its core area added
  as placed ``BUFx2`` cells (24,220): ``FIGURE tile_utilization 83.4 %
  limit <= 70 FAIL``.
* SLVT share: the tile netlist with every cell turned SLVT: 100.0% against
  28%, FAIL.
* Power ratios: the full-load run given as the idle run gives an idle/full
  ratio of 100% against 15%, FAIL (``runs/measure_power.rst``).

Each of the five exits 1, and the target prints "refused, as it must" for
each; it fails itself if any measurement passes its faulty input, or if the
power runs it reads do not exist yet.
