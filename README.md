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

![Routed top, release 1.3 (run R6)](runs/irc_top_routed.png)

The release layouts are those of **release 1.3** (`doc/release.rst`),
built by run **R6**: a clean `make signoff SIGNOFF_RUN_ARGS=--record` in
a clean clone of commit **cebdbdc**, with `build/` a link to a fresh empty
folder, followed in the same clone by `signoff run --release` at each
level, `make handoff handoff-check` and `make cell-classes`.  Release 1.3
mends the input port at reset entry (`s_axis_tready` is low when sampled
at the fourth edge with `rst_n` low; `doc/design_review.rst`, finding Y1):
the top was synthesized and laid out again (its layout equals the hand
run X41), and the tile, which the change does not reach, was rebuilt equal
to release 1.2's tile X6.  `irc_tile` gives **SIGNOFF PASS**; the top
passes every check of its whole sign-off but `mutants`, which stays
**open** on a `tool:` row.  What is open is listed below and in
`signoff/pending`.  Commits after cebdbdc change documents, run records
and the throughput measurement (`scripts/measure/throughput.py`) only.  The flow options of the trials after release 1.2 (runs X22 to X39:
`PNR_FLOP_NET_UM_X3`, `TILE_ECO_MARKERS`, `PNR_CLOCK_DROP_*`,
`PNR_SRAM_HOLD_*`, `PNR_LOCKUP_HOLD_PS`, `flow/top/eco_spef.tcl` and the
rest named in `runs/r_x_aim.rst`) stay in the flow, off by default and
outside the build and CI; they were added and run at commits after
cf5c03c, up to 657cb2e.
Releases 1.0 (875dda6), 1.1 (7311b5f) and 1.2 (cf5c03c, run R5) are
described in `doc/release.rst` too.

## Targets and results

