Mossback-IRC integration
========================

``irc_top`` is a hard macro in ASAP7 with one clock, ``clk``, at 1.125 GHz,
one synchronous reset, two AXI4-Stream interfaces and 16 scan chains.  It
holds 16 instances of the hardened tile ``irc_tile`` and four SRAMs, and
uses every metal layer up to M9.  The ports and their behaviour are in
``doc/interface.rst``, the design in ``doc/plan.rst``.

**Which layouts.**  The layouts of release 1.3 are the top run X41 on the
tile run X6 (``runs/r_x_aim.rst``), built by a clean ``make signoff
SIGNOFF_RUN_ARGS=--record`` in a fresh clone of commit cebdbdc (run R6),
with ``build/`` a link to an empty folder of its own (outputs in that
clone's ``build/pnr/irc_top``, ``build/pnr/irc_tile``,
``build/signoff/irc_top`` and ``build/signoff/irc_tile``; ``$REL`` in the
commands below is the clone's folder; the run's log is ``signoff.log``).
In the same clone ``signoff run --release`` ran at each level
(``tile_release.log``, ``top_release.log``), beside the own checks once the
top's sign-off had ended, and then ``make handoff handoff-check``
(``runs/handoff_check_1.3.txt``), ``make handoff-check-fails
handoff-sdc-check-fails`` (the same file's last lines) and ``make
cell-classes`` (``runs/cell_classes_1.3.txt``).  The
sign-offs are excerpted in ``runs/signoff_irc_tile_1.3.txt``,
``runs/signoff_irc_top_1.3.txt`` and ``runs/signoff_*_release_1.3.txt``.
Every figure below names the run and the command behind it; a figure of
release 1.2's run R5 (commit cf5c03c, top X21 on the same tile) is named
so and given for comparison only.

The release layouts are those of the runs, header lines apart:
``sha256sum`` over each ``final.def`` without its comment, ``VERSION`` and
``DESIGN`` lines gives ``e366526d...`` for R6's tile, as for X6, and
``fa825a68...`` for R6's top and for X41's.  The tile's RTL, netlist and
layout are release 1.2's, so every tile figure below equals R5's.  The
top's RTL differs from release 1.2's in one term (below), and the top was
synthesized, placed and routed again, so every top figure below is new.
The constraints are those of release 1.1 (``git diff 7311b5f cebdbdc --
constraints`` is empty).  The outline, the pins and the spare cells (860
in the top, 686 in the tile) are those of releases 1.1 and 1.2 (`Outline
and pins`_, `Spare cells`_).

What changed from release 1.2 (``runs/r_x_aim.rst``, runs X40 and X41):

* ``rtl/irc_parser.sv``: the gate enable of the parser's clock holds
  ``!run``, so ``s_axis_tready`` is low when sampled at the fourth edge
  with ``rst_n`` low (commit ac6817c; ``doc/interface.rst``, Reset).
* ``flow/top/scan_chains.tcl``: each tile row's ``scan_out`` drop buffer
  stands 0.864 um east of the row above's (commit cebdbdc).  With the four
  buffers of a column at one x, the first top run on the new netlist (X40)
  kept one M7 marker where two drops stepped across each other, and
  sign-off's ``routing`` check failed on it.

The rest of the layout flow is release 1.2's: the options added to it
since commit cf5c03c stay unset in R6 (each stage's command is in
``signoff.log``); with them unset the flow rebuilt X21 from its clock
tree on (run X36 of ``runs/r_x_aim.rst``), and R6's tile equals X6.  That
flow (``doc/plan.rst``, "Timing
with crosstalk" and "Floorplan"):

* times every step under the layout tool's aim at sign-off with its
  crosstalk terms on (``flow_aim`` in ``flow/common.tcl``:
  ``set_signoff_aim`` after every read of the SDC, ``-share 0.94`` at the
  tile and ``1.04`` at the top, ``-coupling 2``); every repair is counted
  and bounded by a budget of 8,000 buffers, and the tile's hold repair
  behind the tree runs without the crosstalk terms;
* keeps a buffer on every port (``set_signoff_parts -bare_ports 0``);
* gives a tile scan register of drive 1 whose QN net spans more than 25 um
  after global placement the drive-2 cell of its flavour (in X6, 2,563 of
  4,556 ``SDFHx1`` registers take ``SDFHx2``);
* aims the tile's routed repair 10 ps past setup, and routes again in the
  tile ECO the nets with wiring faults;
* routes again, from the top ECO's second round, the nets around each
  marker too;
* drives each tile's control and reset pins by fixed BUFx24 cells in the
  clock row above the pins, over fixed wide M7 drops (``drop_r*c*_*``,
  ``flow/top/scan_stitch.tcl``);
* stands the exit registers ``energy_exit`` and ``sh_exit`` at the strip's
  east edge beside the west column's outputs;
* puts a repeater halfway on each SRAM input whose driver stands over 100
  um from its pin, before the global route (``top_sram_repeaters``; 173
  inputs in R6, ``build/pnr/irc_top/route.log``);
* hangs an SRAM whose clock pin lies more than 25 um from its gate's tree
  on a BUFx16f halfway to the pin, and adds in the ECO a BUFx8 beside a
  pin whose clock slew stays high (`Clock`_).

The layout tool's crosstalk model (run R6) finds the tile X6 passing on
both parasitic sources and the top X41 with the tile views passing on the
tool's own extraction; on sign-off's SPEF files the top misses setup at SS
by 19.7 ps and hold at FF by 4.1 ps (R5's X21: setup by 31.0 ps, hold
passing), and the flat top misses inside the tiles (`Crosstalk`_).  The
tile holds 43,308 cells, 69.2% of its core (69.6% with taps), and the top
49,486 cells before fill (R6's ECO, ``build/pnr/irc_top/eco.log``; X21:
56,439); sign-off's netlist of the top holds 42,085 (R6's own checks,
``make measure``, and ``scripts/slvt_share.py``).

The block is **not signed off** (see `Not signed off`_): the top's
``mutants`` check stays open, and R6's own checks fail on two targets:
the top's timing with crosstalk terms (``measure-xtalk-release``) and
``make spare-cells`` at the top, where one spare flip-flop is alone on its
clock leaf.

Outline and pins
----------------

The outline is 473.04 x 418.23 um (``DIEAREA`` of the release top's
``final.def``, origin 0 0), as in releases 1.0 to 1.2, and so are the
pins.  The pin map below is read by ``make handoff-pins``
(``scripts/handoff_check.tcl`` with ``HC_MODE=pins``) from the abstract
``irc_top/irc_top.lef`` of a hand-off::

  make handoff-pins HANDOFF_CHECK_DIR=$REL/build/handoff HANDOFF_CHECK_OUT=OUT

On R6's hand-off (the clone's ``build/handoff``) this read-back gives
473.04 x 418.23 um, 182 pins in the places of the table below, the supply
straps of `Supplies`_ and obstructions on LVTN, LVTP, SLVTN, SLVTP and M1
to M9; the ``PINS`` section of R6's top ``final.def`` holds the same
places.

