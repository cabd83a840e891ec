Standalone hand-off SDCs of R1 and T8
=====================================

The sign-off SDCs (``constraints/irc_tile_func.sdc``, ``irc_tile_shift.sdc``,
``irc_top_func.sdc``, ``irc_top_shift.sdc``) source the sign-off tool's SDC
file and take the origin of the port budgets when they are read::

  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 462 [get_ports ...]

``signoff help timing`` says that the budgets count from the mean clock
arrival at the registers, that ``at_mean_arrival`` gives ``-clock clk``
before the clock tree and adds a ``-reference_pin`` after it, right at every
corner, and that sign-off reads the SDC in one session for each mode and
corner.  In the layout tool, with ``clock_tree_built`` set, the procedure
returns ``-clock clk -reference_pin P``: of the clock pins of the
rising-edge registers (``all_registers -rise_clock clk -edge_triggered
-clock_pins``, macros and cells with a clock output left out), P is the one
whose arrival, midway between early and late, lies nearest to the mean over
them at the session's corner (with several corners, the smallest of the
largest distances; ties by name).  The sign-off run's sessions use the
file's other branch, for their own timer: its mean takes every register
clock pin with an active edge, latches included, and P is again the
rising-edge register clock pin nearest to it.

``scripts/handoff_sdc.tcl`` writes, for each level, mode and corner,
``LEVEL_MODE_CORNER.sdc``: the sign-off SDC with its ``source`` line and
its ``set outside`` line replaced by comments that name P, its arrival and
the mean, and ``{*}$outside`` replaced by ``-clock clk -reference_pin
[get_pins {P}]``.  The file must pass the script's check of standard SDC
(no ``source``, no variable or Tcl expansion, only listed SDC commands and
object queries, no absolute path), or it is not written.  Its header names
the script, the commit, the sign-off SDC, the layout folder, and the
netlist, SPEF and (for the top) tile view that were read, with their
SHA-256.  P is written per corner because it differs by corner and because
a port path's slack depends on P itself (below).

Inputs and commands
-------------------

The release clone (commit 875dda6, ``$REL`` its folder): layouts
``build/pnr/irc_tile`` (T8) and ``build/pnr/irc_top`` (R1); sign-off's
netlists ``build/signoff/LEVEL/layout/final.v`` and parasitics
``build/signoff/LEVEL/parasitics/{SS,TT,FF}.spef``; T8's views in
``build/pnr/irc_tile/views``; R1's views in ``build/pnr/irc_top/views``;
power reports in ``build/measure/power``.  Commands, from this checkout at
commit 0a9c5d8 (the commit that the SDCs' headers name), with the output
in ``build/h_sdc``::

  V="HANDOFF_TILE_DIR=$REL/build/pnr/irc_tile HANDOFF_TOP_DIR=$REL/build/pnr/irc_top \
     HANDOFF_TILE_SIGNOFF=$REL/build/signoff/irc_tile HANDOFF_TOP_SIGNOFF=$REL/build/signoff/irc_top"
  make handoff HANDOFF=build/h_sdc/handoff HANDOFF_DEPS= $V HANDOFF_POWER=$REL/build/measure/power
  make handoff-check HANDOFF=build/h_sdc/handoff
  make handoff-sdc-check HANDOFF=build/h_sdc/handoff
  make handoff-sdc-check-fails HANDOFF=build/h_sdc/handoff

``make handoff`` copied the hand-off as before and wrote the 12 SDCs and a
``CONSTRAINTS.txt`` into each level's folder (17 s in all, copies included; logs in
``build/h_sdc/handoff/sdc_log``), before ``SOURCES`` and ``SHA256SUMS``.
In the release clone itself ``make handoff handoff-check`` runs the same
with the defaults.

Read-back comparison
--------------------

