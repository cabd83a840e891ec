Mossback-IRC release 1.0
========================

This release is the state of ``main`` whose clean ``make signoff`` is
reported here: commit 875dda6, run in a fresh clone with ``build/`` a link
to an empty folder, as ``make signoff SIGNOFF_RUN_ARGS=--record``.  The
layouts of that run are the tile T8 and the top R1; R1 equals the top run
F17 stage for stage (``runs/r_g_top_closure.rst``).  The run's top sign-off
was cut during DRC when the machine's disk filled, and was run again by the
same command on the same layout (``runs/signoff_irc_top.txt``).  Later commits on ``main`` change
documents, run records, the top abstract's M9 obstruction and the record
of figures, not the layouts.

What the release contains
-------------------------

* The specification and interface (``doc/plan.rst``, ``doc/interface.rst``),
  the bit-exact model, the RTL at N_ENG = 3, the benches and their cases.
* The constraints of each level and mode (``constraints/``), the synthesis
  script, and the physical flow of both levels (``flow/``): floorplan, power
  grid, scan swap and stitch, placement, clock tree, routing, ECO, fill,
  GDS and the abstract and timing views.
* The sign-off configuration and locked limits (``signoff/``), the
  project's own checks and measurements (``scripts/``, ``tests/``), and the
  hand-off target (``make handoff``, ``make handoff-check``; the files are
  listed in ``doc/integration.rst``).

What is signed off
------------------

* ``irc_tile``: SIGNOFF PASS, 25 checks (``runs/signoff_irc_tile.txt``):
  setup +23.7 ps at SS, hold +9.8 ps at FF, IR drop 0.40 % VDD and 0.44 %
  VSS, DRC and LVS clean, coverage 100 % of lines and 98.0 % of branches,
  mutants passed.
* ``irc_top``: every check of the whole run passes but ``mutants``
  (``runs/signoff_irc_top.txt``): setup and hold at SS, TT and FF in both
  modes, every slew, capacitance and fanout limit, DRC, LVS, IR (0.74 %
  VDD, 0.64 % VSS), the clocks, equivalence, the gate-level runs, the bench
  and coverage (99.7 % of lines, 99.1 % of branches).  The verdict is
  SIGNOFF OPEN, 27 checks passed, on the ``tool:`` row of the mutants.
* The project's own checks on the same layouts (``make own-checks`` in the
  same clone): flat clock insertion 513.9, 429.3 and 385.9 ps and skew
  80.0, 86.7 and 93.5 ps at SS, TT and FF in both modes (limits 595 and
  100 ps), flat setup and hold met, no slew over a limit, the scan flush of
  both levels, the four-state and random-start runs, the SLVT share (2.2 %
  over the block), the broadcast bound (4 cycles), and the mutant
  comparison.

Release runs
------------

``signoff run --release`` ran at each level on the same layouts, in the
same clone (``runs/signoff_irc_tile_release.txt``,
``runs/signoff_irc_top_release.txt``): the tile gives SIGNOFF PASS, 26
checks, its figures equal to those recorded in ``runs/signoff.csv``; the
top gives SIGNOFF FAIL with 28 checks passed and ``mutants`` failed, since
the release bars accept no open item.

What stays open
---------------

* The top's mutants: 21 of 30 caught, 26 needed; control logic 15 of 20.
  The tool's proof of the nine survivors runs out of its 20 s per mutant,
  with ``patience = 16`` too.  The directed runs ``reset_phases`` and
  ``sweeps`` kill none; the differences of survivors 5, 15, 21 and 24 are
  not reachable from the ports (``runs/r_mutants_directed.rst``).  The own
  comparison ``make mutants`` finds no differing output in any cycle of
  the twelve bench runs; survivor 6 is proved on its module.
* The cell counts are over the plan's estimate (tile 32,882 against
  26,000, top 25,582 against 16,000); the outline is 473.04 x 418.23 um,
  under the locked goal of 199,000 um2.
* The gaps of the hand-off listed in ``doc/integration.rst``.

How to rebuild it
-----------------

In a clean checkout, with ``build/`` a link to an empty folder outside it::

  git checkout 875dda6
  make signoff SIGNOFF_RUN_ARGS=--record
  make handoff handoff-check

Every stage follows the content of its inputs; at 8 threads and seed 1 the
layouts repeat exactly (the clean run reproduced F17 and T8 stage for
stage).

Mossback-IRC release 1.1
========================

Release 1.1 prepares the block for integration in a chip and for a late
functional fix in the metal layers alone.  The RTL and the synthesized
netlists are those of release 1.0.  Its clean run is ``make signoff
SIGNOFF_RUN_ARGS=--record`` at commit 7311b5f, in a fresh clone with
``build/`` a link to an empty folder.  The layouts of that run are the
tile T10 and the top R2; R2 equals the hand-made top run G4 and T10 the
last build of the tile run T9 (``runs/r_h_spares.rst``): their
``final.def`` files have the same SHA-256 without header lines.

