# Standard-cell power at TT from a run's activity
set ::env(MEASURE_CORNER) TT
set ::env(MEASURE_SDC) [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/irc_top_func.sdc"}]
source [file join [file dirname [info script]] flat_load.tcl]

set run $::env(MEASURE_RUN)
set reports $::env(MEASURE_REPORTS)
file mkdir $reports

# Activity of the run's window
read_saif -scope $::env(MEASURE_SCOPE) $::env(MEASURE_ACTIVITY)
report_activity_annotation > $reports/annotation.txt

# Power by group; standard cells are the total less the macros (SRAMs) and pads
report_power -digits 6 > $reports/power.txt
report_power -format json > $reports/power.json

# Power of the tiles' cells
report_power -instances [get_cells u_tile_r*] -digits 6 > $reports/tiles.txt
puts "power: $run done"
