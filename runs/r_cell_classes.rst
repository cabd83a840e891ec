Cell classes of the top, run F12
================================

Every standard cell of the top layout F12 at each stage database, in one
class by its name and master (``scripts/cell_classes.tcl``), and the causes
of the large classes read from the stage logs and the databases.

Layout: run F12 in ``build/pnr/irc_top_f12`` (the top of the whole sign-off
in ``signoff_irc_top.txt``, built at commit 5fd69fc on the tile T6).
Synthesized netlist: ``build/synth/irc_top/irc_top.v``, 25,602 instances:
25,582 standard cells, 16 tiles and 4 SRAMs.  Scripts: commit 4c0bec8 with
``scripts/cell_classes.tcl`` and ``scripts/handoff.mk`` of this record.
Commands::

  make cell-classes CELLS_TOP_DIR=build/pnr/irc_top_f12 \
    CELLS_BUILD=build/handoff/cells/f12
  make cell-hold-paths CELLS_TOP_DIR=build/pnr/irc_top_f12 \
    CELLS_BUILD=build/handoff/cells/f12 \
    CELLS_TILE_VIEWS=build/pnr/irc_tile_t6/views
  make cell-classes-fails CELLS_TOP_DIR=build/pnr/irc_top_f12 \
    CELLS_BUILD=build/handoff/cells/f12

Each stage is one layout-tool session (under a second; the final database
with fill, 2 seconds); the hold paths take 8 seconds with 4 threads.  Every
cell of every stage falls into a class (the script exits 1 on a cell that
no rule takes); the tiles and SRAMs are counted apart.

Cells by class and stage
------------------------

.. list-table::
   :header-rows: 1

   * - Class (names)
     - place
     - scan_stitch
     - detail_place
     - cts
     - route
     - eco
     - final
   * - logic from synthesis
     - 17,469
     - 17,469
     - 17,399
     - 17,360
     - 17,359
     - 17,359
     - 17,359
   * - registers and latches from synthesis
     - 8,068
     - 8,068
     - 8,068
     - 8,068
     - 8,068
     - 8,068
     - 8,068
   * - clock gates from synthesis
     - 28
     - 28
     - 28
     - 28
     - 28
     - 28
     - 28
   * - tap cells (``TAP_TAPCELL_ROW_*``)
     - 1,337
     - 1,337
     - 1,337
     - 1,337
     - 1,337
     - 1,337
     - 1,337
   * - row-end tap cells (``PHY_EDGE_ROW_*``)
     - 6,044
     - 6,044
     - 6,044
     - 6,044
     - 6,044
     - 6,044
     - 6,044
   * - tie cells, one per tile input (``tie_r*``)
     - 1,956
     - 1,956
     - 1,956
     - 1,956
     - 1,956
     - 1,956
     - 1,956
   * - tie cells split off by repair
     - 0
     - 0
     - 2
     - 2
     - 2
     - 2
     - 2
   * - fixed fillers of the tie row and column (``tie_fill_*``)
     - 18,116
     - 18,116
     - 18,116
     - 18,116
     - 18,116
     - 18,116
     - 18,116
   * - fillers (``FILLER_*``)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 563,970
   * - clock structure (``clock_*``)
     - 0
     - 0
     - 0
     - 25
     - 25
     - 25
     - 25
   * - clock balance delay cells (``clock_delay_*``)
     - 0
     - 0
     - 0
     - 176
     - 176
     - 176
     - 176
   * - clock tree buffers (``clkbuf_*``)
     - 0
     - 0
     - 0
     - 527
     - 527
     - 527
     - 527
   * - hold buffers (``hold*``)
     - 0
     - 0
     - 0
     - 3,683
     - 6,158
     - 6,158
     - 6,158
   * - slew and capacitance repair (``load_slew*``)
     - 0
     - 0
     - 2,023
     - 1,724
     - 7,719
     - 7,719
     - 7,719
   * - long-wire repair (``max_length*``)
     - 0
     - 0
     - 675
     - 194
     - 560
     - 560
     - 560
   * - setup repair buffers (``rebuffer*``)
     - 0
     - 0
     - 0
     - 324
     - 325
     - 325
     - 325
   * - setup repair, rebuilt logic (``remap*``)
     - 0
     - 0
     - 137
     - 163
     - 169
     - 169
     - 169
   * - input port buffers (``input*``)
     - 84
     - 84
     - 84
     - 82
     - 81
     - 81
     - 81
   * - output port buffers (``output*``)
     - 78
     - 78
     - 78
     - 78
     - 74
     - 74
     - 74
   * - scan_en buffers (``scan_en_*``)
     - 0
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
   * - scan_out buffers (``scan_out_*``)
     - 0
     - 0
     - 0
     - 32
     - 32
     - 32
     - 32
   * - scan lockup latches (``scan_lockup_*``)
     - 0
     - 0
     - 0
     - 16
     - 16
     - 16
     - 16
   * - **all standard cells**
     - 53,180
     - 53,196
     - 55,963
     - 59,951
     - 68,788
     - 68,788
     - 632,758
   * - without the fillers
     - 35,064
     - 35,080
     - 37,847
     - 41,835
     - 50,672
     - 50,672
     - 50,672

