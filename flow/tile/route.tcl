# Tile global and detailed routing on M1 to M6, with repair on routed wires
source [file join [file dirname [info script]] .. common.tcl]

flow_load_corners cts
flow_clock_tree_sdc
set_wire_rc -clock -layer M5
set_extraction_rules_file $flow_platform/rcx_patterns.rules

# Layers
# Signals route on M2 to M6 and clocks on M4 to M6; M1 carries only the
# cells' own pins and the way into them.
set_routing_layers -signal M2-M6 -clock M4-M6
# The stock adjustment of 0.25 left 13,000 tracks of overflow on M2, M4 and M6,
# which the detailed router cleared; with none the global route has no overflow.
set_global_routing_layer_adjustment M2-M6 [flow_env PNR_LAYER_ADJUST 0]

# Global route
global_route -congestion_report_file [flow_out reports/congestion.rpt] -verbose
estimate_parasitics -global_routing
flow_repair global_route/design repair_design
flow_repair global_route/setup repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 5]
flow_repair global_route/hold repair_timing -hold -hold_margin [flow_env PNR_HOLD_MARGIN 10]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
flow_report_timing global_route global_routing
repair_antennas -ratio_margin 10
check_antennas -report_file [flow_out reports/antenna_global.rpt]

# Detailed route
detailed_route -output_drc [flow_out reports/route_drc.rpt] -bottom_routing_layer M1 -top_routing_layer M6
# Routed repair aims 10 ps past setup under the aim: with 3 ps, run X5 came
# out at +1.8 ps with crosstalk terms on the flow's extraction, and sign-off's
# SPEF read the release 1.1 tile 9 ps worse with them.
flow_repair route/routed repair_routed_timing \
  -setup_margin [flow_env PNR_ROUTED_SETUP_MARGIN 10] \
  -hold_margin [flow_env PNR_HOLD_MARGIN 10] \
  -extract_args [list -ext_model_file $flow_platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M1 -top_routing_layer M6]
flow_save route
extract_parasitics -for_timing
flow_report_timing route extracted