Each row names the run behind its figure; run names are those of
`runs/README.rst`.  R6's figures are from the sign-off of commit cebdbdc
(`runs/signoff_irc_tile_1.3.txt`, `runs/signoff_irc_top_1.3.txt`) and
from the own checks (`make own-checks`, the last step of `make signoff`)
in the same clone on the same layouts.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with 5% OCV | 888.9 ps, setup and hold met | tile: setup +58.1 ps (SS), hold +10.9 ps (FF); top: setup met at every corner (worst 0 ps on a lockup latch that borrows), hold +3.3 ps (FF) | sign-off `slack`, R6 |
| Sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS (26 checks); top: SIGNOFF OPEN, 28 checks pass, `mutants` open on its `tool:` row; `--release`: tile SIGNOFF PASS (27 checks), top SIGNOFF FAIL on the open mutants alone (29 checks pass) | R6; `runs/signoff_*_release_1.3.txt` |
| Timing with the layout tool's crosstalk terms (its aim, `-coupling 2`), SS setup and FF hold, functional and scan shift | met | tile: setup +8.2 / +10.8 ps, hold +10.1 / +7.6 ps (extraction / sign-off's SPEF), both modes; top: setup 0.0 ps (the borrowing latch) / -19.7 ps, hold +2.3 / -4.1 ps, both modes (R5: 0.0 / -31.0 and +3.8 / +2.5 ps); flat top: setup -79.3 / -186.8 ps and hold -15.4 / -35.0 ps (extraction / SPEF), almost all inside the tiles; the top on the SPEF and the flat top are listed misses | `make measure-xtalk` in the own checks, `runs/r_xtalk.rst` (Release 1.3 layouts, run R6) |
| Decomposition, 4 sweeps, back to back | at most 7,500 cycles | 7,249 cycles of the array each, mean 7,247.5 without a run's last two completions, single intervals 7,184 to 7,314 | `python3 scripts/measure/throughput.py OUT`, case `evd_long` (`runs/measure_throughput.rst`) |
| Vector block, back to back | at most 2,700 cycles | 2,492 mean, single intervals up to 2,675 | `python3 scripts/measure/throughput.py OUT`, case `blocks_long` (`runs/measure_throughput.rst`) |
| Angle broadcast | at most 4 cycles | 4 | tile bench `+test=chain`; netlist count (`make measure-broadcast`), R6 |
| Lone block / covariance latency | 4,529 / 7,914 cycles (`doc/interface.rst`) | 4,202 / 7,715 | top bench `+test=quarter`, R6 |
| Cells (estimate) | 26,000 per tile, 16,000 top, 432,000 in all | 32,882 per tile, 25,571 top, 551,683 in all (synthesis, N_ENG = 3); after layout 43,308 per tile and 42,085 top in sign-off's netlists, taps in and fill out, spares included (R5: 43,308 and 49,038) | synthesis; R6 |
| Spare cells | about 1 to 2% of each level's cell area | tile 686 cells in 49 groups, 68.6 um2, 1.15% of the other cells' area, farthest logic cell 9.4 um from a group; top 860 in 62 groups, 84.4 um2, 1.42%, farthest logic cell 26.3 um (the tie column's cells up to 411.1 um); `make spare-cells` **fails** on the top: the spare flip-flop `spare_036_dff0` has a clock leaf of its own (listed below) | `make spare-cells`, R6 |
| Clock insertion delay, flat | at most 595 ps | 512.9 ps SS, 424.3 ps TT, 377.3 ps FF, both modes | `make measure-timing` on R6 with sign-off's netlists and parasitics |
| Clock skew over tiles and top, flat | at most 100 ps | 63.7 ps SS, 71.9 ps TT, 78.5 ps FF, both modes | as above |
| SLVT share of cells | at most 28% | tile 14.8% (6,400 of 43,308), top 12.4% (5,232 of 42,085), block 14.6% (107,632 of 735,013) in sign-off's final netlists | `make measure-slvt`, R6 |
| Static IR drop per rail | 1% tile, 2% top | tile 0.47% VDD, 0.47% VSS; top 1.11% VDD, 0.64% VSS | sign-off `ir`, R6 |
| Idle power / full load | at most 15% | 2.5% (6.30 mW against 254.4 and 255.5 mW, both full-load windows; standard cells at TT, spares included, each tile from its own trace) | `make measure-power`, R6 |
| Quarter load / full load | at most 40% | 34.0% to 34.2% over every pair of 2 quarter and 2 full-load windows (86.8 and 86.9 mW) | as above |
| Coverage, lines and branches | at least 90% | tile 100% / 98.0%; top 99.7% / 99.1% | sign-off `coverage`, R6 |
| Mutants | 26 of 30, and 14 of 20 in control | tile 30 of 30; top 21 of 30 (open, `tool:`), control 15 of 20; the nine survivors equal the top at every output in every cycle of the twelve bench runs (`make mutants`), survivor 6 proved | sign-off `mutants`, R6; `tests/mutants/README.rst`, `runs/r_mutants_directed.rst` |
| Scan chains | every chain shifts | tile one chain of 4,796 flops; top 16 chains of 5,300 or 5,301 (tile, lockup latch, 504 or 505 top flops) pass; a broken chain is refused; the spare flip-flops are in no chain | `make scan-flush scan-flush-fails`, R6 |
| Utilization | tile starting 58% | tile 69.2% (69.6% with taps) of a 93.69 x 93.15 um core (limit 70%); the strip 32.9% of its rows | `make measure-utilization`, R6 |
| Die area goal | at most 199,000 um2 | 197,840 um2 (473.04 x 418.23 um) | sign-off `goals`, R6 |

## Closed and open

Closed in this release: `s_axis_tready` at the fourth edge of a reset
(finding Y1; the top bench checks it at every reset and `+test=reset_phases`
presents a header at that edge after idle input and in resets two to six
edges after a release); the scan-out drops' router marker of the first run
on the new netlist (finding Y2, run X40).  Met on R6's layouts, as in
release 1.2: setup and hold at every corner in sign-off, every slew,
capacitance and fanout limit, DRC, LVS and IR at both levels.  The own
checks (`make own-checks` in the clone) pass but two, `spare-cells` and
`measure-xtalk-release` (listed below), so `make signoff` ends with exit 2:
the flat clock insertion, skew and clock pin slew (39.3 ps at TT against
60 ps), flat setup and hold (worst hold +2.8 ps at FF), the power ratios,
SLVT share, utilization, broadcast, scan flush, four-state and
random-start runs, the mutant comparison and proofs and the drops' layers
pass.  The hand-off
of the release layouts is built and read back in full (`make handoff
handoff-check` in the clone, `runs/handoff_check_1.3.txt`), and `make
cell-classes` passes at every stage (`runs/cell_classes_1.3.txt`).

Open:

- The top's mutants: 21 of 30 caught (26 needed), the same nine survivors
  as in release 1.2.  The tool's proof of the survivors gives no answer
  (tried again in R6, and on its own at commit 11f5c06:
  `runs/r_mutants_directed.rst`); the directed runs `reset_phases` and `sweeps` kill
  none, and `runs/r_mutants_directed.rst` says why the ports cannot reach
  these differences.  The own comparison (`make mutants`) stands in; it is
  a comparison over the bench, not a proof.
- `make spare-cells` fails on the top: the tree builder gave the spare
  flip-flop `spare_036_dff0`, at (11.6, 363.4) um in the strip, a leaf
  buffer of its own (`clkbuf_leaf_46_clock_strip_free_out`, BUFx8) in the
  clock tree stage, so no other register shares its clock leaf, which the
  check asks of every spare flip-flop.  The other 53 top and 49 tile spare
  flip-flops pass.  A late fix that uses that flip-flop has a clock of its
  own; no flow change for it is in this release.
- Crosstalk (`runs/r_xtalk.rst`, Release 1.3 layouts, run R6; `make
  measure-xtalk` fails on these, and the release's own checks are open on
  it):
  - the top on sign-off's SPEF misses setup at SS by 19.7 ps on 13
    endpoints, all from the port `m_axis_tready` into the output stage's
    data registers (`u_back.u_tx.m_axis_tdata`), which lose about 53 ps to
    the crosstalk terms, and hold at FF by 4.1 ps on 3 endpoints: `rst_n`
    into `u_rst.west_q` (-4.1 ps), `m_axis_tready` into
    `u_back.u_tx.m_axis_tvalid` (-2.6 ps) and a west-column tile output
    into `sh_exit[32]` (-0.4 ps).  On the layout tool's extraction the top
    meets (setup 0.0 ps on the latch, hold +2.3 ps).  R5 missed setup
    there by 31.0 ps at the record SRAM's data bus and met hold; the class
    stayed a listed miss after R5's trials (runs X22 to X27 and X29 to
    X33), and release 1.3 makes no new attempt on it;
  - the flat session, with the tiles' own nets and the top's share of 1.04
    on them, misses setup at SS by 79.3 ps on the extraction and 186.8 ps
    on sign-off's SPEF (24,622 of its 24,752 failing endpoints inside the
    tiles), and hold at FF by 15.4 and 35.0 ps, where the tile alone meets
    both (R5: -78.3 / -207.1 and -15.4 / -34.4 ps).  The cause is the far
    tile rows' clock edges at the end of one-stage M7 drops (finding X21);
    after three attempts (runs X23, X28, X34, X35) the class stays a listed
    miss: it needs the tile's paths recut or a clock buffer along the far
    drops, which the floorplan's hard blockage over the array does not
    admit.
  The model's figures are the layout tool's estimate; glitch noise and
  deltas per aggressor are not analysed (`doc/integration.rst`, Crosstalk).
