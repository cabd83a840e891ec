# Mossback-IRC

Mossback-IRC is an eigen-subspace interference-rejection detector for a
16-antenna base-station receiver, built as an ASAP7 hard macro clocked at
1.125 GHz.  It decomposes each pilot covariance with cyclic complex Jacobi
sweeps on a 4x4 array of CORDIC tiles, picks the interference subspace,
projects channel estimates and blocks of received vectors onto the rest,
and returns 8-bit LLRs from a single-layer MMSE combiner and a max-log
demapper (QPSK to 256-QAM).  The tile `irc_tile` is hardened once and
placed 16 times under the top `irc_top`, beside a strip of top logic and
four SRAMs along the west edge.

![Routed top, release 1.1 (run R2)](runs/irc_top_routed.png)

The release layouts are those of **release 1.1** (`doc/release.rst`):
the top **R2** on the tile **T10**, built by a clean `make signoff
SIGNOFF_RUN_ARGS=--record` in a clean clone of commit 7311b5f, with
`build/` a link to a fresh empty folder.  Both levels carry spare cells
for metal-only fixes, and the way of a late fix is written in
`doc/plan.rst` (Late fixes (ECO)).  `irc_tile` gives **SIGNOFF PASS**;
the top passes every check of its whole sign-off but `mutants`, which
stays **open** on a `tool:` row (the tool's proof of the nine surviving
mutants gives no answer; the project's own comparison stands in).  What
is open is listed below and in `signoff/pending`.  Release 1.0 (commit
875dda6, R1 on T8) is described in `doc/release.rst` too.

## Targets and results

Each row names the run behind its figure; run names are those of
`runs/README.rst`.  R2 and T10 are from the clean run at commit 7311b5f
(`runs/signoff_irc_tile_1.1.txt`, `runs/signoff_irc_top_1.1.txt`), and the
own checks (`make own-checks`, the last step of `make signoff`) ran in the
same clone on the same layouts; R2 equals the hand-made run G4
(`runs/r_h_spares.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with 5% OCV | 888.9 ps, setup and hold met | tile: setup +28.8 ps (SS), hold +7.3 ps (FF); top: setup met at every corner (worst 0 ps on a lockup latch that borrows), hold +11.5 ps (FF) | sign-off `slack`, T10 and R2 |
| Sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS (25 checks); top: SIGNOFF OPEN, 27 checks pass, `mutants` open on its `tool:` row; `--release`: tile SIGNOFF PASS (26 checks); top SIGNOFF FAIL on the open mutants alone (28 checks pass) | T10, R2; `runs/signoff_*_release_1.1.txt` |
| Decomposition, 4 sweeps, back to back | at most 7,500 cycles | 7,250 | top bench `+test=evd` |
| Vector block, back to back | at most 2,700 cycles | 2,598 | top bench `+test=blocks` |
| Angle broadcast | at most 4 cycles | 4 | tile bench `+test=chain`; netlist count (`make measure-broadcast`) |
| Lone block / covariance latency | 4,529 / 7,914 cycles (`doc/interface.rst`) | 4,202 / 7,715 | top bench `+test=quarter` |
| Cells (estimate) | 26,000 per tile, 16,000 top, 432,000 in all | 32,882 per tile, 25,582 top, 551,694 in all (synthesis, N_ENG = 3); after layout 39,408 per tile and 35,870 top in sign-off's netlists, taps in and fill out, spares included | synthesis; T10, R2 |
| Spare cells | about 1 to 2% of each level's cell area | tile 686 cells in 49 groups, 68.6 um2, 1.23% of the other cells' area, farthest logic cell 9.4 um from a group; top 860 in 62 groups, 84.4 um2, 1.54%, farthest logic cell 26.3 um (the tie column's cells up to 411.1 um) | `make spare-cells` on T10 and R2 |
| Clock insertion delay, flat | at most 595 ps | 547.8 ps SS, 454.9 ps TT, 405.2 ps FF, both modes | `make measure-timing` on R2 with sign-off's netlists and parasitics |
| Clock skew over tiles and top, flat | at most 100 ps | 81.5 ps SS, 89.4 ps TT, 94.2 ps FF, both modes | as above |
| SLVT share of cells | at most 28% | tile 5.5% (2,172 of 39,408), top 7.7% (2,761 of 35,870), block 5.6% (37,513 of 666,398) in sign-off's final netlists | `make measure-slvt`, T10 and R2 |
| Static IR drop per rail | 1% tile, 2% top | tile 0.45% VDD, 0.49% VSS; top 1.95% VDD (at spare group 12 beside an input-buffer SRAM), 0.64% VSS | sign-off `ir`, T10 and R2 |
| Idle power / full load | at most 15% | 2.1% (5.06 mW against 245.2 and 246.3 mW, both full-load windows; standard cells at TT, spares included, each tile from its own trace) | `make measure-power` on R2 |
| Quarter load / full load | at most 40% | 33.8% to 33.9% over every pair of 2 quarter and 2 full-load windows (83.1 and 83.2 mW) | as above |
| Coverage, lines and branches | at least 90% | tile 100% / 98.0%; top 99.7% / 99.1% | sign-off `coverage`, T10 and R2 |
| Mutants | 26 of 30, and 14 of 20 in control | tile 30 of 30; top 21 of 30 (open, `tool:`), control 15 of 20; the nine survivors equal the top at every output in every cycle of the twelve bench runs (`make mutants`), survivor 6 proved | sign-off `mutants`, `tests/mutants/README.rst`, `runs/r_mutants_directed.rst` |
| Scan chains | every chain shifts | tile one chain of 4,796 flops; top 16 chains of 5,300 or 5,301 (tile, lockup latch, 504 or 505 top flops) pass; a broken chain is refused; the spare flip-flops are in no chain | `make scan-flush scan-flush-fails` on T10 and R2 |
| Utilization | tile starting 58% | tile 64.7% (65.1% with taps) of a 93.69 x 93.15 um core; the strip 30.5% of its rows | `make measure-utilization`, T10 and R2 |
| Die area goal | at most 199,000 um2 | 197,840 um2 (473.04 x 418.23 um) | sign-off `goals`, R2 |

## Closed and open

Closed in this release: setup and hold at every corner, every slew,
capacitance and fanout limit, DRC, LVS and IR at both levels; the flat
clock insertion and skew at every corner and mode; the power ratios over
every window; spare cells in both levels (`make spare-cells`); the
hand-off views, built from the release run and read back (`make handoff
handoff-check`, `runs/handoff_check_1.1.txt`, `doc/integration.rst`):
every session of both levels passes, the standalone SDCs give every port's
slack of the sign-off SDC at SS, TT and FF (largest difference 0.000 ps),
both GDS files lie within their LEF outlines, and the check passes with no
listed failure.

Open:

- The top's mutants: 21 of 30 caught (26 needed).  The tool's proof of
  the survivors gives no answer within its 20 s per mutant, with a larger
  `patience` too (tried again with signoff 1.6d for this release: the
  same); the directed runs `reset_phases` and `sweeps` kill none, and
  `runs/r_mutants_directed.rst` says why the ports cannot reach these
  differences.  The own comparison (`make mutants`) stands in; it is a
  comparison over the bench, not a proof.
- Crosstalk: with the layout tool's crosstalk terms on, both levels miss
  setup at SS and hold at FF by far (`runs/r_xtalk.rst`); sign-off's timing,
  which has no crosstalk term, meets every check.  The nets that lose
  most are listed there; their fix at the cause (spacing, shielding or
  layer) is not made: the wide, double-spaced M7 rule given to the control
  drops did not cut the control paths' loss, which lies on their M6 runs.
- Margins: the top's VDD drop is 1.95% against 2% (at a spare group
  beside an input-buffer SRAM, where rows reach the grid through long
  rails); the flat skew at FF is 94.2 ps against 100; the flat hold at FF
  is +0.5 ps on a top path.
- The sequencer's and loader's gated groups remain slower than the tiles'
  branch, and the tiles are raised to them.  4,388 hold buffers remain in
  the top (R2, `make cell-classes`; 3,437 in R1), 378 of them on scan
  inputs.
- The hand-off's gaps listed in `doc/integration.rst` (one extraction
  serves the three SPEF corners; the SRAMs have no layout).
- The tile is 27% and the top 60% over the planned cell counts; the
  outline is 473.04 x 418.23 um (the locked goal is 199,000 um2: 197,840).

## Using the repository

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, Python 3 with NumPy, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: benches, coverage and mutants at both levels, synthesis, the tile through placement with its checks, equivalence, early sign-off, the scan input proof, four-state and random-start runs, the top's mutant comparison and proofs, the path check |
| `make model` | Model unit tests and the convergence check against double precision |
| `make signoff` | Every level from a clean checkout to GDS, whole sign-off of the tile and the top, then the project's own checks (`own-checks`); `SIGNOFF_RUN_ARGS=--record` writes the run's figures to `runs/signoff.csv`, as the release run did |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and the idle, quarter and full power reports into `build/handoff`, with `SOURCES` and `SHA256SUMS`; fails if any is missing |
| `make handoff-check` | Read-back of the hand-off in the layout tool and KLayout (`handoff-check-fails` shows it refusing broken copies) |
| `make spare-cells` | The spare cells of both final layouts by group, type and place, against the plan's count, with the farthest logic cell from a group (`spare-cells-fails` shows it refusing a removed and a moved spare) |
| `make handoff-sdc-check` | The standalone hand-off SDCs read back at SS, TT and FF: every port's slack against the sign-off SDC's, within 1 ps (part of `handoff-check`; `handoff-sdc-check-fails`) |
| `make measure-xtalk` | Both levels timed by the layout tool with and without its crosstalk terms (`runs/r_xtalk.rst`) |
| `make eco-copy` | The frozen tree copied to `build/eco/src` with the patches of `eco/` applied, the first step of a late fix (`doc/plan.rst`, Late fixes (ECO)) |
| `make cell-classes` | Cell classes of the top per stage database (`runs/r_cell_classes.rst`) |
| `make paths-check` | Fails on any line of a tracked text file that names a cache, scratch or home folder of the build machine (paths are given relative to the checkout or `build/`); `paths-check-fails` shows it refusing a scratch file |
| `make -f flow/flow.mk tile-markers-check` | The tile's V0.M1.AUX.3 rule over the whole tile; `tile-markers` keeps the ECO's list |

Make `build/` a link to a folder outside the checkout before the first
run; synthesis, the benches and every layout stage are redone when the
content of their inputs changes, not their dates.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-exact reference model, its tests and the case generator |
| `tb/`, `tests/` | Benches, generated cases, scan flush and four-state checks |
| `constraints/` | SDC by level and mode |
| `tools/` | Synthesis script and the tool make include |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, ECO and final stages |
| `scripts/` | Own checks and measurements |
| `signoff/`, `designs/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification (`plan.rst`), interface, integration notes, design review and its tracking table |
| `runs/` | Run table, run records, pictures and sign-off excerpts |
