Mossback-IRC integration
========================

``irc_top`` is a hard macro in ASAP7 with one clock, ``clk``, at 1.125 GHz,
one synchronous reset, two AXI4-Stream interfaces and 16 scan chains.  It
holds 16 instances of the hardened tile ``irc_tile`` and four SRAMs, and
uses every metal layer up to M9.  The ports and their behaviour are in
``doc/interface.rst``, the design in ``doc/plan.rst``.

**Which layouts.**  The layouts of release 1.1 are the top run R2 on the
tile run T10, built by a clean ``make signoff SIGNOFF_RUN_ARGS=--record``
in a clean clone of commit 7311b5f, with ``build/`` a link to a fresh empty
folder (outputs in that clone's ``build/pnr/irc_top``,
``build/pnr/irc_tile``, ``build/signoff/irc_top`` and
``build/signoff/irc_tile``; ``$REL`` in the commands below is the clone's
folder; the run's log is ``signoff.log`` beside the clone); their
sign-off is in ``runs/signoff_irc_top_1.1.txt`` and
``runs/signoff_irc_tile_1.1.txt``, the read-back of their hand-off in
``runs/handoff_check_1.1.txt``, and the release notes in
``doc/release.rst``.  Every figure below names the run and the command
behind it.  R2 equals the top run G4
(``build/pnr/irc_top_g4``) and T10 the last build in
``build/pnr/irc_tile_t9``, the folder of the tile runs T9 and T10
(``runs/r_h_spares.rst``): every DEF stage from ``floorplan.def`` to
``final.def`` has the same SHA-256 at both levels, header lines apart
(``sha256sum`` over the DEF files without their comment and date lines),
and the two levels' ``final.gds`` files are the same byte for byte.  The
RTL, the constraints and the synthesized netlists are those of release 1.0
(the top R1 on the tile T8, commit 875dda6): ``git diff 875dda6 7311b5f --
rtl constraints`` is empty, and ``build/synth/irc_tile/irc_tile.v`` and
``build/synth/irc_top/irc_top.v`` of the two release clones have the same
SHA-256.  After the sign-off the clone was moved to commit 122b6ad, which
changes run records, documents, pictures and the scan flush's chain tracer
only (``git diff --stat 7311b5f 122b6ad``); the scan flush was run again
and the hand-off built there.  What changed from release 1.0
(``runs/r_h_spares.rst``; ``doc/design_review.rst``, "Release 1.1
findings"):

* both levels carry spare cells for metal-only fixes (`Spare cells`_);
* the tile's rows stand one row (0.27 um) inside its die at the south and
  north edges, so that the tile's GDS lies within its LEF outline
  (`Outline and pins`_);
* the top's control and reset drops to the tiles take the drop rule of the
  clock and ``scan_en`` drops (0.16 um wide at twice the spacing on M7),
  the top's repair keeps a slew margin of 25%, and its routed repair aims
  20 ps past setup;
* the hand-off carries standalone SDCs, one for each level, mode and corner
  (`Port budgets`_, ``runs/r_handoff_sdc.rst``).

The block is **not signed off** (see `Not signed off`_).

Outline and pins
----------------

The outline is 473.04 x 418.23 um (``DIEAREA`` of R2's ``final.def``;
``SIZE`` in ``irc_top.lef``, origin 0 0, ``CLASS BLOCK``), as in release
1.0, and so are the pins: the ``PINS`` and ``ROW`` sections of R2's
``final.def`` are those of R1's, line for line (the same SHA-256 over each
section).  The pin map below is read by ``make handoff-pins``
(``scripts/handoff_check.tcl`` with ``HC_MODE=pins``) from the abstract
``irc_top/irc_top.lef`` of a hand-off::

  make handoff-pins HANDOFF_CHECK_DIR=$REL/build/handoff HANDOFF_CHECK_OUT=OUT

On the release 1.1 hand-off (the clone's ``build/handoff``, whose abstract
``make handoff`` wrote from R2's database with ``flow/top/views.tcl``) it
reads 473.04 x 418.23 um and 182 pins, and the map is that of release
1.0's hand-off line for line (the same command on both hand-offs).

The tile ``irc_tile`` is 93.69 um square (``DIEAREA`` of T10's
``final.def``, ``SIZE`` of its ``irc_tile.lef``), with the pins of release
1.0 (the ``PINS`` section of T10's ``final.def`` is T8's, the same
SHA-256).  Its rows now stand inside the die: the release run's flow asked for
a core 0.135 um inside the die at the south and north edges, and the
floorplan snapped it to the row grid (the flow now asks for the 0.27 um
that it gives), so the 345 rows run from y = 0.27 um
to 93.42 um (``ROW`` records of T10's ``final.def``; IFP-0028 and IFP-0101
in ``build/pnr/irc_tile/floorplan.log`` of the clone), where T8's 347 rows
filled the die.  The tile's GDS now lies within its LEF outline:
``scripts/handoff_gds.py`` on T10's ``final.gds`` and ``irc_tile.lef``
(``build/pnr/irc_tile`` and its ``views`` in the clone) reads the top
cell's box as ``(0,0;93.69,93.69)``, the outline exactly, PASS, where T8's
reached ``(0,-0.023;93.69,93.713)``.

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
  01256b5 on): in the abstract of R2 in the release
  1.1 hand-off it is 45 rectangles over the whole height between and
  beside the 44 pin shapes, and none of them overlaps a pin (read from the
  LEF's ``OBS`` and ``PIN`` records; the views script reports "the M9
  obstruction cut around 44 supply pin shapes", ``build/pnr/irc_top/views``
  of the clone).
* The block asks for no halo: its rows start 2.16 um inside the west edge,
  1.08 um inside the south and north edges and 1.404 um inside the east
  edge (``top_plan`` in ``flow/top_setup.tcl``; the ``ROW`` records of R2's
  ``final.def``), its M9 straps run from 0.385 um (``VSS``) and 1.071 um
  (``VDD``) above the south edge to 1.071 um below the north edge, only the
  pins touch the edge, and R2's whole GDS lies within the outline
  (``scripts/handoff_gds.py`` in the release 1.1 hand-off check, under
  `Checking a hand-off`_).

Supplies
--------

``VDD`` and ``VSS`` are 22 straps each on M9, 1.6 um wide at a pitch of
21.6 um, running north-south over nearly the whole height (``VSS`` from x
= 6.36 um, ``VDD`` from x = 9.96 um; read by ``make handoff-pins``,
above).  Join your grid to them on M9.  Inside, M8 straps
over the tiles' own M6 straps and M7 straps at their crossings feed the
rails.

The block allows 3% static IR drop per rail from its M9 pins to any cell:
2% in the top's grid and 1% inside the tiles
(``signoff/irc_top.limits.toml``, ``ir_drop_pct``).  Both sign-off runs
take the supplies as ideal at the pins, so your grid must deliver the
supply at the M9 pins within your own budget.  Measured by the release
1.1 run's sign-off (``ir`` in the clone's
``build/signoff/irc_top/report.json`` and
``build/signoff/irc_tile/report.json``): top R2 1.95% VDD (13.6 mV) and
0.64% VSS (4.46 mV, at a record SRAM) against 2%; tile T10 0.45% VDD (3.12
mV) and 0.49% VSS (3.44 mV) against 1%.  R1 read 0.74% VDD (5.15 mV, at an
input-buffer SRAM).  R2's worst VDD drop lies on one row's rail in the
strip, y = 154.71 um, from x = 12.58 to 31.21 um (every cell there more
than 10 mV down: the spare group ``spare_012``, two ``u_loader`` registers
and fill; ``build/signoff/irc_top/ir/VDD.voltage.csv`` of the clone), so
the top uses nearly all of its 2% there.

