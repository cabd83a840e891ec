Mossback-IRC integration
========================

``irc_top`` is a hard macro in ASAP7 with one clock, ``clk``, at 1.125 GHz,
one synchronous reset, two AXI4-Stream interfaces and 16 scan chains.  It
holds 16 instances of the hardened tile ``irc_tile`` and four SRAMs, and
uses every metal layer up to M9.  The ports and their behaviour are in
``doc/interface.rst``, the design in ``doc/plan.rst``.

**Which layouts.**  The layouts of release 1.2 are the top run X21 on the
tile run X6 (``runs/r_x_aim.rst``), built by a clean ``make signoff
SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit cf5c03c (run R5),
with ``build/`` a link to a folder of its own (outputs in that clone's
``build/pnr/irc_top``, ``build/pnr/irc_tile``, ``build/signoff/irc_top``
and ``build/signoff/irc_tile``; ``$REL`` in the commands below is the
clone's folder; the run's log is ``signoff.log`` beside the clone).  In
the same clone ``signoff run --release`` ran at each level
(``release_tile.log``, ``release_top.log``), the tile's and then the top's
beside the own checks once the top's sign-off had ended, and then ``make
handoff handoff-check`` (``handoff.log``, ``handoff_check.log``).  The
sign-offs are excerpted in ``runs/signoff_irc_tile_1.2.txt``,
``runs/signoff_irc_top_1.2.txt`` and ``runs/signoff_*_release_1.2.txt``.
Every figure below names the run and the command behind it.  Where a
section gives figures of release 1.2's first run R3 (commit 895b8b5, top
X13 on the same tile), it says so; those were not measured again on X21.

The release layouts are those of the runs: the release tile's
``final.def`` is X6's (``build/pnr/irc_tile_x6/final.def``) and the
release top's is X21's (``build/pnr/irc_top_x21/final.def``), header
lines apart: ``sha256sum`` over each DEF without its comment, ``VERSION``
and ``DESIGN`` lines gives ``e366526d...`` for both tiles and
``74995393...`` for both tops.  The RTL, the constraints and the
synthesized netlists are those of release 1.1 (R2 on T10, commit
7311b5f): ``git diff 7311b5f cf5c03c -- rtl constraints`` is empty.  The
outline, the pins, the floorplan and the spare cells (860 in the top, 686
in the tile) are those of release 1.1; the spares are placed after the
global placement, which changed, so they stand up to a few um from their
release 1.1 places (`Spare cells`_).

What changed from release 1.1 (``runs/r_x_aim.rst``; ``doc/plan.rst``,
"Timing with crosstalk" and "Floorplan"; ``doc/design_review.rst``,
"Release 1.2 findings"), all in the layout flow:

* every step of the flow times under the layout tool's aim at sign-off
  with its crosstalk terms on (``flow_aim`` in ``flow/common.tcl``:
  ``set_signoff_aim`` after every read of the SDC, ``-share 0.94`` at the
  tile and ``1.04`` at the top, ``-coupling 2``; tile runs X1 to X6, top
  runs X1 to X21); every repair is counted and bounded by a budget of
  8,000 buffers, and the tile's hold repair behind the tree runs without
  the crosstalk terms (from tile run X3);
* every port keeps its buffer (``set_signoff_parts -bare_ports 0``; tile
  run X4 failed sign-off's ``port_buffers`` on 819 ports, X5 passes);
* a tile scan register of drive 1 whose QN net spans more than 25 um after
  global placement takes the drive-2 cell of its flavour (tile run X4;
  2,563 of 4,556 ``SDFHx1`` registers take ``SDFHx2``);
* the tile's routed repair aims 10 ps past setup (3 ps before; tile run
  X6), and the tile ECO routes again the nets with wiring faults (X5);
* from its second round the top ECO routes again the nets around each
  marker too (top runs X10 and X10b);
* each tile's control and reset pins are driven by fixed BUFx24 cells in
  the clock row above the pins, over fixed wide M7 drops (``drop_r*c*_*``,
  ``flow/top/scan_stitch.tcl``; top run X14);
* the exit registers ``energy_exit`` and ``sh_exit`` stand at the strip's
  east edge beside the west column's outputs (top run X21);
* a repeater halfway on each SRAM input whose driver stands over 100 um
  from its pin, before the global route (``top_sram_repeaters``; top run
  X12);
* the clock of the record SRAM of context 0, about 150 um from its gate's
  tree, comes from a BUFx16f halfway to its pin (``clock_sram_1``, run
  X13) and a BUFx8 beside the pin (``clock_sram_1_pin``, put in by the
  ECO, run X20), where release 1.1 had a BUFx8 beside the pin alone.

The layout tool's crosstalk model, which found release 1.1's tile T10
missing setup at SS by 225.5 ps and hold at FF by 11.7 ps and its top R2
by 570.7 and 99.9 ps, finds X6 passing on both parasitic sources and X21
passing on the tool's own extraction; on sign-off's SPEF files the top
still misses setup, and the flat top misses inside the tiles
(`Crosstalk`_).  The layouts hold more cells for it: X6 44,518 at 69.6%
of its core (T10: 65.1%), X21 56,439 before fill (R2: 43,271;
``runs/r_x_aim.rst``).

The block is **not signed off** (see `Not signed off`_): the top's
``mutants`` check stays open, and the release run's own checks fail on the
top's timing with crosstalk terms (``measure-xtalk-release``).

Outline and pins
----------------

The outline is 473.04 x 418.23 um (``DIEAREA`` of the release top's
``final.def``, origin 0 0; ``SIZE`` in the abstract ``irc_top.lef``,
``CLASS BLOCK``, in release 1.1),
as in releases 1.0 and 1.1, and so are the pins: the ``DIEAREA``,
``PINS`` and ``ROW`` sections of the release top's ``final.def`` are
those of G4 (= R2), line for line (the same SHA-256 over each section).
The pin map below is read by ``make handoff-pins``
(``scripts/handoff_check.tcl`` with ``HC_MODE=pins``) from the abstract
``irc_top/irc_top.lef`` of a hand-off::

  make handoff-pins HANDOFF_CHECK_DIR=$REL/build/handoff HANDOFF_CHECK_OUT=OUT

