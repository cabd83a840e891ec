Flat timing and clock insertion of the block
============================================

Layouts: the top of run F12 (``build/pnr/irc_top_f12/final.odb``, built at
commit 5fd69fc; its ``final.def`` is the one of sign-off's whole run in
``signoff_irc_top.txt``) and the tile of run T6
(``build/pnr/irc_tile_t6/final.odb``, its views in
``build/pnr/irc_tile_t6/views``).  Command, from the checkout with the
measurement scripts of this record::

  make measure-timing MEASURE_OUT=build/measure/f12 \
    MEASURE_TOP_DB=build/pnr/irc_top_f12/final.odb \
    MEASURE_TILE_DB=build/pnr/irc_tile_t6/final.odb \
    MEASURE_TILE_VIEWS=build/pnr/irc_tile_t6/views

Outputs in ``build/measure/f12/timing`` (``flat/MODE/CORNER`` and
``views/MODE/CORNER``).  Twelve layout-tool sessions of 4 threads, about
3.4 GB each, 2 minutes 26 seconds in all.  These are F12's figures; the
final figures will come from the final layouts, which the same target reads
by default (``build/pnr/irc_top`` and ``build/pnr/irc_tile``, or sign-off's
final netlists and parasitics where its whole run left them).

Netlists and parasitics
-----------------------

* Top: its netlist written without fill and taps, parasitics extracted from
  the routed wires with the platform's rules (57,632 of 59,413 signal nets
  routed; the others have one pin or none).
* Tiles: the T6 database extracted the same way (42,297 of 42,367 signal
  nets routed), read 16 times with ``read_spef -path u_tile_rRcC``.
* Constraints: ``constraints/irc_top_func.sdc`` and
  ``constraints/irc_top_shift.sdc`` with ``clock_tree_built`` set, so the
  port budgets count from the mean arrival over all flip-flops; derates
  0.95 and 1.05 as the SDC sets them.  In functional mode the cut to each
  tile's ``scan_in`` is made through the tile's pin, since the SDC's
  exception names that pin as a cell's pin and flat it is a module's.
* The four SRAMs have a typical view only, which every corner reads; slack
  on paths to and from them at SS and FF is an estimate.  Their clock pins
  are not counted in insertion and skew.

Every mode and corner
---------------------

``scripts/measure/timing_table.py`` fails unless each of the six sessions
(func and shift at SS, TT and FF) left a summary with its setup and hold
slack, clock insertion, skew, the count of registers without a clock
arrival and the parasitics check.  Insertion is the latest clock arrival
over every flip-flop of the top and the 16 tiles (84,804: 8,068 in the top,
4,796 in each tile; the SRAMs and the 16 lockup latches are not counted),
the arrival of a register being midway between its early and late arrival,
as sign-off takes it.  Skew is that latest arrival less the earliest.  Every
register has a clock arrival in every session.