What changed, and why
---------------------

* Spare cells at both levels (``doc/plan.rst``, Spare cells): a ``spares``
  stage in each level's flow puts in groups of inverters, NAND, NOR,
  AND-OR, OR-AND, XOR, buffers of two drives and a flip-flop, with a TIELO
  holding every input and a TIEHI; fixed and kept from repair.  Tile: 686
  cells in 49 groups; top: 860 in 62 groups.  ``make spare-cells`` lists
  them for a fix and fails if any is lost, moved or resized.  So that a
  late fix needs no new base layers.
* The way of a late fix (``doc/plan.rst``, Late fixes (ECO)): a patch in
  ``eco/`` applied by make to a copy of the frozen tree, a script on the
  routed database that maps the change onto free spares and routes only
  what changed, and ECO sign-off configurations with a ``[frozen]`` table.
  No fix is made in this release.
* The tile's core stands one row inside its die, so that its GDS lies
  within its LEF outline (release 1.0's reached 23 nm past it); the tile
  has 345 rows against 347, and the outlines stay (tile 93.69 um square,
  top 473.04 x 418.23 um).
* Standalone hand-off SDCs (``scripts/handoff_sdc.tcl``), one per level,
  mode and corner, with the origin of the port budgets as
  ``-reference_pin``: no ``source`` and no procedure of another tool.  So
  that a chip team's timing tool reads them as they stand.
* The top's drops from the clock row to the tiles' control and reset pins
  take the wide, double-spaced drop rule; its repair keeps a slew margin
  of 25% and its routed repair aims 20 ps past setup.  With the spares in,
  run G2 read 0.384 ns of slew on a 311 um drop with a neighbour along it,
  and run G3 missed setup by 4.4 ps on a stream input (D6 in
  ``doc/design_review.rst``).
* The crosstalk analysis of both levels (``make measure-xtalk``,
  ``runs/r_xtalk.rst``, ``doc/integration.rst``), paths in run records
  relative to the checkout or ``build/`` (``make paths-check``), and the
  checks that follow the spares (the floorplan check counts the spare
  flip-flops apart from the scan flops; the scan flush follows the clock
  inverters that repair puts on scan links).

What is signed off
------------------

* ``irc_tile``: SIGNOFF PASS, 25 checks (``runs/signoff_irc_tile_1.1.txt``):
  setup +28.8 ps at SS, hold +7.3 ps at FF, IR drop 0.45 % VDD and 0.49 %
  VSS, DRC and LVS clean, coverage 100 % of lines and 98.0 % of branches,
  mutants 30 of 30.
* ``irc_top``: every check of the whole run passes but ``mutants``
  (``runs/signoff_irc_top_1.1.txt``): setup and hold at SS, TT and FF in
  both modes (worst setup 0 ps at SS on the lockup latch that borrows,
  worst hold +11.5 ps at FF), every slew, capacitance and fanout limit, DRC
  (404 of the die's 2,016 windows), LVS, IR (1.95 % VDD, 0.64 % VSS), the
  clocks, equivalence, the gate-level runs, the bench and coverage (99.7 %
  of lines, 99.1 % of branches).  The verdict is SIGNOFF OPEN, 27 checks
  passed, on the ``tool:`` row of the mutants, which was tried again with
  signoff 1.6d for this release and gives the same answer (21 of 30, no
  survivor proved).
* The project's own checks on the same layouts (``make own-checks``, the
  last step of ``make signoff``, in the same clone): flat clock insertion
  547.8, 454.9 and 405.2 ps and skew 81.5, 89.4 and 94.2 ps at SS, TT and
  FF in both modes (limits 595 and 100 ps); flat setup and hold met (worst
  hold +0.5 ps at FF on a top path); no slew over a limit; power with the
  spares in, every tile from its own trace: idle 2.1 % and quarter load
  33.8 to 33.9 % of full load (limits 15 and 40 %); the SLVT share (tile
  5.5 %, top 7.7 %, block 5.6 %); utilization (tile 64.7 %, strip 30.5 %);
  the broadcast bound (4 cycles); the spare cells (tile 686 in 49 groups,
  68.6 um2, 1.23 % of the other cells, farthest logic cell 9.4 um from a
  group; top 860 in 62 groups, 84.4 um2, 1.54 %, 26.3 um, and the tie
  column's cells up to 411.1 um); the four-state and random-start runs; the
  mutant comparison and proofs.  ``make signoff`` ended with exit 2 on one
  own check: the scan flush of the top refused chain 13, whose link holds a
  clock inverter (``CKINVDCx16``, ``rebuffer14217``) that its tracer did not
  follow.  The tracer was corrected (commit 122b6ad, no design change) and
  ``make scan-flush scan-flush-fails`` run again in the clone on the same
  layouts: the tile's chain of 4,796 flops and the top's 16 chains of 5,300
  or 5,301 pass, and the broken chains are refused.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran in the same clone after
``make signoff`` (``runs/handoff_check_1.1.txt``): every layout-tool
session of both levels, corners and modes passes; the standalone SDCs of
both levels and modes give every port's setup and hold slack of the
sign-off SDC at SS, TT and FF (largest difference 0.000 ps, limit 1 ps);
the tile's GDS fills exactly its LEF outline, and the top's holds the tile
16 times; every power report is whole; ``SHA256SUMS`` matches.  The check
passes with no listed failure.  ``make handoff-check-fails`` and ``make
handoff-sdc-check-fails`` refuse every broken copy.

Release runs
------------

``signoff run --release`` ran at each level on the same layouts, in the
same clone, after ``make signoff``.  The tile's first run stopped its
``mutants`` check with a tool error (``the bench did not start: prlimit:
failed to execute ... test=replay.sh: Text file busy``) and gave SIGNOFF
FAIL on it alone; the top's first run, which reads the tile's release
report for its ``levels`` check, then failed ``levels`` too.  Both were run
again with the same command on the same layouts, the tile first:

* ``irc_tile``: SIGNOFF PASS, 26 checks, its figures equal to those
  recorded in ``runs/signoff.csv`` (``runs/signoff_irc_tile_release_1.1.txt``).
* ``irc_top``: SIGNOFF FAIL with 28 checks passed and ``mutants`` failed, since
  the release bars accept no open item (``runs/signoff_irc_top_release_1.1.txt``).

What stays open
---------------

* The top's mutants: 21 of 30 caught, 26 needed; control logic 15 of 20.
  The tool's proof of the nine survivors gives no answer (``tool:`` row in
  ``signoff/pending``); the own comparison ``make mutants`` finds no
  differing output in any cycle of the twelve bench runs; survivor 6 is
  proved on its module.
* Crosstalk: with the layout tool's crosstalk terms on, both levels miss
  setup at SS and hold at FF by far (``runs/r_xtalk.rst``,
  ``doc/integration.rst``, Crosstalk), where sign-off's timing, which has no
  crosstalk term, meets every check.  The nets that lose most are listed;
  their fix at the cause is not made in this release.  The wide,
  double-spaced rule given to the control drops (M7) did not cut the
  control paths' loss, which lies on their M6 runs and on the repair
  buffers ahead of them (``runs/r_xtalk.rst``, release 1.1 section).  The tool's figures exceed what the cells'
  own tables give for the added load, so they are an estimate, not a
  measured loss; a chip team's analysis with crosstalk should expect
  violations inside the macro.
* Narrow margins: the top's VDD drop is 1.95 % against 2 %, at spare group
  12 beside an input-buffer SRAM (a row segment that reaches the grid
  through long rails; 0.74 % in R1); the flat skew at FF is 94.2 ps against
  100 ps; the flat hold at FF is +0.5 ps on a top path.
* 4,388 hold buffers in the top (3,437 in R1).
* The cell counts are over the plan's estimate (tile 32,882 against
  26,000, top 25,582 against 16,000); the outline is 473.04 x 418.23 um,
  under the locked goal of 199,000 um2.