The IR analysis takes the SRAMs' power from the limits, not from their
Liberty: 4 mW for each of the two ``fakeram7_256x32`` input buffers and 9
mW for each of the two ``fakeram7_64x256`` records, 26 mW in all
(``[power]`` of ``signoff/irc_top.limits.toml``).  ``[power]`` of
``signoff/irc_top.toml`` names the sign-off's power workload (the bench's
``test=workload`` over its window), on which sign-off reads 255.6 mW at TT
for R2 (``power_mw`` of R2's ``report.json``; R1 253.9 mW), each tile
counted at the 13.51 mW of T10's own workload run (``power_mw`` of T10's
``report.json``; T8 13.41 mW).  Both figures include the spare cells
(`Spare cells`_).

Power of the three load cases at TT, from gate-level activity, measured on
R2 with T10 by the release 1.1 run's own checks (``make own-checks`` in the
clone, its ``measure-power`` step, on sign-off's netlists and parasitics
of both levels, spare cells included; every tile takes its activity from
its own trace; outputs in the clone's ``build/measure/power``,
``ratios.txt``), over the steady-state windows of ``runs/measure_power.rst``.
Standard cells only; the SRAMs' power is an estimate from their
typical-only model and stays out of the ratios.

.. list-table:: R2 with T10, ``build/measure/power/ratios.txt`` of the clone
   :header-rows: 1

   * - Window (cycles)
     - Standard cells (mW)
     - SRAMs, estimate (mW)
     - Ratio to full load
     - R1 with T8 (mW)
   * - Idle, ``idle_1`` (115 to 8,115)
     - 5.064
     - 0.52
     - 2.1% (limit 15%)
     - 4.600
   * - Quarter load, ``quarter_1`` (11,884 to 20,241)
     - 83.129
     - 0.98
     - 33.9% / 33.8% (limit 40%)
     - 81.950
   * - Quarter load, ``quarter_2`` (20,241 to 28,598)
     - 83.241
     - 0.98
     - 33.9% / 33.8% (limit 40%)
     - 82.064
   * - Full load, ``full_2`` (14,110 to 16,480)
     - 245.195
     - 1.48
     - -
     - 244.011
   * - Full load, ``full_3`` (16,480 to 19,078)
     - 246.290
     - 0.82
     - -
     - 245.095

