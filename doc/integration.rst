Mossback-IRC integration
========================

``irc_top`` is a hard macro in ASAP7 with one clock, ``clk``, at 1.125 GHz,
one synchronous reset, two AXI4-Stream interfaces and 16 scan chains.  It
holds 16 instances of the hardened tile ``irc_tile`` and four SRAMs, and
uses every metal layer up to M9.  The ports and their behaviour are in
``doc/interface.rst``, the design in ``doc/plan.rst``.

**Which layouts.**  Every figure on this page comes from the top run F12
(built at commit 5fd69fc, ``build/pnr/irc_top_f12``) on the tile run T6
(``build/pnr/irc_tile_t6``), the layouts of the whole sign-off in
``runs/signoff_irc_top.txt`` and ``runs/signoff_irc_tile.txt``.  The block
is **not signed off** (see `Not signed off`_).  The final figures come from
the final layouts, which are rebuilt into ``build/pnr/irc_top`` and
``build/pnr/irc_tile``; the commands below give them again from there.

Outline and pins
----------------

The outline is 473.04 x 418.23 um (``SIZE`` in ``irc_top.lef``, origin 0
0, ``CLASS BLOCK``).  The pin map below is read from the top's LEF by
``make handoff-pins`` (``scripts/handoff_check.tcl`` with ``HC_MODE=pins``)
on the F12 hand-off in ``/var/cache/irc-build/handoff/f12``::

  make handoff-pins HANDOFF=/var/cache/irc-build/handoff/f12

Positions are the pin centres in um along the edge, from the south-west
corner.  Every signal pin is a rectangle of 0.024 x 0.24 um on a routing
track, reaching 0.24 um in from the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Direction, bits
     - From, to (um)
   * - North
     - M5
     - ``clk``
     - in, 1
     - 470.076 (2.96 um from the north-east corner)
   * - North
     - M5
     - ``m_axis_tdata``
     - out, 64
     - 3.180 to 45.516, 0.672 um apart
   * - North
     - M5
     - ``m_axis_tlast``, ``m_axis_tready`` (in), ``m_axis_tvalid``,
       ``sts_err``, ``sts_err_code`` (4), ``sts_evd_ctx``,
       ``sts_evd_done``, ``sts_rank`` (4)
     - out but ``m_axis_tready``, 14
     - 46.188 to 54.924
   * - West
     - M4
     - ``s_axis_tdata``, ``s_axis_tlast``, ``s_axis_tready`` (out),
       ``s_axis_tvalid``, ``rst_n``
     - in but ``s_axis_tready``, 68
     - 202.860 to 209.292, 0.096 um apart
   * - West
     - M4
     - ``scan_en``, ``scan_in`` (16), ``scan_out`` (16, out)
     - in but ``scan_out``, 33
     - 3.084 to 6.156, 0.096 um apart

No pin lies on the south or east edge.  The macro is meant to sit with the
channel estimator on its west side and the LLR consumer to its north.

Routing layers and keep-outs
----------------------------

* The LEF obstructs M1 to M9 and the threshold-voltage implant layers
  (LVTN, LVTP, SLVTN, SLVTP) over the whole outline: route nothing over
  the macro, and reach its pins on M4 (west) and M5 (north) from outside
  the outline.
* Inside, signals route on M2 to M7; M8 and M9 carry the supplies
  (``signoff/irc_top.limits.toml``, ``[routing]``).
* The M9 obstruction also covers the M9 supply pins.  A parent flow that
  does not let its grid join pin shapes under an obstruction of the same
  layer needs the obstruction cut around the pins; this is open.
* The block asks for no halo: its rows start 2.16 um inside the west edge
  and 1.08 um inside the others (``top_plan`` in ``flow/top_setup.tcl``),
  its M9 straps run from 0.385 um (``VSS``) and 1.071 um (``VDD``) above
  the south edge to 1.071 um below the north edge, only the pins touch the
  edge, and the whole top's GDS lies within the outline (``make
  handoff-check``, below).

Supplies
--------

``VDD`` and ``VSS`` are 22 straps each on M9, 1.6 um wide at a pitch of
21.6 um, running north-south over nearly the whole height (``VSS`` from x
= 6.36 um, ``VDD`` from x = 9.96 um; read by ``make handoff-pins``).  Join your
grid to them on M9.  Inside, M8 straps over the tiles' own M6 straps and
M7 straps at their crossings feed the rails.