* The gaps of the hand-off listed in ``doc/integration.rst``: one extraction
  serves the three SPEF corners; the SRAMs have no layout.

How to rebuild it
-----------------

In a clean checkout, with ``build/`` a link to an empty folder outside it::

  git checkout 7311b5f
  make signoff SIGNOFF_RUN_ARGS=--record
  make handoff handoff-check

After 7311b5f, the scan flush's tracer (commit 122b6ad) and the cell
classes (acd5c61) were corrected, and ``flow/tile/floorplan.tcl`` asks
for the 0.27 um core inset that the floorplanner had given for the 0.135
um asked at 7311b5f (IFP-0028); its floorplan DEF is the same as the
release run's, header lines apart.  No design, constraint or sign-off
file changed, so from a later commit of ``main`` the same commands
rebuild the same layouts.

Mossback-IRC release 1.2
========================

Release 1.2 takes the block through the layout tool's crosstalk model:
the layout flow times every step under the tool's aim at sign-off with its
crosstalk terms on, and fixes the classes of loss that release 1.1's
record (``runs/r_xtalk.rst``) named, at their cause.  The RTL, the
constraints, the synthesized netlists, the outlines, pins, floorplan and
spare cells are those of release 1.1.  Its clean run is run R5: ``make
signoff SIGNOFF_RUN_ARGS=--record`` at commit cf5c03c, in a fresh clone
with ``build/`` a link to an empty folder, then ``signoff run --release``
at each level and the hand-off with its read-back, in the same clone.  The
layouts of that run are the tile X6 and the top X21 of
``runs/r_x_aim.rst``: their ``final.def`` files equal those of the
hand-made runs, header lines apart.  A first clean run, R3 at commit
895b8b5 (top X13), is described at the end of this section (`First run
(R3)`_); its top missed with crosstalk on sign-off's SPEF at the control
drops, and the flow was changed.  A run R4 at commit 5442932 was stopped
in its tile stages when run X21 met on the flow's extraction.  In R5 the
tile's and then the top's release runs ran beside the own checks, once
the top's sign-off had ended.

