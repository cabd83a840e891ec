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

![Routed top, run R1](runs/irc_top_routed.png)

The release layouts are **R1**: the top built by a clean `make signoff`
in a clean clone of commit 875dda6, with `build/` a link to a fresh empty
folder, on the tile **T8** built in the same run.  `irc_tile`
gives **SIGNOFF PASS**; the top passes every check of its whole sign-off
but `mutants`, which stays **open** on a `tool:` row (the tool's proof of
the nine surviving mutants gives no answer; the project's own comparison
stands in).  The release notes are `doc/release.rst`; what is open is
listed below and in `signoff/pending`.

## Targets and results

Each row names the run behind its figure; run names are those of
`runs/README.rst`.  R1 and T8 are from the clean run at commit 875dda6
(`runs/signoff_irc_tile.txt`, `runs/signoff_irc_top.txt`), and the own
checks (`make own-checks`) ran in the same clone on the same layouts; R1
equals the hand-made run F17 (`runs/r_g_top_closure.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with 5% OCV | 888.9 ps, setup and hold met | tile: setup +23.7 ps (SS), hold +9.8 ps (FF); top: setup met at every corner (worst 0 ps on a lockup latch that borrows; outputs +123 ps), hold +2.8 ps (FF) | sign-off `slack`, T8 and R1 |
| Sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS (25 checks; `--release` 26, PASS); top: SIGNOFF OPEN, 27 checks pass, `mutants` open on its `tool:` row (`--release`: FAIL on the mutants alone, 28 checks pass) | T8, R1; `runs/signoff_*_release.txt` |
| Decomposition, 4 sweeps, back to back | at most 7,500 cycles | 7,250 | top bench `+test=evd` |
| Vector block, back to back | at most 2,700 cycles | 2,598 | top bench `+test=blocks` |
| Angle broadcast | at most 4 cycles | 4 | tile bench `+test=chain`; netlist count (`runs/measure_structure.rst`) |
| Lone block / covariance latency | 4,529 / 7,914 cycles (`doc/interface.rst`) | 4,202 / 7,715 | top bench `+test=quarter` |
| Cells (estimate) | 26,000 per tile, 16,000 top, 432,000 in all | 32,882 per tile, 25,582 top, 551,694 in all (synthesis, N_ENG = 3); after layout 40,320 per tile and 41,449 top, taps in and fill out | synthesis; R1 |
| Clock insertion delay, flat | at most 595 ps | 513.9 ps SS, 429.3 ps TT, 385.9 ps FF, both modes | `make measure-timing` on R1 with sign-off's netlists and parasitics (`runs/measure_flat_timing.rst`) |
| Clock skew over tiles and top, flat | at most 100 ps | 80.0 ps SS, 86.7 ps TT, 93.5 ps FF, both modes | as above |
| SLVT share of cells | at most 28% | tile 2.0% (779 of 39,103), top 5.8% (1,985 of 34,048), block 2.2% (14,449 of 659,696) in sign-off's final netlists | `make measure-slvt`, T8 and R1 |
| Static IR drop per rail | 1% tile, 2% top | tile 0.40% VDD, 0.44% VSS; top 0.74% VDD, 0.64% VSS | sign-off `ir`, T8 and R1 |
| Idle power / full load | at most 15% | 1.9% (4.60 mW against 244.0 and 245.1 mW, both full-load windows; standard cells at TT, each tile from its own trace) | `make measure-power` on R1 (`runs/measure_power.rst`) |
| Quarter load / full load | at most 40% | 33.4% to 33.6% over every pair of 2 quarter and 2 full-load windows (82.0 and 82.1 mW) | as above |
| Coverage, lines and branches | at least 90% | tile 100% / 98.0%; top 99.7% / 99.1% | sign-off `coverage`, T8 and R1 |
| Mutants | 26 of 30, and 14 of 20 in control | tile passes; top 21 of 30 (open, `tool:`), control 15 of 20; the nine survivors equal the top at every output in every cycle of the twelve bench runs (`make mutants`), survivor 6 proved | sign-off `mutants`, `tests/mutants/README.rst`, `runs/r_mutants_directed.rst` |
| Scan chains | every chain shifts | tile one chain of 4,796 flops; top 16 chains of 5,300 or 5,301 (tile, lockup latch, 504 or 505 top flops) pass; a broken chain is refused | `make scan-flush scan-flush-fails` on T8 and R1 |
| Utilization | tile starting 58% | tile 63.9% (64.3% with taps) on a 93.69 um square; the strip 29.8% of its rows | `make measure-utilization`, T8 and R1 |

## Closed and open

Closed in this release: setup and hold at every corner, every slew,
capacitance and fanout limit, DRC, LVS and IR at both levels; the flat
clock insertion and skew at every corner and mode; the power ratios over
every window; the routed ECO stage (its rounds are kept since the tie row
is closed by blockages, `runs/r_g_top_closure.rst`); the hand-off views,
built from the release run and read back (`make handoff handoff-check`,
`runs/handoff_check.txt`, `doc/integration.rst`): every session of both
levels passes, and the check fails on one item, the tile's GDS reaching
23 nm past its LEF outline.

Open:

- The top's mutants: 21 of 30 caught (26 needed).  The tool's proof of
  the survivors gives no answer within its 20 s per mutant, with a larger
  `patience` too; the directed runs `reset_phases` and `sweeps` kill none,
  and `runs/r_mutants_directed.rst` says why the ports cannot reach these
  differences.  The own comparison (`make mutants`) stands in; it is a
  comparison over the bench, not a proof.
- The sequencer's and loader's gated groups (482 and 465 ps at the tree's
  build) remain slower than the tiles' branch (436 ps), and the tiles are
  raised to them; the insertion keeps 81 ps of margin at SS, and the skew
  at FF (93.5 ps) is 6.5 ps under its limit.  3,437 hold buffers
  remain in the top (R1, `make cell-classes` on F17), 376 of them on scan
  inputs, of which 254 join registers on different clock leaves and gates;
  the rest serve functional paths and the SRAM inputs' 50 ps hold
  (`runs/r_cell_classes.rst` for F12).
- The hand-off's gaps listed in `doc/integration.rst` (the SDCs source the
  sign-off tool's SDC procedures for the port budgets; one extraction serves the
  three SPEF corners; the SRAMs have no layout; the tile's GDS reaches
  23 nm past its LEF outline at the edge rails).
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
