Runs T7, T8 and F13 to F18: closure of the top
===============================================

These runs start from the tile T6 and the top F12, whose whole sign-off
(``signoff_irc_top.txt`` of commit 1f35e30) failed on setup at SS (-15.8 ps,
``u_seq.swap_req`` to ``u_seq.ctl_replay``) and on the row-3 tiles'
``scan_en`` and ``scan_out`` slew (0.44 ns against 0.30 and 0.32 ns), and
whose flat clock reached 649.6 ps of insertion and 109.2 ps of skew at SS
(limits 595 and 100 ps).  Every run uses the same synthesized netlists, 8
threads and seed 1.  Top runs were made by hand into
``build/pnr/irc_top_f<N>`` with the stage scripts of ``flow/top/`` (the
same commands as ``flow/flow.mk``), the tile runs by
``make -f flow/flow.mk pnr-tile pnr-tile-views``.  Quick sign-off is
``signoff run signoff/irc_top.toml --only slack,electrical,clocks,routing
-D layout=build/pnr/irc_top_f<N> --out build/signoff/top_quick_f<N>``; flat
figures are ``make -f scripts/measure/measure.mk measure-timing
MEASURE_TOP_DB=build/pnr/irc_top_f<N>/final.odb
MEASURE_TILE_DB=build/pnr/irc_tile/final.odb MEASURE_OUT=build/measure_f<N>``.

Causes found
------------

