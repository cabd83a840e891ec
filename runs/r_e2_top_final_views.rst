Run E2: the top on the signed-off tile's views
==============================================

E2 runs the scripts of E1 unchanged on the views of the routed tile T5,
which passed its whole sign-off (93.69 um square; E1 used the 93.96 um
abstract of an earlier tile route).  Command:
``make -o build/pnr/irc_tile/views/irc_tile.lef -o build/pnr/irc_tile/final.gds
-W flow/top/floorplan.tcl pnr-top``, which rebuilds every top stage from the
floorplan and keeps the tile as signed off.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Detailed placement
     - -22.5
     - -72
     - +9.6
   * - Global route
     - -143.7
     - -2,179
     - +2.5
   * - Detailed route, ECO, final
     - -110.9
     - -2,485
     - +2.3

The final check counts 1,795 router markers (E1: 1,120 after its bounded
route).

Worst paths at SS, from ``reports/final.failing.tsv``::

   u_tile_r2c3/ctl_energy   from tile_energy[11]   -110.9  skew -184.7  buffers 656.5  length 906 um
   u_tile_r3c3/ctl_shift    from tile_shift[15]    -100.5  skew -206.9  buffers 573.4  length 958 um
   u_tile_r2c3/ctl_swap     from tile_swap[11]      -90.1  skew -183.1  buffers 617.8  length 837 um
   u_back.u_mmse.product_low[22]                   -89.8  logic 626 ps

Diagnosis.  The control registers in the strip are clocked about 185 to
210 ps after the far tiles' control registers, so the strip-to-tile paths
lose that much to skew, and their wires run 2.0 to 2.7 times the straight
distance through the clock row.  The strip's late clock is the same
imbalance that gives the flat skew of about 144 ps in E1.  The combiner's
halved multiply still takes 626 ps of logic at SS.

Next: balance the strip's tree against the tile pins on extracted wires
(the ECO stage's balance added no delay here), and give each tile column a
control register in the clock row, so the far-tile wires become two
shorter register-to-register paths of equal latency to every tile.
