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
