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

![Routed top, release 1.2 (run X21)](runs/irc_top_routed.png)

The release layouts are those of **release 1.2** (`doc/release.rst`):
the top **X21** on the tile **X6** (`runs/r_x_aim.rst`), built by a clean
`make signoff SIGNOFF_RUN_ARGS=--record` in a clean clone of commit
cf5c03c (run R5), with `build/` a link to a fresh empty folder, followed
in the same clone by `signoff run --release` at each level and by `make
handoff handoff-check`.  The layout flow times every step under the layout
tool's aim at sign-off with its crosstalk terms on (`doc/plan.rst`, Timing
with crosstalk).  `irc_tile` gives **SIGNOFF PASS** and meets setup and
hold with the layout tool's crosstalk terms on both parasitic sources; the
top passes every check of its whole sign-off but `mutants`, which stays
**open** on a `tool:` row, and meets with crosstalk terms on the layout
tool's extraction, but still misses setup with them on sign-off's
parasitics, and the flat top misses inside the tiles (below).  What is
open is listed below and in `signoff/pending`.  The flow options tried
after R5 (runs X22 to X35) are off by default, and the flow rebuilds R5's
layouts.  Releases 1.0 (875dda6) and
1.1 (7311b5f), and release 1.2's first run R3 (895b8b5), are described in
`doc/release.rst` too.

## Targets and results

