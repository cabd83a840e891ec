Design review
=============

The plan was reviewed before the RTL was written, by readers who had only
the requirements and the plan, and again later on the specification.  Each
case below was worked through by hand.  The fix is now part of the
specification, and the last column names the test or run that covers it.
``doc/review.rst`` tracks the result of each test or run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Diagonal block with a = 4, d = 3, b = 0: the vector (d - a, 2|b|)
       lies beyond the 99.9 degrees that 16 micro-rotations reach, so the
       sweeps never converge.
     - serious
     - r from ``(|d - a|, 2|b|)``; phi from ``(r + |d - a|, 2|b|)``, 0 to 45
       degrees; sign rule on the phi word
     - model convergence check; tile bench and top workload cases with
       a > d, b = 0, a = d
   * - R2
     - Replay with three engines: the two real rotations of a column need
       its phase rotation first, so a step took 55 cycles and a block
       3,340.
     - serious
     - the two columns of a block processor run one 17-cycle slot apart,
       42 cycles a step
     - ``FIGURE block_cycles`` in the back-to-back block run
   * - R3
     - A channel estimate before its covariance, or a new covariance
       without a new estimate, combined blocks in mismatched bases without
       an error.
     - serious
     - per-context decomposition and estimate bits, decided in stream
       order by the parser
     - top bench error run: each order of covariance, estimate and block
   * - R4
     - x = g^H z / (E + noise) is biased, so at low E/noise a 16-QAM
       amplitude bit flipped sign.
     - serious
     - x = g^H z / E; LLRs weighted by E / noise times the scale
     - model test and top bench: noise-free symbols at low E/noise
   * - R5
     - A configuration packet changed the sweep limit of a covariance
       that was still buffered ahead of it.
     - serious
     - fields copied into a job descriptor at the parser
     - top bench: a configuration between every pair of packet kinds,
       with random stalls
   * - R6
     - Rank 16 leaves no noise eigenvalue (0/0); an all-zero covariance
       gives noise 0; an all-zero estimate gives E = 0.
     - serious
     - rank limited to 15, noise floored at one LSB, E = 0 gives zero
       LLRs and an error
     - model tests and top bench error run
   * - R7
     - A lone block after idle waited for a next job that never came, and
       loads were lost behind the stopped array clock.
     - serious
     - swap at the end of every job; the array gate's enable includes
       loads, unloads and resets
     - top bench lone-job run against the stated latency bounds
   * - R8
     - A reset in mid-packet made the next data beat look like a header.
     - serious
     - header marker and reserved kinds; drop to TLAST with an error
     - top bench reset runs at every beat of every kind
   * - R9
     - The top clock trunk had no buffer sites and no horizontal layer.
     - serious
     - clock row along the north edge, trunk on M6, M7 drops to the tiles
     - flat insertion delay and skew report from the first clock tree
   * - R10
     - The array gate's enable register beside the root broke skew.
     - serious
     - enable register in the strip at normal latency, enable repeated
       along the clock row
     - gating check slack at SS and the flat skew report
   * - R11
     - Sizing by cells alone could choose two engines, which misses both
       cycle limits.
     - serious
     - N_ENG is the value nearest 26,000 cells per tile among those that
       keep the cycle limits
     - first synthesis cell counts at N_ENG = 3 and 4

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - R(0,0) = 2,000, the other diagonal entries 1,000, R(0,15) = 1,000,
       sweep limit 1.  Pair (14, 15) has a = d and b = 0, so the phi
       vectoring sees (0, 0) and takes 99.9 degrees.  The coupling moves
       to the wrong slot every step and the eigenvalues come out as 2,000
       and 1,000 instead of 2,618 and 382.
     - serious
     - a vectoring of exactly (0, 0) returns the fixed word ``P0``, the
       direction pattern nearest to 0 degrees
     - model convergence check (this covariance); top bench case
   * - S2
     - The LLR scale was applied from the block's descriptor in one place
       and from the channel estimate's in another.
     - serious
     - the context keeps only E / noise; the demapper multiplies by the
       block's own scale
     - model test and top bench: scale change between estimate and block
   * - S3
     - A new channel estimate overwrote g, E and the weight while two
       vectors of an earlier block waited behind a stalled output.
     - serious
     - an estimate's column is taken only after every earlier block has
       left the demapper
     - top bench stall run: long output stall at each FIFO fill level,
       then a new estimate
   * - S4
     - The parallel ordering keeps its first slot in place, so the
       north row and west column of tiles exchange differently from the
       others, and identical tiles cannot tell where they are.
     - serious
     - two more tied pins, ``edge_n`` and ``edge_w``, beside ``diag_en``
     - tile bench in the lone-tile configuration; top workload

