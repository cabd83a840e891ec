# Standard-cell power at TT of each window of a run
#
# MEASURE_WINDOWS   window names; REPORTS/NAME.saif is each window's activity
# MEASURE_REPORTS   run folder; each window's reports go to REPORTS/NAME/
# MEASURE_SCOPE     scope of the block in the SAIF files
# Every window's SAIF names the same pins (one dump set-up per run), so each
# read replaces the activity of the window before it on every pin.
set ::env(MEASURE_CORNER) TT
set ::env(MEASURE_SDC) [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/irc_top_func.sdc"}]
source [file join [file dirname [info script]] flat_load.tcl]

set run $::env(MEASURE_RUN)
set reports $::env(MEASURE_REPORTS)
set cells [get_cells -hierarchical -filter "is_hierarchical == false" *]
puts "power: $run: [llength $cells] leaf cells"

foreach window $::env(MEASURE_WINDOWS) {
  set folder $reports/$window
  file mkdir $folder
  read_saif -scope $::env(MEASURE_SCOPE) $reports/$window.saif
  report_activity_annotation > $folder/annotation.txt

  # Power by group; standard cells are the total less the macros (SRAMs) and pads
  report_power -digits 6 > $folder/power.txt
  report_power -format json > $folder/power.json

  # Power of every leaf cell, for the tiles' share and the power by unit
  report_power -instances $cells -digits 6 > $folder/instances.txt
  puts "power: $run $window done"
}
