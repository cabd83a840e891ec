Utilization, SLVT share and angle broadcast
===========================================

``measure-utilization``, ``measure-slvt`` and ``measure-broadcast`` of
``scripts/measure/measure.mk`` on the flow's final databases of both levels
(``build/pnr/irc_tile/final.odb`` and ``build/pnr/irc_top/final.odb``, the
first of each).  Sign-off has no whole run yet.

Utilization
-----------

Cells are standard cells without fill, decap and taps; taps are given
apart.  The strip is the top's rows west of the array and south of its
north edge; the clock row is the rows north of the array.

.. list-table::
   :header-rows: 1

   * - Area
     - Rows (um2)
     - Cells
     - Cell area (um2)
     - Utilization
   * - Tile core, 93.96 x 93.96 um
     - 8,828.5
     - 39,081
     - 5,588.8
     - 63.3% (63.7% with taps)
   * - Strip
     - 17,498.1
     - 43,823
     - 6,387.4
     - 36.5% (36.9% with taps)
   * - Clock row
     - 4,270.7
     - 1,305
     - 205.1
     - 4.8%
   * - Strip and clock row
     - 21,768.8
     - 45,128
     - 6,592.5
     - 30.3%

40 cells (4.4 um2) stand on no row of either area, in the channels of the
clock row.  The specification sets no utilization limit; the scripts hold
the tile core and the strip to 70%, between the 68% that routed clean and
the 74% that did not on ASAP7 blocks of this size.

SLVT share
----------

``scripts/slvt_share.py`` on the netlists written from the final databases
(limit 28%):

* tile: 39,081 cells, 1,281 SLVT, 3.3%
* top: 45,168 cells, 1,887 SLVT, 4.2%
* block, the top and 16 tiles: 670,464 cells, 22,383 SLVT, 3.3%

Angle broadcast
---------------

The tile bench's chain run (built by the target from
``designs/irc_tile.json``) prints ``FIGURE broadcast_cycles 4``.

``scripts/measure/broadcast.py`` counts registers in the netlists: in the
tile, each angle input reaches the opposite output through 1 register and
no input reaches an angle output without one; in the top, no register stands
between neighbouring tiles' angle pins.
From each diagonal tile to the farthest tile of its row and column this is
its output register and one register per hop: 4 from tiles (0,0) and (3,3)
(3 hops), 3 from (1,1) and (2,2) (2 hops), limit 4.  The synthesized
netlists (``build/synth``) and the layout netlists give the same counts.

Release run R1
--------------

``make own-checks`` in the clean clone of commit 875dda6 that built and
signed off the release, starting with ``build/`` a link to a fresh
empty folder (run R1 on tile T8), with the layouts and sign-off
outputs of that clone:

* Utilization: tile 63.9 % (64.3 % with taps) of its 93.69 um square,
  39,103 cells of 5,609.9 um2; the strip 29.8 % of its rows (31,968 cells),
  the clock row 3.1 %; 523 cells (taps and ties) stand outside the strip
  and the clock row, in the tie row and column.  Limit 70 %: pass.
* SLVT share in sign-off's final netlists: tile 2.0 % (779 of 39,103), top
  5.8 % (1,985 of 34,048), the block with its 16 tiles 2.2 % (14,449 of
  659,696).  Limit 28 %: pass.
* Angle broadcast: 4 cycles from the tile bench's chain run and 4 register
  stages from (0,0) east to (0,3) in the synthesized and the final
  netlists.  Limit 4: pass.