Each row names the run behind its figure; run names are those of
`runs/README.rst`.  X21 and X6 are from the clean run R5 at commit cf5c03c
(`runs/signoff_irc_tile_1.2.txt`, `runs/signoff_irc_top_1.2.txt`), and the
own checks (`make own-checks`, the last step of `make signoff`) ran in the
same clone on the same layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with 5% OCV | 888.9 ps, setup and hold met | tile: setup +58.1 ps (SS), hold +10.9 ps (FF); top: setup met at every corner (worst 0 ps on a lockup latch that borrows), hold +13.2 ps (FF) | sign-off `slack`, X6 and X21 |
| Sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS (25 checks); top: SIGNOFF OPEN, 27 checks pass, `mutants` open on its `tool:` row; `--release`: tile SIGNOFF PASS (26 checks); top SIGNOFF FAIL on the open mutants alone (28 checks pass) | X6, X21; `runs/signoff_*_release_1.2.txt` |
| Timing with the layout tool's crosstalk terms (its aim, `-coupling 2`), SS setup and FF hold, functional and scan shift | met | tile: setup +8.2 / +10.8 ps, hold +10.1 / +7.6 ps (extraction / sign-off's SPEF), both modes; top: setup 0.0 ps (the borrowing latch) / -31.0 ps, hold +3.8 / +2.5 ps, both modes (R3: -4.4 / -121.2 and +3.8 / -24.8 ps); flat top: setup -78.3 / -207.1 ps and hold -15.4 / -34.4 ps (extraction / SPEF), almost all inside the tiles; the top's setup on the SPEF and the flat top are listed misses after three attempts each (best trials: top -19.9 ps, X33; flat -67.8 / -178.0 ps, X33 on X28) | `make measure-xtalk` in the own checks, `runs/r_xtalk.rst` (Release 1.2 layouts, run R5) |
| Decomposition, 4 sweeps, back to back | at most 7,500 cycles | 7,232 mean, single intervals up to 7,275 | `python3 scripts/measure/throughput.py OUT`, case `evd_long` |
| Vector block, back to back | at most 2,700 cycles | 2,492 mean, single intervals up to 2,675 | `python3 scripts/measure/throughput.py OUT`, case `blocks_long` |
| Angle broadcast | at most 4 cycles | 4 | tile bench `+test=chain`; netlist count (`make measure-broadcast`) |
| Lone block / covariance latency | 4,529 / 7,914 cycles (`doc/interface.rst`) | 4,202 / 7,715 | top bench `+test=quarter` |
| Cells (estimate) | 26,000 per tile, 16,000 top, 432,000 in all | 32,882 per tile, 25,582 top, 551,694 in all (synthesis, N_ENG = 3); after layout 43,308 per tile and 49,038 top in sign-off's netlists, taps in and fill out, spares included (R3: 43,308 and 43,759) | synthesis; X6, X21 |
| Spare cells | about 1 to 2% of each level's cell area | tile 686 cells in 49 groups, 68.6 um2, 1.15% of the other cells' area, farthest logic cell 9.4 um from a group; top 860 in 62 groups, 84.4 um2, 1.33%, farthest logic cell 26.2 um (the tie column's cells up to 411.1 um) | `make spare-cells` on X6 and X21 |
| Clock insertion delay, flat | at most 595 ps | 528.0 ps SS, 441.4 ps TT, 395.3 ps FF, both modes | `make measure-timing` on X21 with sign-off's netlists and parasitics |
| Clock skew over tiles and top, flat | at most 100 ps | 94.3 ps SS, 92.2 ps TT, 98.2 ps FF, both modes | as above |
| SLVT share of cells | at most 28% | tile 14.8% (6,400 of 43,308), top 9.2% (4,523 of 49,038), block 14.4% (106,923 of 741,966) in sign-off's final netlists | `make measure-slvt`, X6 and X21 |
| Static IR drop per rail | 1% tile, 2% top | tile 0.47% VDD, 0.47% VSS; top 0.73% VDD, 0.64% VSS | sign-off `ir`, X6 and X21 |
| Idle power / full load | at most 15% | 2.4% (6.18 mW against 254.2 and 255.4 mW, both full-load windows; standard cells at TT, spares included, each tile from its own trace) | `make measure-power` on X21 |
| Quarter load / full load | at most 40% | 33.9% to 34.1% over every pair of 2 quarter and 2 full-load windows (86.7 and 86.8 mW) | as above |
| Coverage, lines and branches | at least 90% | tile 100% / 98.0%; top 99.7% / 99.1% | sign-off `coverage`, X6 and X21 |
| Mutants | 26 of 30, and 14 of 20 in control | tile 30 of 30; top 21 of 30 (open, `tool:`), control 15 of 20; the nine survivors equal the top at every output in every cycle of the twelve bench runs (`make mutants`), survivor 6 proved | sign-off `mutants`, `tests/mutants/README.rst`, `runs/r_mutants_directed.rst` |
| Scan chains | every chain shifts | tile one chain of 4,796 flops; top 16 chains of 5,300 or 5,301 (tile, lockup latch, 504 or 505 top flops) pass; a broken chain is refused; the spare flip-flops are in no chain | `make scan-flush scan-flush-fails` on X6 and X21 |
| Utilization | tile starting 58% | tile 69.2% (69.6% with taps) of a 93.69 x 93.15 um core (limit 70%; T10: 64.7%); the strip 35.0% of its rows | `make measure-utilization`, X6 and X21 |
| Die area goal | at most 199,000 um2 | 197,840 um2 (473.04 x 418.23 um) | sign-off `goals`, X21 |

## Closed and open

Closed in this release: the tile meets setup and hold with the layout
tool's crosstalk terms at SS and FF, in both modes, on its own extraction
and on sign-off's SPEF (T10 missed by 225.5 ps); the top meets them on the
layout tool's extraction (R2 missed by 570.7 and 99.9 ps); setup and hold
at every corner in sign-off, every slew, capacitance and fanout limit,
DRC, LVS and IR at both levels; the aim without crosstalk at both levels;
the flat clock pin slew (the far record SRAM's pin had 94.6 ps against 60
ps at TT in R3; every register clock pin now has 41.3 ps or less); the top's control and reset drops as designed stages
(on sign-off's SPEF they missed by up to 121.2 ps in R3).  The own checks pass but one (`make
own-checks` in the clone: `measure-xtalk-release`, listed below): the
flat clock insertion (528.0 ps at most) and skew (98.2 ps at most) at every
corner and mode, and the flat clock pin slew (41.3 ps at TT); flat setup
and hold (worst hold +10.6 ps at FF); the power ratios (idle 2.4%, quarter
33.9 to 34.1%); SLVT share, utilization, broadcast, spare cells, scan
flush, four-state and random-start runs, the mutant comparison and proofs,
the drops' layers.  The hand-off of the release layouts is built and read
back in full (`make handoff handoff-check` in the clone,
`runs/handoff_check_1.2.txt`).

Open:

- The top's mutants: 21 of 30 caught (26 needed).  The tool's proof of
  the survivors gives no answer (tried again with signoff 1.6d in a run of
  its own after the release: the same 21 of 30); the directed runs `reset_phases` and `sweeps` kill
  none, and `runs/r_mutants_directed.rst` says why the ports cannot reach
  these differences.  The own comparison (`make mutants`) stands in; it is
  a comparison over the bench, not a proof.
- Crosstalk (`runs/r_xtalk.rst`, Release 1.2 layouts, run R5; `make
  measure-xtalk` fails on these, and the release's own checks are open on
  it):
  - at the top on sign-off's SPEF, setup at SS misses by 31.0 ps on 93
    endpoints, all in the top: the record SRAM's data inputs (two stages of
    about 88 um beside the other bits of the 256-bit bus, driven by a BUFx3
    and by a halfway repeater that the repairs shrank to BUFx2; up to 126.1
    ps on one net), the exit register `energy_exit[97]` into the
    sequencer (-22.1 ps) and `m_axis_tready` into `u_back.u_tx` (-17.5
    ps).  On the layout tool's extraction the top meets.  Six trials after
    R5, one cause each (runs X22 to X27, X31 and X32: the SRAM's clock,
    long nets, weak registers, the repairs' extraction, sizing on
    sign-off's own SPEF, a spacing rule for long late nets), read -27.9 to
    -63.7 ps there with hold worse than R5's, or did not converge: on these long,
    coupled nets the two parasitic sources differ by up to 80 ps on one
    path, the flow repairs on its own, and the layout tool's repair takes
    its work back when run on sign-off's SPEF (X27).  The class stays a
    listed miss with R5's -31.0 ps (`runs/r_xtalk.rst`, After run R5); a
    top on the trial tile X28 (runs X29, X30 and X33) reads -17.1 to
    -19.9 ps but misses hold with crosstalk there by 0.6 to 2.6 ps.  X28's
    tile gave SIGNOFF PASS, yet the top's whole sign-off of X33 found two
    V0.M1.AUX.3 markers of it in four tiles, in windows that the tile's
    own sign-off had not sampled; with them in the tile ECO's list (run
    X38) the tile and the top on it (run X39) pass every layout and timing
    check that was run, in parts.  X39 on X38 is the candidate for a next
    release run;
  - the flat session, with the tiles' own nets and the top's share of 1.04
    on them (the tile alone takes 0.94), misses setup at SS by 78.3 ps on the extraction
    and 207.1 ps on sign-off's SPEF, and hold at FF by 15.4 and 34.4 ps,
    almost all on paths inside the tiles, where the tile alone meets both.
    Scan shift passes setup flat.  Two causes: the share asks the tile for
    some 77 ps at SS, and the far tile rows' clock edges add the rest.
    Each tile's clock comes down one stage of M7 from the clock row (up to
    322 um for row 3, no cell can stand along it), which sign-off's
    extraction reads at about 4.1 kohm; the tiles' clock roots see 23 ps
    of slew in row 0 and up to 318 ps in row 3, and the same path reads
    -84 to -90 ps in row 0 and -170 to -207 ps in row 3 (finding X21).
    Three trials after R5, one cause each: the tile under the top's share
    went over its utilization limit at global route (run X23); stronger
    registers on long nets (run X28, with the top X33: -67.8 and -178.0 ps,
    the best figures) gain the tile 13 to 15 ps alone but little flat;
    wider or wider-spaced clock drops (runs X34 and X35) were routed
    round through the channels with some 94 um of narrow M6, and sign-off's
    extraction reads wide M7 at the same ohms per um, so they read worse
    (-267.1 and -207.8 ps).  The class stays a listed miss: it needs the
    tile's paths recut or a clock buffer along the far drops, which the
    floorplan's hard blockage over the array does not admit.
  The model's figures are the layout tool's estimate; glitch noise and
  deltas per aggressor are not analysed (`doc/integration.rst`, Crosstalk).
- Margins: the flat clock skew is 98.2 ps at FF against 100 ps (R3: 82.1
  ps); the tile's utilization is 69.2% against 70%; the top's worst slew
  is r3c3's clock pin at the end of its drop, 309.4 ps at SS against the
  tile view's 310.7 ps.
- 16,947 hold buffers in the top (R3: 11,082; R2: 4,388;
  `runs/cell_classes_1.2.txt`), 7,340 of them on scan shift paths between
  registers a median 1.5 um apart on the same clock leaf: the flow's hold
  margin of 12 ps is kept under the aim, whose hold slacks already hold
  what switching neighbours take (the layout tool's note RSZ-9967).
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