With the 16 tiles and 4 SRAMs, route and eco hold 68,808 instances, the
figure of the flow's reports.  No class named ``split*``, ``clone*``,
``wire*`` or ``max_cap*`` (rules exist for them) occurs in F12.  127
synthesized standard cells are gone by route: at placement the synthesized
tie cell (replaced by one tie per tile input) and the 16 buffers that tied
``scan_out`` (taken off for the scan outputs' own drivers), then 70, 39 and
1 cells taken out or rebuilt by repair at detail_place, cts and route.

Added (+) and removed (-) against the previous stage, by name:

.. list-table::
   :header-rows: 1

   * - Class
     - scan_stitch
     - detail_place
     - cts
     - route
   * - logic from synthesis
     - 0
     - -70
     - -39
     - -1
   * - clock structure, delay cells, tree
     - 0
     - 0
     - +25, +176, +527
     - 0
   * - hold buffers
     - 0
     - 0
     - +3,683
     - +2,483 -8
   * - ``load_slew*``
     - 0
     - +2,023
     - +95 -394
     - +6,084 -89
   * - ``max_length*``
     - 0
     - +675
     - +7 -488
     - +370 -4
   * - ``rebuffer*``
     - 0
     - 0
     - +324
     - +23 -22
   * - ``remap*``
     - 0
     - +137
     - +71 -45
     - +6
   * - scan cells
     - +16
     - 0
     - +48
     - 0

eco adds and removes nothing (its repair round was undone, eco.log
RCX-0970) and final adds only the 563,970 fillers.

What the table shows
--------------------

The top grows from 25,582 synthesized cells to 68,788 before fill.  43,333
cells are the flow's own: 27,455 of them (63%) are fixtures of the
floorplan, not logic: 18,116 fixed fillers that close the tie row and
column (floorplan.log, ``top: 18116 fillers close the tie row and column``),
6,044 row ends on the 3,022 row pieces left after the tiles and SRAMs cut
the rows (TAP-0004, ODB-0303), 1,337 taps and 1,958 ties.  The cells that
timing and electrical repair add are 15,659: 8,773 repair buffers and
rebuilt gates, 6,158 hold buffers and 728 clock cells.  Port and scan cells
are 219.

Hold buffers (6,158)
~~~~~~~~~~~~~~~~~~~~

Added by the hold repair of two stages, each with a 6 ps margin: cts on
placement estimates (3,683; cts.log: RSZ-0046 2,652 endpoints, RSZ-0032
85 and 3,598 buffers) and the route stage on global routes (2,483;
route.log: RSZ-0046 82 endpoints, RSZ-0032 5 and 2,478 buffers).  The
routed repair's 7 were undone with its round.

By the pins that each tree of hold buffers ends at (eco database):

* 3,331 buffers end at the data input D of a register (2,181 pins), 1,659
  at inputs of logic on the way to one (1,682 pins), 669 at SRAM inputs
  (265 pins), 20 at tile inputs and 57 at mixed loads;
* 422 end at the scan input SI of a register (262 pins), and 54 more at
  SI pins and logic together.

Only 476 of the 6,158 (8%) serve scan inputs.  Of the 244 scan links that
pass hold buffers, 240 join two registers on different clock leaves under
different clock gates or strip branches, 4 under the same one; the two
registers stand a median 12.9 um apart (largest 65.7 um).  The scan hold
buffers of earlier runs (12,199 in F3a, ``r_f_top_controls_scan.rst``) are
gone since the chains follow the tree; what is left are the links where a
chain crosses from one gate's registers to another's.

The data-pin buffers cover clock skew inside the strip.  On the eco
database with extracted parasitics (``make cell-hold-paths``), each
endpoint's worst hold path through a pin next to a hold buffer:

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths
     - Skew, capture less launch, median / 90%
     - Slack now, least / median
     - Slack with the buffers' delay taken off: under 0 / 0-6 / 6-12 / 12 ps and more
   * - FF
     - 5,300
     - 29.2 / 54.9 ps
     - 14.7 / 40.5 ps
     - 1,680 / 423 / 644 / 2,553
   * - SS
     - 5,300
     - 48.2 / 80.3 ps
     - 45.4 / 102.6 ps
     - 328 / 110 / 261 / 4,601

FF is the binding corner.  By endpoint at FF: register D 4,451 paths (7,270
buffer passes, skew median 27.7 ps, 1,298 under 0 ps without the buffers),
SRAM inputs 506 (1,313, 45.2 ps, 222), register SI 265 (481, 29.5 ps,
160), output ports 67, tile inputs 10.  The capture register sees the clock
a median 29 ps after the launch register: the strip's gated groups, which
the tree balanced at SS on placement estimates (cts.log: groups from 397.9
to 652.3 ps, raised to the latest with 176 delay cells), are not level at
FF on the routed wires.  Taking off each path's hold buffers' delay (an
estimate: the wire they drive stays), 1,680 of the 5,300 paths would miss
hold at FF and 2,553 would still keep 12 ps or more: the repair sized the
buffers on placement and global-route estimates with 6 ps of margin each
time, and the least hold slack on these paths is now 14.7 ps.

Slew and capacitance buffers (7,719) and long-wire buffers (560)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* detail_place, ``repair_design`` on placement estimates: 2,023
  ``load_slew`` and 675 ``max_length`` (detail_place.log: 822 slew and 64
  capacitance violations, 985 long wires; 2,694 buffers in 1,080 nets).
* cts: the setup repair removed 900 buffers (RSZ-0059), 394 and 488 of them
  of these two classes; ``repair_design`` added 119 (RSZ-0038).
* route, ``repair_design`` on global routes: 6,084 ``load_slew`` and 370
  ``max_length`` (route.log: 6,361 buffers in 5,115 nets).  The log counts
  8 slew violations and 800 long wires, and 5,109 nets "into or over blocks
  that need sharper edges" (RSZ-9972): this stage's buffers answer that
  rule of the tool, not the libraries' slew and capacitance limits.

Where they stand at eco: 7,223 ``load_slew`` in the strip and 496 in the
clock row.  By the box of the pins of the net that each buffer splits (the
original net with all its buffers): 3,025 ``load_slew`` buffers sit on 672
nets that span an SRAM, 1,351 on 453 nets that span a tile, 429 on 15 nets
that span both, and 2,914 on 1,845 nets that span neither.  Through the
buffers below them, 1,663 reach an SRAM pin, 546 a tile pin, 25 a port and
5,485 standard cells only.

Setup repair (325 buffers, 169 rebuilt gates)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rebuffer`` buffers come from the setup repair at cts (324); 88 of
them reach a tile pin.  The ``remap`` gates are cones rebuilt by the setup
repair (RSZ-9903: 62 cones at detail_place, 53 at cts, 4 at route), which
replaced 110 synthesized gates.

Clock cells (728)
~~~~~~~~~~~~~~~~~

25 cells of the clock structure placed by ``flow/top/cts.tcl`` (root,
trunk, strip roots, the array row, 16 tile drivers, 3 SRAM drivers), 527
tree buffers of the strip's 28 gated and free nets, and 176 delay cells
that raise the strip's groups to the latest one and the strip to the tiles.

The check refuses faulty inputs
-------------------------------

``make cell-classes-fails`` on F12: a copy of ``place.odb`` with one more
buffer named ``spare_buf_0`` (``unclassified: 1``, the cell named, exit
1); the synthesized netlist cut to its first 100,000 lines (``the netlist
ends before endmodule``, exit 1); a missing database (exit 1).  Each is
refused for the fault made, and the target passes.
