# irc_tile: limits of the specification for the hardened tile (16 instances in irc_top).
kind = "block"
kit = "asap7"
# Ceiling on synthesized cells: twice the planned 26,000 cells per tile.
cells = 52000

[limits]
# Static IR drop per rail: 3% for the block, shared 1% tile and 2% top.
ir_drop_pct = 1.0

[routing]
# Tiles route on M1 to M6.
top_layer = "M6"

# Functional clock: 1.125 GHz, setup uncertainty 27 ps, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# Scan shift: 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