Ratios are against ``full_2`` / ``full_3``.  The R1 column is the release
1.0 run's measurement the same way (``runs/measure_power.rst``, "Release
run R1").  Idle rises by 0.46 mW: clock 2.16 against 2.05 mW,
sequential 1.69 against 1.61 mW and combinational 1.22 against 0.94 mW;
tiles 1.59 against 1.33 mW and top 3.47 against 3.27 mW (``idle_1`` of
both runs).  The hand-off
carries these reports (`Hand-off files`_).

Clock
-----

``clk`` enters on M5 at the north edge, 2.96 um from the north-east
corner.  Inside, a clock row along the north edge carries the trunk west on
M6 and M7 to the array's clock gate, whose row buffer feeds 16 tile drivers
(``clock_tile_rRcC``, BUFx24; those of rows 0 to 2 behind a delay cell
``clock_tile_delay_rRcC``), and to the strip's root; M7 drops reach each
tile's clock pin (components of R2's ``final.def``, as in R1; clock path
in ``build/signoff/irc_top/timing/func/SS/setup.rpt`` of the clone; the
clock row's layout is F16's, ``runs/r_g_top_closure.rst``).  The macro has
no other clock and no clock output; every clock gate is inside and opens in
scan shift.

Insertion delay from the ``clk`` pin, flat over the top's and the tiles'
registers (85,642: 8,122 in the top, its 8,068 flip-flops and 54 spare
flip-flops, and 4,845 in each tile, 4,796 and 49 spares), each register's
arrival taken midway between its early and late arrival.  Measured on R2
with T10 by the release 1.1 run's own checks (``make own-checks`` in the
clone, its ``measure-timing`` step, on sign-off's netlists and parasitics
of both levels; outputs in the clone's ``build/measure/timing``, the table
in ``signoff.log`` beside the clone).  The two modes share the clock tree,
so their clock figures are equal.

.. list-table::
   :header-rows: 1

   * - Figure (ps), R2 with T10
     - SS
     - TT
     - FF
     - Target
   * - Latest insertion, flat
     - 547.8
     - 454.9
     - 405.2
     - 595
   * - Earliest insertion, flat
     - 466.3
     - 365.4
     - 311.0
     -
   * - Skew over all registers, flat
     - 81.5
     - 89.4
     - 94.2
     - 100
   * - Mean clock arrival at the top's registers, sign-off of R2
     - 519.6
     - 418.6
     - 364.0
     -

R1 with T8, measured the same way by the release 1.0 run's own checks,
read 513.9, 429.3 and 385.9 ps of latest insertion and 80.0, 86.7 and 93.5
ps of skew (``doc/release.rst``).  Where the arrivals lie (flat,
``build/measure/timing/flat/func/CORNER/clock_by_place.txt`` of the
clone): at SS the top's registers span 476.4 to 534.5 ps and the tiles'
registers 466.3 (tile r0c2) to 547.8 ps (tile r3c0), 26.1 to 26.4 ps within
each tile; at TT the top 388.3 to 432.0 ps and the tiles 365.4 to 454.9
ps; at FF the top 340.4 to 377.5 ps and the tiles 311.0 to 405.2 ps.  The
latest register is in tile r3c0 at every corner.

The last row is the mean clock arrival that the port budgets count from
(below), in the sign-off of R2: 519.6 ps at SS, 418.6 ps at TT and 364.0
ps at FF (``clock_arrival_clk_func_CORNER_ns`` of R2's ``report.json``,
equal in ``shift`` to 0.1 ps): the mean over the top's own 8,138 clock
sinks (8,068 flip-flops, 16 lockup latches and the 54 spare flip-flops),
with the tiles timed by their Liberty views and not counted (the ``sink``
rows of ``build/signoff/irc_top/timing/func/CORNER/sta.tsv`` of the
clone).  This
is 41.9, 30.1 and 23.2 ps later than R1's 477.6, 388.5 and 340.8 ps: the
8,084 sinks that R1 had arrive that much later on average in R2 (the same
rows of both release runs), while the spare flip-flops move the mean by
less than 0.02 ps.  Its extraction and timing are sign-off's, not the flat
measurement's.  The sign-off run's SDC takes the register clock pin
nearest to the mean as its reference, ``u_loader.coll_data[126]`` at SS
(``build/signoff/irc_top/timing/func/SS/effective.sdc``); the standalone
SDCs of the hand-off name the layout tool's pin (`Port budgets`_).
Balance the clock of the neighbours that exchange data with the macro to
that arrival.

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
or a port missing from either side.  On the release 1.1 hand-off (``make
handoff-check`` in the clone, log ``handoff_check.log`` beside it) every
port of both levels agrees to 0.000 ps in both modes at all three corners
(tile 3,676 slacks of 1,839 ports, top 326 in ``func`` and 358 in
``shift`` of 180 ports), and ``make handoff-sdc-check-fails`` there
(``handoff_fails.log`` beside the clone) refuses a copy of each level's
``func`` SDC at TT with the origin 20 ps late (largest difference 20.000
ps), a slack list without its 10th port and the sign-off SDC read as a
standalone one (52 problems).  The same held on release 1.0's layouts
(``runs/r_handoff_sdc.rst``).

