# Flat timing, clock insertion, skew and clock slew of the block
#
# MEASURE_MODE      func or shift (constraints/irc_top_MODE.sdc)
# MEASURE_CORNER    SS, TT or FF
# MEASURE_NETS      folder of the exported netlists and parasitics
# MEASURE_TILE_VIEWS  if set, the tiles are timed by the Liberty view of this
#                     folder for the corner instead of their netlists, which is
#                     how the top's own timing sees them
# MEASURE_REPORTS   folder for this session's reports
#
# Exits 1 when a figure is over its limit.
source [file join [file dirname [info script]] common.tcl]

set mode [measure_env MEASURE_MODE func]
set corner [measure_env MEASURE_CORNER SS]
set nets [measure_env MEASURE_NETS build/measure/nets]
set tile_views [measure_env MEASURE_TILE_VIEWS ""]
set tile_lib ""
if {$tile_views ne ""} {
  set tile_lib $tile_views/irc_tile_[dict get {SS slow TT typical FF fast} $corner].lib
}
set reports [measure_env MEASURE_REPORTS build/measure/timing/$mode/$corner]
set ::env(MEASURE_SDC) [measure_env MEASURE_SDC constraints/irc_top_$mode.sdc]
set latency_limit [measure_env MEASURE_LATENCY_LIMIT 595]
set skew_limit [measure_env MEASURE_SKEW_LIMIT 100]
set typical_slew_limit [measure_env MEASURE_TYPICAL_CLOCK_SLEW_LIMIT 60]
file delete -force $reports
file mkdir $reports

# Design
if {$tile_lib eq ""} {
  source [file join [file dirname [info script]] flat_load.tcl]
  # The functional SDC cuts the paths to each tile's scan_in pin (proved by
  # scripts/scan_in_proof.py); flat, that pin is a module's, which an
  # exception cannot name, so the same cut is made through it.
  if {$mode eq "func"} {
    set_false_path -through [get_pins u_tile_r*c*/scan_in]
  }
  set view "flat: tile netlists with their parasitics"
} else {
  set_thread_count [measure_env MEASURE_THREADS 4]
  foreach lib [concat [measure_cell_libs $corner] [measure_sram_libs] [list $tile_lib]] {
    read_liberty $lib
  }
  read_verilog $nets/irc_top.v
  link_design irc_top
  read_spef [measure_spef $nets irc_top $corner]
  set ::clock_tree_built 1
  read_sdc $::env(MEASURE_SDC)
  set_propagated_clock [all_clocks]
  set view "top alone: tiles by [file tail $tile_lib]"
}

# Database and kind of parasitics of an exported level, in full and in short
proc source_fields {file} {
  set database unknown
  set parasitics unknown
  if {[file exists $file]} {
    set in [open $file]
    set text [read $in]
    close $in
    regexp -line {^database (\S+)} $text -> database
    regexp -line {^parasitics (.*)$} $text -> parasitics
  }
  set kind [expr {[string match extracted* $parasitics] ? "extracted" : "placement estimate"}]
  return [list $database $parasitics "[file tail $database] $kind"]
}
lassign [source_fields $nets/irc_top.source] top_database top_parasitics top_short
lassign [source_fields $nets/irc_tile.source] tile_database tile_parasitics tile_short
set label "$mode $corner"
if {$tile_lib eq ""} {
  set source "top $top_short, tiles $tile_short"
} else {
  set source "top $top_short, tiles [file tail $tile_lib]"
}

set summary $reports/summary.txt
set failures 0
proc figure {name value unit limit verdict} {
  global summary source failures label
  if {$verdict eq "FAIL"} {
    incr failures
  }
  measure_append $summary [measure_figure "$name" "$value" $unit $limit "$verdict $label" $source]
}
proc verdict_min {value limit} {
  return [expr {$value >= $limit ? "PASS" : "FAIL"}]
}
proc verdict_max {value limit} {
  return [expr {$value <= $limit ? "PASS" : "FAIL"}]
}
measure_append $summary "view $view"
measure_append $summary "top netlist from $top_database, parasitics $top_parasitics"
if {$tile_lib eq ""} {
  measure_append $summary "tile netlist from $tile_database, parasitics $tile_parasitics"
} else {
  measure_append $summary "tile view [file normalize $tile_lib]"
}
measure_append $summary "mode $mode corner $corner sdc $::env(MEASURE_SDC)"

