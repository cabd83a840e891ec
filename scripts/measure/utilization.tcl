# Utilization of the tile's core, or of the top's strip and clock row
#
# MEASURE_LEVEL     irc_tile or irc_top
# MEASURE_DB        placed or routed database of that level
# MEASURE_SUMMARY   file that gets the figure lines (appended)
# MEASURE_MAX       optional upper limit in percent (tile core, strip)
#
# Cells are standard cells without fill, decap and taps, which are given
# apart.  In the top a cell belongs to the row that holds its origin: the
# strip's rows lie west of the array and south of its north edge, the clock
# row's north of it, and any other rows (channels) are counted apart.
source [file join [file dirname [info script]] common.tcl]

set level [measure_env MEASURE_LEVEL irc_tile]
set db_file $::env(MEASURE_DB)
set summary [measure_env MEASURE_SUMMARY build/measure/utilization/summary.txt]
set limit [measure_env MEASURE_MAX ""]
file mkdir [file dirname $summary]
set failures 0
set source [file tail $db_file]

proc kind {master} {
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    return tap
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    return physical
  }
  return cell
}

proc figure {name value limit} {
  global summary failures source
  if {$limit eq ""} {
    set verdict INFO
    set limit_text none
  } else {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    set limit_text "<= $limit"
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  measure_append $summary [measure_figure $name [format %.1f $value] % $limit_text $verdict $source]
}

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}

read_db $db_file
set block [ord::get_db_block]
set core [$block getCoreArea]
measure_append $summary "$level database [file normalize $db_file]"

if {$level eq "irc_tile"} {
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  set cells 0.0
  set taps 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [kind $master] {
      cell {
        set cells [expr {$cells + [area_um2 $master]}]
        incr count
      }
      tap {
        set taps [expr {$taps + [area_um2 $master]}]
      }
    }
  }
  measure_append $summary [format "tile core %.3f x %.3f um = %.1f um2; %d cells of %.1f um2; taps %.1f um2" \
    [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $core_area $count $cells $taps]
  figure tile_utilization [expr {100.0 * $cells / $core_area}] $limit
  figure tile_utilization_with_taps [expr {100.0 * ($cells + $taps) / $core_area}] ""
} else {
  # Array bounds from the tile instances
  set array_x0 [$core xMax]
  set array_y1 [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "irc_tile"} {
      set box [$inst getBBox]
      set array_x0 [expr {min($array_x0, [$box xMin])}]
      set array_y1 [expr {max($array_y1, [$box yMax])}]
    }
  }
  # Rows by region
  set rows [dict create]
  foreach region {strip clock_row channel} {
    dict set area $region 0.0
    dict set cells $region 0.0
    dict set taps $region 0.0
    dict set count $region 0
  }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] >= $array_y1} {
      set region clock_row
    } elseif {[$r xMax] <= $array_x0} {
      set region strip
    } else {
      set region channel
    }
    dict lappend rows [$r yMin] [list [$r xMin] [$r xMax] $region]
    dict set area $region [expr {[dict get $area $region] + double([$r dx]) * [$r dy] / 1e6}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set what [kind $master]
    if {$what eq "physical"} continue
    lassign [$inst getOrigin] x y
    set region ""
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span x0 x1 name
        if {$x >= $x0 && $x < $x1} {
          set region $name
          break
        }
      }
    }
    if {$region eq ""} {
      set region channel
    }
    if {$what eq "tap"} {
      dict set taps $region [expr {[dict get $taps $region] + [area_um2 $master]}]
    } else {
      dict set cells $region [expr {[dict get $cells $region] + [area_um2 $master]}]
      dict incr count $region
    }
  }
  foreach region {strip clock_row channel} {
    measure_append $summary [format "top %s: rows %.1f um2, %d cells of %.1f um2, taps %.1f um2" \
      $region [dict get $area $region] [dict get $count $region] [dict get $cells $region] [dict get $taps $region]]
  }
  set strip_area [dict get $area strip]
  figure strip_utilization [expr {100.0 * [dict get $cells strip] / $strip_area}] $limit
  figure strip_utilization_with_taps [expr {100.0 * ([dict get $cells strip] + [dict get $taps strip]) / $strip_area}] ""
  set both_area [expr {$strip_area + [dict get $area clock_row]}]
  set both_cells [expr {[dict get $cells strip] + [dict get $cells clock_row]}]
  figure strip_and_clock_row_utilization [expr {100.0 * $both_cells / $both_area}] ""
  if {[dict get $area clock_row] > 0} {
    figure clock_row_utilization [expr {100.0 * [dict get $cells clock_row] / [dict get $area clock_row]}] ""
  }
  if {[dict get $count channel] > 0} {
    measure_append $summary "note: [dict get $count channel] cells stand outside the strip and the clock row"
  }
}

puts "utilization: $level, $failures figures over their limits; $summary"
exit [expr {$failures > 0 ? 1 : 0}]
