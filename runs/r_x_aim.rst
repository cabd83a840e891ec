Layout flow under the layout tool's aim with crosstalk terms (runs X1 to X41)
=============================================================================

Release 1.1 timed its layouts by the tables alone in every step of the
flow, and the layout tool's crosstalk model (``make measure-xtalk``,
``runs/r_xtalk.rst``) then found the tile T10 missing setup at SS by
225.5 ps and hold at FF by 11.7 ps, the top R2 by 570.7 and 99.9 ps.  The
runs below move the flow itself under that model: ``flow_aim`` in
``flow/common.tcl`` gives ``set_signoff_aim`` (the tool's own factors:
``-share 0.94`` at the tile, ``1.04`` at the top, ``-coupling 2``) after
every read of the SDC, so that timed placement, every repair and every
stage report see what switching neighbours do to late and early edges.
Each run is judged where its fix can show (placement fixes at placement and
global route, rule and layer fixes only on the routed layout), and each
routed run is timed by ``scripts/measure/xtalk.tcl`` on the layout tool's
extraction, one corner a session, as ``make measure-xtalk`` times the
release layouts.  8 threads a run unless said otherwise; the top runs on
the tile views named in their row.

Figures: WNS and hold in ps; "flow" is the stage report of the flow under
the aim with crosstalk terms (``reports/STAGE.summary``); "measure" is the
session's ``FIGURE`` lines (plain = tables alone, aim = fitted terms
without crosstalk, xtalk = with crosstalk terms).  Repairs are counted by
``flow_repair`` (cells and buffers that each call added, lines
``repair:`` of the stage logs).

