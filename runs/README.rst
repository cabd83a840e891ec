Physical runs
=============

Placement runs of ``irc_tile`` and ``irc_top`` with the flow in ``flow/``
(``make -f flow/flow.mk pnr-tile pnr-tile-views pnr-top``), timed at SS with
derates of 0.95 and 1.05, 27 ps of setup uncertainty, ideal clocks, scan flops
and clock gates in.  Runs before D1 and T3 are not routed, so they have no DRC count.
Overflow is the global placer's final density overflow.  Area is the
standard-cell area; utilization is over the core for the tile and over the
strip's and clock row's rows for the top.

Netlists: *stand-in* is a bring-up netlist synthesized from a small scratch
RTL under ``build/pnr/scratch`` before the project's RTL existed; *RTL* is
the project's RTL of that moment, synthesized with ``tools/synth.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area, utilization
     - Record
   * - T1
     - tile stand-in (16,987 cells)
     - detailed placement
     - +44.5
     - 0
     - -8.2
     - 0.099
     - not routed
     - 18,803 cells, 2,706 um2, 60.3% of a 66.96 um square
     -
   * - A1
     - top stand-in, T1 views
     - global placement
     - -533.1
     - -37,190
     - -28.8
     - 0.099
     - not routed
     - 17,565 cells
     - ``r_a1_tile_nets.rst``
   * - A2
     - as A1, nets between tiles kept
     - detailed placement
     - -241.3
     - -12,383
     - -30.9
     - 0.099
     - not routed
     - 15,935 cells
     - ``r_a1_tile_nets.rst``
   * - B1
     - top RTL (23,970 cells), T1 views
     - detailed placement
     - -242.5
     - -3,156
     - +8.4
     - 0.099
     - not routed
     - 31,817 cells
     - ``r_b1_long_nets.rst``
   * - B2
     - as B1, long nets on M6-M7, scan buffers at ports
     - detailed placement
     - -66.5
     - -1,137
     - +7.0
     - 0.099
     - not routed
     - 29,233 cells, 360.7 x 306.5 um die
     - ``r_b1_long_nets.rst``
   * - T2
     - tile RTL (34,698 cells)
     - detailed placement, views
     - +25.9
     - 0
     - -6.0
     - 0.100
     - not routed
     - 39,035 cells, 5,354 um2, 61.0% of a 93.69 um square
     - ``r_t2_c2_tile_size.rst``
   * - C2
     - top RTL, T2 views
     - detailed placement
     - -279.4
     - -3,231
     - +8.9
     - 0.099
     - not routed
     - 30,917 cells, 4,760 um2, 21.9% of the rows, 468.3 x 413.9 um die
     - ``r_t2_c2_tile_size.rst``
   * - C3
     - as C2, strip-to-tile nets left unbuffered (trial, not kept)
     - detailed placement
     - -909.2
     - -11,265
     - +8.9
     - 0.099
     - not routed
     - 30,605 cells
     - ``r_t2_c2_tile_size.rst``
   * - D1
     - top RTL, T2 views with a 4 fF clk pin (stand-in); clock structure, routed
     - detailed route given up (21,349 violations)
     - -333.4 (global route)
     - -10,209
     - -15.9
     - 0.099
     - 21,349
     - 49,561 cells
     - ``r_d1_top_route.rst``
   * - D2
     - as D1, the tile's obstructions clipped to its outline
     - routed, filled, GDS without the tile's layout
     - -358.4 (extracted)
     - -10,756
     - +1.1
     - 0.099
     - 0 routed; 2 Rect Only on M7 drops at the final check
     - 49,534 cells, 468.3 x 413.9 um die
     - ``r_d1_top_route.rst``
   * - T3
     - tile RTL, high effort (33,035 cells); M5 straps 1.02 um from the west edge (trial, not kept)
     - detailed route stopped after 25 minutes
     - +10.1 (global route)
     - 0
     - +9.9
     - 0.100; global route 0 tracks
     - 4 to 50 router violations left
     - 39,873 cells, 5,614 um2, 63.6% of a 93.96 um square
     - ``r_t3_t4_tile_route.rst``
   * - T4
     - as T3, M5 straps at 0.3 um, stacks beside west pins removed; clock tree, routed, ECO, GDS, views
     - sign-off: all but 2 DRC markers pass; after the ECO every check's own items pass (superseded by T5)
     - +22.3 (sign-off SS)
     - 0
     - +4.3 (sign-off FF)
     - 0.100; global route 0 tracks
     - 0 router; 2 V0.M1.AUX.3 deck markers, cleared by the ECO
     - 40,302 cells (155,696 with fill), 5,624 um2, 63.7% of a 93.96 um square
     - ``r_t3_t4_tile_route.rst``
   * - T5
     - tile RTL with registered ctl_swap and ctl_shift (32,882 cells); one site of padding, hold margin 10 ps; clock tree, routed, ECO, GDS, views
     - sign-off: every check's own items pass; see ``signoff_irc_tile.txt``
     - +26.0 (sign-off SS)
     - 0
     - +9.7 (sign-off FF)
     - 0.100; global route 0 tracks
     - 0 router; 2 V0.M1.AUX.3 deck markers, cleared by the ECO
     - 40,200 cells (153,321 with fill), 5,643 um2, 64.3% of a 93.69 um square
     - ``r_t3_t4_tile_route.rst``

   * - E0
     - top RTL, T4 views (93.96 um tile), D2 floorplan
     - global route stopped with congestion at the south edge
     - -75.3 (CTS)
     - -1,552
     - -22.3
     - 0.099
     - not routed
     - 39,779 cells at CTS
     - ``r_e1_top_ties.rst``
   * - E2
     - E1's scripts on the signed-off tile's views (T5, 93.69 um), die 473.040 x 418.230 um
     - routed, ECO, filled, GDS; sign-off slack and clocks only
     - -110.9 (extracted, final); -22.5 after detailed placement
     - -2,485
     - +2.3 (extracted, final)
     - 0.098
     - 1,795 router markers at the final check
     - 82,926 cells before fill, 151,930 um2 with the macros
     - ``r_e2_top_final_views.rst``
   * - E1
     - as E0, a tie cell beside each constant tile input, loop bands south and east, die 473.040 x 418.500 um
     - routed (router bounded to 900 s), filled, GDS; sign-off quick excerpt
     - +1.6 (extracted, final)
     - 0
     - +2.3 (extracted, final)
     - 0.098
     - 1,120 router markers left, 870 of them at the input SRAMs' pins in the strip
     - 62,344 cells without the tie row's 18,123 fillers, 473.040 x 418.500 um die
     - ``r_e1_top_ties.rst``
   * - F1 to F11
     - top on the T5 views; control registers in the clock row, chains behind the tree, routing from M2 up
     - routed, ECO, GDS; F8 whole sign-off (its figures in ``r_f_top_controls_scan.rst``)
     - F8 -0.0 (extracted, final); sign-off setup met
     - 0
     - F8 +6.6 (extracted, final)
     - 0.099
     - F1 to F5: 1,938 to 53,699 router markers; F6: 67; F8 and F11: 0
     - F8: 68,443 cells before fill
     - ``r_f_top_controls_scan.rst``
   * - T6
     - T5 with the third V0.M1.AUX.3 marker in the ECO's list
     - ECO, final, views; whole sign-off
     - see ``signoff_irc_tile.txt``
     - 0
     - see ``signoff_irc_tile.txt``
     - 0.100
     - 3 cells mirrored, 0 router markers after the ECO
     - as T5
     - ``r_f_top_controls_scan.rst``
   * - F12
     - F11 on the T6 views, with wide scan drops and 15 ps setup margin at global route (commit 5fd69fc)
     - routed, ECO, GDS; whole sign-off (``signoff_irc_top.txt``)
     - -15.8 (sign-off SS, 3 endpoints); -11.7 (extracted, final)
     - -23.5 (sign-off SS)
     - +3.5 (sign-off)
     - 0.099
     - 0 router markers; sign-off DRC and LVS pass
     - 68,808 cells before fill, 150,653 um2 with the macros, 473.040 x 418.230 um die
     - ``r_f_top_controls_scan.rst``
   * - T7
     - T6 with a fixed BUFx12f on ``scan_out``
     - ECO, final, views; whole sign-off
     - +13.5 (extracted, route)
     - 0
     - +10.8 (extracted, route)
     - 0.100
     - sign-off: IR VSS 1.06 % and 5 V0.M1.AUX.3 markers fail, the rest pass
     - 39,880 cells
     - ``r_g_top_closure.rst``
   * - F13
     - F12 on T7: tie row closed by blockages, decisions beside their inputs, tile latency at the pins' slew, BUFx24 scan_en drivers
     - routed, ECO, GDS; quick sign-off, flat timing
     - -14.3 (sign-off SS, a stream input)
     - -0.1 (sign-off SS)
     - -2.8 (sign-off FF)
     - 0.099
     - 9 slew pins in sign-off; flat insertion 543.2 ps, skew 81.2 ps
     - 49,563 cells before fill
     - ``r_g_top_closure.rst``
   * - T8
     - T7 with scan_en through one BUFx4f, rows on rails without stacks closed, markers over the whole tile
     - ECO, final, views; whole sign-off, then LVS after the fill fix
     - +23.7 (sign-off SS)
     - 0
     - +9.8 (sign-off FF)
     - 0.100
     - 0 V0.M1.AUX.3 over the whole tile; IR and DRC pass; LVS wells fixed in the final stage
     - 40,320 cells
     - ``r_g_top_closure.rst``
   * - F14 to F20
     - SLVT scan_en drivers, row-3 ties from the south, crosstalk cures off, gates at the middle of their registers (F15), tile drops behind delay cells (F16), routed margins (F17, F18), balance steps (F19), a tile lead (F20)
     - routed, ECO, GDS; quick sign-off, flat timing
     - F15 and F16: sign-off setup met; F20 -6.4
     - 0 (F15, F16)
     - met (F15, F16)
     - 0.099
     - F14 on: sign-off electrical passes; F16 flat insertion 465.3 ps, skew 84.6 ps at SS
     - 41,000 to 42,038 cells before fill
     - ``r_g_top_closure.rst``

   * - R1
     - the release: a clean ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit 875dda6, with ``build/`` a link to a fresh empty folder (tile T8 and the top rebuilt from scratch; the top equals F17)
     - every level to GDS; whole sign-off of both levels; own checks
     - 0 on a borrowing lockup latch; met at every corner (sign-off)
     - 0
     - +2.8 (sign-off FF)
     - 0.099
     - tile SIGNOFF PASS; top SIGNOFF OPEN (27 checks pass, mutants open); DRC and LVS pass at both levels
     - 41,449 top cells before fill, 40,320 per tile
     - ``signoff_irc_tile.txt``, ``signoff_irc_top.txt``, ``r_g_top_closure.rst``
   * - R2
     - release 1.1: a clean ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit 7311b5f, with ``build/`` a link to a fresh empty folder (tile T10 and the top rebuilt from scratch; the top equals G4)
     - every level to GDS; whole sign-off of both levels; own checks; hand-off and its read-back
     - 0 on a borrowing lockup latch; met at every corner (sign-off)
     - 0
     - +11.5 (sign-off FF)
     - 0.099
     - tile SIGNOFF PASS; top SIGNOFF OPEN (27 checks pass, mutants open); DRC and LVS pass at both levels; ``make handoff-check`` passes
     - 35,870 top cells in sign-off's netlist, 39,408 per tile, spares included
     - ``signoff_irc_tile_1.1.txt``, ``signoff_irc_top_1.1.txt``, ``handoff_check_1.1.txt``, ``r_h_spares.rst``
   * - R3
     - release 1.2: a clean ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit 895b8b5, with ``build/`` a link to a fresh empty folder (tile X6 and top X13 rebuilt from scratch, equal to the hand-made runs); the top's sign-off run again by the same command after the machine's memory cut it
     - every level to GDS; whole sign-off of both levels; release runs; own checks; crosstalk sessions of both sources and the flat top
     - 0 on a borrowing lockup latch (sign-off); with crosstalk: tile +8.2 / +10.8, top -4.4 / -121.2 (extraction / SPEF)
     - 0
     - +5.9 (sign-off FF); with crosstalk: tile +10.1 / +7.6, top +3.8 / -24.8
     - 0.100
     - tile SIGNOFF PASS; top SIGNOFF OPEN (27 checks pass, mutants open); DRC and LVS pass at both levels
     - 43,759 top cells and 43,308 per tile in sign-off's netlists
     - ``signoff_irc_tile_1.2_r3.txt``, ``signoff_irc_top_1.2_r3.txt``, ``cell_classes_1.2_r3.txt``, ``r_x_aim.rst``, ``r_xtalk.rst``
   * - R4
     - release 1.2, second run: a clean ``make signoff SIGNOFF_RUN_ARGS=--record`` at commit 5442932, stopped in its tile stages when run X21 met on the flow's extraction
     - synthesis and the tile's first stages
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - none
   * - R5
     - release 1.2, third run: a clean ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit cf5c03c, with ``build/`` a link to a fresh empty folder (tile X6 and top X21 rebuilt from scratch, equal to the hand-made runs); then ``signoff run --release`` at each level, beside the own checks, and the hand-off with its read-back
     - every level to GDS; whole sign-off of both levels; release runs; own checks with crosstalk sessions of both sources and the flat top; hand-off
     - 0 on a borrowing lockup latch (sign-off); with crosstalk: see ``r_xtalk.rst`` (Release 1.2 layouts, run R5)
     - 0
     - +13.2 (sign-off FF)
     - 0.098
     - tile SIGNOFF PASS; top SIGNOFF OPEN (27 checks pass, mutants open); DRC and LVS pass at both levels
     - 49,038 top cells and 43,308 per tile in sign-off's netlists
     - ``signoff_irc_tile_1.2.txt``, ``signoff_irc_top_1.2.txt``, ``signoff_*_release_1.2.txt``, ``cell_classes_1.2.txt``, ``r_x_aim.rst``, ``r_xtalk.rst``
   * - X40, X41 (top)
     - release 1.3, first runs: the flow of commit 57e87ec on the mended parser's netlist (X40), then from the clock tree with the ``scan_out`` drop buffers 0.864 um apart per tile row (X41, commit cebdbdc); the tile rebuilt equal to X6
     - every stage to GDS; whole sign-off up to ``lvs`` (``drc`` not reached in either)
     - -0.0 (flow, the borrowing latch)
     - 0
     - X40 +4.2, X41 +3.2 (flow)
     - 0.098
     - X40: one M7 router marker left, sign-off ``routing`` fails; X41: ``routing`` passes
     - X40 46,734, X41 49,486 top cells before fill
     - ``r_x_aim.rst``
   * - R6
     - release 1.3: a clean ``make signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit cebdbdc, with ``build/`` a link to a fresh empty folder (tile equal to X6, top equal to X41); then ``signoff run --release`` at each level beside the own checks, the hand-off with its read-back and ``make cell-classes``
     - every level to GDS; whole sign-off of both levels; release runs; own checks with crosstalk sessions of both sources and the flat top; hand-off
     - 0 on a borrowing lockup latch (sign-off); with crosstalk: see ``r_xtalk.rst`` (Release 1.3 layouts, run R6)
     - 0
     - +3.3 (sign-off FF)
     - 0.098
     - tile SIGNOFF PASS; top SIGNOFF OPEN (28 checks pass, mutants open); DRC and LVS pass at both levels
     - 42,085 top cells and 43,308 per tile in sign-off's netlists
     - ``signoff_irc_tile_1.3.txt``, ``signoff_irc_top_1.3.txt``, ``signoff_*_release_1.3.txt``, ``cell_classes_1.3.txt``, ``handoff_check_1.3.txt``, ``r_x_aim.rst``, ``r_xtalk.rst``
   * - T9, T10
     - T8's netlist with spare cells (49 groups) and the core one row inside the die; T10 with T9's one V0.M1.AUX.3 marker mirrored
     - ECO, final, views; whole sign-off of T9
     - +28.8 (T9, sign-off SS); +18.5 (T10, flow)
     - 0
     - +7.3 (T9, sign-off FF); +10.1 (T10, flow)
     - 0.100
     - T9: 26 checks pass, DRC one marker; T10: no V0.M1.AUX.3 marker in the whole tile; GDS within the LEF outline
     - 686 spare cells, 5,683.2 um2 of cells (T10)
     - ``r_h_spares.rst``
   * - G1 to G4
     - F17's flow with spare cells (62 groups); control drops on the drop rule and slew margin 25% (G3); routed setup margin 20 ps (G4)
     - routed, ECO, GDS; quick sign-off (G2 to G4), DRC, LVS, IR (G4)
     - G3 -4.4 (sign-off SS, a stream input); G4 0 on the borrowing lockup latch
     - 0 (G4)
     - +11.5 (G4, sign-off FF)
     - 0.099
     - G2: 14 slew pins in sign-off; G4: slack, electrical, routing and clocks pass
     - 860 spare cells; 43,271 top cells before fill (G4)
     - ``r_h_spares.rst``
   * - X1 to X6 (tile)
     - the flow under the layout tool's aim with crosstalk terms (``flow_aim``); hold repair at the tree without crosstalk terms (X3); registers of drive 1 on QN nets over 25 um sized up (X4); every port buffered (X5); routed setup margin 10 ps and the ECO's wiring repair (X6)
     - routed, ECO, GDS, views; crosstalk sessions at SS and FF; quick sign-off (X4 to X6)
     - X1 did not converge in detailed routing; X3 -3.9 (flow, with crosstalk); X6 +8.2 with crosstalk, +58.1 (sign-off SS)
     - 0 (X4 to X6)
     - X6 +10.1 with crosstalk (FF), +10.9 (sign-off FF)
     - 0.100
     - X4 fails sign-off's port_buffers; X5 and X6: slack, electrical, routing, IR pass (clocks too on X6); X6 no V0.M1.AUX.3 marker in the whole tile
     - 44,518 cells, 69.6% of the core (X6)
     - ``r_x_aim.rst``
   * - X1 to X13 (top)
     - the flow under the aim (X1); trials of a long-net and an SRAM-net spacing rule (X3 to X7, not kept); every port buffered (X10); the ECO routes the nets around a marker (X10b); repeaters halfway on long SRAM inputs (X12); the far SRAM's clock buffer halfway (X13)
     - routed, ECO, GDS; crosstalk sessions; quick sign-off (X10, X12)
     - X1 -62.7, X11 -73.8, X12 -6.4, X13 -4.4 (with crosstalk, SS); 0 plain
     - -4.4 (X13, with crosstalk)
     - X1 -29.1, X12 -37.0, X13 +3.8 (with crosstalk, FF); X12 +4.8 (sign-off FF)
     - 0.099
     - X3, X4, X7: the detailed router did not converge; X10: one M7 marker on a scan-out drop, cleared by X10b's ECO; X12: slack, electrical, clocks, routing, IR pass
     - 51,160 top cells before fill (X13)
     - ``r_x_aim.rst``
   * - X14 to X21 (top)
     - control and reset drops as designed stages from fixed drivers in the clock row (X14); the far SRAM's clock wire on the wide rule (X14) or fed beside its leaf's driver (X15, not kept); X13's SRAM clocking on X14's placement (X17); the halfway buffer at three quarters of the way (X18, X19, not kept); a BUFx8 beside the far SRAM's clock pin in the ECO (X20); the exit registers beside the west column's outputs (X21); no run X16
     - routed, ECO, GDS; crosstalk sessions on both sources; quick sign-off (X14, X17, X20, X21); flat timing (X20)
     - with crosstalk, extraction / SPEF: X14 -52.7 / -98.8, X17 -2.3 (flow) / -55.3, X20 -4.6 / -54.6, X21 0.0 (the borrowing latch) / -31.0
     - X21 0 (extraction, with crosstalk)
     - with crosstalk, extraction / SPEF: X14 -10.2 / -18.2, X17 +2.7 (flow) / -10.5, X20 +2.9 / -10.0, X21 +3.8 / +2.5; X21 +13.2 (sign-off FF)
     - 0.098 (X21)
     - X14, X17, X20, X21: slack and electrical pass; X17, X20, X21: routing and clocks pass; X21: IR passes; X20: flat clock pin slew 52.0 ps at TT
     - 56,439 top cells before fill (X21)
     - ``r_x_aim.rst``
   * - X23, X28 (tile)
     - the tile under the top's share of 1.04 (X23, stopped at global route); SDFHx2 registers on QN nets over 40 um sized to SDFHx3 (X28), trials after R5 for the flat class
     - X23 to global route; X28 routed, ECO, GDS, views; crosstalk sessions of the tile on both sources; flat sessions on the extraction with R5's top; quick and whole sign-off (X28: SIGNOFF PASS)
     - X23 -41.2 (flow, global route); X28 +21.6 / +26.2 with crosstalk (extraction / SPEF), +61.1 (sign-off SS); flat with crosstalk -73.7 (X28 with X21, extraction)
     - 0 (X28, with crosstalk); flat -355,742.4 (X28 with X21, extraction)
     - X28 +9.5 / +8.3 with crosstalk, +11.2 (sign-off FF); flat -12.9 (extraction)
     - 0.100
     - X23 70.7% of the core at global route, over the limit; X28: slack, electrical, clocks, routing, IR pass
     - 43,676 cells, 69.1% of the core (X28)
     - ``r_x_aim.rst``
   * - X22 to X27, X29 to X33 (top)
     - trials after R5 for the top's setup with crosstalk on sign-off's SPEF: the record's gate left unraised (X22); long nets cut at 60 um (X24); the strip's registers sized for their nets (X25); exact extraction in the routed repairs (X26); repairs and sizing on sign-off's SPEF files (X27, ``flow/top/eco_spef.tcl``); R5's top flow on X28's tile (X29) with a routed slew margin (X30) and delay cells before two lockup latches (X33); a spacing rule for long late nets (X31, X32); none kept
     - routed, ECO, GDS; crosstalk sessions on both sources; quick sign-off (X22, X24 to X26, X29, X30, X32, X33); whole sign-off of X30 (stopped in DRC)
     - with crosstalk, extraction / SPEF: X22 0.0 / -39.5, X24 0.0 / -63.7, X25 -7.7 / -46.4, X26 -8.6 / -41.2, X27 -34.2 (flow, after routing), X29 0.0 / -17.1, X30 0.0 / -19.8, X31 as X21, X32 0.0 / -27.9, X33 0.0 / -19.9
     - with crosstalk, extraction / SPEF: X22 0.0 / -643.4, X24 0.0 / -4,307.5, X25 -25.4 / -5,835.8, X26 -29.7 / -5,642.0, X29 0.0 / -407.0
     - with crosstalk, extraction / SPEF: X22 +7.3 / +3.7, X24 +3.5 / -2.1, X25 +3.1 / -4.8, X26 +3.1 / -4.7, X29 +6.9 / -2.4, X30 +4.5 / -2.6, X32 -3.0 / -7.6, X33 +4.5 / -0.6
     - 0.098
     - X22, X24, X26, X30, X33: slack, electrical, routing, clocks pass (X24 and X30 IR too, X33 LVS too); X25, X32: slack, electrical pass; X29 fails one pin's slew (0.3203 ns against 0.32)
     - 48,107 (X25) to 59,278 (X29) top cells before fill
     - ``r_x_aim.rst``
   * - X34, X35 (top)
     - trials after R5 for the flat class, on X33 from the clock tree: the tiles' clock drops on 0.544 um of M7 (X34) or at 0.192 um spacing (X35); neither kept
     - routed, ECO, GDS; sign-off's extraction alone (``--only parasitics``); flat crosstalk sessions on its SPEF files
     - flow: X34 -22.8, X35 -0.0 (ECO); flat with crosstalk on the SPEF files: X33 -178.0, X34 -267.1, X35 -207.8
     - flat on the SPEF files: X33 -1,221,542.2, X34 -2,670,175.4, X35 -2,110,909.5
     - flow: X34 +1.3, X35 +4.3; flat on the SPEF files: X33 -30.3, X34 -36.9, X35 -65.0
     - 0
     - router: 0 violations after the ECO; sign-off's layout checks not run (trials judged on extraction and flat timing)
     - 59,662 (X34), 57,124 (X35) top cells before fill
     - ``r_x_aim.rst``
   * - X38 (tile), X39 (top)
     - the candidate for a next release: X28's tile ECO again with its two V0.M1.AUX.3 markers in the list (``flow/tile/eco_markers_x3.txt``), and X33's top with X38's views and GDS
     - ECO, GDS, views (X38); final stage (X39); sign-off in parts at both levels
     - X38 +21.6 (flow), +61.1 (sign-off SS); X39 -0.0 (flow, the borrowing latch), sign-off slack passes
     - 0 (flow)
     - X38 +10.2 (flow), +11.2 (sign-off FF); X39 +4.5 (flow)
     - 0
     - X38: no V0.M1.AUX.3 marker in the whole tile; placement, grid, LVS, equiv, parasitics, electrical, slack, routing, IR, clocks, DRC pass; X39: every check run passes, DRC and LVS among them; ``levels`` fails (no whole tile run judged X38's GDS)
     - 43,676 tile cells, 69.1% of the core; 58,669 top cells before fill
     - ``r_x_aim.rst``

Pictures of the last placed levels: ``irc_tile_placed.png`` (T2) and
``irc_top_placed.png`` (C2, 468.3 x 413.9 um); of the routed top:
``irc_top_routed.png`` (R6: drawn from the release 1.3 clone's final DEF with ``flow/picture.tcl``, ``PNR_STAGE=final``); of the routed tile: ``irc_tile_routed.png`` (the release tile, X6, final DEF).

``r_check_fails.rst`` shows the floorplan check refusing a bad layout.
``measure_throughput.rst`` records the back-to-back throughput of the top
bench at RTL (``scripts/measure/throughput.py``), which needs no layout.