- Thin margins: the top's hold at FF is +3.3 ps in sign-off (R5: +13.2)
  and +2.8 ps flat; the top's worst slew at SS is 315.9 ps against 320 ps,
  at a hold buffer's output (`hold38325/Y`; sign-off's
  `timing/func/SS/max_slew.rpt`); the tile's utilization is 69.2% against
  70%.
- 9,892 hold buffers in the top (R5: 16,947; `runs/cell_classes_1.3.txt`),
  5,782 of them on scan shift paths between registers a median 1.5 um
  apart, 5,381 on the same clock leaf: the flow's hold margin of 12 ps is
  kept under the aim, whose hold slacks already hold what switching
  neighbours take (the layout tool's note RSZ-9967).
- A single interval between `sts_evd_done` pulses reaches 7,570 cycles,
  above the 7,500 of the back-to-back limit, when a covariance's last
  beat is taken after the decomposition two ahead of it has left the
  array and in time to be loaded before the one ahead leaves
  (`throughput.py` case `evd_late`, `runs/measure_throughput.rst`): the
  pass that unloads the earlier diagonal loads nothing, so that
  completion comes 256 cycles early.  The array spends 7,249 cycles on
  every decomposition and the mean is unchanged; back to back, every
  interval lies within 7,184 to 7,314 cycles (`doc/interface.rst`,
  Throughput).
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
