# irc_tile: the hardened tile, placed 16 times in irc_top
include = "signoff/irc_tile.limits.toml"
design = "designs/irc_tile.json"

[vars]
synth = "build/synth/irc_tile"
layout = "build/pnr/irc_tile"

[files]
synth = "$synth/irc_tile.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/irc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/irc_tile_shift.sdc"]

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
