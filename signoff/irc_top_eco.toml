# irc_top after a metal-only ECO on its frozen release layout (doc/plan.rst,
# "Late fixes (ECO)").  The limits and every table but the paths are those of
# signoff/irc_top.toml, and make eco-config-check holds them equal.  Sources and
# constraints come from the patched copy of the frozen tree (make eco-copy), the
# netlist from its synthesis, the layout from the ECO script; [frozen] compares
# that layout with the frozen one.  The tile's views are those of the tile's
# ECO layout; for an ECO of the top alone run with -D tile=build/pnr/irc_tile.
# There is no ECO layout in this release: the file is validated only.
include = "signoff/irc_top.limits.toml"
design = "build/eco/designs/irc_top.json"
patience = 4

[vars]
src = "build/eco/src"
synth = "build/eco/synth/irc_top"
layout = "build/eco/pnr/irc_top"
tile = "build/eco/pnr/irc_tile"
# the frozen release layout, as the frozen tree's make builds it
frozen = "build/pnr/irc_top"

[files]
synth = "$synth/irc_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["$src/constraints/irc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$src/constraints/irc_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["$src/tb/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$src/tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "irc_tile"
lef = "$tile/views/irc_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/views/irc_tile_slow.lib", typical = "$tile/views/irc_tile_typical.lib", fast = "$tile/views/irc_tile_fast.lib" }

# Ports that the specification leaves to the implementation
# rst_n is synchronous and comes from the west, beside the input stream.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.355]

# The status pulses leave north beside the LLR stream.
[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.48]

# Only shift mode uses the chains; in functional mode their ports are timed to one
# cycle with no share of it outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# In shift mode the tester drives and samples every port at half the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan cells and lockup latches are added after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

# The flow puts a lockup latch between each tile and its chain's top segment.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each tile's last scan bit for half a cycle, so the shift from a tile into the strip's first flop keeps its hold time whatever the skew between them"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# A metal-only change: the same cells in the same places (fill and the tiles
# too), the same pin shapes, the same die and core.  Wires and vias on every
# layer may change.
[frozen]
start = "$frozen/final.def"
keep = ["base_layers", "pins", "outline"]
