Late fixes (ECO): the eco folder
================================

This folder holds what a late metal-only fix adds to a frozen release.  The
method is in ``doc/plan.rst``, section "Late fixes (ECO)".  In this release
the folder holds no patch: no fix is made.

What goes in eco/
-----------------

``eco.mk``
  The make targets (included by the ``Makefile``).

``README.rst``
  This file.

``NNN_name.patch``
  One change each, to the frozen tree's RTL and, where the change needs
  them, its benches, constraints or scripts.  ``NNN`` is a three-digit
  number that sets the order in which the patches apply (name order), and
  ``name`` says what the change is, in lower case with underscores.

``NNN_name.tcl``
  The ECO script of that change: it runs on the routed database of the
  frozen layout and maps the changed logic onto spare cells
  (``doc/plan.rst``).  There is none in this release.

Nothing else goes here.  The repository's own ``rtl/``, ``constraints/``,
``flow/`` and ``signoff/`` stay as they are in the frozen release, so that
make rebuilds the frozen database from them; only the copy in
``build/eco/src`` carries the change.

Patch format
------------

A patch is a unified diff (``diff -ruN`` or ``git diff``) whose file names
carry one leading folder, so that it applies with ``patch -p1`` from the
tree's root: ``a/rtl/irc_tile.sv`` and ``b/rtl/irc_tile.sv``, or
``src/rtl/irc_tile.sv`` and ``edit/rtl/irc_tile.sv``.  Text before the first
``---`` line is free: put a line or two there on what the change is and why.

* A patch applies exactly: no fuzz, no hunk that is already applied or
  reversed.  It applies to the frozen tree after the patches before it in
  name order.
* It names only files under the copied paths (``ECO_SRC_PATHS`` in
  ``eco.mk``: ``Makefile designs rtl tb constraints flow scripts tools tests
  model signoff``).
* A new file is a diff from ``/dev/null`` or, from ``diff -N``, from an
  empty file; a removed file is a diff to one.  A rename is written as a
  removal and an addition.

To write one, change a copy of the copy and take the difference::

  make eco-copy
  cp -a build/eco/src build/eco/edit          # change the files in build/eco/edit
  (cd build/eco && diff -ruN src edit) > eco/001_short_name.patch
  make eco-copy                               # applies it, and checks the result

How make applies it
-------------------

``make eco-copy``:

1. extracts the files of the frozen revision (``ECO_FROZEN_REV``, default
   ``HEAD``) under the copied paths with ``git archive`` into
   ``build/eco/src.new``;
2. applies every ``eco/*.patch``, in name order, with ``patch -p1 --batch
   --forward --fuzz=0``; the first that fails stops the target with
   ``eco-copy: FAIL: ... does not apply``, deletes ``build/eco/src.new`` and
   leaves the previous ``build/eco/src`` as it was.  With no patch it prints
   ``eco-copy: no patch in eco/ (*.patch): the copy is the frozen tree,
   unchanged``;
3. puts the new copy in place of ``build/eco/src`` and records the
   revision and each patch's SHA-256 in ``build/eco/src.txt``;
4. writes ``build/eco/designs/irc_tile.json`` and ``irc_top.json``: the
   copy's design descriptions with their RTL, bench sources and constraints
   taken from ``build/eco/src``, for the ECO's sign-off configurations;
5. runs the check of ``make eco-copy-check`` (``scripts/eco_copy.py
   check``): every file of the copy must equal the frozen revision's in
   content and mode, but exactly the files that the patches change, add or
   remove.  With no patch the copy must be identical, and the check prints
   ``eco_copy: PASS: build/eco/src is identical to REV``.

Other targets
-------------

``make eco-copy-fails``
  The copy and its check on faulty inputs: a patch whose context is not in
  the file must stop ``eco-copy`` and leave the old copy, and a copy with a
  file changed that no patch names must fail the check; a patch written as
  above must apply, and the check must name the file it changes and the one
  it adds.

``make eco-frozen-check``
  The checkout's own files under the copied paths must equal the frozen
  revision, with no untracked file among them; otherwise make would build
  another database than the frozen one.

``make eco-spares ECO_KIND=KIND ECO_AT="X Y"`` (or ``ECO_NEAR=INSTANCE``)
  The free spares of a kind nearest to a point of a routed database
  (``ECO_DB``, default ``build/pnr/$(ECO_LEVEL)/final.odb``, ``ECO_LEVEL``
  ``irc_tile`` or ``irc_top``), by ``flow/eco/spares.tcl``.  ``ECO_COUNT``
  sets how many are listed (5), ``ECO_EXCLUDE`` names spares already taken.
  It exits 1 if no free spare of that kind is found.

``make eco-spares-test``
  The spare search on a spare group that ``flow/eco/spares_test.tcl`` makes
  in memory on ``ECO_TEST_DB`` (default the tile's floorplan database), and
  its refusal of a database without spares, of a missing database and of an
  unknown kind.

``make eco-config-check`` and ``make eco-config-fails``
  ``signoff validate`` on ``signoff/irc_tile_eco.toml`` and
  ``signoff/irc_top_eco.toml``, and ``scripts/eco_config_check.py``, which
  holds each to its base configuration (the same limits files and tables,
  inputs under ``build/eco/``, a ``[frozen]`` table on the frozen release
  layout that keeps ``base_layers``, ``pins`` and ``outline``); then the
  same check on faulty copies.

``make eco-signoff`` (``eco-signoff-tile``, ``eco-signoff-top``)
  Sign-off of the ECO layouts, tile first.  There is no ECO layout in this
  release, and these targets have not been run.
