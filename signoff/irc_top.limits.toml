# irc_top: limits of the specification for the block's top level.
kind = "block"
kit = "asap7"
# Ceiling on synthesized cells of the top's own logic: twice the planned 16,000.
cells = 32000

[limits]
# Static IR drop per rail: 3% for the block, shared 1% tile and 2% top.
ir_drop_pct = 2.0

[routing]
# The top routes signals to M7; M8 and M9 carry power.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for the IR-drop analysis: 4 mW per 256x32, 9 mW per 64x256.
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram7_64x256 = 9.0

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

# Input stream and its ready: 355 ps outside the block.
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# LLR stream and its ready: 480 ps outside the block.
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# Scan ports: half the shift period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained throughput with three engines per block processor:
# a four-sweep decomposition at most 7,500 cycles, a 16-vector block at most 2,700.
[[goal]]
figure = "bench_max_evd_cycles"
max = 7500

[[goal]]
figure = "bench_max_block_cycles"
max = 2700

# Outline at RTL freeze: tiles square at 58% starting utilization (93.69 um side,
# 8.45 um channels), the west strip and the north clock row; 473.04 x 418.23 um
# is 197,840 um2, and one more row of tile growth stays under the bar.
[[goal]]
figure = "die_area_um2"
max = 199000
