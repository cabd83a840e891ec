E1: the top with the routed tile's views, edge ties and loop bands
==================================================================

Netlist: the top RTL synthesized at 01:22 UTC (``build/synth/irc_top/irc_top.v``).
Tile views: the routed T4 views in ``build/pnr/irc_tile/views`` (02:53 UTC),
tile insertion from the slow view's clock tree paths (131 to 160 ps at the
lowest input slew, 145.1 ps taken as the tile's mean).  Constraints:
``constraints/irc_top_func.sdc`` with the functional-mode false path to
``u_tile_r*c*/scan_in``.  Run folder ``build/pnr/irc_top_e1``, copied to
``build/pnr/irc_top`` for sign-off.

E0: the D2 floorplan with the real views
----------------------------------------

The stages to CTS ran as before (CTS: WNS -75.3 ps, hold -22.3 ps), and
global routing stopped with congestion (GRT-0116) at the south edge of tile
row 3, up to 155% of what detailed routing can fill near (306.7, 1.1) um.
Row 3 loops each ``xs_o[k]`` to its own ``xs_i[k]`` along the same edge,
36 um apart (``xs_o`` at 1.1 to 37.3 um of the tile, ``xs_i`` at 37.5 to
76.4 um), so 160 wires a tile run side by side under the tile, and D2's
0.65 um between core and array held about 40 horizontal tracks.  Column 3's
``xe`` and ``sh_e`` loops (200 wires a tile, 28 um and 7 um apart) met the
same 1 um east of the array.

Floorplan refinement
--------------------

* South: one row of tie cells along the core's south edge, then a band of
  4.32 um with no rows below the array (array origin 6.048 um, was 1.728 um)
  for the row 3 loops.
* East: a column of short rows 1.296 um wide, 0.2 um off the array, which
  holds the east ties; it spans the M5 strap pair at 466.86 um, which feeds
  its rails.  East of it a band of 4.32 um with no rows for column 3's loops.
* The tie row and column take fixed fillers on every site the ties leave, so
  that neither placement nor repair can use them (a first try with soft
  blockages let placement put strip flops and repair buffers there, up
  to 400 um from their loads: -762 ps after placement).
* Taps come before the tiles are placed: the tapcell halo of 2 um around
  the tiles would have cut the clock row's first rows and the whole tie
  column.
* Die 473.040 x 418.500 um (D2: 468.288 x 414.180 um), 2.1% more area.
  ``scripts/floorplan_check.tcl`` passes (20 of 20): the strip is taken from
  the rows that start at the core's west edge beside the array, and cells
  wholly below or east of the array count as the margins' (channels stay free).

Ties: 1,956 tile inputs, each on a tie cell of its own (``tie_rRcC_PIN``):
``xn_i`` and ``acol_n_i`` of row 0 (784) right above their pins in the clock
row's first rows; ``xw_i`` of column 0 (640) at the strip's east edge, at the
pins' heights; ``acol_s_i`` of row 3 (144) in the south tie row; ``arow_e_i``
and ``en_e_i`` of column 3 (340) in the east tie column; ``diag_en``,
``edge_n`` and ``edge_w`` of every tile (48).  The last three are north pins,
which for tile rows 1 to 3 face a channel, where no cell may stand; their 36
ties stand in the clock row above their column and reach them over the tiles
on M7 (one load each, up to about 310 um).

Flow
----

=============  =========  =========  =========  ======  ============================
stage          WNS (ps)   TNS (ps)   hold (ps)  cells   parasitics
=============  =========  =========  =========  ======  ============================
place          -85.0      -1,452     +9.4       56,856  placement estimate, ideal
detail_place   +7.0       0          +10.0      56,842  placement estimate, ideal
cts            -53.3      -1,092     +1.2       65,055  placement estimate
global_route   -29.4      -63        +6.0       82,248  global routes
route          +1.8       0          +2.1       82,248  extracted
eco            ECO_WNS    ECO_TNS    ECO_HOLD   ECO_CELLS  extracted
=============  =========  =========  =========  ======  ============================

Cell counts include 18,123 fixed fillers of the tie row and column and the
1,956 ties.  The detailed router was bounded to 900 s (``PNR_ROUTE_TIME``):
an unbounded route ran 25 minutes and hung between 750 and 1,000 markers.

Clock balance on extracted wires (ECO stage): the tiles' registers at
580.4 ps (pins plus 145.1 ps), the strip's registers and SRAMs at a mean of
546.0 ps (459.4 to 577.3 ps); one BUFx2 ahead of the strip's root
(``clock_balance_0``) took the gap of 34.4 ps.  Setup then +0.4 ps, hold
+2.1 ps.

RESULTS

Sign-off excerpt (``signoff_irc_top.txt``)
------------------------------------------

* slack: 35 of 36 items pass; hold passes in both modes at every corner
  (worst +1.5 ps).  Setup at SS in functional mode misses by 15.3 ps on 43
  of 29,510 endpoints (290 ps in all), worst ``m_axis_tready`` to
  ``u_back.u_tx.m_axis_tdata[53]``, a port path that counts from the
  strip's mean clock arrival.  The functional-mode false path to the tiles'
  ``scan_in`` has removed D2's -437 ps.
* electrical: capacitance passes everywhere: no loopback net over its
  limit (D2: 10 ``xs_o`` at 53 to 56 fF); no tie net over its slew limit
  (D2: 1,378 pins, 10.9 ns on ``acol_s_i``).  Left: ``scan_en`` of tiles
  r3c2 and r3c3 at 0.377 ns against 0.300 ns (one net to 16 tiles from the
  west port), and 14 input ports of ``s_axis_tdata`` that meet logic with
  no buffer.
* clocks: all ten checks pass (clock latency 0.565 ns, skew 0.169 ns and
  port skew 0.030 ns as sign-off counts them); placement: all four pass.
  Both groups fail only their rows in ``signoff/pending``, which should go.
* routing: 4,334 markers, at the input SRAMs' pins in the strip and M1
  corner spacing along the strip's rows.
