Mossback-IRC integration
========================

``irc_top`` is a hard macro in ASAP7 with one clock, ``clk``, at 1.125 GHz,
one synchronous reset and two AXI4-Stream interfaces.  It holds 16
instances of the hardened tile ``irc_tile`` and four SRAMs, and routes up to
M9.  In the routed run E1 (``runs/r_e1_top_ties.rst``) the macro is
473.04 x 418.50 um.  The ports and their behaviour are in
``doc/interface.rst``, and the design in ``doc/plan.rst``.

Views
-----

``make handoff`` copies the views of both levels into ``build/handoff``,
with a ``SHA256SUMS`` file over all of them.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/irc_top``
     - Built by
   * - Layout
     - ``final.gds``
     - the layout flow, ``build/pnr/irc_top/final.gds``
   * - Abstract
     - ``irc_top.lef``
     - the layout flow, ``build/pnr/irc_top/views``
   * - Timing, one per corner
     - ``irc_top_slow.lib``, ``irc_top_typical.lib``,
       ``irc_top_fast.lib``
     - the layout flow, ``build/pnr/irc_top/views``
   * - Netlist
     - ``final.v``
     - ``make signoff-top``, ``build/signoff/irc_top/layout``
   * - Parasitics
     - ``*.spef``
     - ``make signoff-top``, ``build/signoff/irc_top/parasitics``
   * - Constraints
     - ``irc_top_func.sdc``, ``irc_top_shift.sdc``
     - ``constraints/``

``build/handoff/irc_tile`` holds the same set for the tile.  You need it
only to run a flat analysis.  The flow's stages reach the top's clock
tree, routing and GDS, and build the tile's abstract and timing views, but
no stage writes the macro's own LEF and Liberty yet, and no routed run is
recorded.  Until both exist, ``make handoff`` cannot finish.

Placement and abutment
----------------------

The macro is meant to sit with the channel estimator on its west side and
the LLR consumer to its north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West, mid-height
     - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tlast``, ``rst_n``
     - M4
   * - West, south part
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M4
   * - North, west part over the strip
     - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``, ``sts_*``
     - M5
   * - North, 3 um from the northeast corner
     - ``clk``
     - M5

The macro uses every routing layer up to M9 over its whole area, so route
nothing across it.  Place the registers that drive and sample its ports
close to the pins: the port budgets below leave your side 355 ps on the
west and 480 ps on the north.

Clock
-----

``clk`` enters at the northeast corner.  Inside, a clock row along the
north edge carries the trunk west on M6 to the tiles' drivers, and M7
drops reach each tile.  The targets are an insertion delay of at most 595
ps from the pin to the registers and a skew within 100 ps over all
registers of the tiles and the top.  Balance the clock of the neighbours
that exchange data with the macro to its insertion delay, since every port
budget is counted from the mean clock arrival at the macro's registers.
The macro has no other clock and no clock output.  All clock gating is
inside and opens in scan shift.

Port timing
-----------

Budgets are the delay outside the port, counted from the mean clock arrival
at the macro's registers.  An input budget is the time your logic may take
after the clock edge to deliver the input, and an output budget the time
you may take from the output to your capturing register, setup included.
The minimum for hold is 0 ps everywhere.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (888.889 ps)
     - ``shift`` (10 ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``rst_n``
     - 355 ps
     - 5,000 ps
   * - ``s_axis_tready``
     - 355 ps
     - 5,000 ps
   * - ``m_axis_tready``
     - 480 ps
     - 5,000 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``sts_*``
     - 480 ps
     - 5,000 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 355 ps
     - 5,000 ps

Both modes use 27 ps of setup and 8 ps of hold uncertainty, derates of 0.95
and 1.05, a ``BUFx4_ASAP7_75t_L`` driver on every input and a 10 fF load on
every output.  ``scan_en`` is held low in ``func`` and high in ``shift``.

Supplies
--------

``VDD`` and ``VSS`` are on M9 straps 1.6 um wide at a pitch of 21.6 um.
Join your grid to them on M9.  The macro's grid runs from M9 through M8
straps, which lie over the tiles' own M6 straps, and M7 straps at their
crossings down to the rails.  The
block allows 3% static IR drop per rail from its M9 pins to any cell: 2% in
the top's grid and 1% inside the tiles.  Your grid must deliver the supply
at the M9 pins within your own budget.  The IR analysis counts 4 mW for
each input-buffer SRAM and 9 mW for each record SRAM.

Reset
-----

``rst_n`` is synchronous and active low, and comes from the west beside the
input stream.  Keep ``clk`` running during reset, and hold ``rst_n`` low for
at least 6 clock cycles, also at power-up.  The block has no asynchronous
reset, and its registers hold unknown values until the first reset.
``doc/interface.rst`` gives the ports during and after reset.

Scan
----

The macro has 16 scan chains, shifted at 100 MHz with ``scan_en`` high.
Chain ``k`` runs from ``scan_in[k]`` through all flops of tile ``k``
(``k = 4R + C``, row 0 north), a lockup latch and 457 or 458 of the top's
flops to ``scan_out[k]``.  With the T2 tile of 4,378 flops a chain is about 4,840
flops, or 48.4 us per load at 100 MHz.  Every clock gate is open while
``scan_en`` is high.  Each scan flop passes the chain on from its
inverted output, and a flop that was Q-type before the scan swap has an
inverter on its D input, so take the relation between chain bits and
register values from the final netlist.  The four SRAMs are not in the chains and have no test
bypass.
