# Top netlist and parasitics despite wiring faults
source [file join [file dirname [info script]] common.tcl]

set db_file $::env(MEASURE_DB)
set out $::env(MEASURE_OUT)
set faults [measure_env MEASURE_FAULTS unknown]
set_thread_count [measure_env MEASURE_THREADS 4]

# Liberty as the plain export reads it
foreach lib [concat [measure_cell_libs SS] [measure_sram_libs]] {
  read_liberty $lib
}
set tile_lib [measure_env MEASURE_TILE_VIEWS build/pnr/irc_tile/views]/irc_tile_slow.lib
if {[file exists $tile_lib]} {
  read_liberty $tile_lib
}
read_db $db_file
source $measure_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01

write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $out/irc_top.v

# Extraction
# The plain extraction keeps no parasitics of a layout with shorts; the
# timing extraction, as the flow's final stage runs it, keeps the wires as
# drawn, so each short adds the other net's metal to both nets.
set_extraction_rules_file $measure_platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $out/irc_top.spef

set source [open $out/irc_top.source w]
puts $source "level irc_top"
puts $source "database [file normalize $db_file]"
puts $source "database_mtime [clock format [file mtime $db_file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
puts $source "instances [llength [[ord::get_db_block] getInsts]]"
puts $source "parasitics extracted from routed wires with the layout's $faults wiring faults kept (extract_parasitics -for_timing)"
close $source
puts "power_extract: irc_top from $db_file, $faults wiring faults kept"
