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
# The writer draws each obstruction over the extent of the layer's shapes,
# which reach 23 nm past the outline where the edge rails' via stacks stand;
# at the top that band shorts every wire into a north-edge pin, so the
# obstructions are clipped to the outline.
proc clip_obstructions {lef width height} {
  set in [open $lef r]
  set text [read $in]
  close $in
  set lines {}
  set inside 0
  foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      set x0 [expr {max($x0, 0.0)}]
      set y0 [expr {max($y0, 0.0)}]
      set x1 [expr {min($x1, $width)}]
      set y1 [expr {min($y1, $height)}]
      set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x0 $y0 $x1 $y1 $tail]
    }
    lappend lines $line
  }
  set out [open $lef w]
  puts -nonewline $out [join $lines \n]
  close $out
}

if {$view eq "abstract"} {
  flow_read_libs SS
  read_db [flow_out final.odb]
  write_abstract_lef -bloat_occupied_layers $views_dir/irc_tile.lef
  set die [[ord::get_db_block] getDieArea]
  clip_obstructions $views_dir/irc_tile.lef [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]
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
# The database keeps the flow's aim (flow_aim); the timing model is written
# by the tables alone, as sign-off reads the level, so that a reader's own
# aim or derates do not count twice.
set_signoff_aim -off
set_signoff_parts -reset
flow_rc
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
report_clock_latency
write_timing_model -library_name irc_tile_[dict get $names $view] -cell_name irc_tile \
  $views_dir/irc_tile_[dict get $names $view].lib
