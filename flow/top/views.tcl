# Block abstract and timing views for the chip
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

set view [flow_env PNR_VIEW abstract]
set views_dir [flow_out views]
file mkdir $views_dir
set_thread_count [flow_env PNR_THREADS 8]
set tile_views [flow_env PNR_TILE_VIEWS build/pnr/irc_tile/views]
set names {SS slow TT typical FF fast}
set ::env(PNR_EXTRA_LEFS) [list $flow_platform/lef/fakeram7_256x32.lef $flow_platform/lef/fakeram7_64x256.lef \
  $tile_views/irc_tile.lef]
set srams [list [flow_env PNR_SRAM_LIB_256X32 $flow_platform/lib/NLDM/fakeram7_256x32.lib] \
  [flow_env PNR_SRAM_LIB_64X256 $flow_platform/lib/NLDM/fakeram7_64x256.lib]]
flow_read_lefs

# The writer blocks the whole of the supply pins' layer, over the pins too,
# so that a parent's router could take them for blocked (the hand-off
# read-back of F12 found it).  The obstruction on that layer is cut into the
# spans between the pins, which the pins' straps leave free.
proc top_views_open_supply_pins {lef layer} {
  set in [open $lef r]
  set lines [split [read $in] \n]
  close $in
  set pins {}
  set current ""
  set in_pin 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
      set in_pin 1
    } elseif {$in_pin && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set in_pin 0
    } elseif {$in_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set current $name
    } elseif {$in_pin && $current eq $layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend pins [list $x0 $x1]
    }
  }
  if {[llength $pins] == 0} {
    error "views: no supply pin on $layer in $lef"
  }
  set pins [lsort -real -index 0 $pins]
  set out {}
  set in_obs 0
  set current ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set current $name
    } elseif {$in_obs && $current eq $layer && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
      set x $x0
      foreach pin $pins {
        lassign $pin p0 p1
        if {$p0 > $x} {
          lappend out [format "%s%.3f %s %.3f %s%s" $head $x $y0 $p0 $y1 $tail]
        }
        set x [expr {max($x, $p1)}]
      }
      if {$x < $x1} {
        lappend out [format "%s%.3f %s %.3f %s%s" $head $x $y0 $x1 $y1 $tail]
      }
      incr cut
      continue
    }
    lappend out $line
  }
  if {$cut == 0} {
    error "views: no obstruction on $layer in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: the $layer obstruction cut around [llength $pins] supply pin shapes"
}

# Abstract
# Pins on M4 and M5 at the edges; every layer up to M9 is blocked over the
# block but for the pins.
if {$view eq "abstract"} {
  set ::env(PNR_EXTRA_LIBS_SS) [concat $srams [list $tile_views/irc_tile_slow.lib]]
  flow_read_libs SS
  read_db [flow_out final.odb]
  write_abstract_lef -bloat_occupied_layers $views_dir/irc_top.lef
  top_views_open_supply_pins $views_dir/irc_top.lef M9
  write_verilog $views_dir/irc_top.v
  exit
}

# Timing view of one corner, alone in its session, with the tile's and the
# SRAMs' views of that corner
# The SDC's driving cells name the slow library and its derates are for the
# chip to set, so both are left out of the copy that the model reads.
set ::env(PNR_EXTRA_LIBS_$view) [concat $srams [list $tile_views/irc_tile_[dict get $names $view].lib]]
flow_read_libs $view
read_db [flow_out final.odb]
set sdc_in [open [flow_env PNR_SDC ""] r]
set sdc_copy $views_dir/irc_top_model_$view.sdc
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
write_timing_model -library_name irc_top_[dict get $names $view] -cell_name irc_top \
  $views_dir/irc_top_[dict get $names $view].lib
