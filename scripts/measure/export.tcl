# Netlist and parasitics of a layout database
#
# MEASURE_DB      database to read
# MEASURE_LEVEL   irc_tile or irc_top
# MEASURE_OUT     folder for LEVEL.v, LEVEL.spef and LEVEL.source
# MEASURE_LIBS    Liberty files for the timer (the slow corner is enough here)
#
# A routed database is extracted with the platform's rules.  An unrouted one
# gets the placement estimate, which LEVEL.source states.
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(MEASURE_LEVEL)
set out $::env(MEASURE_OUT)
set db_file $::env(MEASURE_DB)
file mkdir $out

set_thread_count [expr {[info exists ::env(MEASURE_THREADS)] ? $::env(MEASURE_THREADS) : 4}]
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_db $db_file
source $platform/setRC.tcl
# M8 and M9 have no resistance in the platform; values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01

# Routed or not
set block [ord::get_db_block]
set wired 0
set signal 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  incr signal
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
set routed [expr {$signal > 0 && $wired >= 0.9 * $signal}]

# Netlist without physical cells
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER* DECAP*} $out/$level.v

# Parasitics
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef
  set kind "extracted from routed wires ($wired of $signal signal nets routed)"
} else {
  estimate_parasitics -placement -spef_file $out/$level.spef
  set kind "estimated from placement ($wired of $signal signal nets routed), not extracted"
}

set cells [llength [$block getInsts]]
set source [open $out/$level.source w]
puts $source "level $level"
puts $source "database [file normalize $db_file]"
puts $source "database_mtime [clock format [file mtime $db_file] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
puts $source "instances $cells"
puts $source "parasitics $kind"
close $source
puts "export: $level from $db_file, parasitics $kind"