P is the pin that the layout tool takes: for R2
``u_loader.arr_k[2][5]`` at SS, ``u_loader.coll_data[354]`` at TT and
``u_seq.arow_feed[21]`` at FF, the same in both modes, within 0.01 ps of
the mean (``handoff.log`` beside the clone).  The sign-off run's own
sessions took another pin at every level and corner of release 1.1 (for
R2 ``u_loader.coll_data[126]``, ``u_loader.ld_job[28]`` and
``tile_sh_feed[139]``, within 0.08 ps of the mean in the layout tool).  SDCs
written with those pins (``make handoff-sdc HANDOFF_SDC_REFERENCE=signoff
HANDOFF_SDC_OUT=build/h_integ11/signoff_pins`` with the clone's folders, as
in ``runs/r_handoff_sdc.rst``, the other files of the release 1.1 hand-off
linked beside them, and read back by ``make handoff-sdc-check``) move port
slacks by up to 20.6 ps in the tile (SS, ``xe_o[150]`` hold; 14.0 ps at TT,
0.2 ps at FF) and 26.8 ps in the top (FF, ``scan_out[0]`` setup; 0.1 ps at
SS and TT), through the clock path that each pin shares with the ports'
registers; at FF the hold slack read at the top's ``clk`` port falls from
10.5 to 3.8 ps.  On release 1.0's layouts the largest moves were 19.5 and
20.0 ps (``runs/r_handoff_sdc.rst``).  The standalone SDCs reproduce the
layout tool's reading of the sign-off SDC, not the sign-off run's own.

A flat analysis that keeps ``at_mean_arrival`` counts the mean over every
register, the tiles' 77,520 included, and that mean lies later than the
top's own registers' (`Clock`_).  Measured so on R2 (the release 1.1 run's
flat measurement under `Clock`_), setup is met at every corner in both
modes (worst 0.0 ps at SS, at the lockup latch), but the output ports keep
only +0.5 ps of hold at FF, on ``m_axis_tdata[46]``, whose required time
counts from a clock edge at 382.6 ps
(``build/measure/timing/flat/func/FF/hold.rpt`` of the clone); sign-off of
R2, which counts from the top's own registers with the tiles by their
views, gives that port +33.5 ps (``output_hold`` at FF in R2's
``report.json``).  On release 1.0's layout the flat measurement of F16 and
F17, on the layout tool's own extraction, missed setup by 7.2 ps at SS on
the stream ports' paths, and the release 1.0 run's, on sign-off's
parasitics, met setup and hold (``runs/r_g_top_closure.rst``).  In a flat
analysis, count the budgets from the top's own registers (the last row of
the clock table).  The standalone
SDCs name a register of the top itself as P, so a flat analysis with them
counts from that register.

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
flops to ``scan_out[k]``.  The spare flip-flops are in no chain.
Lengths and polarity of R2 on T10, from the flush that ``make
scan-flush-top`` runs, here on the release 1.1 run's sign-off netlists
(``final.v`` of the clone's ``build/signoff/irc_top/layout`` and
``build/signoff/irc_tile/layout``; every chain PASS), with the flush
script of commit 122b6ad, whose tracer follows the clock inverters
(``CKINVDC*``) that the timing repair puts on long scan links::

  python3 tests/scan_flush/scan_flush.py --out OUT -j 3 --level top \
    $REL/build/signoff/irc_top/layout/final.v \
    --tile-netlist $REL/build/signoff/irc_tile/layout/final.v

The tile's own chain, by the same script with ``--level tile`` on T10's
``final.v``, is 4,796 flops long, non-inverting, PASS.  The same lengths
and polarities came from R1 on T8.  The release 1.1 run's floorplan check
at R2's clock tree stage (``scripts/floorplan_check.tcl``, in
``signoff.log`` beside the clone) finds the 16 chains in that order holding
all 8,068 top flops, 504 to 505 each, and every flop a scan flop but the
54 spares.  The own checks' flush of the top (``make
scan-flush``, on netlists written from the final databases, in
``signoff.log``) failed chain 13 at 7311b5f: its tracer did not follow the
``CKINVDCx16`` inverter ``rebuffer14217`` that drives ``u_tile_r3c1``'s
``scan_in`` ("not a scan path").  Commit 122b6ad makes it follow such
inverters, and its run in the clone passes all 16 chains with the lengths
and polarities below (``scan_flush_rerun.log`` beside the clone).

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
chains and have no test bypass.  In R2 the top's part of a chain passes
through 2 to 10 inverters between its flops (counted by the flush; 0 to 16
in R1), which the polarity column already includes.  The slews of the
tiles' ``scan_en`` and ``scan_out`` pins pass sign-off's ``electrical``
check in R2 (13 of 13 items, ``report.json`` of the clone's
``build/signoff/irc_top``).

Spare cells
-----------

