Mossback-IRC integration
========================

``irc_top`` is a hard macro in ASAP7 with one clock, ``clk``, at 1.125 GHz,
one synchronous reset, two AXI4-Stream interfaces and 16 scan chains.  It
holds 16 instances of the hardened tile ``irc_tile`` and four SRAMs, and
uses every metal layer up to M9.  The ports and their behaviour are in
``doc/interface.rst``, the design in ``doc/plan.rst``.

**Which layouts.**  The release layouts are the top run R1 on the tile
run T8, built by a clean ``make signoff SIGNOFF_RUN_ARGS=--record`` in a
clean clone of commit 875dda6, with ``build/`` a link to a fresh empty folder
(outputs in that clone's ``build/pnr/irc_top``, ``build/pnr/irc_tile``,
``build/signoff/irc_top`` and ``build/signoff/irc_tile``; ``$REL`` in the
commands below is the clone's folder); their sign-off is in
``runs/signoff_irc_top.txt`` and ``runs/signoff_irc_tile.txt``.  Every
figure below names the run and the command behind it.  R1's ``cts.def``,
``route.def``, ``eco.def`` and ``final.def`` equal those of the top run F17
(``build/pnr/irc_top_f17``), and the release's tile ``final.def`` equals
T8's (``build/pnr/irc_tile``), header lines apart (compared with
``sha256sum`` over the DEF files without their comment and date lines).
The top run F16 (``build/pnr/irc_top_f16``) equals R1 up to the clock tree
(``cts.def``); from the route on, F17's routed repair (setup margin 10 ps,
``runs/r_g_top_closure.rst``) made six inverters and one buffer of the
timing repair larger, refilled the rows beside them and rerouted two nets;
no other cell differs.  The block is **not signed off** (see `Not signed
off`_).

Outline and pins
----------------

The outline is 473.04 x 418.23 um (``DIEAREA`` of R1's ``final.def``;
``SIZE`` in ``irc_top.lef``, origin 0 0, ``CLASS BLOCK``).  The pin map
below is read from an abstract of R1 by ``make handoff-pins``
(``scripts/handoff_check.tcl`` with ``HC_MODE=pins``).  The abstract was
written by the flow's views script at commit 40eceb2 (whose
``flow/top/views.tcl`` is the one of 875dda6) from R1's database, with the
release's tile views, into a scratch folder ``R1V``, and the pin map read
from a folder ``R1H`` whose ``irc_top/irc_top.lef`` links to it::

  ln -s $REL/build/pnr/irc_top/final.odb R1V/final.odb
  PNR_OUT=R1V PNR_TILE_VIEWS=$REL/build/pnr/irc_tile/views \
    PNR_THREADS=4 PNR_VIEW=abstract laypnr -exit flow/top/views.tcl
  make handoff-pins HANDOFF=R1H

The ``PINS`` section of R1's ``final.def`` gives the same edges, layers,
bus ranges and supply straps, and the map is the one of F12's hand-off
(``build/handoff/f12_pins.log``), line for line.  Once the release
hand-off is built, ``make handoff-pins
HANDOFF=$REL/build/handoff`` reads it from the release's own
LEF.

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
  (LVTN, LVTP, SLVTN, SLVTP) over the whole outline, M9 but for its
  supply pins (below): route nothing over the macro, and reach its pins on
  M4 (west) and M5 (north) from outside the outline.
* Inside, signals route on M2 to M7; M8 and M9 carry the supplies
  (``signoff/irc_top.limits.toml``, ``[routing]``).
