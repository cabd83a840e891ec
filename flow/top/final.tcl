# Top fill, checks, final database, DEF, netlist and GDS merged with the tile and cell layouts
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_load_corners [flow_env PNR_FINAL_FROM route]
top_clock_tree_sdc
set_extraction_rules_file $flow_platform/rcx_patterns.rules

# Nets left open
# An undone repair round or an incremental session can leave a net without
# its detailed wires; the router wires them again before fill, within
# PNR_FINAL_ROUTE_TIME seconds.
if {[check_wiring] > 0} {
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit [flow_env PNR_FINAL_ROUTE_TIME 240]
}

# Fill
# Plain fillers of both flavours, each beside its own implant; decap cells
# placed after routing can break the spacing to the wires over them.  The
# placement blockages go first, those of the tie row and column among them,
# so that every row fills; the other blockages lie where there are no rows.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Checks
set reports [flow_out reports]
file mkdir $reports
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $reports/antenna_final.rpt]
drt::check_drc -output_file $reports/final_drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/grid_$net.rpt -fed_at_ports
}
puts "final checks: wiring faults $wiring_faults, antenna violations $antenna_faults"

# Database, DEF and netlist before extraction, which drops the router's patches
flow_save final
write_verilog [flow_out final.v]

# GDS
# The tile's layout comes from its own run.  The platform ships no layout of
# the fakeram macros, which stay abstract (LEF) cells in the GDS.
# PNR_GDS_ALLOW_EMPTY widens that list for trial runs before the tile's
# layout exists.
set cells [lmap vt $flow_vts {file join $flow_platform gds asap7sc7p5t_28_${vt}_220121a.gds}]
set tile_gds [flow_env PNR_TILE_GDS build/pnr/irc_tile/final.gds]
if {[file exists $tile_gds]} {
  lappend cells $tile_gds
}
write_gds -tech $flow_platform/KLayout/asap7.lyt \
  -cells $cells \
  -allow_empty [flow_env PNR_GDS_ALLOW_EMPTY {fakeram7_.*}] \
  [flow_out final.gds]

extract_parasitics -for_timing
top_report_timing final
report_clock_latency
report_clock_skew
