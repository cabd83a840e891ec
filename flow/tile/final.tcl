# Tile fill, checks, final database and GDS
source [file join [file dirname [info script]] .. common.tcl]

flow_load_corners eco
flow_clock_tree_sdc
set_extraction_rules_file $flow_platform/rcx_patterns.rules

# Fill
# Plain fillers of both flavours, since SLVT rows take their own; decap cells
# placed after routing can break the spacing to the wires over them.  The
# placement blockages over the rails without stacks go first, so that every
# row fills: the fill keeps out of blockages, and an n-well between two empty
# spans reached no tap (LVS wells, tile run T8).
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
write_gds -tech $flow_platform/KLayout/asap7.lyt \
  -cells [lmap vt $flow_vts {file join $flow_platform gds asap7sc7p5t_28_${vt}_220121a.gds}] \
  [flow_out final.gds]

extract_parasitics -for_timing
flow_report_timing final extracted
report_clock_latency
report_clock_skew