On the release 1.1 hand-off it read 473.04 x 418.23 um and 182 pins; the
release top carries G4's ``PINS`` section unchanged, so the map below
holds for it too.  The same read-back on a release 1.2 hand-off is not
available: none was built before this document was committed (`Hand-off
files`_).

The tile ``irc_tile`` is 93.69 um square (``DIEAREA`` of the release
tile's ``final.def``; ``SIZE`` of its abstract
``build/pnr/irc_tile/views/irc_tile.lef`` in the clone), with the pins
and rows of release 1.1: the ``PINS`` and ``ROW`` sections of its
``final.def`` are T10's (the same SHA-256 over each section), so its 345
rows run from y = 0.27 um to 93.42 um, one row inside the die at the south
and north edges.  Whether the release tile's GDS lies within its LEF outline
(``scripts/handoff_gds.py`` in ``make handoff-check``, `Checking a
hand-off`_) was not read on release 1.2 (`Hand-off files`_).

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
  01256b5 on).  The release 1.2 abstract, which ``make handoff`` writes, was not read
  (`Hand-off files`_); release 1.1's had 45 rectangles over the whole height
  between and beside the 44 pin shapes, none over a pin.
* The block asks for no halo: its rows start 2.16 um inside the west edge,
  1.08 um inside the south and north edges and 1.404 um inside the east
  edge (``top_plan`` in ``flow/top_setup.tcl``; the ``ROW`` records of the
  release top's ``final.def``, which are G4's), its M9 straps run from
  0.385 um (``VSS``) and 1.071 um (``VDD``) above the south edge to 1.071
  um below the north edge (the ``pdn.def`` stage is G4's, above), and only
  the pins touch the edge.  Whether the release top's GDS lies within the outline
  (``scripts/handoff_gds.py`` in ``make handoff-check``) was not read on
  release 1.2.

Supplies
--------

``VDD`` and ``VSS`` are 22 straps each on M9, 1.6 um wide at a pitch of
21.6 um, running north-south over nearly the whole height (``VSS`` from x
= 6.36 um, ``VDD`` from x = 9.96 um; read by ``make handoff-pins`` on the
release 1.1 hand-off; the release top's ``pdn.def`` stage is G4's, header
lines apart).  Join your grid to them on M9.  Inside, M8 straps over the
tiles' own M6 straps and M7 straps at their crossings feed the rails.

The block allows 3% static IR drop per rail from its M9 pins to any cell:
2% in the top's grid and 1% inside the tiles
(``signoff/irc_top.limits.toml``, ``ir_drop_pct``).  Both sign-off runs
take the supplies as ideal at the pins, so your grid must deliver the
supply at the M9 pins within your own budget.  Measured by the release
1.2 run's sign-off (run R5; ``ir`` in the clone's
``build/signoff/irc_top/report.json`` and
``build/signoff/irc_tile/report.json``; ``ir/VDD.log`` and ``ir/VSS.log``
beside them): top X21 0.734% VDD (5.14 mV, at the input-buffer SRAM
``u_inbuf.g_buf[1]``) and 0.638% VSS (4.46 mV, at the record SRAM
``u_record.g_ctx[0]``) against 2% (R3: 0.736% and 0.638%; R2: 1.95% VDD
and 0.64% VSS); tile X6 0.474% VDD (3.32 mV) and 0.474% VSS (3.31 mV)
against 1% (T10: 0.45% and 0.49%).  R2's worst VDD drop, 13.6 mV on one
row's rail in the strip at y = 154.71 um, was gone in R3: outside the
SRAMs no standard cell of R3's top lay more than 3.10 mV below VDD and the
tiles' supply pins 3.44 mV (``build/signoff/irc_top/ir/VDD.voltage.csv``
of R3's clone); that file was not read again for X21.  What moved the
strip's drop was not analysed.

The IR analysis takes the SRAMs' power from the limits, not from their
Liberty: 4 mW for each of the two ``fakeram7_256x32`` input buffers and 9
mW for each of the two ``fakeram7_64x256`` records, 26 mW in all
(``[power]`` of ``signoff/irc_top.limits.toml``).  ``[power]`` of
``signoff/irc_top.toml`` names the sign-off's power workload (the bench's
``test=workload`` over its window), on which sign-off reads 265.4 mW at TT for X21 (``power_mw``
of the top's ``report.json``; R3 266.0 mW, R2 255.6 mW), each tile
counted at the 14.12 mW of X6's own workload run (``power_mw`` of the
tile's ``report.json``; T10 13.51 mW).  Both figures include the spare
cells (`Spare cells`_).

Power of the three load cases at TT, from gate-level activity, measured on
X21 with X6 by run R5's own checks (``make own-checks`` in the clone, its
``measure-power`` step, on sign-off's netlists and parasitics of both
levels, spare cells included; every tile takes its activity from its own
trace; outputs in the clone's ``build/measure/power``, ``ratios.txt``),
over the steady-state windows of ``runs/measure_power.rst``.  Standard
cells only; the SRAMs' power is an estimate from their typical-only model
and stays out of the ratios.

.. list-table:: X21 with X6, ``build/measure/power/ratios.txt`` of the clone
   :header-rows: 1

   * - Window (cycles)
     - Standard cells (mW)
     - SRAMs, estimate (mW)
     - Ratio to full load
     - R3, X13 with X6 (mW)
   * - Idle, ``idle_1`` (115 to 8,115)
     - 6.181
     - 0.52
     - 2.4% (limit 15%)
     - 6.368
   * - Quarter load, ``quarter_1`` (11,884 to 20,241)
     - 86.690
     - 0.98
     - 34.1% / 33.9% (limit 40%)
     - 86.991
   * - Quarter load, ``quarter_2`` (20,241 to 28,598)
     - 86.807
     - 0.98
     - 34.1% / 34.0% (limit 40%)
     - 87.108
   * - Full load, ``full_2`` (14,110 to 16,480)
     - 254.218
     - 1.48
     - -
     - 254.788
   * - Full load, ``full_3`` (16,480 to 19,078)
     - 255.357
     - 0.82
     - -
     - 255.923

Ratios are against ``full_2`` / ``full_3``.  The R3 column is release
1.2's first run, measured the same way; release 1.1's R2 read 5.064,
83.129, 83.241, 245.195 and 246.290 mW (this document at commit a00419e).
Idle (``idle_1``): sequential 1.71, combinational 2.44 and clock 2.04 mW;
tiles 2.78 and top 3.40 mW.  Full load (``full_2``): 244.00 mW in the
tiles, 10.22 mW in the top.  Why the power rose from R2, beyond the
layouts' larger cell counts, was not analysed.  The hand-off carries these
reports (`Hand-off files`_).

Clock
-----

``clk`` enters on M5 at the north edge, 2.96 um from the north-east
corner.  Inside, a clock row along the north edge carries the trunk west on
M6 and M7 to the array's clock gate, whose row buffer feeds 16 tile drivers
(``clock_tile_rRcC``, BUFx24; those of rows 0 to 2 behind a delay cell
``clock_tile_delay_rRcC``), and to the strip's root; M7 drops reach each
tile's clock pin (components of the release top's ``final.def``, as in R2;
clock path in ``build/signoff/irc_top/timing/func/SS/setup.rpt`` of the
clone; the clock row's layout is F16's, ``runs/r_g_top_closure.rst``).
The two SRAMs whose clock pin lies more than 25 um from the nearest
driver of their gate's tree, the input buffer ``u_inbuf.g_buf[0]`` (about
38 um) and the record ``u_record.g_ctx[0]`` (about 150 um), hang on a
clock buffer of their own, a BUFx16f halfway to the pin (``clock_sram_0``
and ``clock_sram_1`` in ``final.def``; ``clock_srams_reconnect`` in
``flow/top/clock.tcl``, run X13); the record's pin has a BUFx8 beside it
too (``clock_sram_1_pin``, put in by the ECO, ``clock_sram_slew_fix``,
run X20).  Release 1.1 had a BUFx8 beside the pin alone.
The macro has no other clock and no clock output; every clock gate is
inside and opens in scan shift.

