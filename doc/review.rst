Design review tracking
======================

Each finding of ``doc/design_review.rst`` has a fix in the specification,
and this table tracks the test or run that covers the fix, its result as it
stands and the commits that brought the fix and its test.

The results come from these runs:

* Model: ``python3 model/check_convergence.py`` (35 cases, ``CONVERGENCE
  CHECK PASS``), the same check with ``--plant-fault phi-sign``,
  ``no-phase`` and ``exchange`` (each fails, 24, 25 and 27 cases, as it
  must), and ``python3 model/test_model.py`` (17 tests, ``MODEL TESTS
  PASS``), on ``irc_model.py`` and its checks as last changed in commit
  4ad3e8b.
* Tile bench: the sign-off bench check of ``signoff/irc_tile.toml``
  (``build/signoff/irc_tile/report.json``) on the tile RTL of commit
  c33126a, all six runs of ``designs/irc_tile.json`` passing.
* Top bench: the ten runs of ``designs/irc_top.json`` in Verilator 5.046 at
  commit 7b3dc26, all passing.

.. list-table::
   :header-rows: 1
   :widths: 5 37 38 20

   * - Id
     - Test or run
     - Result
     - Commits
   * - R1
     - Model convergence check, cases ``a > d`` and ``a < d`` with
       ``b = 0``, ``a = d`` and near-equal ``a`` and ``d``.  Tile bench
       ``+test=diag`` (diagonal blocks 4, 3, 4, 3 and 3, 4, 3, 4, and a
       pair with ``a = d``).  Top bench ``+test=workload`` (a diagonal
       covariance with the three pairs).
     - Pass.  The planted ``phi-sign`` fault fails the check.
     - 72f3bd8, c7a97e5, 8468384, 6345b98, 194e900
   * - R2
     - Top bench ``+test=blocks``, figure ``block_cycles``.  Tile bench
       ``+test=replay`` (pairs fed at the first, middle and last cycles of
       their window).
     - Pass.  2,598 cycles a block against 2,700, replay step 41 cycles.
     - 8468384, d46e3ba
   * - R3
     - Top bench ``+test=errors``: each order of covariance, estimate and
       block after a reset, a block right after the first covariance, and a
       block after a new covariance without a new estimate.  Model test
       ``parser_errors``.
     - Pass
     - 8c9a79e, e5a0963
   * - R4
     - Model test ``constellations``.  Top bench ``+test=config``:
       noise-free symbols of every constellation at an ``E / noise``
       between 0.5 and 8, every LLR checked for the sign of its ideal
       level.
     - Pass
     - 72f3bd8, e4e876d, e5a0963
   * - R5
     - Top bench ``+test=config`` (``+seed=3``): a configuration between
       every ordered pair of packet kinds, with random stalls on both
       streams.  Model test ``config_order``.
     - Pass.  This run failed before commit dd97673, because a covariance
       that converged after its first sweep stopped a sweep late.
     - 8c9a79e, 6e4a593, dd97673
   * - R6
     - Model tests ``rank_rules``, ``all_zero_covariance``,
       ``all_zero_estimate`` and ``estimate_in_nulled_coordinates``.  Top
       bench ``+test=errors`` (``E = 0`` from an all-zero estimate and from
       an estimate in nulled coordinates) and ``+test=config`` (an all-zero
       covariance, rank 16 by either rule).
     - Pass
     - dd28636, e4e876d, 6e4a593
   * - R7
     - Top bench ``+test=quarter``: a lone covariance and lone blocks after
       idle, against ``LATENCY_EVD_MAX`` and ``LATENCY_BLOCK_MAX``.  Top
       bench ``+test=idle``.
     - Pass.  Latency 7,715 cycles against 7,914 for the covariance and
       4,202 against 4,529 for the block.
     - 8d54633, 194e900
   * - R8
     - Top bench ``+test=resets1`` and ``+test=resets2``: a reset after
       every beat index of every packet kind, half of them in each run.
       Model test ``drop_to_last``.
     - Pass
     - 8c9a79e, e5a0963
   * - R9
     - Flat insertion delay and skew report from the first clock tree.
     - Fail.  The clock row, trunk, tile drivers and M7 drops are built.
       The flat report on run F12, the top of the whole sign-off, gives an
       insertion of 649.6 ps and a skew of 109.2 ps at SS, both within
       their limits at TT and FF (``runs/measure_flat_timing.rst``); run F8
       gave 605.9 ps and 97.0 ps.  The tiles run 40 to 60 ps after the
       strip, whose balance counts the tile's view insertion (159.9 ps)
       where its registers see about 190 ps.
     - 3795d7e, 5ab3ae4
   * - R10
     - Clock gating check slack at SS and the flat skew report.
     - In the whole sign-off of F12 (``runs/signoff_irc_top.txt``) the
       clocks check passes in both modes at every corner, and no clock-gate
       enable is among the 3 setup endpoints that miss at SS; the flat skew
       fails at SS as in R9.
     - 8d54633, b8eeba4
   * - R11
     - Synthesis cell counts of the tile at ``N_ENG = 3`` and 4
       (``make synth-counts``).
     - 34,684 cells at ``N_ENG = 3`` in the first synthesis, 33,035 at
       high effort.  39,388 cells at ``N_ENG = 4`` at high effort.  Three
       engines stay nearest 26,000 within the cycle limits.
     - 3443fb8, 2204d9f
   * - S1
     - Model convergence check, the case ``R(0,0) = 2,000``,
       ``R(0,15) = 1,000`` at sweep limit 1.  Top bench ``+test=workload``
       (the same covariance).  Engine vectoring of ``(0, 0)`` in the tile
       bench ``+test=diag`` (an all-zero block).
     - Pass.  The model gives 2,618, 382 and fourteen 1,000s, 0.0 LSB
       from the reference.
     - 72f3bd8, 31eebf2, 8468384
   * - S2
     - Model test ``scale_of_block``.  Top bench ``+test=config``: a scale
       change between an estimate and a block.
     - Pass
     - e4e876d, 8c9a79e
   * - S3
     - Top bench ``+test=stalls`` (``+seed=1``): a long output stall at
       each output fill level from 0 to 16 beats, each followed by a new
       estimate of the same context.
     - Pass
     - e4e876d, 8cb137f
   * - S4
     - Tile bench, all six runs, with ``edge_n`` and ``edge_w`` set (the
       lone-tile configuration).  Top bench ``+test=workload``, in which
       the 16 tiles take every setting of the two pins.
     - Pass.  Only the top bench runs a tile with either pin clear.
     - 8468384, 8d54633
   * - D1
     - ``make handoff-sdc-check``: every port's setup and hold slack with
       the sign-off SDC and with the standalone SDC, both levels and modes,
       at SS, TT and FF; ``make handoff-sdc-check-fails``.
     - Pass on the release 1.0 layouts: largest difference 0.000 ps in all
       12 sessions; an origin 20 ps late fails by 20.000 ps
       (``runs/r_handoff_sdc.rst``).  Release 1.1: ``doc/release.rst``.
     - 0a9c5d8, cc3ada9
   * - D2
     - ``scripts/handoff_gds.py`` on the tile's GDS and LEF (part of
       ``make handoff-check``).
     - Pass on T9: top cell box (0,0;93.69,93.69), where release 1.0
       reached 23 nm past it (``runs/r_h_spares.rst``).
     - 6f68d77
   * - D3
     - ``make measure-xtalk`` on both levels, SS setup and FF hold, with
       and without the layout tool's crosstalk terms;
       ``measure-xtalk-fails``.
     - Runs; with crosstalk terms both levels miss (``runs/r_xtalk.rst``),
       where sign-off's timing meets every check; listed as open in
       ``doc/release.rst``.
     - 2f3ea6b, 64b42c7
   * - D4
     - ``make paths-check``, ``paths-check-fails`` (both in ``make ci``).
     - Pass: no tracked line names a folder of the build machine; the
       scratch file's 13 bad lines are refused.
     - 0cd2438, 93676ab
   * - D5
     - ``make spare-cells``, ``spare-cells-fails``; the ``structure`` and
       ``equiv`` checks of sign-off with the spares in.
     - Pass on T10 and G2: 686 and 860 cells, 1.23% and 1.55% of the
       other cells, farthest logic cell 9.4 and 26.4 um from a group; a
       removed and a moved spare are refused.  The first build's open
       clock pins failed ``structure`` (T9).
     - 6f68d77, 7311b5f
   * - D6
     - Quick sign-off of G2, G3 and G4; whole sign-off of R2.
     - G2 failed on slew (0.384 ns), G3 on setup (-4.4 ps), G4 passes
       slack, electrical, routing and clocks (``runs/r_h_spares.rst``).
     - 6f68d77, 15ba6ba
   * - D7
     - ``make eco-copy-check``, ``eco-copy-fails``, ``eco-spares-test``,
       ``eco-config-check``, ``eco-config-fails``; ``signoff validate`` of
       both ECO configurations.
     - Pass; the ECO configurations are validated only (no ECO layout).
     - def3fec
   * - X1
     - ``make measure-xtalk`` on the routed top; ``make drop-layers`` and
       ``drop-layers-fails``.
     - No control or reset drop misses with crosstalk in run X13 on the
       flow's extraction, but on sign-off's SPEF they miss by up to 121.2
       ps (see X13); the 96 drops carry 4,892 um on M6 and 7,144 um on M7
       (G4: 5,037 and 7,063), every one on the drop rule; a layout without
       drops and an unrouted drop are refused.
     - de9710e, 6d54e6b
   * - X2
     - ``make own-checks`` runs ``measure-xtalk-release`` (both parasitic
       sources); no figure is read by hand.
     - See the release run (``doc/release.rst``, Release 1.2).
     - de9710e
   * - X3
     - ``measure-xtalk`` tables, column "aim".
     - Tile +44.5 ps (X6), top 0.0 ps on the borrowing latch (X13); R2 and
       T10 read -36.1 and -19.3 ps.
     - 998892e
   * - X4
     - ``repair:`` lines of the stage logs; IR in sign-off.
     - Every run of ``runs/r_x_aim.rst`` lists its repairs; X13's largest
       is 4,890 hold buffers on global routes; the top runs X5 and X6 stopped at a
       budget of 4,000; IR of X12 and X13 passes.
     - 998892e, 895b8b5
   * - X5
     - Runs X3, X4 and X7 on routed layouts.
     - The spacing rules did not route (44,000 to 97,000 markers, or 563
       after 16 passes); not kept.
     - ``runs/r_x_aim.rst``
   * - X6
     - Crosstalk sessions of runs X3 and X4.
     - Setup with crosstalk at SS from -5.0 to +15.6 ps.
     - 998892e
   * - X7
     - Runs X1 to X3.
     - Hold buffers at the tree from 4,755 (X1) to 2,575 (X3); X3 routes
       with no marker, X1 did not converge.
     - 998892e
   * - X8
     - Sign-off ``electrical`` of runs X4 and X5.
     - X4 fails ``port_buffers`` (819 ports), X5 and X6 pass.
     - aba9a1c
   * - X9
     - ``check_wiring`` in the crosstalk sessions; run X5.
     - The loop is routed again in one round; no fault left.
     - aba9a1c
   * - X10
     - Sign-off ``routing`` of X10; the ECO of X10b.
     - X10 fails one M7 marker; X10b's final check finds none; X12 and X13
       pass ``routing``.
     - aba9a1c
   * - X11
     - Crosstalk sessions of X11 and X12.
     - Setup with crosstalk at SS from -73.8 to -6.4 ps.
     - de9710e
   * - X12
     - Crosstalk sessions of X12 and X13; quick sign-off of X13.
     - Hold with crosstalk at FF from -37.0 to +3.8 ps; sign-off hold +5.9
       ps at FF.
     - 895b8b5
   * - X13
     - Runs X14 and X17 to X20; ``make drop-layers``; ``make
       measure-xtalk`` on sign-off's SPEF.
     - Setup with crosstalk at SS on sign-off's SPEF from -121.2 ps (R3)
       to -54.6 ps (X20); no drop among the worst paths; M6 per pin class
       223 to 255 um (X13: 786 to 838 um).
     - 5442932
   * - X14
     - Runs X19 and X20; ``make measure-timing`` on X20.
     - Pin slew 86.4 to 32.9 ps at SS; 52.0 ps at TT in the flat timing
       (limit 60 ps).
     - 5442932
   * - X15
     - Runs X15 and X17 to X20.
     - X17 -2.3 ps, X18 -35.0 ps, X20 -4.6 ps routed setup with crosstalk.
     - 5442932
   * - X16
     - The release run's tile view logs (``build/pnr/irc_tile/views`` of
       run R5's clone).
     - ``timing_SS.log``, ``timing_TT.log`` and ``timing_FF.log`` each read
       the ten cell libraries of their own corner alone, and the SDC copies
       ``irc_tile_model_CORNER.sdc`` hold no ``set_driving_cell``.
     - cf5c03c
   * - X17
     - ``make measure-xtalk``, flat sessions of run R5 on both sources.
     - Open: setup at SS -78.3 ps (extraction) and -207.1 ps (sign-off's
       SPEF), hold at FF -15.4 and -34.4 ps, almost all inside the tiles,
       where the tile alone meets; no fix in this release.  Trials: X23
       stopped at global route (setup -41.2 ps, 70.7% of the core); X28
       flat -73.7 ps setup and -12.9 ps hold on the extraction.
     - cf5c03c, 1fd286c
   * - X18
     - Run X21; ``make measure-xtalk`` on both sources.
     - On sign-off's SPEF setup with crosstalk at SS -54.6 to -31.0 ps and
       hold at FF -10.0 to +2.5 ps; on the flow's extraction -0.0 (the
       borrowing latch) and +3.8 ps.
     - cf5c03c
   * - X19
     - Runs X22 to X27 and X29 to X33; ``make measure-xtalk`` on the layout tool's
       extraction and on each layout's quick sign-off SPEF.
     - Open: setup with crosstalk at SS on sign-off's SPEF X22 -39.5, X24
       -63.7, X25 -46.4, X26 -41.2 ps (R5: -31.0); X27's repairs were
       taken back and its sizing did not converge (-26.1 to -62.4 ps);
       X29 -17.1 ps, not signed off (one pin's slew); X30 -19.8 ps with
       hold -2.6 ps; X32 -27.9 ps with hold -7.6 ps; X33 -19.9 ps with
       hold -0.6 ps.
     - 1fd286c, 48fd3c9, b9332a5
   * - X20
     - ``scripts/measure/share_probe.tcl`` on R5's tile and SPEF;
       ``scripts/measure/flat_probe.tcl`` on R5's flat design, also with
       ``FP_TILES=1``; flat sessions of R5, X28 and X33.
     - The tile alone at the top's share -66.1 ps (+10.8 at its own);
       crosstalk terms alone -5.6 ps (tile) and -139.4 ps (flat).  The
       worst endpoint's copy in each tile reads -84.4 to -94.9 ps in rows 0
       and 1, -110.9 to -117.7 in row 2 and -169.9 to -207.1 ps in row 3,
       with its clock root at 22.7 to 317.6 ps of slew; the cause is
       finding X21.
     - 1fd286c, 5f68f1f, 41f0fa8, cca89fb
   * - X21
     - ``scripts/measure/drop_whatif.py`` and ``flat_probe.tcl`` on R5's
       SPEF; runs X34 and X35 (``make drop-layers`` on their
       ``final.def``, sign-off's extraction alone, flat sessions on its
       SPEF files).
     - Open, a listed miss: the drops' resistance cut to a third in a copy
       of R5's SPEF takes the flat figure from -207.1 to -104.7 ps, but on
       layouts the wide drop (X34) and the spaced drop (X35) left their
       columns for the channels with some 94 um of narrow M6, and sign-off's
       extraction reads wide M7 at the same ohms per um: flat -267.1 and
       -207.8 ps against X33's -178.0 ps on the SPEF files.
     - cca89fb
   * - Y1
     - Top bench, every run (``s_axis_tready`` at the fourth reset edge);
       ``+test=reset_phases`` with its probed resets; the same run on the
       parser before the fix.
     - Pass on the mended RTL (sign-off bench check, 12 runs); before the
       fix ``reset_phases`` fails with 20 mismatches (``s_axis_tready``
       high at the fourth edge, the probed header taken, a ``MARKER``
       error, a wrong rank).
     - ac6817c
   * - Y2
     - Sign-off ``routing`` of X40, X41 and R6.
     - X40 fails one M7 marker (``scan_out_drop_r3c3``); X41 passes (6 of
       6), its one router marker cleared by the first ECO round.
     - cebdbdc

Reset requirement
-----------------

The requirement on resets names four cases.  Each has a top bench run or an
own check below; ``runs/r_mutants_directed.rst`` gives the commands and
output folders of the results.  Every run resets with ``rst_n`` at its
stated level and checks the outputs against the model.  In every run the
bench also checks the ports of ``doc/interface.rst`` (Reset):
``s_axis_tready`` is low when sampled at the fourth edge with ``rst_n`` low
and after it; from the fifth, ``m_axis_tvalid``, ``m_axis_tlast`` and every
status output are low; and after each reset ``s_axis_tready`` stays low for
five edges with ``rst_n`` high and is high at the sixth, unless another
reset starts first.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Test or run
     - Result
   * - A reset alone in the middle of traffic
     - Top bench ``+test=reset_phases``: lone resets during a load pass,
       two-sided steps, the energy request with the tile-row sums inside
       the tiles, on the edge at which they reach the sequencer and one edge
       after, the eigen unit, an estimate's replay, a block's unload to the
       back end, an output beat held by a stall, and the first cycle after a
       block's last output beat; then two resets one cycle apart with no
       traffic; then resets that find the input idle, after 20 idle cycles
       and two to six edges after the release of the reset before, each
       with a configuration header presented only at its fourth edge, which
       must not be taken.  ``+test=resets1`` and ``+test=resets2``: a reset after
       every beat index of every packet kind, and one while the array
       decomposes.  ``+test=errors``: a reset before each order of
       covariance, estimate and block.
     - Pass (sign-off bench check, 12 runs)
   * - A transfer in the first cycle after the reset ends
     - Where a packet follows a reset in a case, the bench presents its
       first beat from the cycle in which ``rst_n`` rises, so the block
       takes it at the first edge that allows it, the seventh with
       ``rst_n`` high; the bench checks that ``s_axis_tready`` rises at the
       sixth.  ``+test=reset_phases`` does so after each of its resets but
       the first of the two one cycle apart.
     - Pass
   * - The minimum length, ``RESET_CYCLES``
     - Every reset of ``+test=reset_phases`` and ``+test=sweeps``, and most
       of ``+test=resets1``, ``+test=resets2`` and ``+test=errors``, holds
       ``rst_n`` low for exactly ``RESET_CYCLES`` (6) edges; the others hold
       it 1 to 40 edges longer.  The bench's reset counts the edges with
       ``rst_n`` low.
     - Pass
   * - Random start states
     - ``make reset-random``: the ``power_up`` case after one reset of
       ``RESET_CYCLES`` from three random starts, all ones and all zeros
       (poppy, two-state, ``tests/tests.mk``).  ``make xprop``: the
       four-state run from an unknown start.
     - Pass, each of the five starts, and ``XPROP PASS``.  From all ones
       the assertion of ``rtl/irc_inbuf.sv`` (line 60) fails once, at the
       first edge, before the reset reaches the unit; the target reads only
       ``BENCH PASS`` and does not count it.
   * - Several clock domains
     - Not applicable.  The block has one clock, ``clk``; every register runs
       on it or on a gated copy of it, and ``rst_n`` is synchronous to it
       (``doc/plan.rst``, Clocking and Reset).  No reset crosses between
       clock domains and no release order between domains exists.
     - Not applicable
