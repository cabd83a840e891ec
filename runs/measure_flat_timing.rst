Flat timing and clock insertion of the block
============================================

``make -f scripts/measure/measure.mk measure-timing MEASURE_TOP_DB=build/pnr/irc_top/final.odb
MEASURE_TILE_DB=build/pnr/irc_tile/final.odb`` on run F12 (the top of the
whole sign-off in ``signoff_irc_top.txt``, built at commit 5fd69fc) and the
signed-off tile T6, with the scripts of the same day's later commits.

Netlists and parasitics
-----------------------

* Top: ``build/pnr/irc_top/final.odb``, its netlist written without fill
  and taps, parasitics extracted from the routed wires with the platform's
  rules (57,632 signal nets; the single-pin nets of the edge tiles' unused
  outputs carry none).
* Tiles: ``build/pnr/irc_tile/final.odb``, extracted the same way, read 16
  times with ``read_spef -path u_tile_rRcC``.
* Constraints: ``constraints/irc_top_func.sdc`` and
  ``constraints/irc_top_shift.sdc`` with ``clock_tree_built`` set, so the
  port budgets count from the mean arrival over all 84,804 flip-flops;
  derates 0.95 and 1.05 as the SDC sets them.  In functional mode the cut
  to each tile's ``scan_in`` is made through the tile's pin, since the
  SDC's exception names that pin as a cell's pin and flat it is a module's.
* One layout-tool session per mode and corner, about 3 GB and half a
  minute each.

Figures
-------

Clock arrival of a register is midway between its early and late arrival,
as sign-off takes it; skew is the latest less the earliest over every
flip-flop of the top and the 16 tiles.  Beside each flat figure, in
brackets, the top alone with the tiles by their Liberty views.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Limit
   * - Setup WNS, functional
     - -23.7 (-10.8)
     - -0.0 (-0.0)
     - +69.7 (+69.0)
     - 0
   * - Hold WNS, functional
     - +7.6 (+33.8)
     - +5.5 (+18.8)
     - +2.0 (+10.2)
     - 0
   * - Clock insertion, latest
     - 649.6 (605.8)
     - 486.4 (467.9)
     - 400.4 (400.4)
     - 595
   * - Clock skew
     - 109.2 (65.4)
     - 69.5 (51.0)
     - 50.2 (50.2)
     - 100
   * - Pins over a slew limit
     - 8
     - 4
     - 0
     - 0

Shift mode gives the same clock figures and hold slack, and setup slack
above 3.7 ns.  Insertion and skew miss their limits at SS only.

Where the skew comes from (SS, ``clock_by_place.txt``): the top's
registers span 540.4 to 605.8 ps; each tile's registers span 14.1 ps, the
tiles from 612.0 to 649.6 ps.  The top's clock structure balances the strip
against the tiles' pins plus the insertion of the tile's slow view (159.9
ps, the mean of its shortest and longest tree path), while the tile's
registers see the clock some 190 ps after its pin, so the tiles come 40 to
60 ps after the strip, and all of it after the strip's slowest gated group
(the sequencer's gate, 596 ps at the tree), to which the rest is raised.

Worst paths by where they start and end (setup at SS): inside a tile +17.1,
tile to top 0.0, top to tile -1.9, top alone -23.7 (the sequencer's replay
decision driving the 16 replay registers in the clock row; sign-off reads
-15.8 ps there by the tile's views).  The slew misses are the far tiles'
scan_en and scan_out pins, as in sign-off's electrical check.

Not covered
-----------

1,270 drivers have no parasitics at SS, listed in ``unannotated.txt`` of each
session (the full adders' ``CON`` pins inside the top are among them).
