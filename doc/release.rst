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
