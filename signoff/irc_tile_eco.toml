# irc_tile after a metal-only ECO on its frozen release layout (doc/plan.rst,
# "Late fixes (ECO)").  The limits and every table but the paths are those of
# signoff/irc_tile.toml, and make eco-config-check holds them equal.  Sources
# and constraints come from the patched copy of the frozen tree (make eco-copy),
# the netlist from its synthesis, the layout from the ECO script; [frozen]
# compares that layout with the frozen one.  There is no ECO layout in this
# release: the file is validated only.
include = "signoff/irc_tile.limits.toml"
design = "build/eco/designs/irc_tile.json"

[vars]
src = "build/eco/src"
synth = "build/eco/synth/irc_tile"
layout = "build/eco/pnr/irc_tile"
# the frozen release layout, as the frozen tree's make builds it
frozen = "build/pnr/irc_tile"

[files]
synth = "$synth/irc_tile.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["$src/constraints/irc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$src/constraints/irc_tile_shift.sdc"]

# Port budgets of the tile, derived in constraints/irc_tile_func.sdc: each side keeps
# 45% of the period inside its tile, so 462 ps lie outside each port.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.462]
output_ns = [0.0, 0.462]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift mode every port gets half the shift period, as the block's scan ports do.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan cells are swapped in after the floorplan and the chain is stitched after placement; the RTL ties scan_out low"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# A metal-only change: the same cells in the same places (fill too), the same
# pin shapes, the same die and core.  Wires and vias on every layer may change.
[frozen]
start = "$frozen/final.def"
keep = ["base_layers", "pins", "outline"]
