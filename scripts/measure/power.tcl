# Standard-cell power of the flat block at the typical corner from a
# gate-level switching-activity file
#
# MEASURE_ACTIVITY  SAIF of the run, over its window
# MEASURE_SCOPE     instance path of the block in that file
# MEASURE_RUN       name of the run (idle, quarter, full)
# MEASURE_REPORTS   folder for this run's reports
# MEASURE_NETS      folder of the exported netlists and parasitics
set ::env(MEASURE_CORNER) TT
set ::env(MEASURE_SDC) [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/irc_top_func.sdc"}]
source [file join [file dirname [info script]] flat_load.tcl]

set run $::env(MEASURE_RUN)
set reports $::env(MEASURE_REPORTS)
file mkdir $reports

read_saif -scope $::env(MEASURE_SCOPE) $::env(MEASURE_ACTIVITY)
report_activity_annotation > $reports/annotation.txt

# Power by group; standard cells are the total less the macros (SRAMs) and pads
report_power -digits 6 > $reports/power.txt
report_power -format json > $reports/power.json
puts "power: $run done"
