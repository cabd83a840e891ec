# Tile clock tree and timing repair at the slow and fast corners
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

flow_load_corners detail_place

# Tree
# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um average, since the tree routes on M4 to M6.  SLVT buffers in
# clusters of 32 give five levels and about 165 ps at SS, against seven
# levels and 220 ps with LVT in clusters of 24.
set_wire_rc -clock -layer M5
set_cts_config -apply_ndr root_only
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -max_skew [flow_env PNR_CTS_SKEW 20] \
  -sink_clustering_size [flow_env PNR_CTS_CLUSTER 32]
# The spare flip-flops are on their leaves now: kept from repair from here on
puts "spares: [spare_keep [ord::get_db_block] 1] cells kept from repair"
flow_clock_tree_sdc
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair
flow_repair cts/design repair_design
detailed_placement
estimate_parasitics -placement
flow_repair cts/setup repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 10]
# Hold margin over the SDC's 8 ps of uncertainty: 6 ps left 4.2 ps at
# sign-off's FF corner, and flat timing of the top reads hold inside a tile
# 4 to 6 ps worse than the tile alone.
flow_crosstalk_terms 0
flow_repair cts/hold repair_timing -hold -hold_margin [flow_env PNR_HOLD_MARGIN 10]
flow_crosstalk_terms 1
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew
flow_save cts
flow_report_timing cts
