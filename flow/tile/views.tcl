# Tile abstract and timing views for the top
source [file join [file dirname [info script]] .. common.tcl]

set view [flow_env PNR_VIEW abstract]
set views_dir [flow_out views]
file mkdir $views_dir
set_thread_count [flow_env PNR_THREADS 8]
flow_read_lefs

# Abstract
# Pins stay on M4 and M5; every layer from M1 to M6 is blocked over the tile
# but for the pins.
if {$view eq "abstract"} {
  flow_read_libs SS
  read_db [flow_out final.odb]
  write_abstract_lef -bloat_occupied_layers $views_dir/irc_tile.lef
  write_verilog $views_dir/irc_tile.v
  exit
}

# Timing view of one corner, alone in its session
# The SDC's driving cells name the slow library, and its derates are applied
# again at the top, so both are left out of the copy that the model reads.
# With the tree built, the copy times the ports from the registers' mean
# clock arrival, as sign-off does.
set names {SS slow TT typical FF fast}
flow_read_libs $view
read_db [flow_out final.odb]
set sdc_in [open [flow_env PNR_SDC ""] r]
set sdc_copy $views_dir/irc_tile_model_$view.sdc
set sdc_out [open $sdc_copy w]
foreach line [split [read $sdc_in] \n] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)} $line]} {
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
flow_rc
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
report_clock_latency
write_timing_model -library_name irc_tile_[dict get $names $view] -cell_name irc_tile \
  $views_dir/irc_tile_[dict get $names $view].lib