The block allows 3% static IR drop per rail from its M9 pins to any cell:
2% in the top's grid and 1% inside the tiles
(``signoff/irc_top.limits.toml``, ``ir_drop_pct``).  Both sign-off runs
take the supplies as ideal at the pins, so your grid must deliver the
supply at the M9 pins within your own budget.  Measured: top F12 0.74%
VDD (5.15 mV) and 0.64% VSS (4.46 mV) against 2%
(``runs/signoff_irc_top.txt``; ``ir`` in its ``report.json``); tile T6
0.40% VDD and 0.76% VSS against 1% (``runs/signoff_irc_tile.txt``).

The IR analysis takes the SRAMs' power from the limits, not from their
Liberty: 4 mW for each of the two ``fakeram7_256x32`` input buffers and 9
mW for each of the two ``fakeram7_64x256`` records, 26 mW in all
(``[power]`` of ``signoff/irc_top.limits.toml``).  ``[power]`` of
``signoff/irc_top.toml`` names the sign-off's power workload (the bench's
``test=workload`` over its window), on which sign-off reads 255.2 mW at TT
for F12 (``runs/signoff_irc_top.txt``, ``power_mw``).

Power of the three load cases at TT, from gate-level activity
(``runs/measure_power.rst``, run F12 with T6, ``make measure-power``): the
hand-off carries the reports as ``power_idle.txt``, ``power_quarter.txt``
and ``power_full.txt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - SRAMs (mW)
     - Report total (mW)
   * - Idle
     - 4.73
     - 0.52
     - 5.24
   * - Quarter load
     - 82.72
     - 0.98
     - 83.70
   * - Full load
     - 217.57
     - 1.60
     - 219.17

Clock
-----

``clk`` enters on M5 at the north edge, 2.96 um from the north-east
corner.  Inside, a clock row along the north edge carries the trunk west on
M6 and M7 to 16 tile drivers and the strip's root; M7 drops reach each
tile's clock pin.  The macro has no other clock and no clock output; every
clock gate is inside and opens in scan shift.

Insertion delay from the ``clk`` pin, flat over the top's and the tiles'
registers, run F12 with T6 (``runs/measure_flat_timing.rst``: ``make -f
scripts/measure/measure.mk measure-timing
MEASURE_TOP_DB=build/pnr/irc_top/final.odb
MEASURE_TILE_DB=build/pnr/irc_tile/final.odb`` when those were F12 and
T6).  **These are F12 figures; the final figures come from the final
layouts.**

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Target
   * - Latest insertion, flat
     - 649.6
     - 486.4
     - 400.4
     - 595
   * - Skew over all registers, flat
     - 109.2
     - 69.5
     - 50.2
     - 100
   * - Mean arrival at the top's own registers, from the hand-off
     - 627.7
     - 496.6
     - 426.0
     -

At SS the top's registers span 540.4 to 605.8 ps and the tiles' registers
612.0 to 649.6 ps in the flat analysis.  The mean arrival in the last row is
what the port budgets count from (below): ``make handoff-check`` reads it
from the hand-off's netlist and sign-off parasitics, with the tiles by
their Liberty views (run on the F12 hand-off, commands under `Checking a
hand-off`_); its extraction is sign-off's, not the flat measurement's, so
it lies above the flat span of the top's registers at SS.  Balance the
clock of the neighbours that exchange data with the macro to that mean
arrival.

Port budgets
------------