Both levels carry spare cells, so that a late functional fix can be made
in the metal layers alone on the frozen layout: the method, its scripts
and its sign-off are in ``doc/plan.rst``, "Late fixes (ECO)", and the
cells and their placing in ``doc/plan.rst``, "Spare cells".  No fix has
been made in this release.  ``make spare-cells`` lists every spare by
group, type, place and orientation (``build/spares/irc_tile.txt`` and
``irc_top.txt``) and fails if one is missing, moved, resized, not fixed,
not kept, not tied or driving a net.  On R2 and T10 (``make spare-cells
SPARE_TILE_DIR=$REL/build/pnr/irc_tile SPARE_TOP_DIR=$REL/build/pnr/irc_top
SPARE_OUT=OUT``) it passes at both levels:

* Tile: 686 cells in 49 groups of 14, one group in each square of a 7 x 7
  grid over the whole core, so 784 groups in the 16 tiles of the macro;
  68.6 um2, 1.23% of the tile's other standard cells' 5,579.3 um2, every
  logic cell within 9.4 um of a group.
* Top: 860 cells in 62 groups, all in the strip and the clock row: 42
  groups on a 3 x 14 grid over the strip along the west edge (centres at x
  = 11.4 to 48.1 um), 12 more over the back end's and the sequencer's cells
  (x = 24.7 to 49.2 um, y = 134 to 310 um), and 8 groups without a
  flip-flop along the clock row at the north edge (y = 411.9 um, one every
  52 um); none over the array, its channels or the tie row and column;
  84.4 um2, 1.54% of the top's other standard cells' 5,499.7 um2, every
  logic cell within 26.3 um of a group.

