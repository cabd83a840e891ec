# Tile repair and detailed placement
source [file join [file dirname [info script]] .. common.tcl]

flow_load spares
flow_timing_setup
estimate_parasitics -placement
# Every switching port meets one buffer, as the electrical sign-off asks; the
# outputs would otherwise be driven by the inverters behind the scan flops' QN
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 0]
detailed_placement
check_placement
flow_save detail_place
flow_report_timing detail_place
