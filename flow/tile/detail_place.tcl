# Tile repair and detailed placement
source [file join [file dirname [info script]] .. common.tcl]

flow_load spares
flow_timing_setup
estimate_parasitics -placement
# Every switching port meets one buffer, as the electrical sign-off asks; the
# outputs would otherwise be driven by the inverters behind the scan flops' QN
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L

# Registers sized for their nets (flow_size_registers, flow/common.tcl)
flow_size_registers [ord::get_db_block] [flow_env PNR_FLOP_NET_UM 25]
# A second step, SDFHx2 to SDFHx3 on QN nets over PNR_FLOP_NET_UM_X3 um (0,
# the default, leaves it out): in the flat top the worst path of tile r3c3
# began at an SDFHx2 on a net of 15.6 fF, whose clock-to-QN arc took 178.6
# ps of crosstalk terms (run X28)
if {[flow_env PNR_FLOP_NET_UM_X3 0] > 0} {
  flow_size_registers [ord::get_db_block] [flow_env PNR_FLOP_NET_UM_X3 0] 2 3
}
flow_repair detail_place/design repair_design -case_ports
detailed_placement
estimate_parasitics -placement
flow_repair detail_place/setup repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 0]
detailed_placement
check_placement
flow_save detail_place
flow_report_timing detail_place