A group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an
``AO21x1``, an ``OA21x2``, an ``XOR2x1``, a ``BUFx2``, a ``BUFx4f``, a
``DFFHQNx1`` (not in the clock row's groups), a ``TIELOx1`` that holds
every spare input of the group low and a ``TIEHIx1``, all LVT, named
``spare_<GGG>_<kind><K>``.  The spares are fixed and ``dont_touch``, and
their outputs are open, so they add no port or pin to either level;
the read-back counts their outputs among the drivers without parasitics
on nets with no load (637 of the tile's 710 and 798 of the top's 2,567 in
``build/handoff/check/annotation_LEVEL_SS_func.rpt`` of the clone).  The
spare flip-flops hang on the nearest leaf of the ungated clock tree (49 in
each tile, 54 in the top's strip) and toggle their clock pin every cycle:
their power and that of every other spare is in the sign-off power and IR
figures (`Supplies`_) and in the power of ``make measure-power``, both of
which read the netlists with the spares in.  A metal-only fix keeps
the base layers, the pins and the outline, which its sign-off checks
(``[frozen]`` of ``signoff/irc_tile_eco.toml`` and
``signoff/irc_top_eco.toml``), so a fixed macro fits the same place in
the chip; its LEF, Liberty, netlist, SPEF, GDS and SDCs come anew from
the ECO layout.

Not signed off
--------------

The release 1.1 run's sign-off of the top, R2 (``signoff run
signoff/irc_top.toml --record``, the top's step of ``make signoff``), ends
SIGNOFF OPEN: 27 checks pass and ``mutants`` stays open on its ``tool:``
row in ``signoff/pending`` (log ``signoff.log`` beside the clone,
``report.json`` in the clone's ``build/signoff/irc_top``):

* mutants: 21 of 30 caught where 26 are needed (control logic 15 of 20,
  where 14 are needed), as in R1; the tool's proof that a survivor changes
  no output gives no answer.  The own comparison stands in: ``make
  mutants`` runs each of the nine survivors beside the unmutated top on all
  twelve bench runs, and survivor 6 is proved on its module (``make
  mutants-proof``).  In the release 1.1 run's own checks (``make
  own-checks`` in the clone, ``signoff.log``), ``make mutants`` found no
  output that differs in any cycle (9 mutants, 108 runs, PASS), ``make
  mutants-fails`` saw the caught mutant 1 differ in 11 of 12 runs, and
  ``make mutants-proof`` proved survivor 6 again.

Passed in that run: size, structure, crossings, bench, design, coverage,
equivalence, grid, placement, electrical (13 of 13 items: every slew and
capacitance limit, the tiles' ``scan_en`` and ``scan_out`` included; worst
slew 0.302 ns against 0.32 ns at SS, on ``hold16253/A``), parasitics,
corners, slack (36 of 36 items: setup and hold at SS, TT and FF in both
modes; worst setup 0.0 ps at SS, at the lockup latch ``scan_lockup_10``,
which borrows 26.5 ps from its transparent phase, and worst hold +11.5 ps
at FF), macros, gatesim, clocks, exceptions, constrained, SDC, power,
routing, RTL, IR, LVS (7 of 7 items: no short, none of 51,198 nets open,
every port labelled), DRC (0 violations on 404 of the die's 2,016 windows;
348,572 markers in 17 rules that stock blocks break too are not judged),
levels and goals.

The tile T10 gives SIGNOFF PASS, 25 checks passed (the same run and log;
``report.json`` in the clone's ``build/signoff/irc_tile``): setup +28.8 ps
at SS, hold +7.3 ps at FF, DRC 0 violations on 36 of 100 windows, LVS
none of 42,179 nets open.

The release 1.1 run's own checks on the same layouts (``make
own-checks``, which ``make signoff`` runs after the top's sign-off; in
``signoff.log``) pass but for one target: the top's scan flush at 7311b5f
failed chain 13, which passes with the tracer of 122b6ad (`Scan`_), and so
``make signoff`` exits 2.  Passed: the scan-input proof, the tile's flush
and the flush's refusal of a broken chain, the four-state and random-start
runs, the mutant comparison and proofs, the flat timing (setup and hold
met in both modes at SS, TT and FF; insertion 547.8 ps and skew 81.5 to
94.2 ps against 595 and 100 ps, `Clock`_), utilization (tile 64.7%, strip
30.5%, against 70%), the SLVT share (5.6% over the block against 28%; R1
2.2%), the broadcast bound (4 cycles), power (idle 2.1% and quarter load
33.9% of full load against 15% and 40%, `Supplies`_), the refusals of
``make measure-fails``, and ``make spare-cells`` with its refusals
(`Spare cells`_).

The hand-off itself has these gaps:

* The three SPEF files of each level are one extraction (sign-off's, with
  one process corner of the platform's rules) copied three times: their
  contents are identical (``SS.spef``, ``TT.spef`` and ``FF.spef`` of the
  clone's ``build/signoff/irc_tile/parasitics`` and
  ``build/signoff/irc_top/parasitics`` have the same SHA-256 within each
  level).
* The top's GDS holds the SRAMs as empty cells (``fakeram7_256x32``,
  ``fakeram7_64x256``): the platform ships their LEF and Liberty only, so
  the chip's GDS needs their layouts merged in.

The two other gaps that release 1.0 listed here are closed in release 1.1,
as the read-back of the release 1.1 hand-off confirms (``make
handoff-check`` in the clone, ``handoff_check.log`` beside it, PASS;
`Checking a hand-off`_): the tile's GDS lies within its LEF outline (top
cell box ``(0,0;93.69,93.69)``, where T8's reached 0.023 um past it), and
the hand-off carries standalone SDCs for each mode and corner that source
nothing and agree with the sign-off SDCs to 0.000 ps on every port
(`Port budgets`_).  The sign-off SDCs beside them still source the
sign-off tool's file; they are kept for the read-back only
(``CONSTRAINTS.txt``).  The M9 obstruction no longer covers the M9 supply
pins in abstracts written from commit 01256b5 on (`Routing layers and
keep-outs`_).

Crosstalk
---------

Every slack in this document, sign-off's included, counts couplings as
capacitance to ground: no crosstalk delay and no noise enters it, and the
top's layout flow runs with the layout tool's noise cures off
(``top_repair_parts`` in ``flow/top_setup.tcl``, from run F14 on).  The
layout tool's crosstalk model was run by ``make measure-xtalk``
(``scripts/measure/xtalk.tcl``; record, commands and tables in
``runs/r_xtalk.rst``, section "Release 1.1 layouts (G4 = R2, T10)"): the
tile T10 alone and the top G4 (R2's layout) with the tiles by T10's views,
functional mode, setup at SS and hold at FF, on the tool's own extraction
of ``build/pnr/irc_tile_t9`` and ``build/pnr/irc_top_g4`` (log
``build/xtalk_g4.log``) and on the release 1.1 run's sign-off SPEF files,
each timed without and with the crosstalk terms (``set_signoff_parts
-crosstalk_terms 0`` and 1 under ``set_signoff_aim``).

Analysed, with the tool's extraction (``runs/r_xtalk.rst``; on sign-off's
SPEF files the four figures with crosstalk are -234.7, -11.4, -719.5 and
-102.5 ps):

* tile T10: setup at SS goes from +18.5 ps (plain tables) and -19.3 ps
  (the aim without crosstalk) to -225.5 ps with crosstalk, on 2,424 of
  10,543 endpoints; hold at FF from +9.1 ps to -11.7 ps, on 448 endpoints
  (T8: -256.6 ps on 2,084 endpoints and -10.3 ps);
* top G4 = R2: setup at SS from 0.0 and -36.1 ps to -570.7 ps, on 2,500 of
  31,519 endpoints; hold at FF from +5.8 ps to -99.9 ps, on 975 endpoints
  (R1: -565.7 ps on 1,896 endpoints and -85.9 ps on 454).

Where (``runs/r_xtalk.rst``): as in release 1.0.  In the tile, registers
whose output also carries the scan input of the next register of the
chain 70 to 87 um away, largely on M2, on the paths to the shadow-chain
and exchange ports; in the top, for setup, the nets from the strip's
tile-control registers to the control pins of the tiles of rows 2 and 3
(the ten worst paths, losing 520 to 623 ps against 525 to 651 ps in R1),
and for hold the inputs of the record SRAMs.

The drop rule on the top's control and reset drops did not cut that loss in
the tool's model.  All 96 drop nets carry it in R2 (``NONDEFAULTRULE
clock_drop`` in ``final.def``), but the rule widens and spaces M7 only, and
on the ten worst paths the drop net to the tile runs 55 to 262 um on M6
in a channel, with 4.6 to 35.9 fF of coupling (R1: 5.7 to 23.3 fF),
while the largest delta of each path, 123 to 179 ps, lies on a buffer
stage of the timing repair before the drop net, which has no rule.  Over
all 96 drop nets, 5,039 um run on M6 and 7,063 um on M7 (R1: 4,155 and
8,176 um; lengths from the ``ROUTED`` records of both ``final.def``
files).

Not analysed: glitch and functional noise (the layout tool has no such
report), the delta of each aggressor, the tiles' own nets under the top
(the top sees each tile through its Liberty view; no flat crosstalk timing
was run), scan shift mode and TT.  The model's term on the one stage
checked by hand on T8 exceeds what the cell's table gives with every
coupling counted twice, and even at the pin's capacitance limit
(``runs/r_xtalk.rst``), so the figures are the layout tool's estimate, not
a measured loss.

What to expect: the macro meets timing only as sign-off reads it, without
crosstalk, and carries no margin for it beyond the SDC's 27 ps of setup and
8 ps of hold uncertainty; the port budgets leave the crosstalk outside the
ports to the chip.  A chip-level timing analysis with crosstalk should be
expected to report setup and hold violations inside the macro on the paths
named above unless its model finds far less than the layout tool's.  The
layouts of release 1.1 were not changed for crosstalk beyond the drop rule.

Hand-off files
--------------

``make handoff`` copies the views of both levels into ``build/handoff``
(``HANDOFF``), writes the standalone SDCs and ``CONSTRAINTS.txt`` of each
level (`Port budgets`_), and adds ``SOURCES`` (the folders and the commit
they came from) and ``SHA256SUMS`` over every file.  It fails, copying
nothing, when a file is missing, the power reports included.  The release
1.1 hand-off is built in the clone after its sign-off and own checks, by
``make handoff handoff-check`` (``doc/release.rst``), into the clone's
``build/handoff``.  The folders are variables, so a hand-off can be built
from layouts kept apart; for R2 from this checkout, with ``$REL`` the
clone's folder and ``POWER`` the power folder of a ``make measure-power``
run on R2 (the clone's ``build/measure/power``)::

  make handoff-top-views HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
    HANDOFF_TILE_VIEWS=$REL/build/pnr/irc_tile/views \
    HANDOFF_VIEWS_OUT=build/handoff/r2_views
  make handoff HANDOFF=build/handoff/r2 HANDOFF_DEPS= \
    HANDOFF_TILE_DIR=$REL/build/pnr/irc_tile \
    HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
    HANDOFF_TOP_VIEWS=build/handoff/r2_views/views \
    HANDOFF_TILE_SIGNOFF=$REL/build/signoff/irc_tile \
    HANDOFF_TOP_SIGNOFF=$REL/build/signoff/irc_top \
    HANDOFF_POWER=POWER

Files of ``irc_top/``:

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Built by (R2 hand-off)
   * - ``final.gds``
     - Layout, merged with the tile's GDS; SRAMs as empty cells
     - the flow's final stage, ``flow/top/final.tcl``, run R2
       (``build/pnr/irc_top`` of the clone)
   * - ``irc_top.lef``
     - Abstract: outline, pins, supply pins, obstructions (M9 cut around
       the supply pins)
     - ``flow/top/views.tcl`` (``PNR_VIEW=abstract``) on R2's
       ``final.odb``, by ``make pnr-top-views`` in the clone (the first
       step of ``make handoff``) or ``make handoff-top-views``
   * - ``irc_top_slow.lib``, ``irc_top_typical.lib``, ``irc_top_fast.lib``
     - Timing models at SS, TT, FF, with the tile's and SRAMs' views of that
       corner and the flow's own extraction
     - ``flow/top/views.tcl`` (``PNR_VIEW=SS``, ``TT``, ``FF``) on R2, as
       above
   * - ``final.v``
     - Netlist without fill and taps, spare cells included
     - sign-off's export of R2's ``final.def``
       (``build/signoff/irc_top/layout`` of the clone)
   * - ``SS.spef``, ``TT.spef``, ``FF.spef``
     - Parasitics of the top's own nets (one extraction, three copies)
     - sign-off's extraction of R2 (``build/signoff/irc_top/parasitics``
       of the clone)
   * - ``irc_top_func_SS.sdc``, ``irc_top_func_TT.sdc``,
       ``irc_top_func_FF.sdc``, ``irc_top_shift_SS.sdc``,
       ``irc_top_shift_TT.sdc``, ``irc_top_shift_FF.sdc``
     - Standalone constraints, one for each mode and corner: standard SDC,
       the origin of the port budgets written as ``-clock clk
       -reference_pin`` on a named register clock pin; the files a chip
       team reads
     - ``scripts/handoff_sdc.tcl`` from the sign-off SDC of the mode and
       sign-off's netlist and SPEF of the corner (``make handoff``, or
       ``make handoff-sdc`` alone)
   * - ``CONSTRAINTS.txt``
     - Which constraint files a chip team reads (the standalone ones) and
       what the sign-off SDCs beside them are for
     - ``scripts/handoff.mk`` (``make handoff``, ``make handoff-sdc``)
   * - ``irc_top_func.sdc``, ``irc_top_shift.sdc``
     - Sign-off SDCs of the two modes: they source a file of the sign-off
       tool and take the origin when read; kept for the read-back
       (``make handoff-check``) only
     - ``constraints/`` at the hand-off's commit
   * - ``power_RUN_WINDOW.txt`` and ``.json``, such as
       ``power_idle_idle_1.txt``, ``power_quarter_quarter_2.txt``,
       ``power_full_full_3.txt``
     - Power at TT by group (sequential, combinational, clock, macro), one
       report for each window of the idle, quarter-load and full-load runs
       (12 in the R2 hand-off); a run measured over one window gives
       ``power_RUN.txt``
     - ``make measure-power`` on R2 with T10 (``make own-checks`` in the
       clone; `Supplies`_)
   * - ``power_*_run.txt``, ``power_*_windows.txt``,
       ``power_*_annotation.txt``
     - Test of each power run, its windows; annotated pins
     - the same run
   * - ``power_layouts.txt``
     - The databases that the power runs read
     - the same run

