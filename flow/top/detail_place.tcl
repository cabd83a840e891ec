# Top repair and detailed placement
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_load spares
flow_timing_setup
top_keep_tile_nets [ord::get_db_block]
top_route_tile_nets [ord::get_db_block]
estimate_parasitics -placement
# Registers sized for their nets, as in the tile (flow_size_registers), where
# PNR_TOP_FLOP_NET_UM is over 0 (0 by default).  With 25 um on X24's flow
# (run X25) 494 of the strip's 8,031 SDFHx1 registers took SDFHx2, the
# routed hold buffers fell from 5,746 (X21) to 914, and the top ended at
# 48,107 cells (X21: 56,439); but the top then missed setup with crosstalk
# terms by 7.7 ps on the layout tool's extraction (m_axis_tready) and by
# 46.4 ps on sign-off's SPEF (X21: 0.0 and -31.0), so R5's flow stands.
if {[flow_env PNR_TOP_FLOP_NET_UM 0] > 0} {
  flow_size_registers [ord::get_db_block] [flow_env PNR_TOP_FLOP_NET_UM 0]
}
flow_repair detail_place/design top_repair_design
detailed_placement
estimate_parasitics -placement
flow_repair detail_place/setup repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 0]
detailed_placement
check_placement
flow_save detail_place
flow_report_timing detail_place
