Flat timing and clock insertion of the block
============================================

``make -f scripts/measure/measure.mk measure-timing`` (in the build,
``measure-timing``) on the first routed top.

Netlists and parasitics
-----------------------

* Top: ``build/pnr/irc_top/final.odb`` (02:11 UTC), its netlist written
  without fill and taps, parasitics extracted with the platform's rules
  (59,481 of 61,261 signal nets carry wires).
* Tiles: ``build/pnr/irc_tile/route.odb`` (01:38 UTC), extracted the same
  way, read 16 times with ``read_spef -path u_tile_rRcC``.
* Constraints: ``constraints/irc_top_func.sdc`` and
  ``constraints/irc_top_shift.sdc`` with ``clock_tree_built`` set, so the
  port budgets count from the mean arrival over all 84,734 flip-flops of
  the top and the tiles; derates 0.95 and 1.05 as the SDC sets them.
* One layout-tool session per mode and corner: 663,000 cells, 3.1 GB, about 30 s.

Sign-off has no whole run of either level yet, so these are the flow's
databases, not sign-off's final netlists.

Figures, functional mode
------------------------

Clock arrival of a register is midway between its early and late arrival,
as sign-off takes it.  Skew is the latest less the earliest over every
flip-flop of the top and the 16 tiles.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - Setup WNS (ps)
     - -172.2
     - -55.1
     - +13.0
     - 0
   * - Setup TNS (ps)
     - -76,382
     - -201
     - 0
     - 0
   * - Hold WNS (ps)
     - +0.3
     - +4.6
     - +1.1
     - 0
   * - Clock insertion, latest (ps)
     - 594.8
     - 453.5
     - 377.0
     - 595
   * - Clock insertion, earliest (ps)
     - 457.5
     - 363.2
     - 311.4
     -
   * - Skew over all registers (ps)
     - 137.3
     - 90.3
     - 65.6
     - 100
   * - Register clock-pin slew, worst (ps)
     - 112.8
     - 108.3
     - 105.9
     - 60 at TT (sign-off)
   * - Pins over a Liberty slew limit
     - 199
     - 165
     - 156
     - 0

Shift mode gives the same clock figures and hold slack, and setup slack
above 4.2 ns.  The SDC sets no ``set_max_transition -clock_path``, so only
the sign-off limit of 60 ps at TT is held against the clock pins; the
slowest is an SRAM clock pin (``u_record.g_ctx[1].u_sram.u_ram/clk``), and
the slowest pin of the tree a tile's clock entry buffer (219 ps at SS).

Where the skew comes from (SS): the top's registers span 457.5 to 551.5 ps
(94 ps), each tile's 18.8 ps, and the tiles sit from 521 ps (row 3) to
594 ps (row 0) at their latest register, so the tiles of the north row run
up to 137 ps after the earliest registers of the strip.

Worst paths by where they start and end (setup slack in ps, SS): inside a
tile +14.5, tile to top +65.3, top to tile -172.2, top alone -153.7.  The
worst is from the lockup latch ``scan_lockup_15`` to the scan input of the
first flop of tile (3,3); in functional mode ``scan_en`` is held at 0, but
the scan input's setup check is still timed there.  The worst path of the
top alone is in the combiner (``u_back.u_mmse.op_b[1]`` to ``product[34]``).

Against the top's own timing by the tile's views
-------------------------------------------------

The same sessions with the tiles as ``build/pnr/irc_tile/views`` (written
00:30 UTC from the placed tile with an ideal clock) give setup WNS -1,529 ps
at SS and hold WNS -1,678 ps, with tile-to-tile paths at -1,058 ps (setup)
and -1,181 ps (hold), where the flat design has no such path in its worst
20,000.  The views predate the tile's clock tree and routing, so the top's
timing by them does not stand for the layout: they need writing again from
the routed tile, one corner a session, before the top's sign-off reads
them.  The top's own registers agree within 1 ps (top alone -153.7 ps in
both).

Not covered
-----------

1,207 drivers have no parasitics (1,063 of them full-adder ``CON`` pins
inside the top), and the tile's SPEF reading warns that 2 nets have loads
not joined by resistors and that names such as ``_41673_`` occur both as a
tile instance and as a top net.  The tile is the routed database, not its
final one, which appeared later.