The tile ``irc_tile`` is 93.69 um square (``DIEAREA`` of the release
tile's ``final.def``; ``SIZE`` of its abstract
``build/pnr/irc_tile/views/irc_tile.lef`` in the clone), with the pins
and rows of releases 1.1 and 1.2: its ``final.def`` is X6's (above), whose
``PINS`` and ``ROW`` sections are T10's, so its 345 rows run from y = 0.27
um to 93.42 um, one row inside the die at the south and north edges.
The tile's GDS lies within its LEF outline: ``scripts/handoff_gds.py`` in
R6's ``make handoff-check`` reads its top cell's box as 0,0 to 93.69,93.69
um, the LEF outline (`Checking a hand-off`_).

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
  (``signoff/irc_top.limits.toml``, ``[routing]``; R6's sign-off finds no
  net above M7, ``routing`` in the top's ``report.json``).
* The M9 obstruction is cut around the M9 supply pins
  (``top_views_open_supply_pins`` in ``flow/top/views.tcl``).  R6's
  abstract, which ``make handoff`` wrote (``irc_top/irc_top.lef`` of the
  clone's ``build/handoff``), has 45 M9 obstruction rectangles over the
  whole height between and beside the 44 pin shapes, none over a pin.
* The block asks for no halo: its rows start 2.16 um inside the west edge,
  1.08 um inside the south and north edges and 1.404 um inside the east
  edge (``top_plan`` in ``flow/top_setup.tcl``; the ``ROW`` records of
  R6's top ``final.def``), its M9 straps run from 0.385 um (``VSS``) and
  1.071 um (``VDD``) above the south edge to 1.071 um below the north edge
  (the supply pins of that ``final.def``), and only the pins touch the
  edge.  The release top's GDS lies within the outline: its top cell's
  box is 0,0 to 473.04,418.23 um, the LEF outline
  (``scripts/handoff_gds.py`` in R6's ``make handoff-check``).

Supplies
--------

``VDD`` and ``VSS`` are 22 straps each on M9, 1.6 um wide at a pitch of
21.6 um, running north-south over nearly the whole height (``VSS`` from x
= 6.36 um, ``VDD`` from x = 9.96 um, strap centres; the ``PINS`` records
of ``VDD`` and ``VSS`` in R6's top ``final.def``).  Join your grid to them
on M9.  Inside, M8 straps over the tiles' own M6 straps and M7 straps at
their crossings feed the rails.

The block allows 3% static IR drop per rail from its M9 pins to any cell:
2% in the top's grid and 1% inside the tiles
(``signoff/irc_top.limits.toml``, ``ir_drop_pct``).  Both sign-off runs
take the supplies as ideal at the pins, so your grid must deliver the
supply at the M9 pins within your own budget.  Measured by the release
1.3 run's sign-off (run R6; ``ir`` in the clone's
``build/signoff/irc_top/report.json`` and
``build/signoff/irc_tile/report.json``; ``ir/VDD.log`` and ``ir/VSS.log``
beside them): top X41 1.11% VDD (7.76 mV) and 0.64% VSS (4.47 mV, at the
record SRAM ``u_record.g_ctx[0]``) against 2% (R5: 0.73% VDD, at the
input-buffer SRAM ``u_inbuf.g_buf[1]``, and 0.64% VSS); tile X6 0.474%
VDD (3.32 mV) and 0.474% VSS (3.31 mV) against 1%.  The top's worst VDD
drop lies on the rail of one row, y = 308.07 um, just north of the record
SRAM ``u_record.g_ctx[0]``, from the west edge to about x = 28 um: the
spare group ``spare_030`` (the tool names ``spare_030_ao210``), fill, a
tap, three clock cells (``clock_delay_1``, ``clock_delay_79``,
``u_back.u_demap.u_cg.u_icg``) and a buffer (``load_slew13367``) sit 7.47
to 7.76 mV below VDD there.  Off that stretch no standard cell lies more
than 3.69 mV below VDD (``clock_trunk_array`` in the clock row), the SRAMs'
supply pins up to 5.13 mV (``u_inbuf.g_buf[0]``) and the tiles' supply
pins 3.44 mV (``build/signoff/irc_top/ir/VDD.voltage.csv`` of the
clone).  Why that stretch of rail sits apart was not analysed.

The IR analysis takes the SRAMs' power from the limits, not from their
Liberty: 4 mW for each of the two ``fakeram7_256x32`` input buffers and 9
mW for each of the two ``fakeram7_64x256`` records, 26 mW in all
(``[power]`` of ``signoff/irc_top.limits.toml``).  ``[power]`` of
``signoff/irc_top.toml`` names the sign-off's power workload (the bench's
``test=workload`` over its window), on which R6's sign-off reads 265.5 mW
at TT for X41 (``power_mw`` of the top's ``report.json``; R5 265.4 mW),
each tile counted at the 14.12 mW of X6's own workload run (``power_mw``
of the tile's ``report.json``).  Both figures include the spare cells
(`Spare cells`_).

Power of the three load cases at TT, from gate-level activity, measured on
X41 with X6 by run R6's own checks (``make own-checks`` in the clone, its
``measure-power`` step, on sign-off's netlists and parasitics of both
levels, spare cells included; every tile takes its activity from its own
trace; outputs in the clone's ``build/measure/power``, ``ratios.txt``),
over the steady-state windows of ``runs/measure_power.rst``.  Standard
cells only; the SRAMs' power is an estimate from their typical-only model
and stays out of the ratios.

.. list-table:: X41 with X6 (R6), ``build/measure/power/ratios.txt`` of the clone
   :header-rows: 1

   * - Window (cycles)
     - Standard cells (mW)
     - SRAMs, estimate (mW)
     - Ratio to full load
     - R5, X21 with X6 (mW)
   * - Idle, ``idle_1`` (115 to 8,115)
     - 6.301
     - 0.52
     - 2.5% (limit 15%)
     - 6.181
   * - Quarter load, ``quarter_1`` (11,884 to 20,241)
     - 86.816
     - 0.98
     - 34.1% / 34.0% (limit 40%)
     - 86.690
   * - Quarter load, ``quarter_2`` (20,241 to 28,598)
     - 86.934
     - 0.98
     - 34.2% / 34.0% (limit 40%)
     - 86.807
   * - Full load, ``full_2`` (14,110 to 16,480)
     - 254.377
     - 1.47
     - -
     - 254.218
   * - Full load, ``full_3`` (16,480 to 19,078)
     - 255.520
     - 0.82
     - -
     - 255.357

Ratios are against ``full_2`` / ``full_3``.  Idle (``idle_1``): sequential
1.71, combinational 2.44 and clock 2.15 mW; tiles 2.78 and top 3.52 mW.
Full load (``full_2``): 243.99 mW in the tiles, 10.39 mW in the top.
The hand-off carries these reports (`Hand-off files`_).

Clock
-----

``clk`` enters on M5 at the north edge, 2.96 um from the north-east
corner.  Inside, a clock row along the north edge carries the trunk west on
M6 and M7 to the array's clock gate, whose row buffer feeds 16 tile drivers
(``clock_tile_rRcC``, BUFx24; those of rows 0 to 2 behind a delay cell
``clock_tile_delay_rRcC``), and to the strip's root; M7 drops reach each
tile's clock pin (components of R6's top ``final.def``; clock path in
``build/signoff/irc_top/timing/func/SS/setup.rpt`` of the clone; the clock
row's layout is F16's, ``runs/r_g_top_closure.rst``).  An SRAM whose clock
pin lies more than 25 um from the nearest driver of its gate's tree hangs
on a clock buffer of its own, a BUFx16f halfway to the pin
(``clock_srams_reconnect`` in ``flow/top/clock.tcl``).  In R6 these are
three (``build/pnr/irc_top/cts.log`` of the clone): the input buffer
``u_inbuf.g_buf[1]`` (about 45 um, ``clock_sram_0``), the record
``u_record.g_ctx[0]`` (about 29 um, ``clock_sram_1``) and the record
``u_record.g_ctx[1]`` (about 126 um, ``clock_sram_2``), whose pin also has
a BUFx8 beside it (``clock_sram_2_pin``, put in by the ECO,
``clock_sram_slew_fix``, which read 59.2 ps of slew there at SS and 33.4
ps after; ``eco.log``); the input
buffer ``u_inbuf.g_buf[0]`` (about 20 um) stays on the tree.  In R5 the
record ``u_record.g_ctx[0]`` was the far one (about 150 um).
The macro has no other clock and no clock output; every clock gate is
inside and opens in scan shift.

Insertion delay from the ``clk`` pin, flat over the top's and the tiles'
registers (85,642: 8,122 in the top, its 8,068 flip-flops and 54 spare
flip-flops, and 4,845 in each tile, 4,796 and 49 spares), each register's
arrival taken midway between its early and late arrival.  Measured on X41
with X6 by run R6's own checks (``make own-checks`` in the clone, its
``measure-timing`` step, on sign-off's netlists and parasitics of both
levels; outputs in the clone's ``build/measure/timing``, the table in
``signoff.log``).  The two modes share the clock tree, so their clock
figures are equal.

.. list-table::
   :header-rows: 1

   * - Figure (ps), X41 with X6 (R6)
     - SS
     - TT
     - FF
     - Target
   * - Latest insertion, flat
     - 512.9
     - 424.3
     - 377.3
     - 595
   * - Earliest insertion, flat
     - 449.2
     - 352.4
     - 298.9
     -
   * - Skew over all registers, flat
     - 63.7
     - 71.9
     - 78.5
     - 100
   * - Mean clock arrival at the top's registers, sign-off of X41
     - 490.5
     - 395.8
     - 344.8
     -

R5 (X21 with X6) read 528.0, 441.4 and 395.3 ps of latest insertion and
94.3, 92.2 and 98.2 ps of skew.  Where the arrivals lie at SS (flat,
``build/measure/timing/flat/func/SS/clock_by_place.txt`` of the clone):
the top's registers span 449.2 to 508.2 ps, the earliest
``u_record.rd_sel``; the tiles' registers 451.4 (tile r0c2) to 512.9 ps
(tile r2c3), 17.6 to 18.1 ps within each tile, row 0 the earliest (451.4
to 485.0 ps), rows 1 to 3 from 475.3 to 512.9 ps.  The latest
register is in tile r2c3 at SS and in tile r3c3 at TT and FF.  What moved
the rows' arrivals from R5's (where the tiles spanned 445.5 to 528.0 ps)
was not analysed.

The same measurement judges the slew at every register clock pin at TT
against 60 ps, the sign-off's typical limit, and passes in both modes:
39.3 ps at worst, at the input buffer ``u_inbuf.g_buf[0]``
(``build/measure/timing/flat/func/TT/clock_slews.tsv`` of the clone; R5
41.3 ps).

The mean clock arrival that the port budgets count from (below), in the
sign-off of X41, is 490.5 ps at SS, 395.8 ps at TT and 344.8 ps at FF
(``clock_arrival_clk_func_CORNER_ns`` of the top's ``report.json``,
equal in ``shift`` to 0.1 ps): the mean over the top's own clock sinks
(flip-flops, lockup latches and spare flip-flops), with the tiles timed by
their Liberty views and not counted.  This is 5.2, 7.6 and 9.1 ps later
than R5's 485.3, 388.2 and 335.7 ps.  Its extraction and timing are
sign-off's, not a flat measurement's.  The sign-off run's SDC takes the
register clock pin nearest to the mean as its reference
(``build/signoff/irc_top/timing/func/SS/effective.sdc`` of the clone); the
standalone SDCs of the hand-off name the layout tool's pin (`Port
budgets`_).
Balance the clock of the neighbours that exchange data with the macro to
that arrival.

Port budgets
------------

The budgets are set in ``constraints/irc_top_func.sdc`` and
``constraints/irc_top_shift.sdc``, unchanged since release 1.1 (``git diff
7311b5f cebdbdc -- constraints`` is empty); the hand-off gives them to a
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
or a port missing from either side.  On release 1.3 (run R6) it passes at both
levels (largest difference 0.000 ps; ``runs/handoff_check_1.3.txt``).

The P that the layout tool takes for release 1.3, which ``make handoff``
writes (``runs/handoff_check_1.3.txt``): for the top ``u_back.u_mmse.g_store0[329]`` at
SS, ``u_eig.rest[20]`` at TT and ``u_seq.collect_word[175]`` at FF, at
490.4, 395.7 and 344.7 ps.  The sign-off run's own sessions take the pin
nearest to the mean in the sign-off tool:
``u_back.u_mmse.g_store0[497]`` at SS, ``u_eig.quotient[27]`` at TT and
``u_seq.arow_feed[75]`` at FF (run R6),
the same in both modes (``effective.sdc`` of
``build/signoff/irc_top/timing/MODE/CORNER`` in the clone).  On release
1.1 the SDCs written with the sign-off run's pins moved port slacks by up
to 20.6 ps in the tile and 26.8 ps in the top against the standalone SDCs
(this document for release 1.1, commit a00419e); that comparison
(``make handoff-sdc HANDOFF_SDC_REFERENCE=signoff``) was not run on the
release 1.3 layouts.  The standalone SDCs reproduce the layout tool's
reading of the sign-off SDC, not the sign-off run's own.

A flat analysis that keeps ``at_mean_arrival`` counts the mean over every
register, the tiles' 77,520 included.  On X41 with X6 that mean lies at
488.8, 392.4 and 340.5 ps at SS, TT and FF over all 85,642 registers
against 490.3, 395.7 and 344.7 ps over the top's 8,122, 1.5 to 4.2 ps
earlier (the mean of the ``mid_ps`` column of
``build/measure/timing/flat/func/CORNER/clock_arrivals.tsv`` of the clone
over all rows and over the rows outside the tiles; on R5's X21 it lay 1.2
to 5.4 ps later).  Measured so on X41 with X6 (run R6's flat measurement
under `Clock`_, ``summary.txt`` and ``hold.rpt`` of
``build/measure/timing/flat/func/CORNER`` in the clone), setup is met at
every corner in both modes (worst 0.0 ps at SS, at the borrowing lockup
latches) and hold at FF by +2.8 ps, from the register behind tile r0c0's
``sh_w_o[32]`` (``shadow[0][32]``) to the top's ``sh_exit[32]`` (R5:
+10.6 ps).  Sign-off of X41, which counts from the top's own registers
with the tiles by their views, gives the output ports +42.2 ps of hold at
FF (``output_hold`` at FF in the top's ``report.json``,
``m_axis_tdata[5]``; R5 +71.3 ps).  In a flat analysis, count the budgets
from the top's own registers (the last row of the clock table).  The
standalone SDCs name a register of the top itself as P, so a flat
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
release 1.3 run's floorplan checks (``scripts/floorplan_check.tcl``, in
``signoff.log``) find the tile's one chain through 4,796 of 4,796 flops at
its detailed placement, and at the top's clock tree stage the 16 chains in
that order holding all 8,068 top flops, 504 to 505 each, every flop a scan
flop but the 54 spares of the top and the 49 of the tile.  The scan flush
of run R6's own checks (``make scan-flush`` in ``make own-checks``,
``signoff.log``; netlists written from the two ``final.odb`` files by
``tools/db_netlist.tcl``) passes the tile's chain (4,796 flops,
non-inverting) and all 16 chains of the top with the lengths and
polarities below; ``make scan-flush-fails`` there refuses a tile with the
scan enable of one register tied low (shifted length 72).  R5 gave the
same lengths and polarities.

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

In R6's top the top's part of a chain passes through 2 to 26 inverters
between its flops, as the flush counts them (``signoff.log``; R5: 2 to
38), which the polarity column already includes.  The same flush on other
netlists, such as sign-off's::

  python3 tests/scan_flush/scan_flush.py --out OUT -j 3 --level top \
    $REL/build/signoff/irc_top/layout/final.v \
    --tile-netlist $REL/build/signoff/irc_tile/layout/final.v

A load takes 53.0 us at 100 MHz (5,301 shift cycles).  Each scan flop
passes the chain on from its inverted output, and a flop that was Q-type
before the scan swap has an inverter on its D input, so take the relation
between chain bits and register values from the final netlist.  The four
SRAMs are not in the chains and have no test bypass.  The slews of the
tiles' ``scan_en`` and ``scan_out`` pins pass sign-off's ``electrical``
check of the release top with every other pin (R6, 13 of 13 items,
``report.json`` of the clone's ``build/signoff/irc_top``).

Spare cells
-----------

Both levels carry spare cells, so that a late functional fix can be made
in the metal layers alone on the frozen layout: the method, its scripts
and its sign-off are in ``doc/plan.rst``, "Late fixes (ECO)", and the
cells and their placing in ``doc/plan.rst``, "Spare cells".  No fix has
been made in this release.  ``make spare-cells`` lists every spare by
group, type, place and orientation (``build/spares/irc_tile.txt`` and
``irc_top.txt``) and fails if one is missing, moved, resized, not fixed,
not kept, not tied or driving a net, or if a spare flip-flop's clock
leaf clocks no other register::

  make spare-cells SPARE_TILE_DIR=$REL/build/pnr/irc_tile \
    SPARE_TOP_DIR=$REL/build/pnr/irc_top SPARE_OUT=OUT

The release layouts hold the spare cells of releases 1.1 and 1.2 by name
and cell type, 686 in each tile (49 groups of 14) and 860 in the top (62
groups), all ``FIXED`` in ``final.def``.  The spare-cell scripts place the
groups after the global placement, so the top's spares were placed again
after R6's global placement; their places were not compared with R5's.
``make spare-cells`` on the release layouts (run R6's own checks,
``signoff.log``; lists in the clone's ``build/spares``):

* Tile: passes.  686 cells in 49 groups of 14, so 784 groups in the 16
  tiles of the macro; 68.6 um2, 1.15% of the tile's other standard cells'
  5,972.9 um2, every logic cell within 9.4 um of a group.
* Top: **fails** on one item.  860 cells in 62 groups, all in the strip
  and the clock row; 84.4 um2, 1.42% of the top's other standard cells'
  5,964.4 um2 (R5: 1.33% of 6,359.5 um2), every logic cell within 26.3 um
  of a group; but the spare flip-flop ``spare_036_dff0`` (at x = 11.556
  um, y = 363.42 um) is alone on its clock leaf,
  ``clknet_leaf_46_clock_strip_free_out``, which clocks no other register,
  where the check wants each spare flip-flop on a leaf that clocks others
  too (``scripts/spare_cells.tcl``).  Every other item passes: each spare
  is present, unmoved, fixed, kept from repair and tied, and none drives a
  net.  Why the clock tree gave the spare a leaf of its own
  (``clkbuf_leaf_46_clock_strip_free_out``) was not analysed.

``make spare-cells-fails`` there refuses a tile with one spare removed
and one with a spare moved.  The groups' placing is that of
``doc/plan.rst``, "Spare cells".

A group holds two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, an
``AO21x1``, an ``OA21x2``, an ``XOR2x1``, a ``BUFx2``, a ``BUFx4f``, a
``DFFHQNx1`` (not in the clock row's groups), a ``TIELOx1`` that holds
every spare input of the group low and a ``TIEHIx1``, all LVT, named
``spare_<GGG>_<kind><K>``.  The spares are fixed and ``dont_touch``, and
their outputs are open, so they add no port or pin to either level.  The
spare flip-flops hang on the nearest leaf of the ungated clock tree (49 in
each tile, 54 in the top's strip; in R6 one of the top's has a leaf of
its own, above) and toggle their clock pin every cycle:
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

The release 1.3 run's sign-off of the top, X41 (``signoff run
signoff/irc_top.toml --record``, the top's step of ``make signoff`` in
run R6; log ``signoff.log``, ``report.json`` in the clone's
``build/signoff/irc_top``; ``runs/signoff_irc_top_1.3.txt``), ends
SIGNOFF OPEN: 28 checks pass and ``mutants`` stays open on its ``tool:``
row in ``signoff/pending``:

* mutants: 21 of 30 caught where 26 are needed (control logic 15 of 20,
  where 14 are needed), with the same nine survivors as R5; the tool's
  proof that a survivor changes no output gives no answer.  The own
  comparison stands in: ``make mutants`` runs each of the nine survivors
  (4, 5, 6, 12, 15, 21, 22, 24, 26) beside the unmutated top on all twelve
  bench runs, and survivor 6 is proved on its module (``make
  mutants-proof``).  In R6's own checks ``make mutants`` found no output
  that differs in any cycle (9 mutants, 108 runs), refused mutant 1, and
  the proofs gave their expected verdicts.

Passed in that run: lock, size, structure, crossings, bench, design,
coverage, equivalence, grid, placement, electrical (13 of 13 items: every
slew and capacitance limit and ``port_buffers``; worst slew 0.3159 ns at
SS on ``hold38325/Y``, whose limit there is 0.32 ns), parasitics,
corners, slack (36 of 36 items: setup and hold at SS, TT and FF in both
modes; worst setup 0.0 ps at SS, from ``u_tile_r2c2/scan_out`` to the
lockup latch ``scan_lockup_10``, which borrows from its transparent
phase; worst hold +3.3 ps at FF, from ``u_tile_r0c0/sh_w_o[32]`` to
``sh_exit[32]``; R5 +13.2 ps), macros, gatesim, clocks, exceptions,
constrained, SDC, power, routing (no violation, none of 57,430 signal nets
open, none above M7), RTL, IR (1.11% VDD, 0.64% VSS), LVS (7 of 7 items:
no short, none of 57,432 nets open, every one of the 182 ports labelled),
DRC (on 404 of the die's 2,016 windows), levels and goals.  The SLVT share
of the top's sign-off netlist is 12.4% against 28% (5,232 of 42,085 cells;
``scripts/slvt_share.py``, ``signoff.log``; R5 9.2%).  The wire length is
560,085 um (``wire_length_um`` of the top's ``report.json``).

The top's release run in the clone (``signoff run signoff/irc_top.toml
--release``, ``top_release.log``, outputs in
``build/signoff/irc_top_release``; ``runs/signoff_irc_top_release_1.3.txt``)
ends SIGNOFF FAIL: 29 checks pass, ``record`` among them, and
``mutants``, open in the run above with the same ``tool:`` row, fails.
Releases 1.1 and 1.2 ended so too, on the open mutants alone.

The tile X6 gives SIGNOFF PASS, 26 checks passed (``signoff run
signoff/irc_tile.toml --record``, the tile's step of ``make signoff``, in
``signoff.log``; ``runs/signoff_irc_tile_1.3.txt``): setup +58.1 ps at
SS, hold +10.9 ps at FF, IR 0.474% on both rails, DRC and LVS clean,
``port_buffers`` 0 ports without a buffer, as in R5.  Its release run
(``signoff run signoff/irc_tile.toml --release``, ``tile_release.log``;
``runs/signoff_irc_tile_release_1.3.txt``) gives SIGNOFF PASS, 27 checks
passed, ``record`` included.  The SLVT share of the tile's sign-off
netlist is 14.8% against 28% (6,400 of 43,308 cells).

Run R6's own checks on the same layouts (``make -k own-checks``, the
last step of ``make signoff`` in the clone; ``signoff.log``) fail on two
targets:

* ``spare-cells``: the top's spare flip-flop ``spare_036_dff0`` is alone
  on its clock leaf (`Spare cells`_); the tile passes.
* ``measure-xtalk-release``, as in R5: the top's setup at SS and hold at
  FF with crosstalk terms on sign-off's SPEF files (-19.7 and -4.1 ps;
  ``build/measure/xtalk_spef`` of the clone) and the flat sessions of both
  sources (`Crosstalk`_); the tile passes on both.

Passed: the scan-input proof, the flush of the tile and of the top
(`Scan`_) and the flush's refusal of a broken chain, the four-state run
and its refusal of the block without reset, the random-start runs, the
mutant comparison, its refusal of mutant 1 and the mutant proofs (above),
the flat timing (setup and hold met in both modes at SS, TT and FF;
insertion 512.9 ps and skew 63.7 to 78.5 ps against 595 and 100 ps; clock
pin slew 39.3 ps at TT against 60 ps), utilization (tile 69.2% against
70%; strip 32.9%), the SLVT share (14.6% over the block against 28%), the
broadcast bound (4 cycles), power (idle 2.5% and quarter load 34.2% of
full load against 15% and 40%, `Supplies`_), the refusals of ``make
measure-fails``, ``make spare-cells-fails``, the crosstalk sessions'
refusals (``measure-xtalk-fails``) and ``make drop-layers`` with its
refusals.  ``make cell-classes`` in the clone (``runs/cell_classes_1.3.txt``) passes at
every stage, with the drop drivers in a class of their own.

The hand-off itself has these gaps:

* The three SPEF files of each level are one extraction (sign-off's, with
  one process corner of the platform's rules) copied three times.
  Their contents are identical (``SS.spef``, ``TT.spef`` and ``FF.spef`` of
  the clone's ``build/signoff/irc_tile/parasitics`` and
  ``build/signoff/irc_top/parasitics`` have the same SHA-256 within each
  level, R6).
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
them.  The layout flow times every step under the layout tool's aim at
sign-off with its crosstalk terms on (``doc/plan.rst``, "Timing with
crosstalk"), and the release layouts were timed without and with those
terms by ``make measure-xtalk`` (``scripts/measure/xtalk.tcl``; scan shift
mode and the flat level described in ``runs/r_xtalk_flat_shift.rst``).
The figures are the layout tool's model, not a sign-off.

**What was analysed.**

* Levels: the tile X6 alone, its ports against the SDC's budgets (462 ps
  outside each port, hold from 0 ps); the top X41 with the tiles by X6's
  Liberty views of the corner (written by the tables alone, so that the
  top's sessions see no crosstalk in the tiles' own stages); and the flat
  top, X41's netlist with the 16 copies of X6's netlist and parasitics,
  exported from the two ``final.odb`` files by ``make measure-nets`` and
  loaded by ``scripts/measure/flat_load.tcl``.
* Corners: SS for setup and FF for hold; each session also gives the other
  check at its corner.  TT was not timed.
* Modes: functional (``constraints/LEVEL_func.sdc``) and scan shift
  (``constraints/LEVEL_shift.sdc``).
* Parasitics: the layout tool's extraction (``extract_parasitics
  -for_timing -pairs`` with the platform's ``rcx_patterns.rules``) and
  sign-off's SPEF files of run R6 (``SS.spef`` and ``FF.spef`` of the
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
own-checks`` at cebdbdc, timed all three levels in both modes on both
sources in the clone (``build/measure/xtalk_extract`` and
``xtalk_spef``, ``signoff.log``; the tables below from
``scripts/measure/xtalk_tables.py`` on those folders).

**Results.**  Worst slack in ps of the corner's check, plain / aim / with
crosstalk terms, and the endpoints that miss with crosstalk terms (run R6):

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
   * - ``irc_top`` X41, tile views
     - func
     - setup at SS
     - 0.0 / 0.0 / 0.0 (0 of 31,522)
     - 0.0 / 0.0 / -19.7 (13 of 31,522)
   * - ``irc_top`` X41, tile views
     - func
     - hold at FF
     - +16.6 / +16.6 / +2.3 (0 of 31,522)
     - +3.3 / +3.3 / -4.1 (3 of 31,522)
   * - ``irc_top`` X41, tile views
     - shift
     - setup at SS
     - +3,927.2 / +3,894.9 / +3,376.6 (0 of 31,522)
     - +3,910.7 / +3,877.5 / +3,305.6 (0 of 31,522)
   * - ``irc_top`` X41, tile views
     - shift
     - hold at FF
     - +16.6 / +16.6 / +2.3 (0 of 31,522)
     - +3.3 / +3.3 / -4.1 (3 of 31,522)
   * - flat X41 with X6
     - func
     - setup at SS
     - 0.0 / 0.0 / -79.3 (16,380 of 182,534)
     - 0.0 / 0.0 / -186.8 (24,752 of 182,534)
   * - flat X41 with X6
     - func
     - hold at FF
     - +9.4 / +9.4 / -15.4 (7,097 of 182,534)
     - +2.8 / +2.8 / -35.0 (7,583 of 182,534)
   * - flat X41 with X6
     - shift
     - setup at SS
     - +3,876.6 / +3,836.9 / +3,136.3 (0 of 182,534)
     - +3,876.9 / +3,836.3 / +3,210.1 (0 of 182,534)
   * - flat X41 with X6
     - shift
     - hold at FF
     - +9.4 / +9.4 / -15.4 (7,097 of 182,534)
     - +2.8 / +2.8 / -35.0 (7,584 of 182,534)

The 0.0 ps at the top at SS is the lockup latch that borrows.  The tile's
figures are R5's (the same layout); R5's top X21 read 0.0 ps of setup and
+3.8 ps of hold with crosstalk on the extraction, and -31.0 ps of setup
(93 endpoints) and +2.5 ps of hold on sign-off's SPEF.

**Where.**

* The tile alone passes on both sources, as in R5 (the same layout).
* The top with the tile views passes on the extraction in both modes.  On
  sign-off's SPEF it misses setup at SS by 19.7 ps on 13 endpoints, all in
  the top alone; the ten worst are the input port ``m_axis_tready`` into
  ``u_back.u_tx`` (``m_axis_tdata[11]`` -19.7 ps, 10 stages, 53.3 ps lost
  to crosstalk; ``m_axis_tdata[10]``, ``[61]``, ``[50]``, ``[52]``,
  ``[57]``, ``[60]`` and ``pack_count[3]`` -19.6 to -3.3 ps) and
  ``u_back.u_demap.op_b[2]``
  into ``product_low[23]`` and ``[25]`` (-5.9 and -2.9 ps, 20 stages)
  (``paths.tsv`` of ``build/measure/xtalk_spef/irc_top_SS``).  It misses
  hold at FF by 4.1 ps on 3 endpoints: the input port ``rst_n`` into
  ``u_rst.west_q`` (-4.1 ps, 7 stages, +56.0 ps without the crosstalk
  terms), ``m_axis_tready`` into ``u_back.u_tx.m_axis_tvalid`` (-2.6 ps)
  and tile r0c0's ``sh_w_o[32]`` into the top's ``sh_exit[32]`` (-0.4
  ps, one stage; +3.3 ps without) (``irc_top_FF``).  The input paths
  count the port budgets (480 ps outside ``m_axis_tready``, 355 ps outside
  ``rst_n``, hold from 0 ps) and the SDC's driver cell.
* The flat top misses inside the tiles, where the tile alone meets on both
  sources.  On the extraction setup at SS misses by 79.3 ps on 16,380
  endpoints, 16,306 inside the tiles, 64 across tile ports and 10 in the
  top alone (the worst in tile r3c0, ``u_eng.step[11]`` to
  ``u_eng.y_q[23]`` of ``g_row[0].g_col[1].u_bp.g_eng[2]``, 19 stages,
  +76.6 ps without the crosstalk terms, 155.9 ps lost; the ten worst paths
  all in row 3), and hold at FF by 15.4 ps on 7,097, 7,038 inside (a scan
  link of one stage, ``u_angle.mb[24]`` QN to ``dt_replay[1][11]`` SI, in
  tiles r2c0 to r2c3 alike) (``paths.tsv`` of ``flat_SS`` and ``flat_FF``
  in the clone's ``build/measure/xtalk_extract``).  On sign-off's SPEF
  files setup misses by 186.8 ps on 24,752 endpoints,
  24,622 inside the tiles (the worst in tile r3c2, the same path, +86.0 ps
  without the crosstalk terms, 272.8 ps lost, 256.7 ps of it on
  ``u_tile_r3c2/_02550_``, the QN net of the ``SDFHx2`` register
  ``step[11]``, of which 185.3 ps in the register's arc), and hold by 35.0
  ps on 7,583, 7,280 inside (the worst from the top's feed register
  ``tile_sh_feed[124]`` into tile r3c0's ``shadow[3][4]``, 5 stages)
  (``paths.tsv`` and ``path_nets.tsv`` of ``flat_SS`` and ``flat_FF`` in
  the clone's ``build/measure/xtalk_spef``; R5: -207.1 and -34.4 ps).
  The flat session takes ``-share 1.04``, the tile's own ``-share 0.94``.
  In R5 the same class grew with the tile's row, each tile's clock coming
  down one stage of M7 from the clock row (``doc/design_review.rst``,
  finding X21); that was not measured again on R6.  A chip team that times
  the block flat with crosstalk should expect the far rows' tiles to be
  the worst.  Scan shift passes setup flat on both sources.

**The slack that the block leaves with crosstalk, per class of port.**
Worst slack with crosstalk terms through the tiles' ports at the top with
the tile views, in ps, on the extraction and on sign-off's SPEF
(``ports.tsv`` of the ``irc_top`` sessions, every bit of every one of the
16 copies, run R6; the tile alone against its budgets, and the slacks
under the aim without crosstalk terms, come from
``scripts/measure/xtalk_tables.py --parts ports``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, extraction
     - Setup at SS, SPEF
     - Hold at FF, extraction
     - Hold at FF, SPEF
   * - Data buses between tiles: ``xn``, ``xs``, ``xe``, ``xw``, ``acol``, ``arow_e``
     - +191.7 to +352.6
     - +93.4 to +275.3
     - +79.4 to +109.1
     - +63.5 to +118.0
   * - Column 0's inputs from the top's feed registers: ``arow_w_i``, ``sh_w_i``
     - +109.8, +317.4
     - +68.2, +214.0
     - +39.9, +49.2
     - +23.7, +30.7
   * - Exits to the top's registers: ``en_w_o``, ``sh_w_o``, ``arow_w_o``
     - +296.9 to +425.0
     - +196.4 to +323.4
     - +20.8 to +39.9
     - -0.4 to +25.5
   * - Controls and reset from the top: ``ctl_*``, ``rst_n``
     - +244.4 to +343.0
     - +166.0 to +225.6
     - +45.7 to +61.8
     - +40.2 to +58.1
   * - Scan: ``scan_out``, into the borrowing lockup latch
     - 0.0
     - 0.0
     - +35.4
     - +0.2

At the top a port's slack is the path from or to the tile view's pin.  On
sign-off's SPEF the exits keep -0.4 ps of hold at ``sh_w_o`` (the
``sh_exit[32]`` path above) and the scan outputs +0.2 ps (tile r0c1's
``scan_out`` into ``scan_lockup_1``, 112.3 ps lost to crosstalk); R5 kept
+8.7 and +15.8 ps there.  As before, the port budgets (462 ps outside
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
crosstalk.  With the layout tool's crosstalk terms (run R6) the tile
passes alone on both sources, and the top with the tile views passes on
the tool's extraction and, on sign-off's SPEF files, misses setup at SS by
19.7 ps on 13 endpoints and hold at FF by 4.1 ps on 3, in the top alone
or at its exit registers; the flat design misses by 79.3 and 186.8 ps of
setup and 15.4 and 35.0 ps of hold, almost all inside the tiles.  The SDC
carries 27 ps of setup and 8 ps of hold uncertainty and no other margin
for crosstalk, and the port budgets leave the crosstalk outside the ports
to the chip.  A chip-level timing analysis with crosstalk should be expected
to report setup and hold violations inside the macro on the paths named
above unless its model finds less than the layout tool's.

Hand-off files
--------------

``make handoff`` copies the views of both levels into ``build/handoff``
(``HANDOFF``), writes the standalone SDCs and ``CONSTRAINTS.txt`` of each
level (`Port budgets`_), and adds ``SOURCES`` (the folders and the commit
they came from) and ``SHA256SUMS`` over every file.  It fails, copying
nothing, when a file is missing, the power reports included.  A release
hand-off is built in the release clone after its sign-off, by ``make
handoff`` and ``make handoff-check``, into the clone's ``build/handoff``.
For release 1.3 (run R6) ``make handoff handoff-check`` ran in the clone
once the own checks' power step had written its reports, while their
crosstalk step went on, and then ``make handoff-check-fails
handoff-sdc-check-fails`` (both in ``runs/handoff_check_1.3.txt``).
The folders are variables, so a hand-off can be built from layouts kept
apart; for the release layouts from this checkout, with ``$REL`` the
clone's folder and ``POWER`` the power folder of a ``make measure-power``
run on them (the clone's ``build/measure/power``)::

  make handoff-top-views HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
    HANDOFF_TILE_VIEWS=$REL/build/pnr/irc_tile/views \
    HANDOFF_VIEWS_OUT=build/handoff/rel13_views
  make handoff HANDOFF=build/handoff/rel13 HANDOFF_DEPS= \
    HANDOFF_TILE_DIR=$REL/build/pnr/irc_tile \
    HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
    HANDOFF_TOP_VIEWS=build/handoff/rel13_views/views \
    HANDOFF_TILE_SIGNOFF=$REL/build/signoff/irc_tile \
    HANDOFF_TOP_SIGNOFF=$REL/build/signoff/irc_top \
    HANDOFF_POWER=POWER

Files of ``irc_top/``:

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - Built by (release 1.3 hand-off, run R6)
   * - ``final.gds``
     - Layout, merged with the tile's GDS; SRAMs as empty cells
     - the flow's final stage, ``flow/top/final.tcl``, run X41
       (``build/pnr/irc_top`` of the clone)
   * - ``irc_top.lef``
     - Abstract: outline, pins, supply pins, obstructions (M9 cut around
       the supply pins)
     - ``flow/top/views.tcl`` (``PNR_VIEW=abstract``) on X41's
       ``final.odb``, by ``make pnr-top-views`` in the clone (the first
       step of ``make handoff``) or ``make handoff-top-views``
   * - ``irc_top_slow.lib``, ``irc_top_typical.lib``, ``irc_top_fast.lib``
     - Timing models at SS, TT, FF, with the tile's and SRAMs' views of that
       corner and the flow's own extraction, by the tables alone (no aim,
       no crosstalk term)
     - ``flow/top/views.tcl`` (``PNR_VIEW=SS``, ``TT``, ``FF``) on X41, as
       above
   * - ``final.v``
     - Netlist without fill and taps, spare cells included
     - sign-off's export of X41's ``final.def``
       (``build/signoff/irc_top/layout`` of the clone)
   * - ``SS.spef``, ``TT.spef``, ``FF.spef``
     - Parasitics of the top's own nets (one extraction, three copies)
     - sign-off's extraction of X41 (``build/signoff/irc_top/parasitics``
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
     - ``make measure-power`` on X41 with X6 (``make own-checks`` in the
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

The read-back of release 1.3 (run R6, ``make handoff-check`` in the
clone, ``runs/handoff_check_1.3.txt``) passes: every level, corner and mode (worst setup
and hold at the top 0.0 / +40.5 ps at SS, +45.1 / +22.8 ps at TT and +94.7
/ +3.3 ps at FF in ``func``; the tile +53.1 / +33.0, +145.9 / +18.7 and
+192.0 / +10.9 ps), both GDS files (each top cell's box the LEF outline,
16 placed tiles in the top, the SRAMs the only cells without layout), the
twelve power reports (every pin annotated), the standalone SDCs against
the sign-off SDC (largest difference 0.000 ps) and ``SHA256SUMS``; ``make
handoff-check-fails handoff-sdc-check-fails`` refused each of its faulty
copies (the last lines of ``runs/handoff_check_1.3.txt``).

The worst slack below is the one of the release 1.3 run's sign-off (run
R6), with the tiles by their Liberty views at the top as the read-back
times them (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns``
in the ``report.json`` of the clone's ``build/signoff/irc_top`` for X41
and ``build/signoff/irc_tile`` for X6).  None of them holds a crosstalk
term (`Crosstalk`_).

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - ``irc_top``, ``func`` (X41)
     - 0.0 / +40.5
     - +47.4 / +22.7
     - +96.7 / +3.3
   * - ``irc_top``, ``shift`` (X41)
     - +3,895.1 / +40.5
     - +4,182.7 / +22.7
     - +4,338.6 / +3.3
   * - ``irc_tile``, ``func`` (X6)
     - +58.1 / +33.0
     - +148.8 / +18.7
     - +194.6 / +10.9
   * - ``irc_tile``, ``shift`` (X6)
     - +4,631.3 / +33.0
     - +4,721.9 / +18.7
     - +4,767.8 / +10.9

The 0.0 ps of X41 at SS is at the scan lockup latches, which borrow from
their transparent phase: ``scan_lockup_10``, on the path from
``u_tile_r2c2/scan_out``, in the top's ``report.json``, and five others at
0.0 ps in ``build/signoff/irc_top/timing/func/SS/setup.rpt`` of the clone
(R5: ``scan_lockup_11``).  At TT and FF the worst setup is the path from
``u_tile_r3c2/scan_out`` to ``scan_lockup_14``; the worst hold at TT and
FF is from ``u_tile_r0c0/sh_w_o[32]`` to ``sh_exit[32]`` (R5 +13.2 ps at
FF).