``constraints/irc_top_func.sdc`` and ``constraints/irc_top_shift.sdc``.
Every budget is the delay outside the port, counted from the mean clock
arrival at the macro's own registers: the SDC takes the clock edge as
``-clock clk -reference_pin P``, P being the register clock pin nearest to
that mean (``at_mean_arrival clk``).  An input budget is the time your
logic may take after the clock edge to deliver the input; an output budget
the time you may take from the output to your capturing register, setup
included.  The minimum (hold) delay is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (888.889 ps)
     - ``shift`` (10 ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``rst_n`` (in)
     - 355 ps
     - 5,000 ps
   * - ``s_axis_tready`` (out)
     - 355 ps
     - 5,000 ps
   * - ``m_axis_tready`` (in)
     - 480 ps
     - 5,000 ps
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``sts_*`` (out)
     - 480 ps
     - 5,000 ps
   * - ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - 1 ps (the whole cycle inside; not used in function)
     - 5,000 ps

Both modes use 27 ps of setup and 8 ps of hold uncertainty, derates of 0.95
and 1.05 (0.90 and 1.10 on the SRAMs' cells, which have a typical view
only), a ``BUFx4_ASAP7_75t_L`` driver on every input and a 10 fF load on
every output.  ``func`` holds ``scan_en`` at 0 and cuts the paths to the
tiles' ``scan_in`` pins; ``shift`` holds ``scan_en`` at 1.

The SDC sources ``/opt/signoff/sdc.tcl``, a file of the sign-off tool that
defines ``at_mean_arrival``, and counts from the mean arrival only when
``clock_tree_built`` is set (else from the ideal edge).  A parent flow
without that file needs the budgets restated against its own clock
reference; the timing views ``irc_top_{slow,typical,fast}.lib`` already
hold the ports' timing for the parent's analysis.

Reset
-----

``rst_n`` is synchronous and active low, and comes from the west beside the
input stream, with the stream's 355 ps budget.  Keep ``clk`` running during
reset and hold ``rst_n`` low for at least ``RESET_CYCLES`` = 6 rising
edges (``rtl/irc_pkg.sv``: ``RESET_STAGES`` = 4 register stages from the
west pin to the tiles' registers, plus ``RESET_CLEAR`` = 2 for gated
registers behind a reset enable), also at power-up.  The block has no
asynchronous reset and its registers hold unknown values until the first
reset.  ``doc/interface.rst`` gives the ports during and after reset.

Scan
----

16 chains, shifted at 100 MHz with ``scan_en`` high; ``scan_en`` is the
only test control (no test-mode pin), and every clock gate is open while
it is high.  Keep ``scan_en`` low in function.  Chain ``k`` runs from
``scan_in[k]`` through the 4,796 flops of tile ``k`` (``k = 4R + C``, row 0
north), a lockup latch (``scan_lockup_*``) and 504 or 505 of the top's
flops to ``scan_out[k]``.  Lengths, from ``make scan-flush`` on T6 and F12
(README, "Scan chains"):

.. list-table::
   :header-rows: 1

   * - Chains
     - Top flops
     - Shift cycles
     - ``scan_out`` against ``scan_in``
   * - 0-2, 4-6, 8-10, 12-14
     - 504
     - 5,300
     - same polarity
   * - 3, 7, 11, 15
     - 505
     - 5,301
     - inverted

A load takes 53.0 us at 100 MHz.  Each scan flop passes the chain on from
its inverted output, and a flop that was Q-type before the scan swap has
an inverter on its D input, so take the relation between chain bits and
register values from the final netlist.  The four SRAMs are not in the
chains and have no test bypass.  The far tiles' ``scan_en`` pins see 0.44
ns of slew against 0.30 ns (open, below).

Not signed off
--------------

The top's whole sign-off of F12 ends SIGNOFF FAIL; what stays open is in
``signoff/pending``:

* setup: -15.8 ps at SS on 3 endpoints of the sequencer (``u_seq.swap_req``
  to ``u_seq.ctl_replay``); met at TT and FF, hold met;
* electrical: the far tiles' ``scan_en`` (and row 3's ``scan_out``) reach
  0.44 ns of slew against 0.30 ns, 10 pins at SS;
* mutants: 21 of 30 caught where 26 are needed; the own comparison stands
  in;
* flat clock insertion (649.6 ps) and skew (109.2 ps) at SS, over their
  targets of 595 and 100 ps.

The tile T6 gives SIGNOFF PASS.  The hand-off itself has these gaps, found
by its read-back:

* The three SPEF files of each level are one extraction (sign-off's, with
  one process corner of the platform's rules) copied three times: their
  contents are identical.
* The top's GDS holds the SRAMs as empty cells (``fakeram7_256x32``,
  ``fakeram7_64x256``): the platform ships their LEF and Liberty only, so
  the chip's GDS needs their layouts merged in.
* The tile's GDS reaches up to 0.023 um past its LEF outline (rails, vias,
  wells and M5 straps of the edge rows); inside the top this is covered by
  the top's outline and DRC, but ``make handoff-check`` fails on it.
* The SDC sources a file of the sign-off tool (`Port budgets`_), and the M9
  obstruction covers the M9 supply pins (`Routing layers and keep-outs`_).

Hand-off files
--------------

``make handoff`` copies the views of both levels into ``build/handoff``
(``HANDOFF``), with ``SOURCES`` (the folders and the commit they came from)
and ``SHA256SUMS`` over every file.  It fails, copying nothing, when a file
is missing, the power reports included.  The folders are variables, so a
hand-off can be built from layouts kept apart; the F12 hand-off was built
with::

  make handoff-top-views HANDOFF_TOP_DIR=build/pnr/irc_top_f12 \
    HANDOFF_TILE_VIEWS=build/pnr/irc_tile_t6/views \
    HANDOFF_VIEWS_OUT=/var/cache/irc-build/handoff/f12_views
  make handoff HANDOFF=/var/cache/irc-build/handoff/f12 HANDOFF_DEPS= \
    HANDOFF_TILE_DIR=build/pnr/irc_tile_t6 HANDOFF_TOP_DIR=build/pnr/irc_top_f12 \
    HANDOFF_TOP_VIEWS=/var/cache/irc-build/handoff/f12_views/views \
    HANDOFF_POWER=build/measure/power_irc_top_final

