# Top ECO on the routed database: last setup, hold and limit repairs, routed again
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_load_corners route
top_clock_tree_sdc
set_extraction_rules_file $flow_platform/rcx_patterns.rules
top_keep_tile_nets [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
top_report_timing eco_before

# Rounds of repair on extracted wires, each routed again and kept only if it gains
repair_routed_timing \
  -rounds [flow_env PNR_ECO_ROUNDS 4] \
  -all_gains \
  -setup_margin [flow_env PNR_ROUTED_SETUP_MARGIN 3] \
  -hold_margin [flow_env PNR_HOLD_MARGIN 6] \
  -extract_args [list -ext_model_file $flow_platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M1 -top_routing_layer M7]
flow_save eco
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
top_report_timing eco