What changed, and why
---------------------

Each item names its finding in ``doc/design_review.rst`` (Release 1.2
findings) and its runs in ``runs/r_x_aim.rst``.

* The flow times placement, every repair and every report under
  ``set_signoff_aim`` with the tool's own factors (``flow_aim``), the
  model that ``make measure-xtalk`` times the layouts by (X3).  The timing
  views are written by the tables alone, one corner a session, from an SDC
  without the driving cells (X16).
* Every port keeps its buffer (``set_signoff_parts -bare_ports 0``), as
  sign-off's electrical check asks (X8).
* Tile registers of drive 1 on QN nets over 25 um take the drive-2 cell
  (2,563 of 4,556); the tile's hold repair behind the tree runs without the
  crosstalk terms; its routed repair aims 10 ps past setup; its ECO routes
  again the nets with wiring faults (X6, X7, X9).
* The top's control and reset drops are designed stages: a fixed BUFx24
  in the clock row above each pin, one band of drivers per tile row, and a
  fixed wide M7 drop (X1, X13).  The exit registers ``energy_exit`` and
  ``sh_exit`` stand beside the west column's outputs that they take (X18).
* The top puts a repeater halfway on each SRAM input whose driver stands
  over 100 um from its pin, gives the far record SRAM's clock a BUFx16f
  halfway to its pin and, in the ECO, a BUFx8 beside the pin (X11, X12,
  X14); its ECO routes again the nets around a router marker (X10).
* Every repair is counted and bounded by a budget of 8,000 buffers (X4);
  the top's noise cures stay off.
* ``make measure-xtalk`` times the scan shift mode too and adds a flat
  session of the top with the sixteen tiles' netlists and parasitics
  (``runs/r_xtalk_flat_shift.rst``); ``make own-checks`` runs it on both
  parasitic sources (``measure-xtalk-release``) and fails on any miss.
  ``make drop-layers`` gives the drops' lengths by layer.
* Tried and not kept: spacing rules on the top's long nets and SRAM nets
  (X3, X4, X7: the detailed router did not converge), ``-wide_late_nets``
  (X2: no net took it), the far SRAM's clock fed beside its leaf's driver
  (X15) or its halfway buffer moved (X18, X19).

What is signed off
------------------

* ``irc_tile``: SIGNOFF PASS, 25 checks (``runs/signoff_irc_tile_1.2.txt``):
  setup +58.1 ps at SS, hold +10.9 ps at FF (T10: +28.8 and +7.3 ps), IR
  drop 0.47 % on both rails, DRC and LVS clean, coverage 100 % of lines
  and 98.0 % of branches, mutants 30 of 30.
* ``irc_top``: every check of the whole run passes but ``mutants``
  (``runs/signoff_irc_top_1.2.txt``): setup and hold at SS, TT and FF in
  both modes (worst setup 0 ps at SS on the lockup latch that borrows,
  worst hold +13.2 ps at FF; R2: +11.5 ps), every slew, capacitance and
  fanout limit, DRC, LVS, IR (0.73 % VDD, 0.64 % VSS; R2: 1.95 % and
  0.64 %), the clocks, equivalence, the gate-level runs, the bench and
  coverage (99.7 % of lines, 99.1 % of branches).  The verdict is SIGNOFF
  OPEN, 27 checks passed, on the ``tool:`` row of the mutants, tried again
  for this run: 21 of 30, no survivor proved.
* The project's own checks on the same layouts (``make -k own-checks``,
  the last step of ``make signoff`` in the clone): flat clock insertion
  528.0, 441.4 and 395.3 ps and skew 94.3, 92.2 and 98.2 ps at SS, TT and
  FF in both modes (limits 595 and 100 ps), and the clock pin slew 41.3 ps
  at TT (limit 60 ps; R3 failed here with 94.6 ps); flat setup and hold
  met (worst hold +10.6 ps at FF; R3: +4.6 ps); power with the spares in,
  every tile from its own trace: idle 2.4 % and quarter load 33.9 to 34.1 %
  of full load (limits 15 and 40 %); the SLVT share (tile 14.8 %, top
  9.2 %, block 14.4 %, limit 28 %); utilization (tile 69.2 % against 70 %,
  strip 35.0 %); the broadcast bound (4 cycles); the spare cells (tile 686
  in 49 groups, 1.15 % of the other cells, farthest logic cell 9.4 um; top
  860 in 62 groups, 1.33 %, 26.2 um); the scan flush of the tile's chain
  and the top's 16 chains; the four-state and random-start runs; the
  mutant comparison and proofs; the drops' layers; and each check's
  refusals of its faulty inputs.  One fails: ``measure-xtalk-release``
  (`Crosstalk`_), so ``make signoff`` ends with exit 2 there (``make: ***
  [Makefile:252: signoff-top] Error 2`` in ``signoff.log`` beside the
  clone), after every other own check had passed.