Insertion delay from the ``clk`` pin, flat over the top's and the tiles'
registers (85,642: 8,122 in the top, its 8,068 flip-flops and 54 spare
flip-flops, and 4,845 in each tile, 4,796 and 49 spares), each register's
arrival taken midway between its early and late arrival.  Measured on X21
with X6 by run R5's own checks (``make own-checks`` in the clone, its
``measure-timing`` step, on sign-off's netlists and parasitics of both
levels; outputs in the clone's ``build/measure/timing``, the table in
``signoff.log`` beside the clone).  The two modes share the clock tree,
so their clock figures are equal.

.. list-table::
   :header-rows: 1

   * - Figure (ps), X21 with X6
     - SS
     - TT
     - FF
     - Target
   * - Latest insertion, flat
     - 528.0
     - 441.4
     - 395.3
     - 595
   * - Earliest insertion, flat
     - 433.6
     - 349.2
     - 297.1
     -
   * - Skew over all registers, flat
     - 94.3
     - 92.2
     - 98.2
     - 100
   * - Mean clock arrival at the top's registers, sign-off of X21
     - 485.3
     - 388.2
     - 335.7
     -

R3 (X13 with X6) read 540.7, 444.2 and 394.7 ps of latest insertion and
68.3, 75.5 and 82.1 ps of skew; R2 with T10 547.8, 454.9 and 405.2 ps and
81.5, 89.4 and 94.2 ps.  The skew at FF is within 1.8 ps of its limit.
Where the arrivals lie at SS (flat,
``build/measure/timing/flat/func/SS/clock_by_place.txt`` of the clone):
the top's registers span 433.6 to 502.0 ps, the earliest
``u_record.rd_sel``, which hangs on the root buffer of its gate's tree;
the tiles' registers 445.5 (tile r0c2) to 528.0 ps (tile r3c3), 17.6 to
18.1 ps within each tile, row 3 the latest and row 0 the earliest.  The
latest register is in tile r3c3 at every corner.  What moved the rows'
arrivals apart from R3 (where the tiles spanned 472.4 to 540.1 ps) was
not analysed; the tile clock drops now run beside the fixed control
drops over each column.

The same measurement judges the slew at every register clock pin at TT
against 60 ps, the sign-off's typical limit, and passes in both modes:
41.3 ps at worst (``build/measure/timing/flat/func/TT/clock_slews.tsv``
of the clone).  In R3 the clock pin of the record SRAM ``u_record.g_ctx[0]``
had 94.6 ps there, which the BUFx8 beside it mends (finding X14).