``irc_tile/`` holds the tile's ``final.gds``, ``irc_tile.lef``,
``irc_tile_{slow,typical,fast}.lib`` (run T10 in the clone,
``flow/tile/views.tcl``, ``build/pnr/irc_tile``), ``final.v`` and
``{SS,TT,FF}.spef`` (sign-off of T10), the standalone
``irc_tile_{func,shift}_{SS,TT,FF}.sdc`` with their ``CONSTRAINTS.txt``,
and the sign-off SDCs ``irc_tile_{func,shift}.sdc``.  You need it only
for a flat analysis; the top's timing models already contain the tiles.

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
annotated, every port's slack must agree between the sign-off SDC and the
standalone SDC of each mode and corner (``make handoff-sdc-check``,
`Port budgets`_), and ``SHA256SUMS`` must match.  ``make handoff-check-fails``
shows it refusing a SPEF cut short, a SPEF missing nets, a missing LEF and
a GDS with another top cell.

The read-back of the release 1.1 hand-off ran in the clone after its ``make
signoff``, as ``make handoff`` (log ``handoff.log`` beside the clone) and
then ``make handoff-check`` (log ``handoff_check.log``; excerpt in
``runs/handoff_check_1.1.txt``), at commit 122b6ad (``SOURCES`` of the
hand-off), and ends ``handoff-check: PASS``.  Every layout-tool session of
both levels, corners and modes passes; the drivers without parasitics, 710
in the tile and 2,567 in the top, all lie on nets with no load; both GDS
files pass (``irc_tile``'s top cell box ``(0,0;93.69,93.69)``, its LEF
outline; ``irc_top``'s ``(0,0;473.04,418.23)``, with ``irc_tile`` placed 16
times and no empty cell but the SRAMs); each of the 12 power reports holds a
total with every pin annotated; every port's slack agrees between the
sign-off and the standalone SDCs to 0.000 ps; and ``SHA256SUMS`` matches.
``make handoff-check-fails`` there (``handoff_fails.log`` beside the clone)
refuses the SPEF cut short (STA-1670), the SPEF missing nets (22,104 drivers
without parasitics and no reason), the missing LEF and the GDS with another
top cell.  The read-back's worst slacks lie within 2.3 ps of sign-off's for
the top and 6.5 ps for the tile in ``func`` (the tile's setup at TT, 142.5
against 149.0 ps), and hold within 1.0 ps (the top at FF, 10.5 against 11.5
ps); it times with the layout tool, sign-off with its own timer.

The worst slack below is the one of the release 1.1 run's sign-off, with
the tiles by their Liberty views at the top as the read-back times them
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in the
``report.json`` of the clone's ``build/signoff/irc_top`` for R2 and
``build/signoff/irc_tile`` for T10).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - ``irc_top``, ``func`` (R2)
     - 0.0 / +35.0
     - +58.9 / +19.8
     - +109.8 / +11.5
   * - ``irc_top``, ``shift`` (R2)
     - +3,748.1 / +35.0
     - +4,090.7 / +19.8
     - +4,268.5 / +11.5
   * - ``irc_tile``, ``func`` (T10)
     - +28.8 / +26.7
     - +149.0 / +13.8
     - +195.8 / +7.3
   * - ``irc_tile``, ``shift`` (T10)
     - +4,624.1 / +26.7
     - +4,722.1 / +13.8
     - +4,768.9 / +7.3

The 0.0 ps of R2 at SS is the lockup latch ``scan_lockup_10``, on the path
from ``u_tile_r2c2/scan_out``, which borrows 26.5 ps from its transparent
phase (``build/signoff/irc_top/timing/func/SS/setup.rpt`` of the clone);
R1's was ``scan_lockup_11``.