* The M9 obstruction is cut around the M9 supply pins
  (``top_views_open_supply_pins`` in ``flow/top/views.tcl``, from commit
  01256b5 on): in the abstract of R1 above it is 45 rectangles over the
  whole height between and beside the 44 pin shapes, and none of them
  overlaps a pin (read from the LEF's ``OBS`` and ``PIN`` records; the
  views script reports "the M9 obstruction cut around 44 supply pin
  shapes").  Abstracts written before 01256b5, such as F12's, obstruct M9
  over the pins too.
* The block asks for no halo: its rows start 2.16 um inside the west edge,
  1.08 um inside the south and north edges and 1.404 um inside the east
  edge (``top_plan`` in ``flow/top_setup.tcl``; the ``ROW`` records of R1's
  ``final.def``), its M9 straps run from 0.385 um (``VSS``) and 1.071 um
  (``VDD``) above the south edge to 1.071 um below the north edge, only the
  pins touch the edge, and R1's whole GDS lies within the outline
  (``scripts/handoff_gds.py`` on R1's ``final.gds``, under `Checking a
  hand-off`_).

Supplies
--------

``VDD`` and ``VSS`` are 22 straps each on M9, 1.6 um wide at a pitch of
21.6 um, running north-south over nearly the whole height (``VSS`` from x
= 6.36 um, ``VDD`` from x = 9.96 um; read by ``make handoff-pins`` on the
abstract of R1, above).  Join your grid to them on M9.  Inside, M8 straps
over the tiles' own M6 straps and M7 straps at their crossings feed the
rails.

The block allows 3% static IR drop per rail from its M9 pins to any cell:
2% in the top's grid and 1% inside the tiles
(``signoff/irc_top.limits.toml``, ``ir_drop_pct``).  Both sign-off runs
take the supplies as ideal at the pins, so your grid must deliver the
supply at the M9 pins within your own budget.  Measured by the release
run's sign-off (``ir``): top R1 0.74% VDD (5.15 mV, at an input-buffer
SRAM) and 0.64% VSS (4.46 mV, at a record SRAM) against 2% (``ir`` in the release clone's
``build/signoff/irc_top/report.json``;
``runs/signoff_irc_top.txt``); tile T8 0.40% VDD (2.78 mV) and 0.44% VSS
(3.07 mV) against 1% (``ir`` in the release clone's
``build/signoff/irc_tile/report.json``;
``runs/signoff_irc_tile.txt``).

The IR analysis takes the SRAMs' power from the limits, not from their
Liberty: 4 mW for each of the two ``fakeram7_256x32`` input buffers and 9
mW for each of the two ``fakeram7_64x256`` records, 26 mW in all
(``[power]`` of ``signoff/irc_top.limits.toml``).  ``[power]`` of
``signoff/irc_top.toml`` names the sign-off's power workload (the bench's
``test=workload`` over its window), on which sign-off reads 253.9 mW at TT
for R1 (``power_mw`` of R1's ``report.json``), each tile counted at the
13.41 mW of T8's own workload run (``power_mw`` of T8's ``report.json``).

Power of the three load cases at TT, from gate-level activity
(``make measure-power``).  **The table gives F12's figures (top F12 on tile
T6)**, as the F12 hand-off carries them in ``power_idle.txt``,
``power_quarter.txt`` and ``power_full.txt`` (the bench's own windows).
**R1's figures will be in** ``runs/measure_power.rst`` **after the release
run.**  The measurement of F17, whose layout is R1's, into
``build/measure_f17`` (log ``build/measure_f17_power.log``) stopped while
building its gate-level benches ("Can't write file", the disk being full
at the time) and left no figure.  ``runs/measure_power.rst`` has since
measured F12 again over steady-state windows, each tile from its own
trace: idle 4.727 mW, quarter load 83.435 and 83.549 mW, full load 248.236
and 249.311 mW (standard cells), so idle is 1.9% and quarter load 33.5% to
33.7% of full load.

.. list-table:: F12 with T6, from the F12 hand-off's reports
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
M6 and M7 to the array's clock gate, whose row buffer feeds 16 tile drivers
(``clock_tile_rRcC``, BUFx24; those of rows 0 to 2 behind a delay cell
``clock_tile_delay_rRcC``), and to the strip's root; M7 drops reach each
tile's clock pin (components of R1's ``final.def``; clock path in
``signoff/irc_top/timing/func/SS/setup.rpt`` of the release run; the
change is F16's in ``runs/r_g_top_closure.rst``).  The macro has no other
clock and no clock output; every clock gate is inside and opens in scan
shift.

Insertion delay from the ``clk`` pin, flat over the top's and the tiles'
registers (84,804 flip-flops: 8,068 in the top, 4,796 in each tile), each
register's arrival taken midway between its early and late arrival.
Measured on F17 (functional mode) and F16 (both modes), with T8
(``build/pnr/irc_tile``): F17's layout is R1's, and F16's equals it up to
the clock tree (**Which layouts**, above); both give the same arrival
figures for every tile and for the top at every corner
(``clock_by_place.txt``).  Command, from ``runs/r_g_top_closure.rst``::

  make -f scripts/measure/measure.mk measure-timing \
    MEASURE_TOP_DB=build/pnr/irc_top_f16/final.odb \
    MEASURE_TILE_DB=build/pnr/irc_tile/final.odb MEASURE_OUT=build/measure_f16

with logs ``build/measure_f16.log`` and ``build/measure_f17.log`` (the F17
run's output folder ``build/measure_f17`` no longer exists; F16's outputs
are in ``build/measure_f16/timing``).  The two modes share the clock
tree, so their clock figures are equal.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - Target
   * - Latest insertion, flat
     - 465.3
     - 365.9
     - 319.0
     - 595
   * - Earliest insertion, flat
     - 380.8
     - 302.1
     - 259.8
     -
   * - Skew over all registers, flat
     - 84.6
     - 63.8
     - 59.2
     - 100
   * - Mean clock arrival at the top's registers, sign-off of R1
     - 477.6
     - 388.5
     - 340.8
     -

Where the arrivals lie (flat, F16 and F17, ``clock_by_place.txt``): at SS
the top's registers span 380.8 to 444.9 ps and the tiles' registers 412.2
(tile r3c3) to 465.3 ps (tile r1c0), 17.1 ps within each tile; at TT the
top 302.1 to 349.3 ps and the tiles 324.1 to 365.9 ps; at FF the top
259.8 to 301.5 ps and the tiles 274.8 to 319.0 ps.  The latest register is
in a tile at every corner.

The last row is what the port budgets count from (below): the mean clock
arrival over the top's own 8,084 clock sinks, its flip-flops and lockup
latches, with the tiles timed by their Liberty views and not counted
(``clock_arrival_clk_func_CORNER_ns`` of R1's ``report.json``, equal in
``shift`` to 0.1 ps; the ``sink`` rows of
``signoff/irc_top/timing/func/CORNER/sta.tsv``).  The SDC's
``at_mean_arrival`` takes the register clock pin nearest to it as the
reference, ``u_loader.col_data[329]`` at SS (477.6 ps).  Its extraction
and timing are sign-off's, not the flat measurement's, so it lies above
the flat span of the top's registers.  Balance the clock of the
neighbours that exchange data with the macro to that arrival.

Port budgets
------------

The budgets are set in ``constraints/irc_top_func.sdc`` and
``constraints/irc_top_shift.sdc``; the hand-off gives them to a chip team
as standalone SDCs, one for each mode and corner (below).  Every budget is
the delay outside the port, counted from the mean clock arrival at the
macro's own registers: the SDC takes the clock edge as ``-clock clk
-reference_pin P``, P being the register clock pin nearest to that mean
at the corner being timed.  An input budget is the time your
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

**Which SDC to read.**  Read ``irc_top_MODE_CORNER.sdc`` of the hand-off,
the file of the mode (``func``, ``shift``) and corner (``SS``, ``TT``,
``FF``) that you time, such as ``irc_top_func_SS.sdc``; ``irc_tile/``
holds ``irc_tile_MODE_CORNER.sdc`` alike, and ``CONSTRAINTS.txt`` beside
them says the same.  These files hold standard SDC commands only: no
``source``, no Tcl variable, no procedure of another tool, no path of the
build machine.  Each names its origin as ``-clock clk -reference_pin
[get_pins {P}]``, with P written out, and its header names the generating
script, the commit, the sign-off SDC and the netlist and SPEF that were
read, with their SHA-256.  ``irc_top_func.sdc`` and ``irc_top_shift.sdc``
of the hand-off are the sign-off SDCs of ``constraints/``: they source a
file of the sign-off tool and take P when they are read, and the hand-off
keeps them for its read-back only.  A chip team's tool needs neither them
nor that file; the timing views ``irc_top_{slow,typical,fast}.lib`` hold
the ports' timing for the parent's analysis.

``make handoff`` writes the standalone SDCs (``make handoff-sdc`` alone,
both in ``scripts/handoff.mk``): ``scripts/handoff_sdc.tcl`` loads each
level in the layout tool at each corner, on sign-off's netlist and that
corner's SPEF, reads the sign-off SDC of each mode with the clock tree
built, and writes the P that ``at_mean_arrival clk`` returns there: the
clock pin of the rising-edge register (macros, clock gates and dividers
left out) whose arrival, midway between early and late, lies nearest to
the mean over those registers.  P differs from corner to corner, and a
port path's slack depends on P itself, not only on its arrival: the timer
credits the clock path that P shares with the register at the other end of
the path as common (clock reconvergence pessimism removal), so each corner
has its own file.  ``make handoff-check`` (``make handoff-sdc-check``
alone) reads each level at SS, TT and FF, one corner a session, once with
the sign-off SDC and once with the standalone SDC, and compares the worst
setup and hold slack of every port; it fails on any difference over 1 ps
or a port missing from either side.  On the release layouts every port of
both levels agrees to 0.000 ps in both modes at all three corners, and a
copy with the origin 20 ps late fails by 20.000 ps
(``runs/r_handoff_sdc.rst``).

P is the pin that the layout tool takes.  The sign-off run's own sessions
took another pin at 10 of the 12 levels, modes and corners (the same only
for the top at FF).  In the layout tool those pins arrive within 0.07 ps of
its own, yet they move port slacks by up to 19.5 ps in the tile and 20.0 ps
in the top (both at SS), through the clock path that each shares with the
ports' registers.  ``make handoff-sdc HANDOFF_SDC_REFERENCE=signoff``
writes the SDCs with the sign-off run's pins (``runs/r_handoff_sdc.rst``).

A flat analysis that keeps ``at_mean_arrival`` counts the mean over every
flip-flop, the tiles' 76,736 included, and that mean lies later than the
top's own registers' (`Clock`_).  Measured so on F16 and F17 (commands
under `Clock`_), functional setup misses by 7.2 ps at SS (25.3 ps in all)
on the stream ports' paths, ``m_axis_tready`` to ``u_back.u_tx``
(``build/measure_f16/timing/flat/func/SS/setup.rpt``), while the sign-off
of R1, which counts from the top's registers with the tiles by their
views, meets them.  In a flat analysis, count the budgets from the top's
own registers (the last row of the clock table).  The standalone SDCs name
a register of the top itself as P, so a flat analysis with them counts from
that register.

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
flops to ``scan_out[k]``.  Lengths and polarity of R1 on T8, from the
flush that ``make scan-flush-top`` runs, here on the release run's sign-off
netlists (``final.v`` of the release clone's ``build/signoff/irc_top/layout``
and ``build/signoff/irc_tile/layout``, ``$REL`` the clone's folder; every
chain PASS)::

  python3 tests/scan_flush/scan_flush.py --out OUT -j 3 --level top \
    $REL/build/signoff/irc_top/layout/final.v \
    --tile-netlist $REL/build/signoff/irc_tile/layout/final.v

The tile's own chain, by the same script with ``--level tile`` on
``signoff/irc_tile/layout/final.v`` (what ``make scan-flush-tile`` runs),
is 4,796 flops long, non-inverting, PASS.  The same lengths and polarities
came from ``make scan-flush`` on T6 and F12.  The release run's floorplan
check at R1's clock tree stage (``scripts/floorplan_check.tcl``,
log ``signoff2.log`` beside the release clone) finds the 16 chains in that order
holding all 8,068 top flops, 504 to 505 each.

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
chains and have no test bypass.  In R1 the top's part of a chain passes
through 0 to 16 inverters between its flops (counted by the flush; F12's
chains had none), which the polarity column already includes.  The slews
of the tiles' ``scan_en`` and ``scan_out`` pins pass sign-off's
``electrical`` check in R1 (13 of 13 items, log
``signoff_top.log`` beside the release clone).

Not signed off
--------------

The release run's sign-off of the top, R1 (``signoff run
signoff/irc_top.toml --record``, the top's step of ``make signoff``), ends
SIGNOFF OPEN: 27 checks pass and ``mutants`` stays open on its ``tool:``
row in ``signoff/pending`` (log ``signoff_top.log`` beside the release clone,
``report.json`` in the clone's ``build/signoff/irc_top``; the first run of
that step, log ``signoff2.log`` beside the clone, ended before
its DRC check reported, and the step was run again):

* mutants: 21 of 30 caught where 26 are needed (control logic 15 of 20,
  where 14 are needed); the tool's proof that a survivor changes no output
  gives no answer.  The own comparison stands in: ``make mutants`` runs
  each of the nine survivors beside the unmutated top on all twelve bench
  runs and finds no output that differs in any cycle, and survivor 6 is
  proved on its module (``make mutants-proof``).

Passed in that run: size, structure, design, crossings, bench,
equivalence, placement, coverage, grid, parasitics, electrical (every
slew and capacitance limit, the tiles' ``scan_en`` and ``scan_out``
included), slack (setup and hold at SS, TT and FF in both modes; worst
setup +0.0 ps at SS, at a lockup latch that borrows, and worst hold +2.8
ps at FF), corners, gatesim, clocks, exceptions, constrained, SDC, macros,
routing, power, RTL, IR, LVS (7 of 7 items: no short, none of 50,175 nets
open, every port labelled), DRC (0 violations on 404 of the die's 2,016
windows; 341,541 markers in 17 rules that stock blocks break too are not
judged), levels and goals.  Outside sign-off, the flat setup figure of the
own measurement misses by 7.2 ps at SS on the stream ports' paths (`Port
budgets`_); the flat clock insertion (465.3 ps) and skew (84.6 ps) at SS
meet their targets of 595 and 100 ps.

The tile T8 gives SIGNOFF PASS, 25 checks passed (the release run,
log ``signoff2.log`` beside the release clone).  The hand-off itself has these gaps:

* The three SPEF files of each level are one extraction (sign-off's, with
  one process corner of the platform's rules) copied three times: their
  contents are identical (``SS.spef``, ``TT.spef`` and ``FF.spef`` of the
  release run's ``signoff/irc_tile/parasitics`` and
  ``signoff/irc_top/parasitics`` have the same SHA-256 within each
  level).
* The top's GDS holds the SRAMs as empty cells (``fakeram7_256x32``,
  ``fakeram7_64x256``): the platform ships their LEF and Liberty only, so
  the chip's GDS needs their layouts merged in.
* The tile's GDS reaches up to 0.023 um past its LEF outline (rails, vias,
  wells and M5 straps of the edge rows); inside the top this is covered by
  the top's outline and DRC, but ``make handoff-check`` fails on it.  T8's
  ``final.gds`` against its ``irc_tile.lef`` gives the same 0.023 um
  (``scripts/handoff_gds.py``, `Checking a hand-off`_).
* The SDC sources a file of the sign-off tool (`Port budgets`_).

The M9 obstruction no longer covers the M9 supply pins in abstracts
written from commit 01256b5 on (`Routing layers and keep-outs`_).

Crosstalk
---------

Every slack in this document, sign-off's included, counts couplings as
capacitance to ground: no crosstalk delay and no noise enters it, and the
top's layout flow runs with the layout tool's noise cures off
(``top_repair_parts`` in ``flow/top_setup.tcl``, from run F14 on).  The
layout tool's crosstalk model was run on the release layouts by ``make
measure-xtalk`` (``scripts/measure/xtalk.tcl``; record, commands and
tables in ``runs/r_xtalk.rst``): the tile T8 alone and the top R1 with the
tiles by their views, functional mode, setup at SS and hold at FF, on the
tool's own extraction and on sign-off's SPEF files, each timed without and
with the crosstalk terms (``set_signoff_parts -crosstalk_terms 0`` and 1
under ``set_signoff_aim``).

Analysed, with the tool's extraction (``runs/r_xtalk.rst``; on sign-off's
SPEF files the four figures with crosstalk are -233.8, -10.1, -684.6 and
-93.4 ps):

* tile T8: setup at SS goes from +12.7 ps (plain tables) and -17.0 ps (the
  aim without crosstalk) to -256.6 ps with crosstalk, on 2,084 of 10,491
  endpoints; hold at FF from +10.8 ps to -10.3 ps (``runs/r_xtalk.rst``);
* top R1: setup at SS from 0.0 and -19.9 ps to -565.7 ps, on 1,896 of
  31,464 endpoints; hold at FF from +12.4 ps to -85.9 ps
  (``runs/r_xtalk.rst``).

Where (``runs/r_xtalk.rst``): in the tile, registers whose output also
carries the scan input of the next register of the chain 70 to 80 um away,
largely on M2, on the paths to the shadow-chain and exchange ports; in the
top, the nets from the strip's tile-control registers to the tiles of rows
2 and 3 on M6 and M7, beside each other, for setup, and the inputs of the
record SRAMs for hold.

Not analysed: glitch and functional noise (the layout tool has no such
report), the delta of each aggressor, the tiles' own nets under the top
(the top sees each tile through its Liberty view; no flat crosstalk timing
was run), scan shift mode and TT.  The model's term on the one stage
checked by hand exceeds what the cell's table gives with every coupling
counted twice, and even at the pin's capacitance limit
(``runs/r_xtalk.rst``), so the figures are the layout tool's estimate, not
a measured loss.

What to expect: the macro meets timing only as sign-off reads it, without
crosstalk, and carries no margin for it beyond the SDC's 27 ps of setup and
8 ps of hold uncertainty; the port budgets leave the crosstalk outside the
ports to the chip.  A chip-level timing analysis with crosstalk should be
expected to report setup and hold violations inside the macro on the paths
named above unless its model finds far less than the layout tool's.  The
layouts were not changed for crosstalk.

Hand-off files
--------------

``make handoff`` copies the views of both levels into ``build/handoff``
(``HANDOFF``), with ``SOURCES`` (the folders and the commit they came from)
and ``SHA256SUMS`` over every file.  It fails, copying nothing, when a file
is missing, the power reports included.  The release hand-off is built in
the release clone after its sign-off, by ``make handoff handoff-check``
(``doc/release.rst``, ``runs/handoff_check.txt``).  The folders are variables, so a hand-off can be built
from layouts kept apart; for R1 from this checkout, with ``$REL`` the
release clone's folder and ``POWER`` the
power folder of a ``make measure-power`` run on R1 or F17 (such as
``build/measure_f17/power_irc_top_f17_final``)::

  make handoff-top-views HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
    HANDOFF_TILE_VIEWS=$REL/build/pnr/irc_tile/views \
    HANDOFF_VIEWS_OUT=build/handoff/r1_views
  make handoff HANDOFF=build/handoff/r1 HANDOFF_DEPS= \
    HANDOFF_TILE_DIR=$REL/build/pnr/irc_tile \
    HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
    HANDOFF_TOP_VIEWS=build/handoff/r1_views/views \
    HANDOFF_TILE_SIGNOFF=$REL/build/signoff/irc_tile \
    HANDOFF_TOP_SIGNOFF=$REL/build/signoff/irc_top \
    HANDOFF_POWER=POWER

The F12 hand-off (``build/handoff/f12``) was built the same
way from ``build/pnr/irc_top_f12`` and ``build/pnr/irc_tile_t6``.

Files of ``irc_top/``:

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Built by (R1 hand-off)
   * - ``final.gds``
     - Layout, merged with the tile's GDS; SRAMs as empty cells
     - the flow's final stage, ``flow/top/final.tcl``, run R1
       (``build/pnr/irc_top`` of the release clone)
   * - ``irc_top.lef``
     - Abstract: outline, pins, supply pins, obstructions (M9 cut around
       the supply pins)
     - ``flow/top/views.tcl`` (``PNR_VIEW=abstract``) on R1's
       ``final.odb``, by ``make pnr-top-views`` in the release clone or
       ``make handoff-top-views``
   * - ``irc_top_slow.lib``, ``irc_top_typical.lib``, ``irc_top_fast.lib``
     - Timing models at SS, TT, FF, with the tile's and SRAMs' views of that
       corner and the flow's own extraction
     - ``flow/top/views.tcl`` (``PNR_VIEW=SS``, ``TT``, ``FF``) on R1, as
       above
   * - ``final.v``
     - Netlist without fill and taps
     - sign-off's export of R1's ``final.def``
       (``signoff/irc_top/layout`` of the release run)
   * - ``SS.spef``, ``TT.spef``, ``FF.spef``
     - Parasitics of the top's own nets (one extraction, three copies)
     - sign-off's extraction of R1 (``signoff/irc_top/parasitics`` of the
       release run)
   * - ``irc_top_func.sdc``, ``irc_top_shift.sdc``
     - Constraints of the two modes
     - ``constraints/`` at the hand-off's commit
   * - ``power_idle.txt``, ``power_quarter.txt``, ``power_full.txt``
       and ``.json``
     - Power at TT by group (sequential, combinational, clock, macro);
       a run measured over several windows gives
       ``power_RUN_WINDOW.txt`` for each
     - ``make measure-power`` on R1 (or F17) with T8; not yet measured
       (`Supplies`_)
   * - ``power_*_run.txt``, ``power_*_annotation.txt``
     - Window and test of each power run; annotated pins
     - the same run
   * - ``power_layouts.txt``
     - The databases that the power runs read
     - the same run

``irc_tile/`` holds the tile's ``final.gds``, ``irc_tile.lef``,
``irc_tile_{slow,typical,fast}.lib`` (run T8 in the release run,
``flow/tile/views.tcl``, ``build/pnr/irc_tile`` of the release clone),
``final.v`` and ``{SS,TT,FF}.spef`` (sign-off of T8) and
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

The read-back of R1's hand-off ran in the release clone, after its
``make signoff`` and ``make own-checks``, as ``make handoff`` and then
``make handoff-check`` (excerpt in ``runs/handoff_check.txt``).  Every
layout-tool session of both levels, corners and modes passes, every
driver without parasitics lies on a net with no load, every power report
is whole and ``SHA256SUMS`` matches; the top's GDS passes (one top cell
``irc_top`` filling exactly its outline, ``irc_tile`` placed 16 times, no
empty cell but the SRAMs).  The check ends FAIL on one item: the tile's
GDS reaches 0.023 um past its LEF outline (above).

On the F12 hand-off (``make handoff-check
HANDOFF=build/handoff/f12``, 12 sessions in 33 seconds)
every session passed, with every driver without parasitics on a net with
no load, and its slack agreed with F12's sign-off (setup -15.7 ps read
back at SS against -15.8 ps).  The worst slack below is the one of the
release run's sign-off, with the tiles by their Liberty views at the top as
the read-back times them
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in the
``report.json`` of ``signoff/irc_top`` for R1 and ``signoff/irc_tile`` for
T8).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - ``irc_top``, ``func`` (R1)
     - +0.0 / +30.1
     - +40.4 / +19.3
     - +92.5 / +2.8
   * - ``irc_top``, ``shift`` (R1)
     - +3,829.9 / +30.1
     - +4,137.9 / +19.3
     - +4,305.7 / +2.8
   * - ``irc_tile``, ``func`` (T8)
     - +23.7 / +30.4
     - +141.4 / +17.6
     - +192.3 / +9.8
   * - ``irc_tile``, ``shift`` (T8)
     - +4,616.3 / +30.4
     - +4,714.5 / +17.6
     - +4,765.4 / +9.8

The +0.0 ps of R1 at SS is the lockup latch ``scan_lockup_11``, which
borrows the time it needs from its transparent phase
(``signoff/irc_top/timing/func/SS/setup.rpt``).