.. list-table:: Clock insertion and skew, flat (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion (limit 595)
     - Skew (limit 100)
     - Verdict
   * - func
     - SS
     - 649.6
     - 109.2
     - FAIL
   * - func
     - TT
     - 486.4
     - 69.5
     - PASS
   * - func
     - FF
     - 400.4
     - 50.2
     - PASS
   * - shift
     - SS
     - 649.6
     - 109.2
     - FAIL
   * - shift
     - TT
     - 486.4
     - 69.5
     - PASS
   * - shift
     - FF
     - 400.4
     - 50.2
     - PASS

The two modes share the clock tree and differ only in the constraints on
data, so their clock figures are equal.  ``FIGURE`` lines: ``timing.out``
of the run; the table above is its last block.

.. list-table:: Other figures, flat, and in brackets the top alone with the tiles by their Liberty views (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - Setup WNS, functional
     - -23.7 (-10.8)
     - -0.0 (-0.0)
     - +69.7 (+69.0)
     - 0
   * - Hold WNS, both modes
     - +7.6 (+33.8)
     - +5.5 (+18.8)
     - +2.0 (+10.2)
     - 0
   * - Setup WNS, shift
     - +3,767.0 (+3,818.9)
     - +4,108.7 (+4,137.0)
     - +4,294.7 (+4,312.0)
     - 0
   * - Latest insertion with the late derate alone
     - 696.7
     - 520.9
     - 425.5
     - none
   * - Earliest insertion
     - 540.4
     - 416.9
     - 350.2
     - none
   * - Pins over a slew limit
     - 8
     - 4
     - 0
     - 0

The target exits 1: insertion and skew at SS in both modes, setup at SS in
functional mode, and the slew of the far tiles' ``scan_en`` and
``scan_out`` pins at SS and TT.

Where the skew comes from (SS, ``clock_by_place.txt``): the top's
registers span 540.4 to 605.8 ps; each tile's registers span 14.1 ps, the
tiles from 584.7 (row 3) to 649.6 ps (tile (1,0)).  At TT the top spans
416.9 to 467.9 ps and the tiles 450.0 to 486.4 ps; at FF the top 350.2 to
400.4 ps and the tiles 375.9 to 397.9 ps, so at FF the latest register is
in the strip (``u_seq.arow_feed[20]``).  At SS the tiles' registers see
the clock 167 to 187 ps after the input of the tile's root clock buffer
(``clkbuf_0_clk/A``, mid arrivals 453.6, 462.7 and 419.8 ps in tiles
(0,0), (1,0) and (3,3)); the tile's slow view gives its clock tree path as
148 to 231 ps over its slew table.  The tiles, which the top's tree
balances by that view, thus come up to 44 ps after the strip's latest
register.

Parasitics of every net
-----------------------

``report_parasitic_annotation`` lists 1,270 drivers without parasitics in
every flat session, and none with parasitics in part.  The script now looks
up each listed driver's connection (``unannotated_explained.txt`` of each
session) and fails (figure ``unannotated_drivers_unexplained``) for any
driver that has a net with a load, for a driver it cannot find, for a
partly annotated driver, and for a line of the report it cannot read or a
count that differs from the list.  All 1,270 are explained:

.. list-table::
   :header-rows: 1

   * - Driver pins
     - Where
     - Why without parasitics
   * - 1,104 ``CON`` (69 per tile)
     - tiles
     - full adder whose inverted carry synthesis left on a net of its own with
       no load, so the net has no wire
   * - 53 ``CON``
     - top
     - the same
   * - 16 ``CON`` (1 per tile), 1 ``CON``
     - tiles, top
     - full adder output with no net at all
   * - 80 ``SN`` (5 per tile)
     - tiles
     - full adder sum output with no net
   * - 16 ``Y`` (``_62530_``, 1 per tile)
     - tiles
     - ``BUFx2`` driving ``scan_out_unused_0``, a net with no load: the
       buffer of the RTL's tied ``scan_out`` that scan stitching left
       behind when it joined the port to the chain's last flop

So 1,173 drivers have a net with no load and 97 have no net; no driver with
a load is left without parasitics.  The check refuses a top SPEF from which
the parasitics of one net with a driver and a load are taken out
(``runs/measure_fails.rst``).  In the sessions that read the tiles by their
views, 1,766 drivers are listed, all explained the same way (1,765 nets
with no load, mostly the edge tiles' unused outputs, and 1 pin with no
net).

The reader warns (STA-3280, 1,000 times, then silent) that it sums several
entries for some of the tile's nets.  For ``_19322_``, one of them, the
wire capacitance that ``report_net`` gives in tiles (0,0) and (3,3),
0.10831 fF, equals the total of its one ``D_NET`` in the SPEF, so nothing
is counted twice there.

Release run R1
--------------

``make own-checks`` in the clean clone of commit 875dda6 that built and
signed off the release, starting with ``build/`` a link to a fresh
empty folder (``runs/README.rst``, run R1, on tile T8).  With no
database given, ``measure-timing`` reads sign-off's final netlists and the
parasitics that sign-off extracted (the clone's ``build/signoff/irc_top``
and ``build/signoff/irc_tile``), one set of which serves every corner.  All six
sessions ran; ``timing: 0 failures``.  Every driver without parasitics is
explained (1,174 on nets with no load, 2 pins with no net).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion, latest (ps)
     - Skew (ps)
     - Pins over a slew limit
   * - func
     - SS
     - -0.0
     - 26.5
     - 513.9
     - 80.0
     - 0
   * - func
     - TT
     - 39.0
     - 13.0
     - 429.3
     - 86.7
     - 0
   * - func
     - FF
     - 90.9
     - 1.0
     - 385.9
     - 93.5
     - 0
   * - shift
     - SS
     - 3816.5
     - 26.5
     - 513.9
     - 80.0
     - 0
   * - shift
     - TT
     - 4129.4
     - 13.0
     - 429.3
     - 86.7
     - 0
   * - shift
     - FF
     - 4301.7
     - 1.0
     - 385.9
     - 93.5
     - 0

The worst setup at SS is the tile r2c3's ``scan_out`` into its lockup
latch, which borrows (0 ps by definition); the top's own paths keep +6.0 ps
flat and +9.2 ps by the views.  Limits: insertion 595 ps, skew 100 ps.
These are the release figures; the F12 section above stays as the record
of that run.  The runs F13 to F20 (``r_g_top_closure.rst``) were measured
with the layout tool's own extraction of their databases.
