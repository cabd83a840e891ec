Runs F1 to F10: tile controls in the clock row, chains behind the tree
=======================================================================

These runs start from run E2 (``r_e2_top_final_views.rst``), whose sign-off
setup missed by 171.7 ps on the strip's control registers driving the far
tiles, and whose final check left 1,795 router markers.  Every run is the
top on the signed-off tile T5 (93.69 um) and the same synthesized netlist,
8 or 6 threads, seed 1; figures are the flow's own (``reports/*.summary``,
``reports/route_drc.rpt``) unless a line says sign-off.  Run folders were
``build/pnr/irc_top_f<N>``; run F8 was then rebuilt by
``make pnr-top`` into ``build/pnr/irc_top`` with identical stage summaries.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router markers after detailed routing
     - Setup / hold (ps)
   * - F1
     - each tile's control and reset registers, with the cells between them
       and the tile's pins, fixed in the clock row above the tile during
       global placement; chains that end in the strip; a scan_en driver per
       tile; port buffers at their pins after placement; routed hold margin
       12 ps
     - 27,125, all in x 0 to 50, y 150 to 250 um
     - -0.0 / +5.7 (final)
   * - F2
     - the stream's port buffers moved east of the SRAMs; the placer keeps
       none of its own repair buffers (in F1 they stood over the array and
       were legalized up to 538 um away)
     - 53,699, same place
     - -81.7 / +5.2 (routed)
   * - F3a
     - no port buffers at all
     - 39,817, same place
     - -6.7 / -0.3 (final)
   * - F3b
     - port buffers put in before global placement
     - 2,360, same place
     - -0.0 / +2.8 (final)
   * - F4
     - F3b with the HB delay cells open to hold repair: 63,547 cells at the
       tree against 68,491
     - 1,938
     - -0.0 / +7.3 (final)
   * - F5
     - F4 with a 65 um strip
     - 37,317, same place
     - not carried on
   * - F6
     - chains stitched behind the tree in clock-net order (421 links between
       flops of different clock nets); 60,403 cells at the tree
     - 67
     - -2.3 / +9.3 (final)
   * - F8
     - F6 with detailed routing from M2 up and the clock drops' wide rule on
       M7 alone
     - 0 at the final check, no wiring fault, no antenna violation
     - -0.0 / +6.6 (final)
   * - F9
     - F8 with the scan_en and scan_out drops on wide M7 and a scan_out
       driver per tile, rebuilt from the tree
     - 0
     - -17.9 / +10.1 (final): a status register clocked 88 ps late
   * - F10
     - F8's route with the F9 drops made as an ECO
     - 0
     - -136.4 (the lockup latch of chain 14 fed from the clock row, 1,178 um
       of wire); not kept

Diagnosis of the router markers.  In F1 to F5 the markers sat in the strip
east of the input-buffer SRAMs and between the record SRAMs.  Counting the
cells there in F3a: 5,237 hold buffers and 3,663 slew buffers among 17,163
cells.  Followed to the pin they serve, 12,199 of the block's hold buffers
led to the scan input of a flop (3,212 to a data input, 688 to an SRAM's
data input): neighbours on a chain sat on different clock leaves, since the
chains were stitched by location before the tree.  Widening the strip (F5) did not move them.  Stitching behind the
tree in clock-net order (F6) removed them; the 65 markers left were M1
corner spacing beside cell pins, which routing from M2 up removed (F8).

Sign-off of F8 (``signoff run --only slack,electrical,clocks,routing,
placement,antenna``, then a whole run): setup and hold met in both modes at
every corner; clocks, routing, placement and LVS pass; the DRC deck found
one V0.M1.AUX.3 marker inside a tile (repaired in the tile T6); electrical
fails on the slew of the far tiles' scan_en (0.44 ns against 0.30 ns at
r3c1) and of two scan_out nets (0.35 ns against 0.32 ns); the netlist
readers stopped on F8's tie nets.  Runs F9 and F10 moved the slews but
broke timing elsewhere.

Runs F11 and F12.  F11 is F8 with the tie nets named apart from their tie
cells (sign-off's netlist readers stopped on F8's written netlist, where
each tie net had its cell's name) and scan outputs at 1 ps of output delay;
it routed with no marker and missed setup by 8.6 ps at SS in sign-off
(``m_axis_tready`` to the output packer).  F12 is F11 on the tile T6, with
the scan_en and scan_out drops of F9 and 15 ps of setup margin at global
route; it routed with no marker, and its whole sign-off
(``signoff_irc_top.txt``) misses setup by 15.8 ps at SS on 3 endpoints of
the sequencer and the slew of the far tiles' scan inputs, and passes DRC,
LVS, IR (0.74% VDD, 0.64% VSS against 2%), routing and the clocks check.
In every run from F8 on, the routed repair rounds stop with DPL-0050 (no
filler for the SLVT implant) and are undone, so the ECO does not mend the
last setup misses; leaving out antenna repair (tried at commit 723c8e8,
taken back in 3c3da4a) and a fill script of both flavours (a trial on F12's route, not
kept) did not change that.