``make handoff-sdc-check`` (also run within ``make handoff-check``) loads
each level in the layout tool at one corner a session, as
``scripts/handoff_check.tcl`` does (technology and cell LEF, the corner's
Liberty, the tile's LEF and Liberty of the hand-off for the top, the
hand-off's ``final.v`` and the corner's SPEF), once with the sign-off SDC
and once with the standalone SDC (which must pass the standard-SDC check
and leave no ``at_mean_arrival`` defined), and compares the worst setup and
hold slack of every port.  The limit is 1 ps; a port missing from either
side, or timed on one side only, fails.  Outputs in
``build/h_sdc/handoff/check/sdc``; 24 timing sessions and 12 comparisons
took 24 s.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - P (the layout tool's pin)
     - Mean / P arrival (ps)
     - Ports; slacks compared
     - Largest difference
   * - ``irc_tile`` func, shift SS
     - ``g_row[1].g_col[0].u_bp.cnt_odd[3]$_SDFF_PP0_/CLK``
     - 163.053 / 163.054
     - 1,839; 3,676
     - 0.000 ps, PASS
   * - ``irc_tile`` func, shift TT
     - ``en_out[39]$_DFFE_PP_/CLK``
     - 124.984 / 124.990
     - 1,839; 3,676
     - 0.000 ps, PASS
   * - ``irc_tile`` func, shift FF
     - ``g_row[0].g_col[0].u_bp.energy_sq[20]$_DFFE_PP_/CLK``
     - 104.704 / 104.705
     - 1,839; 3,676
     - 0.000 ps, PASS
   * - ``irc_top`` func, shift SS
     - ``u_back.u_mmse.op_a[12]$_DFF_P_/CLK``
     - 477.551 / 477.551
     - 180; 326 (func), 358 (shift)
     - 0.000 ps, PASS
   * - ``irc_top`` func, shift TT
     - ``u_loader.coll_data[174]$_DFFE_PP_/CLK``
     - 388.465 / 388.473
     - 180; 326, 358
     - 0.000 ps, PASS
   * - ``irc_top`` func, shift FF
     - ``u_eig.noise1[17]$_SDFFE_PP0P_/CLK``
     - 340.771 / 340.833
     - 180; 326, 358
     - 0.000 ps, PASS

Each row holds two of the 12 PASS lines, one per mode; the last line is
``handoff_sdc_check: PASS, largest difference 0.000 ps (limit 1 ps)``.  The
slacks not compared are unconstrained on both sides: setup and hold of
``scan_en``, held by case analysis (2), and in the top's ``func`` mode also
of the 16 ``scan_in`` ports, whose paths end at the tiles' ``scan_in`` pins
that this mode cuts (34).  Both modes take the same P at each corner.  The arrivals
are those that the write session reports (``get_property`` of the pin,
midway between early and late), in ``build/h_sdc/handoff/sdc_log``.

``make handoff-check`` on the same hand-off passes its 12 sessions, the
power reports, ``SHA256SUMS`` and the top's GDS, and ends FAIL on the one
item known before: the tile's GDS reaches 0.023 um past its LEF outline
(``build/h_sdc/handoff_check.log``).

Failing cases
-------------

``make handoff-sdc-check-fails`` (4 s; ``build/h_sdc/handoff_sdc_broken``):

* a copy of ``irc_tile_func_TT.sdc`` and of ``irc_top_func_TT.sdc`` with
  the origin moved 20 ps later (``HS_ACTION=shift``: every input delay 20
  ps more, every output delay 20 ps less), read back against the sign-off
  SDC: both FAIL with the largest difference 20.000 ps (tile: 3,675 of
  3,676 slacks over 1 ps, largest at ``acol_s_i[20]`` hold; top: 325 of 326,
  largest at ``m_axis_tdata[40]`` hold), and the target requires a FAIL
  whose largest difference lies within 0.5 ps of the shift;
* the tile's slack list at TT with its 10th port left out: FAIL, "1 ports
  missing";
* ``constraints/irc_tile_func.sdc`` checked as a standalone SDC: FAIL, 52
  problems, the first "an absolute path" on its ``source`` line.

A read-back on a hand-off without standalone SDCs fails as well: ``make
handoff-sdc-check HANDOFF_CHECK_DIR=$REL/build/handoff
HANDOFF_CHECK_OUT=build/h_sdc/relcheck HANDOFF_CHECK_LEVELS=irc_tile
HANDOFF_MODES=func HANDOFF_CORNERS=TT`` ends "missing, empty or unreadable:
.../irc_tile_func_TT.sdc", FAIL.

The sign-off run's pins
-----------------------

The sign-off run's own sessions name their pin in
``build/signoff/LEVEL/timing/MODE/CORNER/effective.sdc`` of the release
clone.  At 10 of the 12 levels, modes and corners it is another pin than
the layout tool's; only the top at FF takes the same
(``u_eig.noise1[17]$_SDFFE_PP0P_/CLK``).  The tile's are
``g_row[0].g_col[1].u_bp.part[1][6]$_DFFE_PP_/CLK`` (SS),
``g_row[1].g_col[1].u_bp.part[7][11]$_DFFE_PP_/CLK`` (TT) and
``en_out[8]$_DFFE_PP_/CLK`` (FF); the top's
``u_loader.col_data[329]$_DFFE_PP_/CLK`` (SS) and
``u_loader.coll_data[209]$_DFFE_PP_/CLK`` (TT).  In the layout tool these
pins arrive within 0.07 ps of its own (163.005, 124.975, 104.679, 477.613
and 388.510 ps).  SDCs written with them, and read back the same way::

  make handoff-sdc HANDOFF_SDC_OUT=build/h_sdc/signoff_pins HANDOFF_SDC_REFERENCE=signoff $V
  # links to every other file of build/h_sdc/handoff/LEVEL in build/h_sdc/signoff_pins/LEVEL
  make handoff-sdc-check HANDOFF_CHECK_DIR=build/h_sdc/signoff_pins \
    HANDOFF_CHECK_OUT=build/h_sdc/signoff_pins/check

give these largest differences (both modes alike but where shown):

.. list-table::
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``irc_tile``
     - 19.488 ps (``xe_o[26]`` hold; 720 slacks over 1 ps)
     - 14.034 ps (``en_w_o[39]`` setup; 436)
     - 11.796 ps (``en_w_o[8]`` hold; 519)
   * - ``irc_top``
     - 20.034 ps func, 20.033 ps shift (``scan_out[10]`` setup; 172 func,
       188 shift)
     - 0.049 ps (``m_axis_tready`` hold)
     - 0.000 ps (the same pin)

So a port's slack follows the pin, not only its arrival.  The expanded
path shows why (``HS_ACTION=paths``, at the commit of this record)::

  HS_ACTION=paths HS_LEVEL=irc_tile HS_MODE=func HS_CORNER=TT \
    HS_NETLIST=build/h_sdc/handoff/irc_tile/final.v HS_SPEF=build/h_sdc/handoff/irc_tile/TT.spef \
    HS_SDC=build/h_sdc/handoff/irc_tile/irc_tile_func_TT.sdc HS_PORTS='en_w_o[39]' \
    laypnr -exit scripts/handoff_sdc.tcl

``en_w_o[39]`` is launched by ``en_out[39]``, the layout tool's P at TT.
Its setup path counts the output's required time from P's early arrival
(1004.78 ps) and credits 18.20 ps of clock reconvergence pessimism, the
whole clock path being common: slack 240.31 ps.  With the sign-off run's
pin (``HS_SDC=build/h_sdc/signoff_pins/irc_tile/irc_tile_func_TT.sdc``)
the early arrival is 1004.02 ps and the common part of the clock path
credits 4.92 ps: slack 226.27 ps.  The sign-off SDC itself has the same
dependence: the pin it takes, and with it the slack of such ports, rests on
arrivals that two timers place within a tenth of a picosecond of each
other.  The standalone SDCs fix the pin that the layout tool takes, so that
they reproduce its reading of the sign-off SDC; ``HANDOFF_SDC_REFERENCE=
signoff`` fixes the sign-off run's instead.