# Parasitics annotation
# Every driver with a load must have parasitics.  The tool lists the drivers
# without them (and those with them in part); each is explained here by its
# connection: an output pin with no net, or a net with no load (an unused
# output such as a full adder's CON that synthesis left wired to a net of its
# own).  Any other, a line of the list that cannot be read, or a count that
# differs from the list, fails.
report_parasitic_annotation -report_unannotated > $reports/unannotated.txt
proc pin_pattern {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}
proc explain_unannotated {file out_file} {
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set lists {unannotated {} partial {}}
  set counts {}
  set list ""
  set unparsed {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set list unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set list partial
      dict set counts partial $count
    } elseif {$list ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      dict lappend lists $list $name
    } else {
      lappend unparsed $line
    }
  }
  set out [open $out_file w]
  puts $out "driver\tlist\treason\tnet"
  set reasons [dict create]
  set unexplained {}
  foreach list {unannotated partial} {
    if {![dict exists $counts $list]} {
      lappend unparsed "(no count of $list drivers)"
      continue
    }
    if {[dict get $counts $list] != [llength [dict get $lists $list]]} {
      lappend unparsed "(the $list count [dict get $counts $list] differs from the [llength [dict get $lists $list]] drivers listed)"
    }
    foreach name [dict get $lists $list] {
      set pin [get_pins -quiet [pin_pattern $name]]
      set net_name ""
      if {[llength $pin] != 1} {
        set reason "not found in the design"
      } else {
        set net [get_nets -quiet -of_objects $pin]
        # an open pin gives no net or NULL
        if {$net eq "" || $net eq "NULL"} {
          set reason "pin with no net"
        } else {
          set net_name [get_full_name $net]
          set loads 0
          foreach other [get_pins -quiet -of_objects $net] {
            if {[get_full_name $other] ne $name && ([get_property $other direction] ne "output" || [get_property $other is_hierarchical])} {
              incr loads
            }
          }
          foreach port [get_ports -quiet -of_objects $net] {
            incr loads
          }
          if {$loads == 0} {
            set reason "net with no load (unused output)"
          } else {
            set reason "driver with $loads loads"
          }
        }
      }
      if {$list eq "partial" || ![string match "pin with no net" $reason] && ![string match "net with no load*" $reason]} {
        lappend unexplained "$name ($list, $reason)"
      }
      dict incr reasons "$list: $reason"
      puts $out "$name\t$list\t$reason\t$net_name"
    }
  }
  close $out
  return [list $reasons $unexplained $unparsed]
}
lassign [explain_unannotated $reports/unannotated.txt $reports/unannotated_explained.txt] reasons unexplained unparsed
foreach reason [lsort [dict keys $reasons]] {
  measure_append $summary "unannotated [dict get $reasons $reason] drivers: $reason"
}
if {[llength $unparsed] > 0} {
  foreach line [lrange $unparsed 0 4] {
    puts "flat_timing: unparsed line of the annotation report: $line"
  }
}
figure unannotated_report_unparsed_lines [llength $unparsed] lines "0" [expr {[llength $unparsed] == 0 ? "PASS" : "FAIL"}]
foreach name [lrange $unexplained 0 9] {
  puts "flat_timing: driver without parasitics and not explained: $name"
}
figure unannotated_drivers_unexplained [llength $unexplained] drivers "0 (each without parasitics has no net or no load)" \
  [expr {[llength $unexplained] == 0 ? "PASS" : "FAIL"}]

# Slack
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
figure setup_wns [format %.1f $setup_wns] ps ">= 0" [verdict_min $setup_wns 0]
figure setup_tns [format %.1f $setup_tns] ps ">= 0" [verdict_min $setup_tns 0]
figure hold_wns [format %.1f $hold_wns] ps ">= 0" [verdict_min $hold_wns 0]
figure hold_tns [format %.1f $hold_tns] ps ">= 0" [verdict_min $hold_tns 0]

# Worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

# Worst slack by the places a path starts and ends: inside one tile, between
# tiles, between a tile and the top's logic, and in the top's logic alone
proc place_of {pin} {
  if {[regexp {^(u_tile_r\dc\d)/} [get_full_name $pin] -> tile]} {
    return $tile
  }
  return top
}
proc path_class {path_end} {
  set from [place_of [$path_end startpoint]]
  set to [place_of [$path_end endpoint]]
  if {$from eq "top" && $to eq "top"} {
    return top
  }
  if {$from eq "top"} {
    return top_to_tile
  }
  if {$to eq "top"} {
    return tile_to_top
  }
  if {$from eq $to} {
    return inside_tile
  }
  return tile_to_tile
}
foreach {side name} {max setup min hold} {
  set worst [dict create]
  set count [measure_env MEASURE_PATH_COUNT 20000]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set class [path_class $path_end]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  set out [open $reports/${name}_by_class.txt w]
  puts $out "worst $name slack by where paths start and end, over the $count worst endpoints"
  foreach class {inside_tile tile_to_tile tile_to_top top_to_tile top} {
    if {[dict exists $worst $class]} {
      puts $out [format "%-12s %9.1f ps" $class [dict get $worst $class]]
      measure_append $summary [format "class %s_%s %.1f ps" $name $class [dict get $worst $class]]
    } else {
      puts $out [format "%-12s %9s" $class "none"]
    }
  }
  close $out
}

