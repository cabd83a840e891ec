# Top global and detailed routing on M1 to M7, with repair on routed wires
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_load_corners cts
top_clock_tree_sdc
set_wire_rc -clock -layer M5
set_extraction_rules_file $flow_platform/rcx_patterns.rules
top_keep_tile_nets [ord::get_db_block]

# Layers
# Signals and clocks route on M2 to M7, M7 only upright over the tiles, whose
# abstract blocks M1 to M6; M1 carries only the cells' own pins, in detailed
# routing too: with M1 open to it, the router left 48 M1 corner-spacing
# markers beside cell pins in run F6.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 [flow_env PNR_LAYER_ADJUST 0]

# Repeaters on long SRAM inputs, placed legally before the global route
top_sram_repeaters [ord::get_db_block]
detailed_placement

# Spacing for long late nets
# PNR_WIDE_LATE_NETS (0, the default, leaves it off) has the setup repair on
# global routes give long late nets a rule that keeps the next tracks free
# (set_opt_config -wide_late_nets): the top's misses on sign-off's SPEF lie
# on long nets of the strip that are 70 to 80% coupling (run X31).
if {[flow_env PNR_WIDE_LATE_NETS 0] > 0} {
  set_opt_config -wide_late_nets [flow_env PNR_WIDE_LATE_NETS 0]
}

# Global route
global_route -congestion_report_file [flow_out reports/congestion.rpt] -verbose
estimate_parasitics -global_routing
flow_repair global_route/design top_repair_design
flow_repair global_route/setup repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 15]
flow_repair global_route/hold repair_timing -hold -hold_margin [flow_env PNR_HOLD_MARGIN 6]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
top_report_timing global_route
repair_antennas -ratio_margin 10
check_antennas -report_file [flow_out reports/antenna_global.rpt]

# Detailed route
# PNR_ROUTE_TIME bounds the router's wall time in seconds; the markers left
# then go to finish_route.
set route_limit {}
if {[flow_env PNR_ROUTE_TIME ""] ne ""} {
  set route_limit [list -droute_time_limit [flow_env PNR_ROUTE_TIME ""]]
}
detailed_route -output_drc [flow_out reports/route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7 {*}$route_limit
puts "route: [finish_route] markers left after finish_route"
# Routed repair aims 20 ps past setup: sign-off times the tiles by their
# views and met setup on F15 and F16 with the 3 ps of earlier runs, but the
# flat measurement, whose port budgets count from the mean arrival over the
# tiles' own registers too, read -6.9 and -7.2 ps on the stream ports' paths,
# which 10 ps mended; with the spare cells in (run G3) sign-off read -4.4 ps
# on s_axis_tvalid into the parser where the flow saw +11.6 ps, and 20 ps
# met it (run G4).
flow_repair route/routed repair_routed_timing \
  -setup_margin [flow_env PNR_ROUTED_SETUP_MARGIN 20] \
  -hold_margin [flow_env PNR_ROUTED_HOLD_MARGIN 12] \
  -extract_args [list -ext_model_file $flow_platform/rcx_patterns.rules] \
  {*}[top_routed_design_args] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
flow_save route
extract_parasitics -for_timing
top_report_timing route
