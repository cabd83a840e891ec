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

![Routed top](runs/irc_top_routed.png)

The block is **not signed off**.  `irc_tile` gives SIGNOFF PASS; the top
does not yet.  What is open is listed in `signoff/pending` and below.

## Targets and results

Each row names the run or bench behind its figure.  Run names are those of
`runs/README.rst`.  The RTL has not changed since commit c539b48.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with 5% OCV | 888.9 ps, setup and hold met | tile: setup +26.0 ps (SS), hold +9.7 ps (FF); top E1: setup -15.3 ps (SS, 43 endpoints), hold +1.5 ps; top E2: -171.7 ps (sign-off SS, 111 endpoints), hold -3.2 ps (FF) | `runs/signoff_irc_tile.txt` (T5), `runs/signoff_irc_top.txt` (E1) |
| Sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, 27 checks passed; top: no whole run yet | T5 at a8dcc3c; E1 |
| Decomposition, 4 sweeps, back to back | at most 7,500 cycles | 7,250 | top bench `+test=evd`, 0a7cf2e |
| Vector block, back to back | at most 2,700 cycles | 2,598 | top bench `+test=blocks`, 0a7cf2e |
| Angle broadcast | at most 4 cycles | 4 | tile bench `+test=chain`; netlist count (`runs/measure_structure.rst`) |
| Lone block / covariance latency | 4,529 / 7,914 cycles (`doc/interface.rst`) | 4,202 / 7,715 | top bench `+test=quarter` |
| Cells (estimate) | 26,000 per tile, 16,000 top, 432,000 in all | 32,882 per tile, 25,602 top, 551,714 in all, at N_ENG = 3 | synthesis, `doc/plan.rst` |
| Clock insertion delay, flat | at most 595 ps | about 603 ps (E1, extracted); 594.8 ps on the first routed top | `runs/r_e1_top_ties.rst`, `runs/measure_flat_timing.rst` |
| Clock skew over tiles and top, flat | at most 100 ps | about 144 ps (E1); 137.3 ps on the first routed top | as above |
| Tile tree insertion | about 150 ps | 165 to 189 ps at SS, skew 20 to 24 ps | T5 |
| SLVT share of cells | at most 28% | 3.3% over all levels (tile 3.3%, top 4.2%) | `runs/measure_structure.rst` |
| Static IR drop per rail | 1% tile, 2% top | tile 0.40% VDD, 0.76% VSS; top not measured | T5 sign-off; top open |
| Tile starting utilization | 58% | 64.3% after repair on a 93.69 um square (the plan's 72 um assumed 26,000 cells) | T5 |
| Idle power / full load | at most 15% | not measured: idle 39.2 mW (an upper bound), full-load run not finished | `runs/measure_power.rst` |
| Quarter load / full load | at most 40% | not measured | as above |
| Coverage, lines and branches | at least 90% | tile 100% / 97%; top 99.7% / 98.5% | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control | tile passes; top 21 of 30 (open), control passes | sign-off mutants |
| Scan chains | every chain shifts | tile 4,796 flops pass; top 16 chains pass with the tiles as checked pass-throughs | `tests/scan_flush` |

## Closed and open

Closed: the specification and interface (`doc/`), the bit-exact model and its
convergence check, the full RTL at N_ENG = 3, both benches bit-exact with the
model (throughput within the limits), tile coverage and mutants, top
coverage, gate-level simulation of the tile and of the synthesized top, the
tile from synthesis to GDS with SIGNOFF PASS, the scan flush, four-state and
random-start checks, and the SLVT share.

Open, each with its figure in `signoff/pending` or above:

- The top is not signed off.  Run E1 was built on an
  earlier abstract of the tile, misses setup by 15.3 ps at SS, leaves 4,334
  router markers, and its flat clock skew (about 144 ps) and insertion
  (about 603 ps) are over their limits.  Run E2 rebuilt the top on the
  signed-off tile's views: -22.5 ps after placement, -110.9 ps routed (-171.7 ps in sign-off) with
  1,795 router markers, limited by the strip's late clock on the far-tile
  control paths (`runs/r_e2_top_final_views.rst`).
- The top's mutant check catches 21 of 30.  The nine survivors change no
  output in any cycle of any run, which the mutant tool cannot prove at this
  size; the row starts with 'tool:'.  No own check stands in yet: the
  cycle-by-cycle comparison of every output against the unmutated top on
  all ten runs was a scratch run and is not in the repository.
- The power ratios are not measured.  A flat gate-level simulation of all
  16 tiles did not fit in memory, and the stand-in (two tiles traced flat,
  their activity given to the others) did not finish its full-load run.
- The top's IR drop, DRC and LVS have not been run.
- Flow stages in `flow/flow.mk` are redone by file dates; synthesis and the
  benches use content stamps.
- The tile is 27% and the top 60% over the planned cell counts; the outline
  is about 473 x 419 um rather than the planned 385 x 330 um.

The RTL was frozen for this pass at commit c539b48.

## Using the repository

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, Python 3 with NumPy, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: benches, coverage and mutants at both levels, synthesis, the tile through placement with its checks, equivalence, early sign-off, the scan input proof, four-state and random-start runs |
| `make model` | Model unit tests and the convergence check against double precision |
| `make signoff` | Every level from a clean checkout to GDS, whole sign-off of the tile and the top, then the project's own checks (`own-checks`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC views into `build/handoff` |

Make `build/` a link to a folder outside the checkout before the first
run; stages are redone when the content of their inputs changes.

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