Closure findings
----------------

Findings from the layouts of runs T6 and F12 and the measurements on them,
each with the test or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - Id
     - Finding
     - Fix
     - Test or run
   * - C1
     - The locked limits carry the outline as a goal (die area at most
       199,000 um2).
     - limits copied into ``signoff/``
     - ``signoff run signoff/irc_top.toml --only lock``;
       ``make early-summary`` (``runs/early_summary.txt``)
   * - C2
     - Setup -15.8 ps at SS from ``u_seq.swap_req`` to
       ``u_seq.ctl_replay``: the replay decision stood in the clock row at
       the centre of its 16 loads.
     - the sequencer's four decisions go beside their inputs after global
       placement
     - runs F13 to F16 (``runs/r_g_top_closure.rst``); the release run's
       whole sign-off
   * - C3
     - Every routed repair round at the top was undone by DPL-0050.
     - the tie row and column are closed by blockages, not by low-Vt
       fillers, which the repair took as its only filler masters
     - ``route.log`` of F13 on (``Round 1 kept``); cause in
       ``runs/r_g_top_closure.rst``
   * - C4
     - The row-3 tiles' ``scan_en`` and ``scan_out`` reached 0.44 ns of slew
       (limits 0.30 and 0.32 ns); later r3c1's tied ``edge_w`` (0.35 ns)
       and the strip's scan enables (0.41 ns).
     - SLVT BUFx24 scan_en drivers with bounded drops; a BUFx4f at the
       tile's scan_en pin and a BUFx12f on its scan_out (T8); row-3 ties
       from the south tie row; repair over scan_en with a slew margin
     - sign-off ``electrical`` on F14 to F16 and the release run
   * - C5
     - Flat insertion 649.6 ps and skew 109.2 ps at SS (limits 595 and
       100 ps): the balance read the tile view at zero slew, and the
       sequencer's gated group raised the whole tree.
     - tile latency at the pins' slew; gates at the middle of their
       registers' span; tile drops on BUFx24 behind delay cells
     - ``make measure-timing`` at SS, TT and FF in both modes
       (``runs/measure_flat_timing.rst``)
   * - C6
     - 1,270 drivers had no parasitics in the flat measurement.
     - each is classed (no load, no net, the stitching's left-over buffer);
       one with a load fails the check
     - ``make measure-timing``, ``make measure-fails``
   * - C7
     - Top mutant survivors 5, 15, 21 and 24 might be reached by directed
       tests.
     - runs ``reset_phases`` and ``sweeps``; they kill none, and the
       record says why the ports cannot reach these differences
     - ``runs/r_mutants_directed.rst``; ``make mutants``
   * - C8
     - F12 held 68,808 top cells against 25,582 synthesized.
     - tie-row fillers replaced by blockages, crosstalk cures off, fewer
       hold buffers from a tighter clock
     - ``make cell-classes`` (``runs/r_cell_classes.rst``; F15 in
       ``runs/r_g_top_closure.rst``)
   * - C9
     - The tile's VSS drop reached 1.06 % (T7) at the north pins' input
       buffers, on a rail that met a strap every 16 um; five new
       V0.M1.AUX.3 markers in T7.
     - rows on rails without stacks closed to placement; the marker rule
       read over the whole tile and the ECO's list kept by it
     - tile sign-off ``ir`` and ``drc`` (T8, release run);
       ``make -f flow/flow.mk tile-markers-check``
   * - C10
     - Power windows were chosen by hand and 14 tiles took the activity of
       two traced tiles.
     - windows defined by the workload (``doc/plan.rst``), each tile from
       its own trace, every window judged
     - ``make measure-power`` (``runs/measure_power.rst``)
   * - C11
     - The reset requirement's cases had no named tests.
     - ``reset_phases``, ``resets1``, ``resets2``, ``make reset-random``
     - ``doc/review.rst``, section Reset requirement

Release 1.1 findings
--------------------

Findings on the hand-off of release 1.0 (R1, T8) and on what a late fix
would need, each with the test or run that now covers it
(``doc/release.rst``, Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - Id
     - Finding
     - Fix
     - Test or run
   * - D1
     - The SDCs source a file of the sign-off tool and compute the origin
       of the port budgets when read; a chip team's timing tool has
       neither.
     - standalone SDCs per level, mode and corner with the origin as
       ``-reference_pin`` (``scripts/handoff_sdc.tcl``)
     - ``make handoff-sdc-check`` (every port within 1 ps at SS, TT, FF),
       ``make handoff-sdc-check-fails``; ``runs/r_handoff_sdc.rst``
   * - D2
     - The tile's GDS reached 23 nm past its LEF outline at the edge rows'
       rails and via stacks.
     - the tile's core one row inside its die (345 rows)
     - ``make handoff-check`` (``scripts/handoff_gds.py``), runs T9, R2
       (``runs/r_h_spares.rst``)
   * - D3
     - Neither sign-off nor the integration notes spoke of crosstalk since
       the noise cures were turned off (F14).
     - the layout tool's timing with and without its crosstalk terms,
       recorded with the nets that lose most; the control drops to the
       tiles take the drop rule (twice the spacing)
     - ``make measure-xtalk`` (``runs/r_xtalk.rst``),
       ``measure-xtalk-fails``; ``doc/integration.rst``, Crosstalk
   * - D4
     - Run records named folders of the build machine.
     - every path relative to the checkout or ``build/``
     - ``make paths-check``, ``paths-check-fails`` (in ``make ci``)
   * - D5
     - Neither level had spare cells, so a late fix needed new base
       layers.
     - a spares stage in each level's flow (``flow/spares.tcl``), groups
       fixed and kept from repair
     - ``make spare-cells``, ``spare-cells-fails``; sign-off
       ``structure`` refused the first build, whose spare flip-flops had
       open clock pins (run T9)
   * - D6
     - With the spares in, a 311 um control drop to tile row 3 had a
       neighbour along its length (68.1 fF against 42.1 fF) and 0.384 ns
       of slew; the strip's scan enables reached 0.340 ns; a stream input
       path missed setup by 4.4 ps where the flow read +11.6 ps.
     - control and reset drops on the drop rule; repair slew margin 25%;
       routed setup margin 20 ps
     - quick sign-off of runs G2, G3 and G4 (``runs/r_h_spares.rst``);
       whole sign-off of R2
   * - D7
     - No written method for a metal-only fix.
     - ``doc/plan.rst``, Late fixes (ECO); ``eco/``; ECO sign-off
       configurations with a ``[frozen]`` table
     - ``make eco-copy-check``, ``eco-copy-fails``, ``eco-spares-test``,
       ``eco-config-check``, ``eco-config-fails``


Release 1.2 findings
--------------------

Findings on the crosstalk record of release 1.1 (``runs/r_xtalk.rst``) and
on the runs that followed (``runs/r_x_aim.rst``), each with the test or run
that covers it (``doc/release.rst``, Release 1.2).  X1 to X5 are the notes
of the release 1.2 plan; X6 to X21 came up in the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - Id
     - Finding
     - Fix
     - Test or run
   * - X1
     - A control drop to tile row 3 runs about 310 um through channels
       under a hard blockage, so nothing can stand along it; a register
       added to the far rows alone would break the tiles' lockstep.
     - No stage and no RTL change.  First (run X13, release run R3): the
       repairs under the aim built each drop, and no drop missed with
       crosstalk on the flow's extraction; on sign-off's SPEF they missed
       by up to 121.2 ps (finding X13).  Then (run X14 on): each drop one
       designed stage, a fixed BUFx24 above the pin and a fixed wide drop
       (``flow/top/scan_stitch.tcl``).
     - ``make measure-xtalk`` on the routed top; ``make drop-layers``
       (lengths per layer and rule of each drop from ``final.def``;
       ``drop-layers-fails``)
   * - X2
     - A figure read by hand would replace the tool's.
     - None is: ``measure-xtalk`` fails on any miss and is part of
       ``make own-checks`` (``measure-xtalk-release``, both parasitic
       sources).
     - the release run
   * - X3
     - The aim without crosstalk already missed setup at SS (tile -19.3
       ps, top -36.1 ps).
     - the flow times every step under the aim (``flow_aim``)
     - ``measure-xtalk`` tables, column "aim": tile +44.5 ps, top 0.0 ps on
       the borrowing latch (runs X6, X13)
   * - X4
     - Repairs under the aim could buffer without bound (F12: 6,084).
     - every repair call counted and bounded by a budget
       (``flow_repair``, 8,000 buffers); the noise cures stay off at the
       top
     - ``repair:`` lines of every run in ``runs/r_x_aim.rst``; runs X5 and
       X6 of the top stopped at an earlier budget of 4,000; IR in the quick sign-off
       of X12 and in the release run
   * - X5
     - A rule or shield fix can look like one and change nothing.
     - spacing rules judged only on routed layouts: three variants (X3, X4,
       X7) did not route and are not in the flow
     - runs X3, X4, X7; ``make drop-layers``
   * - X6
     - The tile's registers of drive 1 took the largest crosstalk terms on
       their QN nets, and the repairs size no register.
     - registers on QN nets over 25 um take the drive-2 cell
       (``tile_size_registers``)
     - run X4 (from -5.0 to +15.6 ps with crosstalk at SS)
   * - X7
     - With the crosstalk terms on at the tree, the tile's hold repair put
       4,700 buffers in and the tile did not route.
     - the tile's hold repair at the tree runs without them
     - runs X1 to X3
   * - X8
     - Under the aim, buffer_ports left 819 tile ports without a buffer,
       which sign-off's ``port_buffers`` refuses.
     - ``set_signoff_parts -bare_ports 0``
     - sign-off ``electrical`` of runs X4 (fails) and X5 (passes)
   * - X9
     - The tile's routed repair left a wiring loop, which the crosstalk
       sessions refuse.
     - the tile ECO routes nets with wiring faults again
     - run X5; ``check_wiring`` in every crosstalk session
   * - X10
     - A scan-out drop kept one M7 spacing marker through three rounds of
       routing that net again, and sign-off's ``routing`` failed on it.
     - from its second round the top ECO routes the nets around each
       marker too
     - runs X10 and X10b
   * - X11
     - The inputs of the far record SRAM were one stage of up to 182 um
       and missed setup and hold with crosstalk together.
     - a repeater halfway on each SRAM input whose driver stands over 100
       um from its pin (``top_sram_repeaters``)
     - run X12 (from -73.8 to -6.4 ps with crosstalk at SS)
   * - X12
     - That SRAM was clocked 135 ps after its writing registers, through a
       BUFx8 at the end of a 149 um clock wire, so its hold took delay
       cells that setup then lacked.
     - the far SRAM's clock buffer a BUFx16f halfway to its pin
     - run X13 (hold with crosstalk at FF from -37.0 to +3.8 ps)
   * - X13
     - On sign-off's SPEF the control and reset drops to r3c2, r3c1 and
       r2c1 missed setup with crosstalk by up to 121.2 ps (R3): the
       repairs had made them chains of up to eleven buffers west along
       the clock row, down the strip and east along a channel on M6,
       about 850 um for r3c2's ``ctl_shift`` where the straight drop is
       316 um.
     - each control and reset pin from a fixed BUFx24 in the clock row
       above it, in one band of drivers per tile row, with a fixed wide M7
       drop that steps across on M6 in the last channel; the drops'
       estimates take those layers from placement on
     - runs X14 and X17 to X20; ``make drop-layers`` (M6 per pin class
       from 786 to 838 um down to 223 to 255 um); ``make measure-xtalk``
       on sign-off's SPEF (setup -121.2 to -54.6 ps; no drop among the
       worst paths)
   * - X14
     - The far record SRAM's clock pin had 94.6 ps of slew at TT (limit 60
       ps) in the flat timing of R3: the halfway buffer drives 85 um of
       plain M7, whose resistance sets the slew at every corner.
     - a BUFx8 beside the pin behind the halfway buffer, put in by the ECO
       on the routed database (``clock_sram_slew_fix``); moved at the tree
       or moved along its wire, it cost the routed timing 30 to 50 ps
     - runs X15, X18, X19 and X20 (86.4 to 32.9 ps at SS);
       ``make measure-timing`` (52.0 ps at TT on X20)
   * - X15
     - A change at the tree or before it moves the routed top's setup by
       some 30 ps either way (X17: -2.3 ps; X18, the same but for one
       clock buffer's place: -35.0 ps), so a fix is judged against its
       own database.
     - fixes of single nets or cells go into the ECO on the routed
       database (finding X14)
     - runs X15 and X17 to X20
   * - X16
     - With several corners loaded, a partition's fast timing view takes
       the slow delays and hides hold misses at the top; the driving
       cell of the SDC counts into every arc.
     - the tile's views are written one corner a session, from a copy of
       the SDC without ``set_driving_cell`` and derates
       (``flow/tile/views.tcl``, ``flow/flow.mk``)
     - the release run's view logs (``timing_SS.log``, ``timing_TT.log``,
       ``timing_FF.log``), one session each
   * - X17
     - The flat session times the tiles' cells with the top's share of
       1.04 (the SRAM Liberty's slew marks), where the tile alone takes
       0.94; paths inside the tiles then miss setup and hold with
       crosstalk where the tile alone meets them.
     - none in this release: the tile would need some 80 ps more at SS
       under the top's share, and its utilization stands at 69.2% of 70%.
       Trials after it: the tile under the top's share (run X23, over the
       utilization limit at global route) and its SDFHx2 registers on long
       QN nets sized up (run X28, flat -73.7 ps against R5's -78.3 ps on
       the extraction); see finding X20
     - ``make measure-xtalk``, flat sessions; runs X23 and X28
   * - X18
     - The exit registers that take the west column's outputs stood by
       their readers, up to 280 um from the pins, so that the tiles' own
       output buffers drove the whole way; with crosstalk on sign-off's
       SPEF, r0c0's ``en_w_o[7]`` into ``energy_exit[7]`` lost 352 ps (run
       X20), and the same outputs missed hold at FF by up to 10.5 ps.
     - ``energy_exit`` and ``sh_exit`` with their gates fixed at the
       strip's east edge in their pin's row through global placement
       (``top_place_exit_registers``)
     - run X21 (setup with crosstalk on sign-off's SPEF -54.6 to -31.0 ps,
       hold -10.0 to +2.5 ps; on the flow's extraction the top meets)
   * - X19
     - On the top's long nets of the strip (40 to 136 um, 70 to 80% of
       their load coupling), the layout tool's extraction and sign-off's
       SPEF differ by up to 80 ps on one path with crosstalk terms, and the
       flow repairs on its own extraction: R5's top meets there and misses
       by 31.0 ps on the SPEF files.  A fix of one group of nets moves the
       rest, so that other nets fall into the gap.
     - none kept.  Tried, one cause each (runs X22 to X27): the far record
       SRAM's clock ahead of its writers; long nets cut at 60 um; the
       strip's registers sized for their nets; exact extraction in the
       routed repairs; repairs and sizing on sign-off's own SPEF files
       (``flow/top/eco_spef.tcl``), which the layout tool's repair takes
       back; a spacing rule for long late nets (X31, X32), which no net
       took; each is an option of the flow, off by default
     - runs X22 to X27 and X29 to X33; ``make measure-xtalk`` on both sources
       (``runs/r_xtalk.rst``, After run R5)
   * - X20
     - In the flat top the tiles' paths lose more than the share explains:
       with only the crosstalk terms on, the tile alone reads -5.6 ps and
       the flat top -139.4 ps at SS on the SPEF files; on the worst path
       the register's clock-to-QN arc (242.9 to 317.6 ps) and the last
       wire into a register's input (8.1 to 88.2 ps) grow in the top's
       context, with the same clock arrivals and credit.  The same endpoint
       timed in each of the 16 tiles reads -84 to -95 ps in tile rows 0 and
       1, -110 to -118 ps in row 2 and -170 to -207 ps in row 3, with the
       same netlist and parasitics in every tile: the growth follows the
       slew of the clock at the tile's clock root (finding X21).
     - see finding X21
     - ``scripts/measure/share_probe.tcl`` on R5's tile and SPEF;
       ``scripts/measure/flat_probe.tcl`` on R5's flat design (the last
       arc's 88.2 ps stays with every part of the aim set apart and with
       the two largest neighbours held still; ``FP_TILES=1`` gives the
       endpoint's copy in every tile with its clock root's slew);
       ``make measure-xtalk``, flat sessions of R5 and X28
   * - X21
     - Each tile's clock comes down one stage of 0.16 um M7 from its BUFx24
       in the clock row: on R5, 4 um for row 0, 108 to 111 um for row 1, 212 to 216
       for row 2 and 314 to 322 um for row 3.  Sign-off's extraction reads
       M7 at about 12 ohm/um at any width, so r3c3's drop has 4.1 to
       4.2 kohm and 33 to 35 fF, and the tiles' clock roots see edges of 23
       ps (row 0), 64 to 70 (row 1), 139 to 153 (row 2) and 252 to 318 ps
       (row 3) at SS on R5's SPEF; sign-off's worst slew at the top is
       ``u_tile_r3c3/clk``, 309.4 ps against 310.7 ps.
       Under the aim with crosstalk terms these slow edges add up to 80 ps
       to register arcs and wires throughout the far tiles; with the drops'
       resistance cut to a third in a copy of R5's SPEF the flat figure
       goes from -207.1 to -104.7 ps, and with no drop resistance the
       worst endpoint reads -74.8 ps, with every tile near row 0's figure
       (the share).
     - none in this release.  A wider drop (run X34, 0.544 um) and a drop
       with three times the spacing (run X35) were routed through the
       channels between tile columns with some 94 um more of narrow M6,
       and sign-off's extraction reads the wide M7 at the same ohms per um:
       r3c3's drop went from 4.2 to 5.4 and 5.2 kohm, the flat figure on
       the SPEF files from -178.0 ps (X33) to -267.1 and -207.8 ps.  Drops
       of two stages need a clock buffer in the channels or over the array,
       where the floorplan's hard blockage admits no cell, so this waits
       for a change of the floorplan.
     - ``flow/top/cts.tcl`` (``PNR_CLOCK_DROP_WIDTH``,
       ``PNR_CLOCK_DROP_SPACING``, off by default); runs X34 and X35;
       ``make drop-layers`` (the clock drops' lengths per layer);
       ``make measure-xtalk``, flat sessions on both sources


Release 1.3 findings
--------------------

Findings of release 1.3 (``doc/release.rst``, Release 1.3), each with the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 28 26

   * - Id
     - Finding
     - Fix
     - Test or run
   * - Y1
     - ``s_axis_tready`` is a register on the parser's gated clock and
       loads ``run & !take_store & !full_next[fill_next]``.  ``run`` falls
       after the second edge with ``rst_n`` low, but the gate's enable had
       no term for it: with the input idle the gate was closed at the third
       edge, the register kept its 1 until the parser's reset copy cleared
       it at the fourth, and a beat presented at that edge was taken and
       lost with its packet.  The same held in a reset that began a few
       edges into the release of the one before.  No other register on a
       gated clock follows a signal other than its own reset copy at reset
       entry.
     - ``!run`` in the parser's gate enable (``rtl/irc_parser.sv``), so
       the register loads 0 at the third edge
     - top bench, every run: ``s_axis_tready`` low when sampled at the
       fourth edge of every reset; ``+test=reset_phases`` ends with probed
       resets (a header presented only at the fourth edge) after 20 idle
       cycles and two to six edges after a release; it fails with 20
       mismatches on the RTL before the fix
   * - Y2
     - The four ``scan_out`` drop buffers of a tile column stood at one x
       in the clock row, so their wide M7 drops stepped across each other;
       on the mended netlist (run X40) r3c3's one-track step left a
       same-net M7 spacing marker that three ECO rounds did not clear, and
       sign-off's ``routing`` check failed on it.
     - each row's buffer 0.864 um east of the row above's
       (``flow/top/scan_chains.tcl``)
     - run X41: one router marker left by the route, cleared by the first
       ECO round; sign-off ``routing`` passes (6 of 6); release run R6
