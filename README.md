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

The block is **not signed off**.  `irc_tile` gives SIGNOFF PASS (run T6);
the top's whole sign-off (run F12) fails on 3 setup endpoints (-15.8 ps at
SS), on the slew of the far tiles' scan inputs, and leaves the mutant
proof open.  What is open is listed in `signoff/pending` and below.

## Targets and results

Each row names the run or bench behind its figure; run names are those of
`runs/README.rst`.  Layout figures come from the layouts built at commit
5fd69fc (tile T6, top F12); the RTL has not changed since commit c539b48.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, SS 0.63 V 100 C with 5% OCV | 888.9 ps, setup and hold met | tile: setup +26.0 ps (SS), hold +9.7 ps (FF); top: setup -15.8 ps (SS, 3 endpoints in the sequencer), met at TT and FF; hold met at every corner | `runs/signoff_irc_tile.txt` (T6), `runs/signoff_irc_top.txt` (F12) |
| Sign-off | SIGNOFF PASS at tile and top | tile: SIGNOFF PASS, 26 checks; top: SIGNOFF FAIL (slack, electrical; mutants open) | T6, F12 |
| Decomposition, 4 sweeps, back to back | at most 7,500 cycles | 7,250 | top bench `+test=evd` |
| Vector block, back to back | at most 2,700 cycles | 2,598 | top bench `+test=blocks` |
| Angle broadcast | at most 4 cycles | 4 | tile bench `+test=chain`; netlist count (`runs/measure_structure.rst`) |
| Lone block / covariance latency | 4,529 / 7,914 cycles (`doc/interface.rst`) | 4,202 / 7,715 | top bench `+test=quarter` |
| Cells (estimate) | 26,000 per tile, 16,000 top, 432,000 in all | 32,882 per tile, 25,602 top, 551,714 in all, at N_ENG = 3 | synthesis, `doc/plan.rst` |
| Clock insertion delay, flat | at most 595 ps | 649.6 ps at SS on F12 (605.9 ps on F8); 486.4 ps TT, 400.4 ps FF | `runs/measure_flat_timing.rst` (F12) |
| Clock skew over tiles and top, flat | at most 100 ps | 109.2 ps at SS on F12 (97.0 ps on F8); 69.5 ps TT, 50.2 ps FF | as above |
| SLVT share of cells | at most 28% | tile 2.9% (1,137 of 38,983), top 8.7% (3,766 of 43,291) in sign-off's final netlists, 3.3% over the block with 16 tiles | `scripts/slvt_share.py` on T6 and F12 |
| Static IR drop per rail | 1% tile, 2% top | tile 0.40% VDD, 0.76% VSS; top 0.74% VDD, 0.64% VSS | T6; F12 sign-off |
| Tile starting utilization | 58% | 64.3% after repair on a 93.69 um square (the plan's 72 um assumed 26,000 cells); the top's strip 33.7% of its rows (F12) | T6; `make measure-utilization` |
| Idle power / full load | at most 15% | 2.2% (4.73 of 217.57 mW at TT) | `runs/measure_power.rst` (F12) |
| Quarter load / full load | at most 40% | 38.0% (82.72 mW); 33.6% to 40.1% over other full-load windows | as above |
| Coverage, lines and branches | at least 90% | tile 100% / 98.0% (T6); top 99.7% / 99.1% (F12) | sign-off coverage |
| Mutants | 26 of 30, and 14 of 20 in control | tile passes; top 21 of 30 (open, 'tool:'), control passes; the nine survivors equal the top at every output in every cycle of the ten runs (`make mutants`), survivor 6 proved | sign-off mutants, `tests/mutants/README.rst` |
| Scan chains | every chain shifts | tile 4,796 flops pass; top 16 chains of 5,300 or 5,301 (tile, lockup latch, 504 or 505 top flops) pass with the tiles as checked pass-throughs; a broken chain is refused | `make scan-flush scan-flush-fails` on T6 and F12 |

## Closed and open

Closed: the specification and interface (`doc/`), the bit-exact model and its
convergence check, the full RTL at N_ENG = 3, both benches bit-exact with the
model (throughput within the limits), tile coverage and mutants, top
coverage, the tile from synthesis to GDS with SIGNOFF PASS, the top routed
with no router marker and passing sign-off's DRC, LVS, IR, placement, grid,
macros, routing, clocks, corners, parasitics, constraint, equivalence, RTL,
structure, crossing and gate-level checks in its whole run, the power
ratios, the scan flush, four-state and random-start checks, the SLVT share,
and content-stamped flow stages.

Open, each with its figure in `signoff/pending` or above:

- Top setup: 3 endpoints miss by up to 15.8 ps at SS (the sequencer's
  replay decision, placed in the clock row at the centre of its 16 loads).
  The routed repair rounds stop with DPL-0050 and are undone, so the ECO
  does not mend them (`runs/r_f_top_controls_scan.rst`).
- Top electrical: the far tiles' scan_en inputs reach 0.44 ns of slew
  (limit 0.30 ns), across 300 um of M7 over the array, where no buffer can
  stand.
- Flat clock insertion and skew at SS (see the table): the tiles run 40 to
  60 ps after the strip, whose balance counts the tile view's 159.9 ps of
  insertion where the tile's registers see about 190 ps.
- The top's mutant proof, which the tool does not try at this size; the
  own comparison stands in.
- The tile is 27% and the top 60% over the planned cell counts; the outline
  is 473.04 x 418.23 um rather than the planned 385 x 330 um.

The RTL was frozen for this pass at commit c539b48.

## Using the repository

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, Python 3 with NumPy, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: benches, coverage and mutants at both levels, synthesis, the tile through placement with its checks, equivalence, early sign-off, the scan input proof, four-state and random-start runs, the top's mutant comparison and proofs |
| `make model` | Model unit tests and the convergence check against double precision |
| `make signoff` | Every level from a clean checkout to GDS, whole sign-off of the tile and the top, then the project's own checks (`own-checks`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC views into `build/handoff` |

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
