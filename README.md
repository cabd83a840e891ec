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

![Routed top, release 1.2 (run X13)](runs/irc_top_routed.png)

The release layouts are those of **release 1.2** (`doc/release.rst`):
the top **X13** on the tile **X6** (`runs/r_x_aim.rst`), built by a clean
`make signoff SIGNOFF_RUN_ARGS=--record` in a clean clone of commit
895b8b5, with `build/` a link to a fresh empty folder.  From this release
the layout flow times every step under the layout tool's aim at sign-off
with its crosstalk terms on (`doc/plan.rst`, Timing with crosstalk).
`irc_tile` gives **SIGNOFF PASS** and meets setup and hold with the
layout tool's crosstalk terms; the top passes every check of its whole
sign-off but `mutants`, which stays **open** on a `tool:` row, and still
misses with crosstalk terms on sign-off's parasitics and in the flat
session (below).  What is open is listed below and in `signoff/pending`.
Releases 1.0 (875dda6) and 1.1 (7311b5f) are described in
`doc/release.rst` too.

## Targets and results

Each row names the run behind its figure; run names are those of
`runs/README.rst`.  X13 and X6 are from the clean run at commit 895b8b5
(`runs/signoff_irc_tile_1.2.txt`, `runs/signoff_irc_top_1.2.txt`), and the
own checks (`make own-checks`, the last step of `make signoff`) ran in the
same clone on the same layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with 5% OCV | 888.9 ps, setup and hold met | tile: setup +58.1 ps (SS), hold +10.9 ps (FF); top: setup met at every corner (worst 0 ps on a lockup latch that borrows), hold +5.9 ps (FF) | sign-off `slack`, X6 and X13 |
| Sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS (25 checks); top: SIGNOFF OPEN, 27 checks pass, `mutants` open on its `tool:` row; `--release`: tile SIGNOFF PASS (26 checks); top SIGNOFF FAIL on the open mutants alone (28 checks pass) | X6, X13; `runs/signoff_*_release_1.2.txt` |
| Timing with the layout tool's crosstalk terms (its aim, `-coupling 2`), SS setup and FF hold, functional and scan shift | met | tile: setup +8.2 / +10.8 ps, hold +10.1 / +7.6 ps (extraction / sign-off's SPEF), both modes; top: setup -4.4 / -121.2 ps, hold +3.8 / -24.8 ps; flat top (extraction): setup -80.8 ps, hold -15.4 ps, inside the tiles (open) | `make measure-xtalk`, `runs/r_xtalk.rst` (Release 1.2 layouts) |
| Decomposition, 4 sweeps, back to back | at most 7,500 cycles | 7,250 | top bench `+test=evd` |
| Vector block, back to back | at most 2,700 cycles | 2,598 | top bench `+test=blocks` |
| Angle broadcast | at most 4 cycles | 4 | tile bench `+test=chain`; netlist count (`make measure-broadcast`) |
| Lone block / covariance latency | 4,529 / 7,914 cycles (`doc/interface.rst`) | 4,202 / 7,715 | top bench `+test=quarter` |
| Cells (estimate) | 26,000 per tile, 16,000 top, 432,000 in all | 32,882 per tile, 25,582 top, 551,694 in all (synthesis, N_ENG = 3); after layout 43,308 per tile and 43,759 top in sign-off's netlists, taps in and fill out, spares included (R2 on T10: 39,408 and 35,870) | synthesis; X6, X13 |
| Spare cells | about 1 to 2% of each level's cell area | tile 686 cells in 49 groups, 68.6 um2, 1.15% of the other cells' area, farthest logic cell 9.4 um from a group; top 860 in 62 groups, 84.4 um2, 1.39%, farthest logic cell 26.3 um (the tie column's cells up to 411.1 um) | `make spare-cells` on X6 and X13 |
| Clock insertion delay, flat | at most 595 ps | 540.7 ps SS, 444.2 ps TT, 394.7 ps FF, both modes | `make measure-timing` on X13 with sign-off's netlists and parasitics |
| Clock skew over tiles and top, flat | at most 100 ps | 68.3 ps SS, 75.5 ps TT, 82.1 ps FF, both modes | as above |
| SLVT share of cells | at most 28% | tile 14.8% (6,400 of 43,308), top 12.1% (5,312 of 43,759), block 14.6% (107,712 of 736,687) in sign-off's final netlists | `make measure-slvt`, X6 and X13 |
| Static IR drop per rail | 1% tile, 2% top | tile 0.47% VDD, 0.47% VSS; top 0.74% VDD, 0.64% VSS | sign-off `ir`, X6 and X13 |
| Idle power / full load | at most 15% | 2.5% (6.37 mW against 254.8 and 255.9 mW, both full-load windows; standard cells at TT, spares included, each tile from its own trace) | `make measure-power` on X13 |
| Quarter load / full load | at most 40% | 34.0% to 34.2% over every pair of 2 quarter and 2 full-load windows (87.0 and 87.1 mW) | as above |
| Coverage, lines and branches | at least 90% | tile 100% / 98.0%; top 99.7% / 99.1% | sign-off `coverage`, X6 and X13 |
| Mutants | 26 of 30, and 14 of 20 in control | tile 30 of 30; top 21 of 30 (open, `tool:`), control 15 of 20; the nine survivors equal the top at every output in every cycle of the twelve bench runs (`make mutants`), survivor 6 proved | sign-off `mutants`, `tests/mutants/README.rst`, `runs/r_mutants_directed.rst` |
| Scan chains | every chain shifts | tile one chain of 4,796 flops; top 16 chains of 5,300 or 5,301 (tile, lockup latch, 504 or 505 top flops) pass; a broken chain is refused; the spare flip-flops are in no chain | `make scan-flush scan-flush-fails` on X6 and X13 |
| Utilization | tile starting 58% | tile 69.2% (69.6% with taps) of a 93.69 x 93.15 um core (limit 70%; T10: 64.7%); the strip 33.6% of its rows | `make measure-utilization`, X6 and X13 |
| Die area goal | at most 199,000 um2 | 197,840 um2 (473.04 x 418.23 um) | sign-off `goals`, X13 |

## Closed and open

Closed in this release: the tile meets setup and hold with the layout
tool's crosstalk terms at SS and FF, in both modes, on its own extraction
and on sign-off's SPEF (T10 missed by 225.5 ps); setup and hold at every
corner in sign-off, every slew, capacitance and fanout limit, DRC, LVS and
IR at both levels; the aim without crosstalk at both levels (the class
that release 1.1 missed by 19.3 and 36.1 ps); on the layout tool's own
extraction the top's control drops and record-SRAM inputs, which lost up
to 623 and 314 ps in R2.  The own checks pass but two
(`make own-checks` in the clone, exit 2: `measure-timing` on one clock
pin slew and `measure-xtalk-release`, both listed below): the flat clock insertion (540.7 ps at
most) and skew (82.1 ps at most) at every corner and mode; flat setup and
hold (worst hold +4.6 ps at FF); the power ratios (idle 2.5%, quarter 34.0
to 34.2%); SLVT share, utilization, broadcast, spare cells, scan flush,
four-state and random-start runs, the mutant comparison and proofs.

Open:

- The top's mutants: 21 of 30 caught (26 needed).  The tool's proof of
  the survivors gives no answer (tried again with signoff 1.6d in the
  release run: the same); the directed runs `reset_phases` and `sweeps`
  kill none, and `runs/r_mutants_directed.rst` says why the ports cannot
  reach these differences.  The own comparison (`make mutants`) stands in;
  it is a comparison over the bench, not a proof.
- Crosstalk at the top (`runs/r_xtalk.rst`, Release 1.2 layouts;
  `make measure-xtalk` fails on these, and the release's own checks are
  open on it):
  - on the layout tool's extraction, setup at SS misses by 4.4 ps at one
    sequencer path of 19 stages, whose largest deltas lie on an `SDFHx1`
    register's QN net (55.4 ps) and a `FAx1` full adder's output (70.2 ps);
  - on sign-off's SPEF, setup at SS misses by 121.2 ps on 384 endpoints,
    the control and reset drops to tiles r3c2, r3c1 and r2c1, which meet
    on the flow's own extraction; hold at FF misses by 24.8 ps at tile
    outputs into the top;
  - the flat session, with the tiles' own nets and the top's share of 1.04
    on them, misses setup at SS by 80.8 ps and hold at FF by 15.4 ps on
    paths inside the tiles, where the tile alone meets both.
  The model's figures are the layout tool's estimate; glitch noise and
  deltas per aggressor are not analysed (`doc/integration.rst`, Crosstalk).
- Margins: the top's hold at FF in sign-off is +5.9 ps (R2: +11.5 ps), the
  flow's hold repair having run under the aim; the tile's utilization is
  69.2% against 70%.
- The flat timing check fails on the clock pin slew of the record SRAM of
  context 0 at TT: 94.6 ps against 60 ps in both modes (sign-off's
  `clocks` check passes).  The clock buffer that run X13 put halfway to
  that pin drives its last 75 um alone; the fix, a buffer beside the pin
  behind it, is not made in this release.
- 11,082 hold buffers in the top (R2: 4,388; `runs/cell_classes_1.2.txt`),
  4,094 of them ahead of scan flop D pins.
- `make handoff handoff-check` was not run on the release 1.2 layouts (the
  session's time); the hand-off of release 1.1 was read back in full
  (`runs/handoff_check_1.1.txt`).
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
| `make measure-xtalk` | Both levels and the flat top timed by the layout tool with and without its crosstalk terms, functional and scan shift, on its extraction or sign-off's SPEF (`runs/r_xtalk.rst`); fails on any miss; `measure-xtalk-release` runs both sources, `measure-xtalk-fails` shows it refusing faulty inputs |
| `make drop-layers` | Routed length by layer and rule of the top's control, reset and scan drops to the tiles (`drop-layers-fails`) |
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
