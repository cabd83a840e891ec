Runs T9, T10 and G1 to G4: spare cells and the tile outline
===========================================================

Release 1.1 adds spare cells to both levels (``doc/plan.rst``, "Spare
cells") and moves the tile's core one row inside its die, so that the
tile's GDS stays inside its LEF outline.  The RTL and the synthesized
netlists are those of release 1.0.  Runs by hand, 8 threads, seed 1, into
folders of their own under ``build/pnr``; quick sign-off is ``signoff run
signoff/irc_top.toml -j 4 --only slack,electrical,clocks,routing`` with
``-D layout=`` and ``-D tile=`` naming the run's folders.

T9: spares and the core inset
-----------------------------

``make -f flow/flow.mk pnr-tile pnr-tile-views TILE_OUT=build/pnr/irc_tile_t9``.

* The flow asked for a core of ``0 0.135 93.69 93.555`` um; the floorplanner
  snapped its edges to whole rows (IFP-0028), so the core is ``0 0.27 93.69
  93.42`` um: 345 rows against 347 (the flow now asks for 0.27 um, which gives
  the same floorplan DEF).  The first
  M6 strap stays 0.513 um above the die's origin (its offset is now counted
  from the core's edge).  The GDS read back against the LEF by
  ``scripts/handoff_gds.py``: top cell box ``(0,0;93.69,93.69)``, PASS, where
  release 1.0's tile reached ``(0,-0.023;93.69,93.713)``.
* The spares stage put 49 groups (686 cells) on a 7 x 7 grid; the
  legalizer moved no cell more than 2.46 um from its group's centre.
* First build: the flip-flops' clock pins were left open, since their
  ``CLK`` pin is of the clock type and the stage connected only signal
  pins.  Sign-off's ``structure`` check refused it: ``fail undriven: 49
  undriven nets and pins ... spare_000_dff0.CLK``.  The stage and
  ``make spare-cells`` now take clock pins too.
* Second build (flip-flops on the clock): whole tile sign-off
  (``--out build/signoff/tile_t9``) passed 26 checks and failed ``drc`` on one
  marker, ``V0.M1.AUX.3`` at (87.13, 8.78) um.  Setup +28.8 ps at SS, hold
  +7.3 ps at FF.

T10: the marker mended
----------------------

``make -f flow/flow.mk tile-markers TILE_OUT=build/pnr/irc_tile_t9`` added
the marker to ``flow/tile/eco_markers.txt``; the next ``pnr-tile`` mirrored
its cell in the ECO stage, and ``tile-markers-check`` found no
``V0.M1.AUX.3`` marker in the whole tile.  Flow timing at the final stage:
+18.5 ps setup, +10.1 ps hold, 5,683.2 um2 of cells, 65.1% of the core with
taps.  ``make spare-cells``: 686 cells in 49 groups, 68.6 um2, 1.23% of the
other standard cells' 5,579.3 um2, farthest logic cell 9.4 um from its
nearest group; ``make spare-cells-fails`` refused the tile with one spare
removed (``spare_000_ao210 is missing``) and with one moved.

G1 to G4: the top
-----------------

G1 (first T9 views): the spares stage put 62 groups, 860 cells; its
flip-flops had the same open clock pins, and it was not signed off.

G2 (second T9 views, flip-flops clocked): quick sign-off failed
``electrical`` on 14 pins at SS (1 at TT and FF):

* ``u_tile_r3c3/ctl_energy`` 0.384 ns against 0.320 ns.  The drop from the
  clock row to tile row 3 is 311.7 um of M7, as in F17 (310.9 um), but its
  net held 68.1 fF against 42.1 fF in F17: a neighbour ran beside it for
  most of its length.
* The strip's scan enables: ``load_slew14093`` (BUFx2) drove 12 ``SE``
  pins over 107 um, up to 0.340 ns.

Two changes followed.  The 96 drops from the clock row to the tiles'
control and reset pins take the drop rule of the clock and ``scan_en``
drops (0.16 um wide at twice the spacing on M7, bounded to their straight
run and 10 um), and ``top_repair_design`` keeps a slew margin of 25%
rather than 15%.

G3: ``electrical``, ``routing`` and ``clocks`` passed; ``slack`` failed by
-4.4 ps at SS on ``s_axis_tvalid`` into ``u_parser.wr_data[14]`` (5
endpoints, -9.9 ps in all), where the flow's routed timing read +11.6 ps.

G4 (T10 views): the routed repair aims 20 ps past setup rather than 10.
Quick sign-off: ``slack`` 36 of 36, ``electrical`` 13 of 13, ``routing`` 6
of 6 and ``clocks`` 10 of 10 pass; setup 0 ps worst (the borrowing lockup
latch), hold +11.5 ps.  ``make spare-cells`` on G2: 860 cells in 62 groups,
84.4 um2, 1.55% of the other standard cells' 5,444.0 um2, farthest logic
cell 26.4 um from its nearest group; the tie cells of the tie column east
of the array stand up to 411.1 um from a group.

The release run R2 rebuilds T10 and G4 from a clean checkout
(``doc/release.rst``).