Files of ``irc_top/``:

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Built by (F12 hand-off)
   * - ``final.gds``
     - Layout, merged with the tile's GDS; SRAMs as empty cells
     - the flow's final stage, ``flow/top/final.tcl``, run F12
   * - ``irc_top.lef``
     - Abstract: outline, pins, supply pins, obstructions
     - ``flow/top/views.tcl`` (``PNR_VIEW=abstract``) on F12's
       ``final.odb``, by ``make handoff-top-views``
   * - ``irc_top_slow.lib``, ``irc_top_typical.lib``, ``irc_top_fast.lib``
     - Timing models at SS, TT, FF, with the tile's and SRAMs' views of that
       corner and the flow's own extraction
     - ``flow/top/views.tcl`` (``PNR_VIEW=SS``, ``TT``, ``FF``) on F12, by
       ``make handoff-top-views``
   * - ``final.v``
     - Netlist without fill and taps
     - sign-off's export of F12's ``final.def``
       (``build/signoff/irc_top/layout``)
   * - ``SS.spef``, ``TT.spef``, ``FF.spef``
     - Parasitics of the top's own nets (one extraction, three copies)
     - sign-off's extraction of F12 (``build/signoff/irc_top/parasitics``)
   * - ``irc_top_func.sdc``, ``irc_top_shift.sdc``
     - Constraints of the two modes
     - ``constraints/`` at the hand-off's commit
   * - ``power_idle.txt``, ``power_quarter.txt``, ``power_full.txt``
       and ``.json``
     - Power at TT by group (sequential, combinational, clock, macro);
       a run measured over several windows gives
       ``power_RUN_WINDOW.txt`` for each
     - ``make measure-power`` on F12 with T6
       (``build/measure/power_irc_top_final``)
   * - ``power_*_run.txt``, ``power_*_annotation.txt``
     - Window and test of each power run; annotated pins
     - the same run
   * - ``power_layouts.txt``
     - The databases that the power runs read
     - the same run

``irc_tile/`` holds the tile's ``final.gds``, ``irc_tile.lef``,
``irc_tile_{slow,typical,fast}.lib`` (run T6, ``flow/tile/views.tcl``),
``final.v`` and ``{SS,TT,FF}.spef`` (sign-off of T6) and
``irc_tile_{func,shift}.sdc``.  You need it only for a flat analysis; the
top's timing models already contain the tiles.

Checking a hand-off
-------------------

``make handoff-check`` reads a hand-off back (``HANDOFF`` names it).  For
each level, corner and mode, one session of the layout tool
(``scripts/handoff_check.tcl``) loads the technology, cell and macro LEF
(for the top, the tile's LEF and Liberty from the hand-off's ``irc_tile``),
the Liberty of the corner, ``final.v``, the corner's SPEF and the mode's
SDC; it checks the level's own LEF and Liberty against the netlist's
ports, lists every driver without parasitics (it fails unless the net has
no load or the driver is listed with a reason), and reports the worst setup
and hold slack and the mean clock arrival.  ``scripts/handoff_gds.py``
then reads each GDS with KLayout: one top cell named after the level whose
shapes fill exactly the LEF outline, 16 placed tiles in the top, no empty
cell but the SRAMs.  The power reports must hold a total with every pin
annotated, and ``SHA256SUMS`` must match.  ``make handoff-check-fails``
shows it refusing a SPEF cut short, a SPEF missing nets, a missing LEF and
a GDS with another top cell.

On the F12 hand-off (``make handoff-check
HANDOFF=/var/cache/irc-build/handoff/f12``, 12 sessions in 33 seconds):
every session passes; the drivers without parasitics are 76 in the tile
and 1,766 in the top, all on nets with no load (unused full-adder outputs,
edge tiles' unused outputs); the top's GDS passes; the tile's GDS fails
(0.023 um past its outline, above); the power reports and ``SHA256SUMS``
pass.  Worst slack as read back:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - ``irc_top``, ``func``
     - -15.7 / +33.1
     - 0.0 / +18.3
     - +36.3 / +3.4
   * - ``irc_top``, ``shift``
     - +3,757.8 / +33.1
     - +4,094.8 / +18.3
     - +4,279.8 / +3.4
   * - ``irc_tile``, ``func``
     - +25.7 / +31.2
     - +138.7 / +18.7
     - +190.8 / +9.7
   * - ``irc_tile``, ``shift``
     - +4,604.4 / +31.2
     - +4,711.9 / +18.7
     - +4,763.9 / +9.7