Tile
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - X1
     - ``set_signoff_aim`` in every stage (``flow_aim``); folder
       ``build/pnr/irc_tile_x1``
     - Global route: setup -0.4, hold +8.7, 46,400 cells (T10: 40,614),
       70.8% of the core (T10: 65.1%); the repairs behind the tree added
       4,755 hold buffers (T10: 575) and the timing repair buffers doubled
       (8,468 against 3,969).  The detailed route with routed repair had
       not converged after 660 s (24 to 55 markers from pass to pass) and
       was stopped.
   * - X2
     - X1 with ``PNR_HOLD_MARGIN=3`` (10)
     - 3,190 hold buffers in the tree stage's last hold call (X1: 3,449),
       70.5% at global route: the margin is not the cause.  Stopped in the
       detailed route.
   * - X3
     - hold repair behind the tree with the crosstalk terms off
       (``flow_crosstalk_terms 0``)
     - Tree: setup +15.4; global route -14.9 / +9.6 at 45,588 cells, 70.2%;
       routed clean (0 markers), flow -3.9 / +10.1.  Measure, SS: plain
       +30.4, aim +18.4, xtalk -5.0 (2 endpoints); FF hold xtalk +10.1.
       Both misses start at ``SDFHx1`` registers of ``u_bp.part`` and end
       at the exchange outputs ``xe_o``: 133 ps of the 149 ps loss is the
       register's clock-to-QN arc on a 39.4 um net (28.6 um on M6, 8.5 fF
       coupled).  The repairs size no register.
   * - X4
     - registers sized for their nets (``tile_size_registers`` in
       ``flow/tile/detail_place.tcl``): a scan register of drive 1 whose QN
       net spans over 25 um after global placement takes the drive-2 cell
       of its flavour, 2,563 of 4,556
     - Repairs: tree 1,187 setup and 228 hold buffers; global route 279
       design, 201 setup, 1,179 hold; routed 197.  Global route +10.2 /
       +10.0 at 42,737 cells, 67.7%; routed clean, flow +15.6 / +10.1,
       42,934 cells, 67.9%.  Measure, SS: plain +34.1, aim +34.1, xtalk
       +15.6, no failing endpoint; FF: hold plain +11.6, xtalk +8.8.
       Sign-off ``--only slack,electrical,routing,ir``
       (``build/signoff/tile_quick_x4``): setup +46.1 ps at SS, hold +10.4
       ps at FF, routing and IR pass; ``electrical`` fails
       ``port_buffers``: 819 ports meet logic with no buffer, since under the
       aim ``buffer_ports`` leaves ports whose outside the constraints give
       without one (RSZ-9991).
   * - X5
     - X4 with ``set_signoff_parts -bare_ports 0`` in ``flow_aim``: every
       port keeps its buffer
     - Repairs on global routes: 323 design, 72 setup, 2,466 hold buffers
       (the input buffers shift the ports' hold paths); global route +7.1 /
       +9.5 at 44,365 cells, 69.5%; routed +6.4 / +10.0, final +1.8 /
       +10.0 at 69.6%.  Sign-off ``--only slack,electrical,routing,ir``
       (``build/signoff/tile_quick_x5``) passes: setup +56.8 ps at SS, hold
       +11.0 ps at FF.  The crosstalk session at FF refused the database:
       ``check_wiring`` finds one loop on M1 in the net ``_01427_``, left by
       the routed repair.  The tile ECO now routes such nets again
       (``eco_wiring_nets`` in ``flow/tile/eco.tcl``): one round, no fault
       left.  Measure after it, SS: plain +45.2, aim +42.7, xtalk +1.8; FF
       hold xtalk +10.0.
   * - X6
     - X5 with the routed repair aiming 10 ps past setup (3 ps); the
       whole-tile marker deck (``flow/tile/markers.drc``) found two
       V0.M1.AUX.3 markers, merged into ``flow/tile/eco_markers.txt``, and
       the ECO and final stages ran again, after which the deck finds none
     - Repairs: tree 120 setup, 603 hold buffers; global route 323 design,
       72 setup, 2,466 hold; routed 153.  Routed +12.3 / +10.1; final
       +8.2 / +10.1 at 44,518 cells, 69.6% of the core (T10: 65.1%).
       Measure, SS: plain +46.8, aim +44.5, xtalk +8.2; FF: hold plain
       +11.2, xtalk +10.1, setup with crosstalk +164.9.  Sign-off ``--only
       slack,electrical,clocks,routing,ir`` (``build/signoff/tile_quick_x6``)
       passes: setup +58.1 ps at SS, hold +10.9 ps at FF, IR 0.47% on both
       rails.  This is the tile of the release flow.
   * - X23
     - X6's flow from the floorplan with ``PNR_AIM_SHARE=1.04``: the tile's
       timing and repairs under the share that the flat top takes for the
       tiles' cells (the tile alone takes 0.94); folder
       ``build/pnr/irc_tile_x23``
     - Detailed placement +36.5 at 66.4% (X6: +48.1, 64.8%); tree +20.8
       at 68.2% (X6: +26.4, 66.4%); global route -41.2 / +2.1 at 70.7% of
       the core, over the 70% limit (X6: +7.1 / +9.5 at 69.5%), with an
       overflow of 625 before the router's own reroute.  Stopped before
       the detailed route: the tile does not reach the top's share within
       its utilization limit.  Not kept (``PNR_AIM_SHARE`` is empty by
       default).
   * - X28
     - X6's flow from the detailed placement with
       ``PNR_FLOP_NET_UM_X3=40``: after X6's sizing (2,563 SDFHx1 to
       SDFHx2), every SDFHx2 whose QN net spans over 40 um after global
       placement takes SDFHx3 (0.054 um wider): 1,594 of 2,761.  The ECO's
       wiring rounds left one loop on M1 at (22.509, 32.859) um in net
       ``_14366_`` after three and after six rounds on the guides alone; a
       marker at that place (the ECO mirrors the cell there, ``_44044_``)
       cleared it.  The ECO now mirrors the cell under a fault that stays
       after its first round (``flow/tile/eco.tcl``); from the same routed
       database (``build/pnr/irc_tile_x28b``, routed again with the same
       figures) the loop went in the second round, with the same figures.
     - Repairs: global route 184 design, 4 setup, 2,261 hold buffers;
       routed 166.  Detailed placement +55.9 at 65.3%; global route +6.3 /
       +9.5 at 68.9%; routed and final +21.6 / +10.2 at 43,676 cells,
       69.1% of the core (X6: +8.2 / +10.1 at 44,518 cells, 69.6%).
       Measure, extraction: SS setup plain +53.5, aim +27.5, with
       crosstalk +21.6 (X6: +46.8, +44.5, +8.2); FF hold with crosstalk
       +9.5 (X6: +10.1); on sign-off's SPEF (quick sign-off
       ``build/signoff/tile_x28``) +26.2 and +8.3 (X6: +10.8, +7.6).
       Sign-off ``--only slack,electrical,clocks,routing,ir`` passes: setup
       +61.1 ps at SS, hold +11.2 ps at FF (X6: +58.1, +10.9).  Flat
       session on the layout tool's extraction with R5's top X21 (built on
       X6's views; X28's abstract is the same file), functional mode
       (``build/xtalk_x28/flat_extract``): setup with crosstalk at SS
       -73.7 ps on 13,201 endpoints (R5: -78.3 on 16,038), the aim without
       crosstalk -4.7 (R5: 0.0); hold at FF -12.9 on 2,382 endpoints (R5:
       -15.4 on 7,217).  The tile gains on its own; the flat class stays
       within 5 ps of R5.  Whole sign-off (``signoff run
       signoff/irc_tile.toml -D layout=build/pnr/irc_tile_x28``, folder
       ``build/signoff/full_tile_x28``): SIGNOFF PASS, 27 checks; its DRC
       read 36 of the tile's 100 windows.  The whole-tile check of the one
       rule that the tile's routes break (``flow/tile/markers.drc``, every
       window) finds two V0.M1.AUX.3 markers in X28, at (2.880, 38.466) and
       (11.232, 80.586) um, which the ECO's list, X6's, did not name; the
       top's whole sign-off of X33 found them in four tiles (run X38
       mends them).  Not the default (``PNR_FLOP_NET_UM_X3`` is 0): the top
       on X28's views is run X29.
   * - X38
     - X28's routed database, the ECO again with the marker list
       ``flow/tile/eco_markers_x3.txt``: the committed list with X28's two
       markers merged (``scripts/tile_markers.py --update``), for
       ``PNR_FLOP_NET_UM_X3=40``
     - Four cells mirrored, 18 nets routed again; routed and final +21.6 /
       +10.2 at 43,676 cells, 69.1% of the core.  ``flow/tile/markers.drc``
       on its GDS: no V0.M1.AUX.3 marker in the whole tile.  Sign-off in
       parts (``build/signoff/X38``, ``X38b``, ``X38c``; the first part
       stopped on a full disk in ``clocks``, ``ir``, ``routing`` and
       ``drc`` and those were run again): placement, grid, LVS, equiv,
       parasitics, electrical, slack (setup +61.1 ps at SS, hold +11.2 ps
       at FF), routing, IR, clocks and DRC pass.  Not a whole run, so not a
       SIGNOFF PASS.