DPL-0050 in the routed repair
  From F8 on, every round of ``repair_routed_timing`` at the top stopped
  with ``DPL-0050 No fillers found for SLVTN`` and was undone.  The repair
  lays its fillers on a copy of the design with the filler masters that it
  finds placed there.  The only fillers placed were the 18,116 low-Vt
  fillers that closed the south tie row and the east tie column, so a gap
  beside an SLVT cell had no filler of its implant.  Shown in a session on
  F12's ``route.odb``: ``filler_placement`` with no masters passes,
  ``filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}`` stops with
  DPL-0050.  Fix: the tie row and column are closed by hard placement
  blockages over their free spans (1,832 blockages over 35,808 sites), which
  the final stage removes before it fills.  From F13 on, routed rounds are
  kept (``Round 1 kept`` in every run's ``route.log``).

Replay decision in the clock row
  ``u_seq.ctl_step``, ``ctl_replay``, ``ctl_swap`` and ``ctl_energy`` each
  drive one control register above every tile; the placer put them in the
  clock row at x 173 to 332 um, far from their inputs in the strip.  Fix:
  after global placement each moves to the median place of the cells that
  drive its inputs (to x 40 to 56 um, y 128 to 191 um in F13); the 16
  per-tile registers carry the distance.  The failing path is gone from F13
  on.

The sequencer's gated clock
  With those four registers in the clock row, the sequencer's clock gate
  spanned the die, and its tree (652.3 ps at the tree's build in F12) set
  the latency that every other branch and the tiles were raised to.  With
  them in the strip it was 556.6 ps (F13).  The gate still stood at the
  south end of its 930 registers, 230 um from the farthest; placed at the
  middle of its registers' span (F15) it gave 482.5 ps, and the strip's
  groups 389 to 483 ps against 398 to 652 ps in F12.

Tile latency
  The top balanced against the tile view's clock tree paths read at zero
  input slew (159.9 ps), while the clk pins see 100 to 190 ps of slew; read
  at the pins' slew, the same view gives 175 to 184 ps.  Fix: the latency is
  read at the pins' mean slew (``clock_tile_latency``).  Rows 0 to 2 of the
  tile drops were matched to row 3 by weaker drivers (BUFx2 for row 1, 186
  ps of slew); from F16 every drop keeps its BUFx24 and rows 0 to 2 take a
  delay cell ahead of it, chosen on the tiles' register arrival.

Scan and tie slews
  The row-3 ``scan_en`` drops ran 316 um of M7 from BUFx12f (0.42 to 0.44
  ns).  With BUFx24 LVT drivers and drops bounded in length (F13) they read
  0.30 to 0.32 ns; with SLVT BUFx24 and the tile's ``scan_en`` entered
  through one BUFx4f (pin capacitance 2.4 fF against 14.3 fF, tile T8) they
  pass (F14 on).  The tile's ``scan_out`` was left on a BUFx2 by port
  buffering and repair; a fixed BUFx12f drives it from T7 on.  Row 3's
  tied north pins took their ties from the clock row, 316 um away (r3c1's
  ``edge_w`` at 0.35 ns against 0.32 ns in F13); they take them from the
  south tie row from F14 on.  ``scan_en`` is held by case analysis in the
  flow's SDC, so ``repair_design`` left its tree in the strip alone (0.41 ns
  at ``tile_arow_feed`` SE pins in F13); the case analysis is lifted for the
  repair, which also keeps a 15 % slew margin.

Crosstalk cures
  The layout tool's repairs buffer nets into or over hardened blocks
  against the noise of neighbours, which no limit here asks for.  In F12
  route's repair added 6,084 such buffers; 14 of them stood on the failing
  path (605 of its 812 ps).  From F14 on these cures are off
  (``set_signoff_parts -noise_cures 0``); every slew and capacitance limit
  still passes in sign-off.

Tile IR drop and markers
  T7 (the ``scan_out`` driver alone) failed IR on VSS (1.06 %, limit 1 %) at
  the input buffers of the north pins: along the north edge the M5 pins
  stand every 0.19 um, pdngen leaves out the stacks from the top VSS rail
  there, and that rail met a strap every 16 um.  T8 closes the two rows on
  such a rail to placement (the final stage removes the blockages before
  fill: left in, an n-well between two empty spans reached no tap, LVS
  ``wells``).  T7 also showed five new V0.M1.AUX.3 markers; sign-off's deck
  reads 36 of the tile's 100 windows, so ``flow/tile/markers.drc`` reads
  that rule over the whole tile (31 s), ``make tile-markers`` merges the
  places into the ECO's list and ``make tile-markers-check`` shows none
  left (T8: 2 found, 0 after the ECO).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow summary (routed)
     - Sign-off (quick)
     - Flat at SS (insertion / skew / setup)
   * - T7
     - tile ``scan_out`` on a fixed BUFx12f
     - +13.5 / +10.8 ps
     - whole run: IR VSS 1.06 %, 5 V0.M1.AUX.3 markers; rest pass
     - -
   * - F13
     - blockages for the tie row, decisions beside their inputs, latency at
       the pins' slew, scan_en BUFx24 LVT, bounded drops (on T7)
     - -0.0 / +11.4 ps, 49,563 cells
     - setup -14.3 ps (``m_axis_tready`` to ``u_tx``), hold -2.8 ps FF,
       9 slew pins
     - 543.2 / 81.2 / -18.1 ps
   * - T8
     - scan_en through one BUFx4f, rows on rails without stacks closed,
       markers over the whole tile
     - +12.7 / +10.8 ps
     - whole run: 26 checks pass, LVS ``wells`` fails (fixed in the final
       stage, then ``--only lvs`` passes)
     - -
   * - F14
     - SLVT scan_en drivers, row-3 ties from the south, repair over
       scan_en with slew margin, crosstalk cures off, gates at the median
       of their registers (on T8)
     - -0.0 / +12.2 ps, 42,038 cells
     - electrical passes; setup -2.8 ps, hold -3.5 ps FF
     - 541.5 / 91.6 / -6.4 ps
   * - F15
     - gates at the middle of their registers' span
     - -0.0 / +12.3 ps, 41,020 cells
     - slack and electrical pass
     - 476.1 / 88.6 / -6.9 ps
   * - F16
     - BUFx24 tile drops behind delay cells
     - -0.0 / +12.4 ps, 41,449 cells
     - slack and electrical pass
     - 465.3 / 84.6 / -7.2 ps
   * - F17
     - routed setup margin 10 ps
     - as F16 (the repair's worst ends are the lockup latches' borrowing,
       0.0 ps)
     - -
     - 465.3 / 84.6 / -7.2 ps

   * - F18
     - F16 with a routed setup margin of 30 ps
     - as F16: the routed repair made no change
     - -
     - -
   * - F19
     - F16's route with the routed balance acting from 8 ps of gap
     - a BUFx2 each side overshot: both sides 18 ps later
     - -
     - not carried on
   * - F20
     - tiles aimed 10 ps before the strip (``PNR_TILE_LEAD``)
     - -0.0 / +12.6 ps, 41,462 cells
     - setup -6.4 ps (``s_axis_tvalid`` to ``u_parser``, 5 endpoints)
     - 454.4 / 70.2 / -3.4 ps

Cells of F15 (``make cell-classes CELLS_TOP_DIR=build/pnr/irc_top_f15``):
41,000 top cells before fill against 68,788 in F12, of which hold buffers
3,411 (6,158), slew repair 1,717 (7,719), clock balance delay cells 102
(176), and no tie-row fillers (18,116).

The flat setup figure
---------------------

Sign-off, which times the tiles by their views, meets setup on F15 and F16.
The flat measurement reads -6.9 and -7.2 ps on the stream ports' paths
(``s_axis_tvalid`` to ``u_parser``, ``m_axis_tready`` to ``u_tx``).  Port
budgets count from the mean clock arrival over the flip-flops: flat, the
tiles' 76,736 registers weigh in that mean, which comes out some 15 to 20 ps
later than the top's own registers, so every input path of the strip has
that much less time than sign-off gives it.

A lead of 10 ps (F20) took the flat figure to -3.4 ps, but the hold repair
of that run laid six delay cells on the ``s_axis_tvalid`` path to
``u_parser`` (the input's budget is 355 ps at most and 0 ps at least, and
the hold side is judged at FF, where the delay cells are about three times
faster than at SS), and sign-off missed by 6.4 ps there.  The release runs
keep the F16 settings (lead 0) with the routed margin of F17.

The release run
---------------

A clean ``make signoff SIGNOFF_RUN_ARGS=--record`` at commit 875dda6, in a
fresh clone with ``build/`` a link to an empty folder, rebuilt the tile and
the top: every stage summary of the tile equals T8's and every one of the
top equals F17's (this run is R1).  The tile gives SIGNOFF PASS; the top
gives SIGNOFF OPEN with 27 checks passed and only the mutants open
(``signoff_irc_tile.txt``, ``signoff_irc_top.txt``).  The top's sign-off was
cut during DRC when the machine's disk filled, and ran again on the same
layout.  The own checks, run in the same clone, read the flat timing with
sign-off's netlists and parasitics: insertion 513.9 / 429.3 / 385.9 ps and
skew 80.0 / 86.7 / 93.5 ps at SS / TT / FF in both modes, setup and hold met
flat (the -7.2 ps above came from the layout tool's own extraction, which
the F13 to F20 measurements used).