Release runs
------------

``signoff run --release`` ran at each level on the same layouts, in the
same clone, after the sign-off:

* ``irc_tile``: SIGNOFF PASS, 26 checks
  (``runs/signoff_irc_tile_release_1.2.txt``).
* ``irc_top``: SIGNOFF FAIL with 28 checks passed (``levels`` and ``record``
  among them) and ``mutants`` failed, since the release bars accept no
  open item (``runs/signoff_irc_top_release_1.2.txt``).

Crosstalk
---------

``make measure-xtalk`` (``runs/r_xtalk.rst``, Release 1.2 layouts, run
R5), the layout tool's aim with its own factors and ``-coupling 2``, on
the tool's extraction and on sign-off's SPEF, SS setup and FF hold,
functional and scan shift:

* tile X6: met everywhere (setup +8.2 and +10.8 ps, hold +10.1 and +7.6
  ps; T10: -225.5 and -11.7 ps on the extraction);
* top X21 with the tiles by X6's views: on the extraction met in both
  modes (setup 0.0 ps on the borrowing latch, hold +3.8 ps; R3: -4.4 and
  +3.8 ps; R2: -570.7 and -99.9 ps); on sign-off's SPEF hold met (+2.5 ps;
  R3: -24.8 ps) and setup missed by 31.0 ps on 93 endpoints (R3: -121.2
  ps on 384): the record SRAM's data inputs, one exit register into the
  sequencer and ``m_axis_tready`` into the output stage;
* the flat top: on the extraction setup -78.3 ps on 16,038 endpoints (15,974
  inside the tiles) and hold -15.4 ps on 7,217 (7,038 inside); on
  sign-off's SPEF setup -207.1 ps on 24,961 (24,781 inside) and hold -34.4
  ps on 7,593 (7,285 inside); the tile alone meets both on both sources.
  The flat design takes the top's share of 1.04 and the model's terms in
  the top's context on the tiles' own nets (R3, extraction only: -80.8 and
  -15.4 ps).

The release's own check ``measure-xtalk-release`` therefore fails, and the
own checks are open on it.  Each class's attempts are in
``runs/r_x_aim.rst``: for the top, the aim in every step (X1), spacing
rules (X3, X4, X7, not routable), repeaters on the SRAM inputs (X12), the
SRAM's clock (X13, X20), the designed drops (X14) and the exit registers
(X21); the drops and the exits now meet on both sources.

Hand-off
--------

``make handoff`` and ``make handoff-check`` ran in the same clone on the
release layouts, once the own checks' power step had written its reports
(a first ``make handoff`` before that stopped on the missing reports and
copied nothing): the hand-off holds both levels' GDS, LEF, Liberty at SS,
TT and FF, netlists, SPEF files, the standalone SDCs of each mode and
corner and the twelve power reports, and its read-back passes at every
level, corner and mode, with the standalone SDCs within 0.000 ps of the
sign-off SDC's port slacks (``runs/handoff_check_1.2.txt``);
``make handoff-check-fails handoff-sdc-check-fails`` refused each faulty
copy.  ``make cell-classes`` passes at every stage
(``runs/cell_classes_1.2.txt``).

What stays open
---------------

* The top's mutants: 21 of 30 caught, 26 needed; control logic 15 of 20.
  The tool's proof of the nine survivors gives no answer (``tool:`` row in
  ``signoff/pending``, tried again with signoff 1.6d in a run of its own
  after the release: the same 21 of 30); the own comparison ``make mutants`` stands in.