Top
---

Runs X1 to X7 time the tiles by T10's views (``build/pnr/irc_tile_t9/views``),
X9 by X4's.  The top keeps ``set_signoff_parts -noise_cures 0`` (run F12).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - X1
     - ``set_signoff_aim`` in every stage; folder ``build/pnr/irc_top_x1``
     - Tree -52.8 / -125.8 at 43,375 cells; global route -83.1 / +1.5 at
       49,142; routed -62.2 / -29.1; final -62.7 / -29.1 at 49,860 cells
       (G4: 43,271).  Measure, SS: plain 0.0 (the borrowing latch), aim
       0.0, xtalk -62.7 on 134 endpoints (TNS -2,059.5); FF: hold plain
       +13.9, aim +13.9, xtalk -29.1 on one endpoint; setup at FF with
       crosstalk +29.1.  The control drops, which lost 520 to 623 ps in
       R2, miss by 3.1 ps at most (``u_tile_r3c1/ctl_replay``).  What is
       left: the inputs of the record SRAM of context 0 (``addr_in``,
       ``ce_in``, ``wd_in``; worst -62.7, a path of 15 stages whose last net
       runs 182.4 um, 154.6 um of it on M7, from a ``load_slew`` buffer
       near ``u_seq`` at y = 141.8 um to the SRAM at y = 259.2 um, and
       gains 79.6 ps), the input-buffer SRAM's address from
       ``u_loader.gen_k`` (-53.7, 17 stages of logic), and the paths from
       ``s_axis_tvalid`` into the parser (-45.4), which met with the aim
       without crosstalk (+13.5) and lose what the missed clock adds to
       the port delays under ``-ports 1`` (RSZ-9966).  Hold misses only at
       the same SRAM's ``addr_in[5]`` (-29.1; 78.7 ps of early delta on the
       long net).
   * - X2
     - X1 from the route stage with ``set_opt_config -wide_late_nets 1``
     - The same figures as X1 to 0.1 ps and the same cell count: no net
       took the rule.  Not kept.
   * - X3
     - hold repair behind the tree without crosstalk terms, as the tile's;
       from the route stage every signal net over 100 um (510) on twice
       the spacing on M3 to M7 (rule ``long_space``)
     - Global route -92.8 / +1.6; the detailed router's first four passes
       left 106,177, 77,221, 58,414 and 44,524 markers (X1: 23,706 to 0 in
       five).  Stopped.
   * - X4
     - X3 with the rule on M5 to M7 only
     - 96,937 markers after the first pass.  Stopped.
   * - X5
     - X3's tree; the rule only on the 88 nets over 100 um that drive an
       SRAM input, on M6 and M7 (``sram_space``)
     - The hold repair on global routes added 5,559 buffers and the stage
       stopped at the budget of that run (4,000).
   * - X6
     - X3's tree, no rule (4 threads)
     - 6,021 hold buffers on global routes, stopped at the same budget:
       with the crosstalk terms off at the tree, the top's hold buffers
       only move to the next repair.  The top keeps them on at the tree.
   * - X7
     - X1's tree; ``sram_space`` on the 112 SRAM input nets over 100 um
     - Global route -70.3 / -39.5 at 45,117 cells (repairs: 26 design, 831
       setup, 921 hold buffers, where X1's global route added about
       5,800 cells).  The detailed router stayed at 563 markers after 16
       passes, 556 of them M7 shorts among the tie nets of tile r2c0
       (``tie_r2c0_diag_en_net``, ``tie_r2c0_edge_w_net``) at x = 111.7 um.
       Stopped; the rule is not in the flow.
   * - X9
     - the committed flow (X1's, with repair accounting) on X4's tile views
     - Repairs: tree 70 design, 549 setup, 1,135 hold buffers; global
       route 10, 194, 2,630; routed 579; ECO 573.  Global route -62.6 /
       +1.2 at 44,085 cells; routed -42.8 / -40.9 at 44,664; the ECO's
       rounds left -59.1 / -40.9 at 45,237 (its first round was undone,
       RCX-0912).  12 failing endpoints: record SRAM inputs (ctx[0]
       ``addr_in[5]`` -59.1, ctx[1] ``wd_in[23]`` -29.1, ctx[0] ``wd_in[24]``
       -13.9, ``ce_in`` -11.8), ``m_axis_tready`` into ``u_tx`` (-23.7),
       the MMSE products (-10.3, -8.7), the input-buffer address (-5.4),
       ``u_tile_r3c2/ctl_shift`` (-3.0).  Two router markers are left, on
       the scan-out drops ``scan_out_drop_r3c0`` and ``scan_out_drop_r2c3``
       (M7 spacing of the drop rule, one net each).
   * - X10
     - the flow of X9 with every port buffered, on X5's tile views
     - Routed -0.0 / +4.1, ECO -0.0 / +6.9 at 49,073 cells.  Measure, SS:
       setup plain, aim and with crosstalk -0.0 (the borrowing latch), hold
       at SS with crosstalk +23.3; FF: hold with crosstalk +6.4, setup with
       crosstalk +27.6.  Sign-off ``--only slack,electrical,clocks,routing``
       (``build/signoff/top_quick_x10``): slack, electrical and clocks pass
       (setup 0.0 ps, hold +9.3 ps at FF); ``routing`` fails one M7
       spacing marker on the scan-out drop of r3c0 at (120.112, 304.144)
       um, where the drop steps across one track between two wide M7 ends
       0.192 um apart; the ECO's three rounds of routing that net again
       left it in place.  X10b: the same route.odb through the new ECO,
       which from its second round routes again the nets around each
       marker too (23 and 36 nets): the final check finds no marker.
   * - X11
     - the flow on X6's tile views, from the floorplan
     - Routed -88.8 / -11.2, ECO -73.8 / -15.2 at 50,547 cells: X10's
       closure did not carry to the next tile.  34 failing endpoints,
       the worst the inputs of the record SRAM of context 0 (``addr_in[4]``
       -73.8, ``ce_in`` -59.3, ``we_in`` -39.4, ``wd_in[242]`` -35.2), then
       ``u_tile_r3c1/ctl_step`` (-24.2) and paths of the MMSE and the
       demapper (-10 to -17).
   * - X12
     - X11's tree; a repeater halfway on each SRAM input whose driver
       stands over 100 um from its pin (``top_sram_repeaters``, 51 in this
       run)
     - Repairs on global routes: 79 design, 595 setup, 5,176 hold buffers;
       routed 1,243.  Routed -5.6 / -37.0; ECO -6.4 / -37.0 at 51,101
       cells.  Measure, SS: xtalk -6.4 on 6 endpoints (the MMSE); FF: hold
       xtalk -37.0 on 4 endpoints, all at the inputs of the record SRAM of
       context 0, whose clock arrives 135 ps after its launching
       registers at SS: the SRAM's clock pin hangs on a BUFx8 beside it,
       fed over 148.6 um from its gate's tree (117.7 ps on that stage;
       context 1, 9 um from the tree: 39 ps), so hold took delay cells
       that setup then lacked.  Sign-off ``--only
       slack,electrical,clocks,routing,ir`` (``build/signoff/top_quick_x12``)
       passes: setup 0.0 ps, hold +4.8 ps at FF (R2: +11.5 ps).
   * - X13
     - X11's placement; the far SRAM's clock buffer a BUFx16f halfway to
       its pin (``clock_srams_reconnect`` in ``flow/top/clock.tcl``)
     - Repairs: tree 208 setup, 3,863 hold buffers; global route 60
       design, 714 setup, 4,890 hold; routed 1,898; ECO 95.  Routed -3.7 /
       +3.9, ECO -4.4 / +3.8 at 51,160 cells (R2: 43,271).  Measure, SS:
       plain and aim -0.0, xtalk -4.4 on one endpoint
       (``u_seq.off[48]`` from ``u_seq.energy[1]``, inside the sequencer);
       FF: hold plain +14.4, xtalk +3.8, setup with crosstalk +37.9.  This
       is the top of the release flow (commit 895b8b5).
   * - X14
     - X11's placement from the scan stage; each tile's six control and
       reset pins from a fixed BUFx24 of their own in the clock row straight
       above the pin, their drops fixed (``flow/top/scan_stitch.tcl``); the
       far SRAM's clock wire beyond X13's halfway buffer on the drops' wide
       M7 rule
     - First try, the six drivers of every tile row beside the pins: the
       placer's repair, which estimated the new fixed drops on the default
       layers, read r3c2's ``ctl_shift`` 399 ps short (detail placement
       -164.2 ps; X11: -71.1); with the drops' M7 given to the estimates
       too (``top_route_tile_nets``), the tree stage was -123.3 ps, but all
       36 wide drops of a column aimed at the same pins jogged on M7 and
       left 32 "Rect Only" markers.  Second try, one band of drivers for
       each tile row (-5.2, -17.0, +12.5 and -28.8 um from the pins; the
       drops step across on M6 in the last channel) and the drivers kept
       off the tap cells: 1 marker; routed -53.0 / -15.1, ECO -52.7 / +0.6
       at 49,820 cells; the repair on routed wires undid all three rounds.
       The drops now run straight: per pin class 223 to 255 um on M6 and
       2,590 to 2,600 um on M7 (X13: 786 to 838 um on M6, 1,161 to 1,207
       um on M7; ``make drop-layers``).  Sign-off ``--only slack,electrical``
       passes.  Measure, extraction: SS setup with crosstalk -52.7 (the
       reset fan-out into ``tile_arow_feed[5]`` through four hold cells,
       and the record SRAM's inputs), FF hold -10.2 (``m_axis_*``); on
       sign-off's SPEF: setup -98.8 (record SRAM inputs, the same reset
       path; no drop among the ten worst; R3: -121.2 on the drops), hold
       -18.2.  The far SRAM's pin slew fell to 54.6 ps at SS, but the SRAM
       was clocked 62 ps after its writing registers at SS and 86 ps at FF,
       and hold gave each input four delay cells that cost setup 176 ps at
       SS.
   * - X15
     - X14's placement; the far SRAM's clock from a BUFx16f beside its
       leaf's driver, on the leaf's parent net, over the whole 170 um on the
       wide rule
     - Global route -18.3 / +6.4; the repair on routed wires added 9,505
       buffers, over the budget of 8,000, and stopped the stage; run again
       with a budget of 12,000: routed -34.2 / -3.5 at 58,471 cells.  Not
       kept.
   * - X17
     - X14's placement with X13's SRAM clocking (halfway, plain M7)
     - Repairs on routed wires 5,928 buffers (X13: 1,898); routed -30.8 /
       +2.5, ECO -2.3 / +2.7 at 55,336 cells.  Sign-off ``--only
       slack,electrical,clocks,routing,ir`` (``build/signoff/top_quick_x17``):
       slack, electrical and routing pass.  Measure on sign-off's SPEF: SS
       setup with crosstalk -55.3 (R3: -121.2), FF hold -10.5 (R3: -24.8);
       the worst classes are now the reset fan-out into ``u_seq.u_cg``
       (-55.3), tile r0c0's west outputs into ``energy_exit`` (-54.5), the
       record SRAM's inputs (-50.0) and the MMSE's accumulators (-46.2); at
       FF the west outputs of r0c0 into ``sh_exit`` (-10.5).
   * - X18
     - X14's placement; X13's halfway buffer put at three quarters of the
       way instead
     - Routed -35.1 / -2.3, ECO -35.0 / +0.9: the record SRAMs' inputs
       again (-35.0 to -14.7).  As in X15, a change of the tree's
       placement moved the routed result by some 30 ps.  Not kept.
   * - X19
     - X17's routed database; in the ECO, before the clock balance, the far
       SRAM's buffer moved to three quarters of the way
       (``clock_sram_slew_fix``, ``PNR_SRAM_CLOCK_FIX=move``)
     - The pin's slew fell from 86.4 to 56.1 ps at SS, but hold fell to
       -55.4 ps and the ECO ended at -69.8 / -49.4.  Not kept.
   * - X20
     - X17's routed database; in the ECO a BUFx8 beside the far SRAM's
       clock pin, behind the halfway buffer (``clock_sram_slew_fix``)
     - The pin's slew fell from 86.4 to 32.9 ps at SS; ECO -4.6 / +2.9 at
       55,471 cells.  Measure, extraction: SS setup with crosstalk -4.6
       (the record SRAM's ``wd_in[254]``), FF hold +2.9; shift mode passes.
       The flow of commit 5442932.
   * - X21
     - X20's flow from the placement (on X11's scan-swapped database): the
       exit registers ``energy_exit`` and ``sh_exit`` and the gate before
       each, 552 cells, fixed at the strip's east edge in their pin's row
       through global placement and then released
       (``top_place_exit_registers``)
     - The tree's hold repair 643 buffers (X14: 3,928); repairs on global
       routes 6,654 hold buffers, routed 5,746, ECO 3,773.  Routed -0.0 /
       +2.8, ECO -0.0 / +5.6 at 56,439 cells.  ``energy_exit[7]`` stands
       at (55.2, 397.4) um beside r0c0's pins (X20: (54.5, 124.5)).
       Measure, extraction: setup with crosstalk at SS -0.0 (the borrowing
       latch), hold at FF +3.8, both modes: the top meets with crosstalk on
       the flow's extraction.
   * - X22
     - X21's flow from the tree with the record's gate left unraised in the
       strip's balance (``PNR_EARLY_SRAM_GATES=u_record.u_cg.u_icg``; R5
       raised it by three delay cells to the sequencer's mean, so that the
       far record SRAM saw the clock 67 ps after the registers that write
       it at FF and its 50 ps of hold took four delay cells on each
       ``wd_in`` net, 250 to 290 ps at SS)
     - The routed repair added 8,256 hold buffers, over the budget of
       8,000, and stopped the stage; run again with a budget of 10,000:
       routed -0.0 / +5.9, ECO -0.0 / +7.3 at 54,003 cells.  The far SRAM
       still sees the clock 34 ps after its writers at FF (373.2 against
       314.0 ps, 25.0 of them credited), and its inputs keep their delay
       cells.  Sign-off ``--only slack,electrical,clocks,routing,ir``
       (``build/signoff/X22``): slack, electrical, routing and clocks
       pass.  Measure, extraction: setup with crosstalk at SS 0.0 (the
       latch), hold at FF +7.3; on sign-off's SPEF: setup -39.5 on 92
       endpoints (a ``load_slew`` BUFx2 over 136 um of M7 into the far
       SRAM's ``wd_in[135]``, 223.3 ps on that net; ``tile_arow_feed[21]``
       into tile r0c0, -33.9), hold +3.7.  Not kept.
   * - X24
     - X22's flow from the detailed placement with ``PNR_MAX_WIRE_UM=60``:
       the top's ``repair_design`` calls cut every net whose wire is over
       60 um (1,525 nets of X22 had a load over 60 um from their driver)
     - Detailed placement +26.3 (X21: -78.7), 1,041 more buffers; tree
       -13.1 / -104.4; routed -0.0 / +11.9, ECO -0.0 / +9.6 at 51,038
       cells.  Sign-off quick run (``build/signoff/X24``): slack,
       electrical, routing, clocks and IR pass.  Measure, extraction:
       setup 0.0, hold +3.5; on sign-off's SPEF: setup -63.7 on 200
       endpoints (SDFHx1 outputs: ``tile_arow_feed[15]`` into tile r0c0,
       147.7 ps on its QN net; the MMSE's ``op_a[1]``, 139.5 ps;
       ``m_axis_tready`` into ``u_back.u_tx``, -38.3), hold -2.1.  Not
       kept.
   * - X25
     - X24 with the strip's registers sized for their nets as in the tile
       (``PNR_TOP_FLOP_NET_UM=25``: 494 of 8,031 SDFHx1 take SDFHx2)
     - Repairs: tree 3,067 hold buffers; global route 605 design, 225
       setup, 2,955 hold; routed 914 (X21: 5,746).  Routed -0.0 / +6.3,
       ECO -0.0 / +4.6 at 48,107 cells (X21: 56,439).  Sign-off quick run
       (``build/signoff/X25``): slack and electrical pass.  Measure,
       extraction: setup -7.7 (``m_axis_tready`` into
       ``u_back.u_tx.m_axis_tdata[37]``: the port's path takes five delay
       cells for its hold), hold +3.1; on sign-off's
       SPEF: setup -46.4 on 438 endpoints (``u_rst.run`` into
       ``u_parser.s_axis_tready``, 158.2 ps on the reset register's QN
       net; ``m_axis_tready``, -40.2), hold -4.8.  Not kept.
   * - X26
     - X25 with ``-exact`` in the routed repairs' extraction (the repair
       adds ``-selective`` otherwise, which prices exactly only the nets
       near the worst slack, here the latch's 0.0)
     - Routed -0.0 / +5.2, ECO -0.0 / +3.6 at 49,499 cells.  Measure,
       extraction: setup -8.6 (``m_axis_tready``), hold +3.1; sign-off
       quick run (``build/signoff/X26``): slack, electrical, routing and
       clocks pass; on its SPEF: setup -41.2 on 406 endpoints, hold -4.7.
       The flow's ECO report read the same path at +15.3 ps: its virtual
       clock for the port follows the tree at 469.2 ps where the crosstalk
       session, one corner loaded, puts it at 492.9 ps, so the difference
       is the port's clock, not the extraction.  Not kept.
   * - X27
     - R5's routed top (X21's ``eco.odb``) repaired on sign-off's own SPEF
       files of R5 (``flow/top/eco_spef.tcl``, a stage of its own, not in
       ``make pnr``): the top under the aim with crosstalk terms, SS and FF
       from ``parasitics/SS.spef`` and ``FF.spef``, then the changed
       nets routed again
     - On the SPEF files the session read -31.0 ps, as the crosstalk
       session does.  First try, ``repair_timing -setup`` with a 20 ps
       margin and ``-hold`` with 12 ps: the setup repair was taken back
       (RSZ-9930: timed in full, -111.7 ps, since the nets that it touches
       go back to the layout tool's estimates), and the hold repair added
       1,465 buffers for its margin alone (RSZ-9967).  Second try, sizes
       and thresholds only (``-sequence {size vt_swap} -skip_cell_moves``)
       and no hold margin: taken back the same way.  Third try, the
       stage's own sizing: in each missing path the driver of the longest
       stage takes a cell of twice its drive, six rounds: -31.0, -26.1,
       -32.0, -29.1, -28.0, -37.1, -62.4 ps on the SPEF files (205 cells
       sized; a stronger driver throws its neighbours further), then on
       the layout tool's extraction -34.2 after routing (R5: 0.0).  The
       sizing does not converge.  Not kept.
   * - X29
     - R5's top flow from the floorplan on X28's tile views
       (``PNR_TILE_VIEWS=build/pnr/irc_tile_x28/views``)
     - The routed repair added 9,122 buffers, over the budget of 8,000,
       and stopped the stage (X21: 5,746); run again with a budget of
       12,000: routed -0.0 / +1.7, ECO -0.0 / +10.5 at 59,278 cells.
       Measure, extraction: setup with crosstalk at SS 0.0 (the latch),
       hold at FF +6.9, both modes.  Sign-off quick run
       (``build/signoff/X29``): slack passes; electrical fails on one pin's
       slew, ``_58361_/A2`` 0.3203 ns at SS against 0.32.  On its SPEF:
       setup with crosstalk -17.1 ps on 74 endpoints (``s_axis_tdata`` into
       the parser, ``m_axis_tready`` into ``u_back.u_tx``; R5: -31.0 on 93),
       hold -2.4 (the scan outputs of tiles r0c1 and r0c3 into their lockup
       latches; R5: +2.5).  Not a release layout: it fails sign-off's slew
       limit and needs a larger repair budget.
   * - X30
     - X29 from the routed stage with a slew margin of 10% in the routed
       repairs' ``repair_design`` (``PNR_ROUTED_SLEW_MARGIN=10``), budget
       12,000
     - Routed -2.9 / +4.7, ECO -0.0 / +4.5 at 58,667 cells.  Sign-off quick
       run (``build/signoff/X30``): slack, electrical, routing, clocks and
       IR pass (the slew miss of X29 is gone).  Measure, extraction: setup
       with crosstalk at SS 0.0, hold at FF +4.5; on sign-off's SPEF: setup
       -19.8 ps on 82 endpoints (the record SRAMs' ``wd_in``, 193.8 ps on
       one net; ``s_axis_tdata[43]`` into the parser), hold -2.6 ps (the
       scan outputs of tiles r0c1 and r0c3 into their lockup latches; R5:
       +2.5).  Better than R5 on setup with crosstalk, worse on hold; not
       a release layout.  A whole sign-off (``build/signoff/full_top_x30``,
       stopped in its DRC step to free the machine) passed 24 checks and
       failed ``lvs`` on ``gds/cells``: the top's GDS had merged the tile
       GDS of ``build/pnr/irc_tile`` (``PNR_TILE_GDS``'s default), not
       X28's, a setting of the trial and not of the layout.
   * - X31
     - R5's top flow from the routed stage with
       ``set_opt_config -wide_late_nets 1`` before the global route
       (``PNR_WIDE_LATE_NETS=1``): the setup repair on global routes may
       give long late nets a rule that keeps the next tracks free
     - No effect: the final DEF equals X21's.  On the global routes the
       repair found no late net to widen, since on its estimates these
       nets meet.
   * - X32
     - X31 with the setup repair on global routes aiming 60 ps past setup
       (``PNR_SETUP_MARGIN=60``; 15 by default there), so that the long
       nets that sign-off's SPEF reads up to 80 ps slower count as late;
       budget 12,000
     - Still no net took the rule (no ``LATE_NDR`` in the routed DEF).
       Global route -35.0 / +6.2 (X21: -25.6 / +6.4); routed -45.6 / +2.8,
       ECO -0.0 / +2.1 at 52,259 cells.  Sign-off quick run
       (``build/signoff/X32``): slack and electrical pass.  Measure,
       extraction: setup with crosstalk 0.0, hold -3.0; on sign-off's SPEF:
       setup -27.9 ps on 57 endpoints, hold -7.6 ps.  Not kept.
   * - X33
     - X30's routed database, the ECO again with a delay cell before each
       lockup latch whose hold the flow reads under 35 ps
       (``PNR_LOCKUP_HOLD_PS=35``: the flow reads lockups 1 and 3 at +29.4
       and +24.7 ps where sign-off's SPEF of X30 misses by 2.6 and 1.6 ps),
       and the final stage with X28's tile GDS
       (``PNR_TILE_GDS=build/pnr/irc_tile_x28/final.gds``)
     - Two delay cells; ECO -0.0 / +4.5 at 58,669 cells.  Measure,
       extraction: setup with crosstalk 0.0, hold +4.5.  Sign-off quick run
       with ``lvs`` (``build/signoff/X33``): slack, electrical, routing,
       clocks, LVS and IR pass.  On its SPEF: setup with crosstalk -19.9 ps on
       81 endpoints, hold -0.6 ps on 2 (the far record SRAM's ``addr_in[1]``
       and ``ce_in`` through their halfway repeaters; the lockups now
       meet).  The nearest to a release layout of these trials: better than
       R5 on setup with crosstalk on sign-off's SPEF (-31.0), 3.1 ps worse
       on hold there (+2.5).  Whole sign-off (``signoff run
       signoff/irc_top.toml -D layout=build/pnr/irc_top_x33 -D
       tile=build/pnr/irc_tile_x28``, ``build/signoff/full_top_x33``):
       SIGNOFF FAIL on ``drc`` (four V0.M1.AUX.3 markers, X28's two in
       tiles r0c2, r1c1, r1c2 and r2c3, in the 404 of 2,016 windows that
       the deck read) and ``record`` (cell area 6,593.2 um2 against R5's
       recorded 6,443.9, a figure of this trial, not a fault), with
       ``mutants`` open on its row and 27 checks passed, LVS, slack,
       electrical, clocks and IR among them; so R5 stands.  Flat, with X28's tile (``make measure-xtalk
       XTALK_LEVELS=flat XTALK_MODES=func``, ``build/h_xtalk/x33_flat``
       and, on the SPEF files of X28's whole tile sign-off and of this
       quick run, ``build/h_xtalk/x33_flat_spef``): setup with crosstalk at
       SS -67.8 ps on 12,938 endpoints on the extraction and -178.0 ps on
       21,755 on the SPEF files (R5: -78.3 and -207.1); hold at FF -11.3
       ps on 2,165 and -30.3 ps on 2,812 (R5: -15.4 and -34.4).
   * - X34
     - X33 from the clock tree with the tiles' clock drops on 0.544 um of
       M7 at 0.072 um spacing (``PNR_CLOCK_DROP_WIDTH=0.544``), so that the
       far tiles' clock roots see sharper edges (finding X21)
     - Every drop of rows 1 to 3 left its tile column for the channel
       beside it, with some 94 um more of narrow M6 (``make drop-layers``
       on ``final.def``: r3c3 410.9 um, 97.2 of it M6, against 316.4 and
       2.5 in X33), and the router's own slew check read r3c3's clock pin
       at 321.0 ps against its 308.5 (CTS-0989).  Routed -37.5 / +0.9,
       ECO -22.8 / +1.3 at 59,662 cells.  Sign-off's extraction
       (``signoff run ... --only parasitics``, ``build/signoff/X34p``)
       reads r3c3's drop at 5.37 kohm and 50.9 fF (X33: 4.15 kohm, 33.3
       fF): it counts M7 at the same ohms per um at any width.  Flat on
       those SPEF files (``build/h_xtalk/x34_flat_spef``): setup with
       crosstalk -267.1 ps on 30,515 endpoints, hold -36.9 ps.  Not kept.
   * - X35
     - X33 from the clock tree with the drops at 0.16 um and three times
       the spacing, 0.192 um (``PNR_CLOCK_DROP_SPACING=0.192``), to cut
       their coupled load
     - The same detour as X34 (r3c3 407.5 um, 94.2 of it M6).  Routed
       -7.5 / +0.9, ECO -0.0 / +4.3 at 57,124 cells.  Sign-off's
       extraction (``build/signoff/X35p``): r3c3's drop 5.17 kohm and 42.6
       fF, of which 0.19 fF coupled (X33: 0.14 fF; in R5 14.0 of 35.4 fF,
       9.5 of it to a tie net).  Flat on those files
       (``build/h_xtalk/x35_flat_spef``): setup -207.8 ps on 27,987
       endpoints, hold -65.0 ps.  Not kept.
   * - X36
     - R5's top flow with the flow's defaults from the clock tree on X21's
       placement (X6's views), after the clock drop options
     - Final DEF from its ``DESIGN`` line on equal to X21's (SHA-256
       ``9073b28f...``): with the options unset the flow still builds
       R5's top.
   * - X37
     - X33's routed database, the ECO again with a delay cell before each
       SRAM input whose hold with crosstalk at FF the flow reads under 8 ps,
       where its setup at SS is over 40 ps (``PNR_SRAM_HOLD_PS=8``)
     - No change: the far record SRAM's ``addr_in[1]`` and ``ce_in`` read
       hold +5.0 and +4.5 ps but setup only +11.2 and +12.4 ps with
       crosstalk on the extraction, under the floor, so no cell went in
       and the ECO ended as X33's (-0.0 / +4.5 at 58,669 cells).  The two
       inputs are held on both sides: the long nets' early and late deltas
       (some 100 ps at FF) leave under 20 ps between hold and setup.
   * - X39
     - X33's ECO database with X38's tile: the final stage again with
       X38's views and GDS (``PNR_TILE_VIEWS``, ``PNR_TILE_GDS`` of
       ``build/pnr/irc_tile_x38``)
     - Final -0.0 / +4.5 ps (the flow's figures, as X33).  Sign-off in
       parts (``build/signoff/X39``, then ``X39b`` for ``ir``, ``lvs``,
       ``drc``, ``levels`` and ``goals`` after the full disk): size,
       structure, crossings, design, equiv, placement, grid, macros,
       parasitics, electrical, slack, corners, power, rtl, exceptions,
       clocks, sdc, constrained, routing, IR, LVS and DRC pass, DRC on the
       same 404 of 2,016 windows in which X33's run found the four markers;
       ``levels`` fails since no whole run of the tile has judged X38's
       GDS, and ``goals`` has no bench figures in a run of parts.  The
       candidate for a next release run: tile X38 (``PNR_FLOP_NET_UM_X3=40``
       with ``TILE_ECO_MARKERS=flow/tile/eco_markers_x3.txt``) and the top
       of X33 on it (``PNR_ROUTED_SLEW_MARGIN=10``,
       ``PNR_LOCKUP_HOLD_PS=35``, a repair budget of 12,000).
   * - X40
     - The flow of commit 57e87ec (every option unset) on the netlist of
       the mended parser (commit ac6817c: ``!run`` in the parser's gate
       enable), the tile rebuilt from scratch (equal to X6: sign-off
       figures and cell count the same); first run of release 1.3
     - Routed -0.0 / +4.5, ECO -0.0 / +4.2 at 46,734 cells.  The route
       left 6 markers on M7; three ECO rounds left one, a same-net spacing
       at the one-track step of ``scan_out_drop_r3c3`` at (426.224,
       304.144) um, where the drops of r2c3 and r3c3 stepped across each
       other at r1c3's pin (the four ``scan_out`` buffers of a column stood
       at one x).  Sign-off: ``routing`` fails on that marker; every other
       check up to ``lvs`` passes, ``mutants`` open as before; stopped in
       ``drc`` (finding Y2).
   * - X41
     - X40 from the clock tree with each row's ``scan_out`` buffer 0.864
       um east of the row above's (commit cebdbdc,
       ``flow/top/scan_chains.tcl``)
     - Routed -0.0 / +3.3 at 49,485 cells, one M7 marker at r1c1's drop;
       the first ECO round cleared it (``eco: round 1, 0 nets``); ECO
       -0.0 / +3.2 at 49,486 cells.  Sign-off ``routing`` passes (6 of 6),
       and every other check up to ``lvs`` (``drc`` not run: the release
       run R6 at the same commit judged the same layout whole).