The mean clock arrival that the port budgets count from (below), in the
sign-off of X21, is 485.3 ps at SS, 388.2 ps at TT and 335.7 ps at FF
(``clock_arrival_clk_func_CORNER_ns`` of the top's ``report.json``,
equal in ``shift`` to 0.1 ps): the mean over the top's own clock sinks
(flip-flops, lockup latches and spare flip-flops), with the tiles timed by
their Liberty views and not counted.  This is 40.1, 36.6 and 34.8 ps
earlier than R3's 525.4, 424.8 and 370.5 ps.  Its extraction and timing
are sign-off's, not a flat measurement's.  The sign-off run's SDC takes
the register clock pin nearest to the mean as its reference
(``build/signoff/irc_top/timing/func/SS/effective.sdc`` of the clone); the
standalone SDCs of the hand-off name the layout tool's pin (`Port
budgets`_).
Balance the clock of the neighbours that exchange data with the macro to
that arrival.

Port budgets
------------

The budgets are set in ``constraints/irc_top_func.sdc`` and
``constraints/irc_top_shift.sdc``, unchanged since release 1.1 (``git diff
7311b5f cf5c03c -- constraints`` is empty); the hand-off gives them to a
chip team as standalone SDCs, one for each mode and corner (below).  Every
budget is the delay outside the port, counted from the mean clock arrival
at the macro's own registers: the SDC takes the clock edge as ``-clock clk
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
tiles' ``scan_in`` pins; ``shift`` holds ``scan_en`` at 1.  None of these
figures holds a crosstalk term: what the crosstalk model leaves at the
ports is under `Crosstalk`_.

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
or a port missing from either side.  On release 1.2 it passes at both
levels (largest difference 0.000 ps; ``runs/handoff_check_1.2.txt``).

The P that the layout tool takes for release 1.2, which ``make handoff``
writes (``handoff.log`` beside the clone): for the top
``u_seq.arow_feed[87]`` at SS, ``u_seq.energy[0][34]`` at TT and
``u_loader.coll_data[297]`` at FF, at 485.2, 388.2 and 335.7 ps.  The sign-off run's own sessions take the pin nearest to the
mean in the sign-off tool: ``u_seq.collect_word[8]`` at SS,
``u_seq.work_job[32]`` at TT and ``u_seq.energy[2][3]`` at FF (run R5),
the same in both modes (``effective.sdc`` of
``build/signoff/irc_top/timing/MODE/CORNER`` in the clone).  On release
1.1 the SDCs written with the sign-off run's pins moved port slacks by up
to 20.6 ps in the tile and 26.8 ps in the top against the standalone SDCs
(this document for release 1.1, commit a00419e); that comparison
(``make handoff-sdc HANDOFF_SDC_REFERENCE=signoff``) was not run on the
release 1.2 layouts.  The standalone SDCs reproduce the layout tool's
reading of the sign-off SDC, not the sign-off run's own.

A flat analysis that keeps ``at_mean_arrival`` counts the mean over every
register, the tiles' 77,520 included.  On X21 with X6 that mean lies at
486.4, 391.9 and 341.1 ps at SS, TT and FF over all 85,642 registers
against 485.2, 388.2 and 335.7 ps over the top's 8,122, 1.2 to 5.4 ps
later (the mean of the ``mid_ps`` column of
``build/measure/timing/flat/func/CORNER/clock_arrivals.tsv`` of the clone
over all rows and over the rows outside the tiles; on R3's X13 the mean
over every register lay 12.5 to 13.5 ps earlier than the top's).
Measured so on X21 with X6 (run R5's flat measurement under `Clock`_,
``summary.txt`` and ``hold.rpt`` of ``build/measure/timing/flat/func/CORNER``
in the clone), setup is met at every corner in both modes (worst 0.0 ps at
SS, at the borrowing lockup latches) and hold at FF by +10.6 ps, from the
register behind tile r0c0's ``en_w_o[41]`` (``en_out[41]``) to the top's
``energy_exit[41]`` (R3: +4.6 ps).  Sign-off of X21, which counts from the
top's own registers with the tiles by their views, gives the output ports
+71.3 ps of hold at FF (``output_hold`` at FF in the top's
``report.json``, ``m_axis_tdata[51]``).  In a flat analysis, count the
budgets from the top's own registers (the last row of the clock table).
The standalone SDCs name a register of the top itself as P, so a flat
analysis with them counts from that register.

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
flops to ``scan_out[k]``.  The spare flip-flops are in no chain.  The
release 1.2 run's floorplan checks (``scripts/floorplan_check.tcl``, in
``signoff.log`` beside the clone) find the tile's one chain through 4,796
of 4,796 flops at its detailed placement, and at the top's clock tree stage
the 16 chains in that order holding all 8,068 top flops, 504 to 505 each,
every flop a scan flop but the 54 spares of the top and the 49 of the
tile; the scan stitch gives chains 3, 7, 11 and 15 505 top flops and the
others 504 (``build/pnr/irc_top/cts.log`` of the clone).  The scan flush of run R5's own checks (``make scan-flush``
in ``make own-checks``, ``signoff.log`` beside the clone; netlists
written from the two ``final.odb`` files by ``tools/db_netlist.tcl``)
passes the tile's chain (4,796 flops, non-inverting) and all 16 chains of
the top with the lengths and polarities below; ``make scan-flush-fails``
there refuses a tile with the scan enable of one register tied low (shifted length
72).  The same lengths and polarities came from R3 and from R2 on T10.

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

In the release top the top's part of a chain passes through 2 to 38
inverters between its flops, as the flush counts them (``signoff.log``
beside the clone; R3: 0 to 20, R2: 2 to 10), which
the polarity column already includes.  The same flush on other netlists,
such as sign-off's::

  python3 tests/scan_flush/scan_flush.py --out OUT -j 3 --level top \
    $REL/build/signoff/irc_top/layout/final.v \
    --tile-netlist $REL/build/signoff/irc_tile/layout/final.v

A load takes 53.0 us at 100 MHz (5,301 shift cycles).  Each scan flop
passes the chain on from its inverted output, and a flop that was Q-type
before the scan swap has an inverter on its D input, so take the relation
between chain bits and register values from the final netlist.  The four
SRAMs are not in the chains and have no test bypass.  The slews of the tiles' ``scan_en`` and
``scan_out`` pins pass sign-off's ``electrical`` check of the release top
with every other pin (13 of 13 items, ``report.json`` of the clone's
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
not kept, not tied or driving a net::

  make spare-cells SPARE_TILE_DIR=$REL/build/pnr/irc_tile \
    SPARE_TOP_DIR=$REL/build/pnr/irc_top SPARE_OUT=OUT

The release layouts hold the spare cells of release 1.1 by name and cell
type, 686 in each tile (49 groups of 14) and 860 in the top (62 groups),
all ``FIXED`` in ``final.def``.  The spare-cell scripts are those of
release 1.1, but they place the groups after the global placement, which
now runs under the aim and differs from release 1.1's from the ``place``
stage on (the ``scan_swap`` stage is still G4's and T10's, header lines
apart); so the spares stand a few um from their T10 and G4 places (in R3,
626 of the tile's and 429 of the top's cells, by at most 0.81 um and 2.16
um along x; the top's places were not compared again for X21).  ``make
spare-cells`` on the release layouts (run R5's own checks, ``signoff.log``
beside the clone) passes at both levels:

* Tile: 686 cells in 49 groups of 14, so 784 groups in the 16 tiles of
  the macro; 68.6 um2, 1.15% of the tile's other standard cells' 5,972.9
  um2 (T10: 1.23% of 5,579.3 um2), every logic cell within 9.4 um of a
  group.
* Top: 860 cells in 62 groups, all in the strip and the clock row; 84.4
  um2, 1.33% of the top's other standard cells' 6,359.5 um2 (R3: 1.39% of
  6,069.0 um2; R2: 1.54% of 5,499.7 um2), every logic cell within 26.2 um
  of a group.

``make spare-cells-fails`` there refuses a tile with one spare removed
and one with a spare moved.  The groups' placing is that of
``doc/plan.rst``, "Spare cells" (the spare-cell scripts did not change
since release 1.1).

A group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an
``AO21x1``, an ``OA21x2``, an ``XOR2x1``, a ``BUFx2``, a ``BUFx4f``, a
``DFFHQNx1`` (not in the clock row's groups), a ``TIELOx1`` that holds
every spare input of the group low and a ``TIEHIx1``, all LVT, named
``spare_<GGG>_<kind><K>``.  The spares are fixed and ``dont_touch``, and
their outputs are open, so they add no port or pin to either level.  The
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

The release 1.2 run's sign-off of the top, X21 (``signoff run
signoff/irc_top.toml --record``, the top's step of ``make signoff`` in
run R5; log ``signoff.log`` beside the clone, ``report.json`` in the
clone's ``build/signoff/irc_top``), ends SIGNOFF OPEN: 27 checks pass and
``mutants`` stays open on its ``tool:`` row in ``signoff/pending``:

* mutants: 21 of 30 caught where 26 are needed (control logic 15 of 20,
  where 14 are needed), as in R3, R2 and R1; the tool's proof that a
  survivor changes no output gives no answer (tried again in this
  session with signoff 1.6d, ``--only mutants``: the same).  The own
  comparison stands in: ``make mutants`` runs each of the nine survivors
  beside the unmutated top on all twelve bench runs, and survivor 6 is
  proved on its module (``make mutants-proof``).  In R5's own checks
  ``make mutants`` found no output that differs in any cycle.

Passed in that run: size, structure, crossings, bench, design, coverage,
equivalence, grid, placement, electrical (13 of 13 items: every slew and
capacitance limit and ``port_buffers``; worst slew 0.3094 ns at SS on
``u_tile_r3c3/clk``, whose limit there is 0.3107 ns), parasitics,
corners, slack (36 of 36 items: setup and hold at SS, TT and FF in both
modes; worst setup 0.0 ps at SS, from ``u_tile_r2c3/scan_out`` to the
lockup latch ``scan_lockup_11``, which borrows from its transparent
phase; worst hold +13.2 ps at FF, from ``u_tile_r1c0/sh_w_o[17]`` to
``sh_exit[57]``; R3 +5.9 ps, R2 +11.5 ps), macros, gatesim, clocks,
exceptions, constrained, SDC, power, routing (no violation, none of
64,366 signal nets open), RTL, IR (0.73% VDD, 0.64% VSS), LVS (7 of 7
items: no short, none of 64,368 nets open, every one of the 182 ports
labelled), DRC, levels and goals.  The SLVT share of the top's sign-off
netlist is 9.2% against 28% (``scripts/slvt_share.py``, ``signoff.log``).

The top's release run in the clone (``signoff run signoff/irc_top.toml
--release``, ``release_top.log`` beside the clone, outputs in
``build/signoff/irc_top_release``) ends SIGNOFF FAIL: 28 checks pass,
``record`` among them, and ``mutants``, open in the run above with the
same ``tool:`` row, fails.  Releases 1.1 and R3 ended so too, on the open
mutants alone.

The tile X6 gives SIGNOFF PASS, 25 checks passed (``signoff run
signoff/irc_tile.toml --record``, the tile's step of ``make signoff``, in
``signoff.log`` beside the clone; ``runs/signoff_irc_tile_1.2.txt``):
setup +58.1 ps at SS, hold +10.9 ps at FF, IR 0.474% on both rails, DRC
and LVS clean, ``port_buffers`` 0 ports without a buffer.  Its release
run (``signoff run signoff/irc_tile.toml --release``, ``release_tile.log``
beside the clone; ``runs/signoff_irc_tile_release_1.2.txt``) gives
SIGNOFF PASS, 26 checks passed, ``record`` included.  The SLVT share of
the tile's sign-off netlist is 14.8% against 28%.

Run R5's own checks on the same layouts (``make -k own-checks``, the
last step of ``make signoff`` in the clone; ``signoff.log`` beside it)
fail on one target: ``measure-xtalk-release``, as expected, on the top's
setup at SS with crosstalk terms on sign-off's SPEF files (-31.0 ps;
``build/measure/xtalk_spef`` of the clone) and on the flat sessions of
both sources (`Crosstalk`_); the tile passes on both.  Passed: the
scan-input proof, the flush of the tile and of the top (`Scan`_) and the
flush's refusal of a broken chain, the four-state run and its refusal of
the block without reset, the random-start runs, the mutant comparison,
its refusal of mutant 1 and the mutant proofs (above), the flat timing
(setup and hold met in both modes at SS, TT and FF; insertion 528.0 ps
and skew 92.2 to 98.2 ps against 595 and 100 ps; clock pin slew 41.3 ps
at TT against 60 ps), utilization (tile 69.2% against 70%; strip 35.0%),
the SLVT share (14.4% over the block against 28%), the broadcast bound (4
cycles), power (idle 2.4% and quarter load 34.1% of full load against
15% and 40%, `Supplies`_), the refusals of ``make measure-fails``,
``make spare-cells`` with its refusals (`Spare cells`_), the crosstalk
sessions' refusals (``measure-xtalk-fails``) and ``make drop-layers``
with its refusals.  ``make cell-classes`` in the clone
(``cell_classes.log`` beside it) passes at every stage, with the drop
drivers in a class of their own (``runs/cell_classes_1.2.txt``).

The hand-off itself has these gaps:

* The three SPEF files of each level are one extraction (sign-off's, with
  one process corner of the platform's rules) copied three times.
  Their contents are identical (``SS.spef``, ``TT.spef`` and ``FF.spef`` of
  the clone's ``build/signoff/irc_tile/parasitics`` and
  ``build/signoff/irc_top/parasitics`` have the same SHA-256 within each
  level).
* The top's GDS holds the SRAMs as empty cells (``fakeram7_256x32``,
  ``fakeram7_64x256``): the platform ships their LEF and Liberty only, so
  the chip's GDS needs their layouts merged in.
* The timing views carry no crosstalk term: they are written by the tables
  alone (``set_signoff_aim -off`` in ``flow/tile/views.tcl`` and
  ``flow/top/views.tcl``), as sign-off reads the levels (`Crosstalk`_).

Crosstalk
---------

Sign-off's slacks, and so every slack in the sections above, count each
coupling as capacitance to ground: no crosstalk delay and no noise enters
them.  From release 1.2 the layout flow times every step under the layout
tool's aim at sign-off with its crosstalk terms on (``doc/plan.rst``,
"Timing with crosstalk"), and the release layouts were timed without and
with those terms by ``make measure-xtalk`` (``scripts/measure/xtalk.tcl``;
scan shift mode and the flat level described in
``runs/r_xtalk_flat_shift.rst``).  The figures are the layout tool's
model, not a sign-off.

**What was analysed.**

* Levels: the tile X6 alone, its ports against the SDC's budgets (462 ps
  outside each port, hold from 0 ps); the top X21 with the tiles by X6's
  Liberty views of the corner (written by the tables alone, so that the
  top's sessions see no crosstalk in the tiles' own stages); and the flat
  top, X21's netlist with the 16 copies of X6's netlist and parasitics,
  exported from the two ``final.odb`` files by ``make measure-nets`` and
  loaded by ``scripts/measure/flat_load.tcl``.
* Corners: SS for setup and FF for hold; each session also gives the other
  check at its corner.  TT was not timed.
* Modes: functional (``constraints/LEVEL_func.sdc``) and scan shift
  (``constraints/LEVEL_shift.sdc``).
* Parasitics: the layout tool's extraction (``extract_parasitics
  -for_timing -pairs`` with the platform's ``rcx_patterns.rules``) and
  sign-off's SPEF files of run R5 (``SS.spef`` and ``FF.spef`` of the
  clone's ``build/signoff/irc_tile/parasitics`` and
  ``build/signoff/irc_top/parasitics``).
* Each session times by the tables alone ("plain"), under the aim without
  its crosstalk terms ("aim") and with them (``set_signoff_parts
  -crosstalk_terms 0`` and ``1`` under ``set_signoff_aim`` with the tool's
  own factors: ``-share 0.94`` at the tile, ``1.04`` at the top and flat,
  where the SRAMs' Liberty measures slews between other marks, LPN-0143;
  ``-coupling 2``).  Every ``irc_tile`` and ``irc_top`` session runs
  ``check_wiring`` first and finds no wiring fault.

The release run's own check, ``make measure-xtalk-release`` of ``make
own-checks`` at cf5c03c, timed all three levels in both modes on both
sources in the clone (``build/measure/xtalk_extract`` and
``xtalk_spef``, ``signoff.log`` beside the clone).  The tile's and the
top's sessions were also run from this checkout on the clone's layouts
(``build/xtalk_r5/extract`` and ``spef``; ``runs/r_xtalk.rst``, Release
1.2 layouts, run R5), with the same figures.

**Results.**  Worst slack in ps of the corner's check, plain / aim / with
crosstalk terms, and the endpoints that miss with crosstalk terms:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Extraction
     - Sign-off's SPEF
   * - ``irc_tile`` X6 alone
     - func
     - setup at SS
     - +46.8 / +44.5 / +8.2 (0 of 10,567)
     - +49.5 / +47.6 / +10.8 (0 of 10,567)
   * - ``irc_tile`` X6 alone
     - func
     - hold at FF
     - +11.2 / +11.2 / +10.1 (0 of 10,567)
     - +10.9 / +10.9 / +7.6 (0 of 10,567)
   * - ``irc_tile`` X6 alone
     - shift
     - setup at SS
     - +4,619.9 / +4,617.6 / +4,578.3 (0 of 10,567)
     - +4,622.6 / +4,620.7 / +4,580.3 (0 of 10,567)
   * - ``irc_tile`` X6 alone
     - shift
     - hold at FF
     - +11.2 / +11.2 / +10.1 (0 of 10,567)
     - +10.9 / +10.9 / +7.6 (0 of 10,567)
   * - ``irc_top`` X21, tile views
     - func
     - setup at SS
     - 0.0 / 0.0 / 0.0 (0 of 31,515)
     - 0.0 / 0.0 / -31.0 (93 of 31,515)
   * - ``irc_top`` X21, tile views
     - func
     - hold at FF
     - +15.5 / +15.5 / +3.8 (0 of 31,515)
     - +13.1 / +13.1 / +2.5 (0 of 31,515)
   * - ``irc_top`` X21, tile views
     - shift
     - setup at SS
     - +3,953.5 / +3,923.7 / +3,454.3 (0 of 31,515)
     - +3,968.8 / +3,938.0 / +3,423.4 (0 of 31,515)
   * - ``irc_top`` X21, tile views
     - shift
     - hold at FF
     - +15.5 / +15.5 / +3.8 (0 of 31,515)
     - +13.1 / +13.1 / +2.5 (0 of 31,515)
   * - flat X21 with X6
     - func
     - setup at SS
     - 0.0 / 0.0 / -78.3 (16,038 of 182,527)
     - 0.0 / 0.0 / -207.1 (24,961 of 182,527)
   * - flat X21 with X6
     - func
     - hold at FF
     - +11.2 / +11.2 / -15.4 (7,217 of 182,527)
     - +10.6 / +10.6 / -34.4 (7,593 of 182,527)
   * - flat X21 with X6
     - shift
     - setup at SS
     - +3,934.9 / +3,897.6 / +3,221.3 (0 of 182,527)
     - +3,954.5 / +3,916.3 / +3,310.4 (0 of 182,527)
   * - flat X21 with X6
     - shift
     - hold at FF
     - +11.2 / +11.2 / -15.4 (7,217 of 182,527)
     - +10.6 / +10.6 / -34.4 (7,594 of 182,527)

The 0.0 ps at the top at SS is the lockup latch that borrows.

**Where.**

* The tile alone passes on both sources, as in R3 (the same layout).
* The top with the tile views passes on the extraction in both modes
  (R3: -4.4 ps of setup at one sequencer path).  On sign-off's SPEF it
  passes hold (+2.5 ps, the stream input ``s_axis_tdata[33]`` into
  ``u_parser``; R3: -24.8 ps at tile outputs into the top) and misses
  setup at SS by 31.0 ps on 93 endpoints, all in the top alone: the
  record SRAM of context 0's ``wd_in`` inputs from ``u_seq.collect_word``
  (-31.0 to -17.4 ps; two stages of about 88 um beside the other bits of
  the bus, up to 126.1 ps on the net of a halfway repeater that the
  repairs shrank to BUFx2), ``energy_exit[97]`` into ``u_seq.energy[1]``
  (-22.1 ps, 11 stages) and ``m_axis_tready`` into ``u_back.u_tx`` (-17.5
  ps) (``paths.tsv`` of ``build/xtalk_r5/spef/irc_top_SS``).  No control
  or reset drop is among them; in R3 they missed by up to 121.2 ps there.
* The flat top misses inside the tiles, where the tile alone meets on both
  sources.  On the extraction setup at SS misses by 78.3 ps on 16,038
  endpoints, 15,974 inside the tiles (the worst in tile r3c2,
  ``u_eng.step[11]`` to ``u_eng.y_q[23]`` of
  ``g_row[0].g_col[1].u_bp.g_eng[2]``, 19 stages, +76.6 ps without the
  crosstalk terms, 155.0 ps lost), and hold at FF by 15.4 ps on 7,217,
  7,038 inside (a scan link of one stage, ``u_angle.mb[24]`` QN to
  ``dt_replay[1][11]`` SI, in tiles r2c0 and r2c1 alike).  On sign-off's
  SPEF files setup misses by 207.1 ps on 24,961 endpoints, 24,781 inside
  the tiles (the worst in tile r3c3, 19 stages, 279.6 ps lost, 261.1 ps of
  it on ``u_tile_r3c3/_02677_``, the QN net of an ``SDFHx2`` register, of
  which 178.6 ps in the register's arc), and hold by 34.4 ps on 7,593,
  7,285 inside (the worst from the top's feed register
  ``tile_sh_feed[124]`` into tile r3c0's ``shadow[3][4]``, 5 stages)
  (``paths.tsv`` of ``flat_SS`` and ``flat_FF`` in the clone's
  ``build/measure/xtalk_extract`` and in ``build/xtalk_r5/flat_spef``).
  The flat session takes ``-share 1.04``, the tile's own ``-share 0.94``;
  the tile would need some 80 ps more at SS under the top's share.  The
  rest grows with the tile's row: each tile's clock comes down one stage
  of M7 from the clock row (4 um to row 0, up to 322 um to row 3), which
  sign-off's extraction reads at about 4.1 kohm for row 3, and the tiles'
  clock roots then see 23 ps of slew in row 0 and up to 318 ps in row 3;
  the worst flat path's copy reads -84 to -90 ps in row 0 and -170 to -207
  ps in row 3 on the SPEF files (``doc/design_review.rst``, finding X21;
  ``runs/r_xtalk.rst``, After run R5).  A chip team that times the block
  flat with crosstalk should expect the far rows' tiles to be the worst.
  Scan shift passes setup flat on both sources.

**The slack that the block leaves with crosstalk, per class of port.**
Worst slack with crosstalk terms through the tiles' ports at the top with
the tile views, in ps, on the extraction and on sign-off's SPEF
(``ports.tsv`` of the ``irc_top`` sessions, every bit of every one of the
16 copies; the tile alone against its budgets, and the slacks under the
aim without crosstalk terms, are in the tables of ``runs/r_xtalk.rst``,
generated by ``scripts/measure/xtalk_tables.py --parts ports``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, extraction
     - Setup at SS, SPEF
     - Hold at FF, extraction
     - Hold at FF, SPEF
   * - Data buses between tiles: ``xn``, ``xs``, ``xe``, ``xw``, ``acol``, ``arow_e``
     - +208.2 to +359.0
     - +83.6 to +244.1
     - +79.6 to +109.2
     - +45.7 to +119.4
   * - Column 0's inputs from the top's feed registers: ``arow_w_i``, ``sh_w_i``
     - +74.2, +265.5
     - +23.1, +205.8
     - +62.9, +71.9
     - +21.2, +29.2
   * - Exits to the top's registers: ``en_w_o``, ``sh_w_o``, ``arow_w_o``
     - +306.1 to +414.3
     - +163.8 to +290.3
     - +10.3 to +21.8
     - +8.7 to +17.8
   * - Controls and reset from the top: ``ctl_*``, ``rst_n``
     - +271.7 to +306.1
     - +168.4 to +204.3
     - +60.7 to +84.4
     - +28.8 to +47.0
   * - Scan: ``scan_out``, into the borrowing lockup latch
     - 0.0
     - 0.0
     - +33.9
     - +15.8

At the top a port's slack is the path from or to the tile view's pin.
The controls, which kept +25.3 ps of setup at the top on the extraction in
R3, now keep +168.4 ps and more on both sources; the
exits keep +8.7 ps of hold and more at the top on sign-off's SPEF, where
R3 missed by up to 14.7 ps.  As before, the port budgets (462 ps outside
each tile port) and the tile views, written without the aim, do not carry
the crosstalk of the other side.

**Not analysed.**

* Glitch and functional noise: the layout tool has no such report.
* The delta of each aggressor: the tool gives each net's delta, not how it
  splits over its neighbours.
* Couplings between the top's wires and the tiles' own wires: the top's
  extraction sees each tile as an abstract whose obstructions cover M1 to
  M6, so neither the top's sessions nor the flat design, which joins the
  two extractions, holds them.
* The TT corner, and any other process corner of the extraction rules
  (one set of RC rules serves SS and FF, and sign-off's three SPEF files
  are one extraction copied; `Not signed off`_).
* The flat design is read from netlists without LEF: the layers and
  lengths of its nets are not listed.

**What to expect.**  The macro meets timing as sign-off reads it, without
crosstalk.  With the layout tool's crosstalk terms the tile passes alone
on both sources, and the top with the tile views passes on the tool's
extraction and misses setup at SS by 31.0 ps on 93 endpoints inside the
top on sign-off's SPEF files; the flat design misses by 78.3
and 207.1 ps of setup and 15.4 and 34.4 ps of hold, almost all inside the
tiles.  The SDC carries 27 ps of
setup and 8 ps of hold uncertainty and no other margin for crosstalk, and
the port budgets leave the crosstalk outside the ports to the chip.  A
chip-level timing analysis with crosstalk should be expected to report
setup violations inside the macro on the paths named above unless its
model finds less than the layout tool's.

Hand-off files
--------------

``make handoff`` copies the views of both levels into ``build/handoff``
(``HANDOFF``), writes the standalone SDCs and ``CONSTRAINTS.txt`` of each
level (`Port budgets`_), and adds ``SOURCES`` (the folders and the commit
they came from) and ``SHA256SUMS`` over every file.  It fails, copying
nothing, when a file is missing, the power reports included.  A release
hand-off is built in the release clone after its sign-off and own checks,
by ``make handoff`` and ``make handoff-check``, into the clone's
``build/handoff``.  For release 1.2 (run R5) both ran in the clone once
the own checks' power step had written its reports, while the own checks
went on (``handoff.log`` and ``handoff_check.log`` beside the clone;
``runs/handoff_check_1.2.txt``); a first ``make handoff``, started before
that step, stopped on the missing power reports, copying nothing
(``handoff_early.log``), and was run again.  The folders are variables,
so a hand-off can be built from layouts kept apart; for the release
layouts from this checkout, with ``$REL`` the clone's folder and
``POWER`` the power folder of a ``make measure-power`` run on them (the
clone's ``build/measure/power``)::

  make handoff-top-views HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
    HANDOFF_TILE_VIEWS=$REL/build/pnr/irc_tile/views \
    HANDOFF_VIEWS_OUT=build/handoff/rel12_views
  make handoff HANDOFF=build/handoff/rel12 HANDOFF_DEPS= \
    HANDOFF_TILE_DIR=$REL/build/pnr/irc_tile \
    HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
    HANDOFF_TOP_VIEWS=build/handoff/rel12_views/views \
    HANDOFF_TILE_SIGNOFF=$REL/build/signoff/irc_tile \
    HANDOFF_TOP_SIGNOFF=$REL/build/signoff/irc_top \
    HANDOFF_POWER=POWER

Files of ``irc_top/``:

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Built by (release 1.2 hand-off, run R5)
   * - ``final.gds``
     - Layout, merged with the tile's GDS; SRAMs as empty cells
     - the flow's final stage, ``flow/top/final.tcl``, run X21
       (``build/pnr/irc_top`` of the clone)
   * - ``irc_top.lef``
     - Abstract: outline, pins, supply pins, obstructions (M9 cut around
       the supply pins)
     - ``flow/top/views.tcl`` (``PNR_VIEW=abstract``) on X21's
       ``final.odb``, by ``make pnr-top-views`` in the clone (the first
       step of ``make handoff``) or ``make handoff-top-views``
   * - ``irc_top_slow.lib``, ``irc_top_typical.lib``, ``irc_top_fast.lib``
     - Timing models at SS, TT, FF, with the tile's and SRAMs' views of that
       corner and the flow's own extraction, by the tables alone (no aim,
       no crosstalk term)
     - ``flow/top/views.tcl`` (``PNR_VIEW=SS``, ``TT``, ``FF``) on X21, as
       above
   * - ``final.v``
     - Netlist without fill and taps, spare cells included
     - sign-off's export of X21's ``final.def``
       (``build/signoff/irc_top/layout`` of the clone)
   * - ``SS.spef``, ``TT.spef``, ``FF.spef``
     - Parasitics of the top's own nets (one extraction, three copies)
     - sign-off's extraction of X21 (``build/signoff/irc_top/parasitics``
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
       report for each window of the idle, quarter-load and full-load runs;
       a run measured over one window gives ``power_RUN.txt``
     - ``make measure-power`` on X21 with X6 (``make own-checks`` in the
       clone; `Supplies`_)
   * - ``power_*_run.txt``, ``power_*_windows.txt``,
       ``power_*_annotation.txt``
     - Test of each power run, its windows; annotated pins
     - the same run
   * - ``power_layouts.txt``
     - The databases that the power runs read
     - the same run

``irc_tile/`` holds the tile's ``final.gds``, ``irc_tile.lef``,
``irc_tile_{slow,typical,fast}.lib`` (run X6 in the clone,
``flow/tile/views.tcl``, ``build/pnr/irc_tile``, the Liberty by the tables
alone), ``final.v`` and ``{SS,TT,FF}.spef`` (sign-off of X6), the
standalone ``irc_tile_{func,shift}_{SS,TT,FF}.sdc`` with their
``CONSTRAINTS.txt``, and the sign-off SDCs ``irc_tile_{func,shift}.sdc``.
You need it only for a flat analysis; the top's timing models already
contain the tiles.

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

The read-back of release 1.2 (run R5, ``make handoff-check`` in the clone,
``runs/handoff_check_1.2.txt``) passes: every level, corner and mode
(worst setup and hold at the top 0.0 / +44.5 ps at SS, +54.8 / +27.1 ps at
TT and +106.4 / +13.1 ps at FF in ``func``; the tile +53.1 / +33.0,
+145.9 / +18.7 and +192.0 / +10.9 ps), both GDS files, the twelve power
reports (every pin annotated), the standalone SDCs against the sign-off
SDC (largest difference 0.000 ps) and ``SHA256SUMS``; ``make
handoff-check-fails handoff-sdc-check-fails`` refused each of its faulty
copies.

The worst slack below is the one of the release 1.2 run's sign-off (run
R5), with the tiles by their Liberty views at the top as the read-back
times them (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``
in the ``report.json`` of the clone's ``build/signoff/irc_top`` for X21
and ``build/signoff/irc_tile`` for X6).  None of them holds a crosstalk
term (`Crosstalk`_).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - ``irc_top``, ``func`` (X21)
     - 0.0 / +44.5
     - +57.2 / +27.1
     - +108.4 / +13.2
   * - ``irc_top``, ``shift`` (X21)
     - +3,976.7 / +44.5
     - +4,244.3 / +27.1
     - +4,394.9 / +13.2
   * - ``irc_tile``, ``func`` (X6)
     - +58.1 / +33.0
     - +148.8 / +18.7
     - +194.6 / +10.9
   * - ``irc_tile``, ``shift`` (X6)
     - +4,631.3 / +33.0
     - +4,721.9 / +18.7
     - +4,767.8 / +10.9

The 0.0 ps of X21 at SS is the lockup latch ``scan_lockup_11``, on the
path from ``u_tile_r2c3/scan_out``, which borrows from its transparent
phase (``build/signoff/irc_top/timing/func/SS/setup.rpt`` of the clone).