* Crosstalk (above, `Crosstalk`_): at the top on sign-off's SPEF, setup at
  SS misses by 31.0 ps: the record SRAM's 256-bit data bus runs two stages
  of about 88 um beside itself, driven by a BUFx3 and by halfway repeaters
  that the repairs shrank to BUFx2 (82 of 201), and the exit register
  ``energy_exit[97]`` feeds the sequencer over a long run; the flat
  session misses inside the tiles, which it times with the top's share of
  1.04 where the tile alone takes 0.94 (finding X17): the tile would need
  some 80 ps more at SS, and its utilization stands at 69.2 % of 70 %.
  Trials after the release run (runs X22 to X35, ``runs/r_xtalk.rst``,
  After run R5; none kept, each an option of the flow that is off by
  default): at the top the SRAM's clock ahead of its writers, long nets
  cut at 60 um, the strip's registers sized for their nets, exact
  extraction in the routed repairs, sizing on sign-off's own SPEF files
  and a spacing rule for long late nets read -27.9 to -63.7 ps with hold
  worse than R5's, or did not converge, so the top's class stays a listed
  miss at 31.0 ps (a top on the trial tile X28, run X33, reads -19.9 ps
  with hold -0.6 ps there; its whole sign-off failed DRC on two
  V0.M1.AUX.3 markers of the trial tile X28 that the tile's own sign-off
  had not sampled, which run X38 mends, and the same top on X38, run X39,
  passes every layout and timing check that was run on it in parts: the
  candidate for a next release run).
  The flat session's loss beyond the share follows the far tile rows'
  clock edges: each tile's clock comes down one stage of M7 from the clock
  row, up to 322 um for row 3, which sign-off's extraction reads at about
  4.1 kohm, so the tiles' clock roots see 23 ps of slew in row 0 and up to
  318 ps in row 3, and the same path reads -84 to -90 ps in row 0 and -170
  to -207 ps in row 3 (finding X21).  Three trials for the flat session,
  one cause each: the tile under the top's share overran its utilization
  limit (X23); stronger tile registers gained little flat (X28; with the
  top X33 -67.8 ps on the extraction and -178.0 ps on the SPEF files, the
  best figures); wider or wider-spaced clock drops (X34, X35) were routed
  round through the channels and read worse (-267.1 and -207.8 ps), since
  sign-off's extraction gives wide M7 the same ohms per um.  The flat
  class stays a listed miss: it needs the tile's paths recut or a clock
  buffer along the far drops, which the floorplan's hard blockage over the
  array does not admit.
* 16,947 hold buffers in the top (R3: 11,082; R2: 4,388;
  ``runs/cell_classes_1.2.txt``): 7,340 on scan shift paths between
  registers a median 1.5 um apart on the same clock leaf, 5,952 ahead of
  scan flop D pins, 1,944 at logic inputs and 1,518 at SRAM inputs, from
  the hold repairs under the aim with a 12 ps margin, which the aim's own
  hold slacks already cover in part (the layout tool's note RSZ-9967).
* Thin margins: the flat clock skew at FF is 98.2 ps against 100 ps (R3:
  82.1 ps); the worst slew at sign-off, 0.3094 ns on ``u_tile_r3c3/clk``
  at SS, is 1.3 ps under its limit.
* The tile's utilization is 69.2 % of its core against 70 % (T10: 64.7 %),
  from the repairs under the aim.
* The cell counts are over the plan's estimate (tile 32,882 against
  26,000, top 25,582 against 16,000); the outline is 473.04 x 418.23 um,
  under the locked goal of 199,000 um2.
* The gaps of the hand-off listed in ``doc/integration.rst`` stay: one
  extraction serves the three SPEF corners; the SRAMs have no layout.

How to rebuild it
-----------------

In a clean checkout, with ``build/`` a link to an empty folder outside it::

  git checkout cf5c03c
  make signoff SIGNOFF_RUN_ARGS=--record
  make handoff handoff-check

The commits up to 3f04651 change documents, run records, pictures and flow
options that are off by default; from ac6817c on, ``main`` holds release
1.3's RTL and flow (`Mossback-IRC release 1.3`_).

First run (R3)
--------------

The first clean run of release 1.2 was ``make signoff
SIGNOFF_RUN_ARGS=--record`` at commit 895b8b5, with the tile X6 and the
top X13 (``runs/signoff_irc_tile_1.2_r3.txt``,
``runs/signoff_irc_top_1.2_r3.txt``, ``runs/signoff_*_release_1.2_r3.txt``).
Its top sign-off was cut when the machine ran out of memory (a tile
release run had been started beside it) and was run again by the same
command on the same layout.  The tile signed off as in R5; the top gave
SIGNOFF OPEN on the mutants alone, with setup 0 ps on the borrowing latch
and hold +5.9 ps at FF, IR 0.74 % and 0.64 %.  Its own checks failed on
two items: the flat clock pin slew of the record SRAM of context 0 at TT,
94.6 ps against 60 ps (finding X14), and ``measure-xtalk-release``.  With
crosstalk, the tile met on both sources; the top met hold but missed setup
by 4.4 ps on the flow's extraction, and on sign-off's SPEF missed setup by
121.2 ps on 384 endpoints (the control and reset drops to r3c2, r3c1 and
r2c1, chains of repair buffers of up to 850 um; finding X13) and hold by
24.8 ps at tile outputs into the top; the flat top (extraction) missed
setup by 80.8 ps and hold by 15.4 ps inside the tiles.  Flat insertion was
540.7, 444.2 and 394.7 ps and skew 68.3, 75.5 and 82.1 ps at SS, TT and
FF; the top had 11,082 hold buffers (``runs/cell_classes_1.2_r3.txt``).
The hand-off was not built from it.


Mossback-IRC release 1.3
========================