# Clock arrival at every register
# The arrival of a register is midway between its early and late arrival,
# as sign-off takes it; the late extreme is given beside it.
set out [open $reports/clock_arrivals.tsv w]
puts $out "pin\tearly_ps\tlate_ps\tmid_ps"
set mid_max -1e9
set mid_min 1e9
set late_max -1e9
set mid_max_pin ""
set mid_min_pin ""
set registers 0
set unclocked 0
set by_place [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_property [get_property $pin instance] liberty_cell] name]
  if {[string match fakeram7_* $cell] || $cell eq "irc_tile"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    incr unclocked
    if {$unclocked <= 10} {
      puts "flat_timing: register clock pin without a clock arrival: [get_full_name $pin]"
    }
    continue
  }
  set mid [expr {($early + $late) / 2.0}]
  set name [get_full_name $pin]
  puts $out [format "%s\t%.2f\t%.2f\t%.2f" $name $early $late $mid]
  incr registers
  if {$mid > $mid_max} {
    set mid_max $mid
    set mid_max_pin $name
  }
  if {$mid < $mid_min} {
    set mid_min $mid
    set mid_min_pin $name
  }
  if {$late > $late_max} {
    set late_max $late
  }
  set place [place_of $pin]
  if {![dict exists $by_place $place]} {
    dict set by_place $place [list $mid $mid 0]
  }
  lassign [dict get $by_place $place] low high number
  dict set by_place $place [list [expr {min($low, $mid)}] [expr {max($high, $mid)}] [expr {$number + 1}]]
}
close $out
set out [open $reports/clock_by_place.txt w]
puts $out "place registers min_ps max_ps spread_ps"
foreach place [lsort [dict keys $by_place]] {
  lassign [dict get $by_place $place] low high number
  puts $out [format "%-12s %6d %8.1f %8.1f %7.1f" $place $number $low $high [expr {$high - $low}]]
}
close $out
figure clock_registers_without_arrival $unclocked registers "0" [expr {$unclocked == 0 ? "PASS" : "FAIL"}]
if {$registers == 0} {
  figure clock_registers 0 registers "> 0" FAIL
} else {
  set skew [expr {$mid_max - $mid_min}]
  measure_append $summary "clock registers $registers, latest $mid_max_pin, earliest $mid_min_pin"
  figure clock_insertion_max [format %.1f $mid_max] ps "<= $latency_limit" [verdict_max $mid_max $latency_limit]
  figure clock_insertion_min [format %.1f $mid_min] ps "none" INFO
  figure clock_insertion_late_max [format %.1f $late_max] ps "none (late derate)" INFO
  figure clock_skew [format %.1f $skew] ps "<= $skew_limit" [verdict_max $skew $skew_limit]
}

# Clock tree slew at every pin on a clock net: buffers, gates, muxes and
# register clock pins
set sdc_limit ""
set in [open $::env(MEASURE_SDC)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s} $line] && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
    set sdc_limit $value
  }
}
close $in
set tree_max 0
set tree_max_pin ""
set tree_pins 0
set register_max 0
set register_max_pin ""
set over_sdc 0
set out [open $reports/clock_slews.tsv w]
puts $out "pin\tslew_ps\tregister_clock"
set seen [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set register [get_property $pin is_register_clock]
    puts $out [format "%s\t%.2f\t%d" $name $slew $register]
    incr tree_pins
    if {$slew > $tree_max} {
      set tree_max $slew
      set tree_max_pin $name
    }
    if {$register && $slew > $register_max} {
      set register_max $slew
      set register_max_pin $name
    }
    if {$sdc_limit ne "" && $slew > $sdc_limit} {
      incr over_sdc
    }
  }
}
close $out
measure_append $summary "clock tree pins $tree_pins, slowest $tree_max_pin, slowest register clock pin $register_max_pin"
if {$sdc_limit eq ""} {
  figure clock_tree_slew_max [format %.1f $tree_max] ps "none (the SDC sets no set_max_transition -clock_path)" INFO
} else {
  figure clock_tree_slew_max [format %.1f $tree_max] ps "<= $sdc_limit (SDC)" [verdict_max $tree_max $sdc_limit]
  figure clock_tree_slew_over_sdc $over_sdc pins "0" [expr {$over_sdc == 0 ? "PASS" : "FAIL"}]
}
if {$corner eq "TT"} {
  figure clock_pin_slew_max [format %.1f $register_max] ps "<= $typical_slew_limit (sign-off, typical)" [verdict_max $register_max $typical_slew_limit]
} else {
  figure clock_pin_slew_max [format %.1f $register_max] ps "none at this corner" INFO
}

# Liberty's slew limits over the whole design
set violations [sta::max_slew_violation_count]
figure max_slew_violations $violations pins "0 (Liberty and SDC)" [expr {$violations == 0 ? "PASS" : "FAIL"}]

puts "flat_timing: $label, $failures figures over their limits; $summary"
exit [expr {$failures > 0 ? 1 : 0}]