Release 1.3 mends the input port at reset entry: ``s_axis_tready`` is now
low when sampled at the fourth edge with ``rst_n`` low, as
``doc/interface.rst`` (Reset) states, also when the input was idle before
the reset and when a reset begins a few edges into the release of the one
before (finding Y1).  It is a new run of the whole flow, not a metal-only
ECO: the parser's clock-gate enable gains one term, the top is
synthesized and laid out again, and the tile, which the change does not
reach, is rebuilt equal to release 1.2's.  Its clean run is run R6: ``make
signoff SIGNOFF_RUN_ARGS=--record`` at commit cebdbdc, in a fresh clone
with ``build/`` a link to an empty folder, then ``signoff run --release``
at each level, the hand-off with its read-back and ``make cell-classes``,
in the same clone.  The layouts of that run are the tile, whose
``final.def`` equals X6's header lines apart, and the top X41 of
``runs/r_x_aim.rst`` (``final.def`` equal, header lines apart).  The
tile's and the top's release runs ran beside the own checks, once the
top's sign-off had ended.

What changed, and why
---------------------

* ``rtl/irc_parser.sv``: the gate enable of the parser's clock holds
  ``!run``, so ``s_axis_tready`` loads 0 at the third edge of a reset
  (commit ac6817c, finding Y1).  The top bench checks ``s_axis_tready`` at
  the fourth edge of every reset, and ``+test=reset_phases`` ends with
  resets that present a header only at that edge; the same run fails with
  20 mismatches on the parser before the fix.
* ``flow/top/scan_chains.tcl``: the four ``scan_out`` drop buffers of a
  tile column stand 0.864 um apart, row 0's westmost (commit cebdbdc,
  finding Y2).  With them at one x, the first top run on the new netlist
  (run X40) kept one M7 marker where two drops stepped across each other,
  and sign-off's ``routing`` check failed on it.
* ``doc/interface.rst`` states the reset edges, code 7 and the covariance
  latency's assumption at the ports, and gives the throughput as means over
  a run with the largest single intervals
  (``scripts/measure/throughput.py``).

What is signed off
------------------

* ``irc_tile``: SIGNOFF PASS, 26 checks (``runs/signoff_irc_tile_1.3.txt``):
  setup +58.1 ps at SS, hold +10.9 ps at FF, IR drop 0.47 % on both rails,
  DRC and LVS clean, coverage 100 % of lines and 98.0 % of branches,
  mutants 30 of 30; its figures equal release 1.2's.
* ``irc_top``: every check of the whole run passes but ``mutants``
  (``runs/signoff_irc_top_1.3.txt``): setup and hold at SS, TT and FF in
  both modes (worst setup 0 ps at SS on the lockup latch that borrows,
  worst hold +3.3 ps at FF; R5: +13.2 ps), every slew, capacitance and
  fanout limit (worst slew 315.9 ps against 320 ps at a hold buffer's
  output), DRC on the deck's 404 windows, LVS, IR (1.11 % VDD, 0.64 % VSS;
  R5: 0.73 % and 0.64 %), the clocks, equivalence, the gate-level runs,
  the bench and coverage (99.7 % of lines, 99.1 % of branches).  The
  verdict is SIGNOFF OPEN, 28 checks passed, on the ``tool:`` row of the
  mutants, tried again in this run: 21 of 30, the same nine survivors, no
  survivor proved.
* The project's own checks on the same layouts (``make -k own-checks``,
  the last step of ``make signoff`` in the clone): flat clock insertion
  512.9, 424.3 and 377.3 ps and skew 63.7, 71.9 and 78.5 ps at SS, TT and
  FF in both modes (limits 595 and 100 ps; R5: skew up to 98.2 ps), the
  clock pin slew 39.3 ps at TT (limit 60 ps); flat setup and hold met
  (worst hold +2.8 ps at FF); power with the spares in, every tile from its
  own trace: idle 2.5 % and quarter load 34.0 to 34.2 % of full load
  (limits 15 and 40 %); the SLVT share (tile 14.8 %, top 12.4 %, block
  14.6 %, limit 28 %); utilization (tile 69.2 % against 70 %, strip
  32.9 %); the broadcast bound (4 cycles); the scan flush of the tile's
  chain and the top's 16 chains; the four-state and random-start runs;
  the mutant comparison and proofs; and each check's refusals of its
  faulty inputs.  Two fail: ``spare-cells`` on the top, whose spare
  flip-flop ``spare_036_dff0`` has a clock leaf of its own (below), and
  ``measure-xtalk-release`` (`Crosstalk (R6)`_), so ``make signoff`` ends
  with exit 2.

Release runs (R6)
-----------------

``signoff run --release`` ran at each level on the same layouts, in the
same clone, beside the own checks:

* ``irc_tile``: SIGNOFF PASS, 27 checks
  (``runs/signoff_irc_tile_release_1.3.txt``).
* ``irc_top``: SIGNOFF FAIL with 29 checks passed (``levels`` and ``record``
  among them) and ``mutants`` failed, since the release bars accept no
  open item (``runs/signoff_irc_top_release_1.3.txt``).

Crosstalk (R6)
--------------

``make measure-xtalk`` (``runs/r_xtalk.rst``, Release 1.3 layouts, run
R6), the layout tool's aim with its own factors and ``-coupling 2``, on
the tool's extraction and on sign-off's SPEF, SS setup and FF hold,
functional and scan shift:

* the tile: met everywhere, with the figures of release 1.2 (setup +8.2
  and +10.8 ps, hold +10.1 and +7.6 ps on the extraction and the SPEF);
* the top with the tiles by their views: on the extraction met in both
  modes (setup 0.0 ps on the borrowing latch, hold +2.3 ps; R5: +3.8 ps);
  on sign-off's SPEF setup missed by 19.7 ps on 13 endpoints, all from the
  port ``m_axis_tready`` into the output stage's data registers, and hold
  by 4.1 ps on 3 endpoints: ``rst_n`` into the reset pipeline's first
  register, ``m_axis_tready`` into ``u_back.u_tx.m_axis_tvalid`` and one
  west-column tile output into ``sh_exit[32]`` (R5: setup -31.0 ps at the
  record SRAM's data bus, hold met at +2.5 ps);
* the flat top: on the extraction setup -79.3 ps on 16,380 endpoints
  (16,306 inside the tiles) and hold -15.4 ps on 7,097 (7,038 inside); on
  sign-off's SPEF setup -186.8 ps on 24,752 (24,622 inside) and hold -35.0
  ps on 7,583 (7,280 inside); the tile alone meets both on both sources
  (R5: -78.3 / -207.1 and -15.4 / -34.4 ps).

The release's own check ``measure-xtalk-release`` therefore fails, and the
own checks are open on it.

Hand-off (R6)
-------------

``make handoff`` and ``make handoff-check`` ran in the same clone on the
release layouts beside the own checks' crosstalk sessions, after their
power step had written its reports: the hand-off holds both levels' GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF files, the standalone SDCs of
each mode and corner and the power reports, and its read-back passes at
every level, corner and mode, with the standalone SDCs within 0.000 ps of
the sign-off SDC's port slacks (``runs/handoff_check_1.3.txt``); ``make
handoff-check-fails handoff-sdc-check-fails`` refused each of its eight
faulty copies.  ``make cell-classes`` passes at every stage
(``runs/cell_classes_1.3.txt``).

What stays open (R6)
--------------------

* The top's mutants: 21 of 30 caught, 26 needed; control logic 15 of 20;
  the tool's proof of the nine survivors gives no answer (``tool:`` row in
  ``signoff/pending``); the own comparison ``make mutants`` stands in.
* ``make spare-cells`` fails on the top: in the clock tree stage the tree
  builder gave the spare flip-flop ``spare_036_dff0``, at (11.6, 363.4) um
  in the strip, a BUFx8 leaf (``clkbuf_leaf_46_clock_strip_free_out``)
  with no other register on it; the check asks every spare flip-flop to
  share its leaf with the registers around it.  The other 53 top and 49
  tile spare flip-flops pass.  No flow change for it is in this release.
* Crosstalk (`Crosstalk (R6)`_): the top on sign-off's SPEF misses setup
  by 19.7 ps and hold by 4.1 ps at port paths (``m_axis_tready``,
  ``rst_n``) and one exit register; release 1.3 makes no new attempt on
  this class, which stayed a listed miss after R5's trials (runs X22 to
  X27 and X29 to X33).  The flat session misses inside the tiles for the
  cause of finding X21 (the far tile rows' clock edges at the end of
  one-stage M7 drops) and the top's share; after three attempts (runs
  X23, X28, X34, X35) it stays a listed miss.
* 9,892 hold buffers in the top (R5: 16,947; ``runs/cell_classes_1.3.txt``):
  5,782 on scan shift paths between registers a median 1.5 um apart
  (5,381 of them on the same clock leaf), 1,420 ahead of scan flop D pins,
  1,596 at logic inputs and 1,003 at SRAM inputs, from the hold repairs
  under the aim with a 12 ps margin, which the aim's own hold slacks
  already cover in part (the layout tool's note RSZ-9967).
* Thin margins: the top's hold at FF is +3.3 ps in sign-off and +2.8 ps
  flat; the top's worst slew at SS is 4.1 ps under its limit; the tile's
  utilization is 69.2 % of its core against 70 %.
* The cell counts are over the plan's estimate (tile 32,882 against
  26,000, top 25,571 against 16,000); the outline is 473.04 x 418.23 um,
  under the locked goal of 199,000 um2.
* The gaps of the hand-off listed in ``doc/integration.rst`` stay: one
  extraction serves the three SPEF corners; the SRAMs have no layout.

How to rebuild it (R6)
----------------------

In a clean checkout, with ``build/`` a link to an empty folder outside it::

  git checkout cebdbdc
  make signoff SIGNOFF_RUN_ARGS=--record
  make handoff handoff-check

Later commits on ``main`` change documents, run records and pictures, not
the flow, the design or the constraints, so from the head of ``main`` the
same commands rebuild the same layouts.
