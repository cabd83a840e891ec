# Spare cells of one level's final layout, for a metal-only fix to pick from
#
# Reads the level's final database and the list that its spares stage wrote
# (flow/spares.tcl), and reports every spare by group, type and place.  It
# fails if the count differs from the plan's (doc/plan.rst, "Spare cells"), or
# if any spare of the list is missing, resized, moved, not fixed or not kept
# from repair, has an input that is not held by its group's TIELO (or, for a
# flip-flop's clock, not on a clock net), or an output that is connected.  It
# also gives the farthest distance from a standard cell to the nearest group.
#
# Settings (environment):
#   SPARE_LEVEL       irc_tile or irc_top
#   SPARE_DB          the final database
#   SPARE_LIST        the spares stage's list (spares.txt beside the database)
#   SPARE_PLAN        the planned number of spare cells
#   SPARE_TILE_VIEWS  the tile views' folder (for irc_top)
#   SPARE_REPORT      the report file
#   SPARE_BREAK       remove or move: one spare is removed or moved in the
#                     session before the check, which must then fail
source [file join [file dirname [info script]] .. flow common.tcl]

proc spare_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_cells: FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [spare_env SPARE_LEVEL]
set db_file [spare_env SPARE_DB]
set list_file [spare_env SPARE_LIST]
set plan [spare_env SPARE_PLAN]
set report_file [spare_env SPARE_REPORT]
foreach file [list $db_file $list_file] {
  if {![file readable $file]} {
    puts "spare_cells: FAIL: $level: cannot read $file"
    exit 1
  }
}

flow_read_lefs
if {$level eq "irc_top"} {
  set views [spare_env SPARE_TILE_VIEWS]
  read_lef $flow_platform/lef/fakeram7_256x32.lef
  read_lef $flow_platform/lef/fakeram7_64x256.lef
  read_lef $views/irc_tile.lef
}
read_db $db_file
set block [ord::get_db_block]

# The spares stage's list: name, master, x, y, orientation
set listed {}
set in [open $list_file r]
foreach line [split [read $in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 5} {
    puts "spare_cells: FAIL: $level: unparsed line in $list_file: $line"
    exit 1
  }
  lappend listed $line
}
close $in

set break [expr {[info exists ::env(SPARE_BREAK)] ? $::env(SPARE_BREAK) : ""}]
if {$break ne ""} {
  set victim [$block findInst [lindex [lindex $listed 0] 0]]
  $victim setDoNotTouch 0
  $victim setPlacementStatus PLACED
  foreach iterm [$victim getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  if {$break eq "remove"} {
    odb::dbInst_destroy $victim
  } elseif {$break eq "move"} {
    lassign [$victim getLocation] x y
    $victim setLocation [expr {$x + 540}] $y
  } else {
    puts "spare_cells: FAIL: SPARE_BREAK is neither remove nor move: $break"
    exit 1
  }
  puts "spare_cells: $level: SPARE_BREAK=$break applied to [lindex [lindex $listed 0] 0]"
}

set failures {}
set rows {}
set by_type [dict create]
set groups [dict create]
foreach item $listed {
  lassign $item name master x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name is missing"
    continue
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    lappend failures "$name is $now, listed as $master"
  }
  lassign [$inst getLocation] ix iy
  set ix [expr {$ix / 1000.0}]
  set iy [expr {$iy / 1000.0}]
  if {abs($ix - $x) > 0.0005 || abs($iy - $y) > 0.0005 || [$inst getOrient] ne $orient} {
    lappend failures [format "%s moved from %.3f %.3f %s to %.3f %.3f %s" $name $x $y $orient $ix $iy [$inst getOrient]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {![$inst isDoNotTouch]} {
    lappend failures "$name is not kept from repair (dont_touch)"
  }
  regexp {^(spare_\d+)_} $name -> group
  set tie_net "${group}_lo"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        lappend failures "$name/$pin is open"
      } elseif {[string match *_dff* $name] && $pin eq "CLK"} {
        # a leaf: the net clocks other registers too
        set others 0
        foreach other [$net getITerms] {
          set other_master [[[$other getInst] getMaster] getName]
          if {[$other getInst] ne $inst && [[$other getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $other_master]} {
            incr others
          }
        }
        if {$others == 0} {
          lappend failures "$name/CLK is on [$net getName], which clocks no other register"
        }
      } elseif {[$net getName] ne $tie_net} {
        lappend failures "$name/$pin is on [$net getName], not $tie_net"
      }
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      if {[string match *_tielo $name]} {
        if {$net eq "NULL" || [$net getName] ne $tie_net} {
          lappend failures "$name does not drive $tie_net"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend failures "$name/$pin drives [$net getName]"
      }
    }
  }
  if {![regexp {^spare_\d+_(inv|nand2|nor2|ao21|oa21|xor2|bufh|buf|dff|tielo|tiehi)\d*$} $name -> type]} {
    lappend failures "$name: no spare type in the name"
    set type unknown
  }
  dict incr by_type "$type $master"
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  dict lappend groups $group [list $cx $cy]
  set clock ""
  if {[string match *_dff* $name]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock [expr {$clock_net eq "NULL" ? " clock open" : " clock [$clock_net getName]"}]
  }
  lappend rows [format "%-22s %-22s %9.3f %9.3f %s%s" $name $now $ix $iy [$inst getOrient] $clock]
}
set count [llength $listed]
if {$count != $plan} {
  lappend failures "$count spares listed, the plan has $plan"
}

# Group centres, and the farthest standard cell from its nearest group
set centres {}
dict for {group points} $groups {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  lappend centres [list $group [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
proc nearest {centres x y} {
  set best 1e12
  foreach centre $centres {
    set d [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}
# Logic cells: all but taps, fill, decap and spares; in the top, the ties of
# the tie row and column, which hold unused tile inputs and stand where no
# other cell has room, are given apart
set far 0.0
set far_name ""
set logic_area 0.0
set spare_area 0.0
set far_tie 0.0
set far_tie_name ""
set counted 0
if {[llength $centres] > 0} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master isFiller]} {
      continue
    }
    set mname [$master getName]
    if {[string match TAPCELL* $mname] || [string match DECAP* $mname] || [string match FILL* $mname]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    set logic_area [expr {$logic_area + $area}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set d [nearest $centres $x $y]
    if {[string match TIE* $mname] && $level eq "irc_top"} {
      if {$d > $far_tie} {
        set far_tie $d
        set far_tie_name [$inst getName]
      }
      continue
    }
    incr counted
    if {$d > $far} {
      set far $d
      set far_name [$inst getName]
    }
  }
}

set out [open $report_file w]
puts $out "# Spare cells of $level: scripts/spare_cells.tcl on $db_file"
puts $out "# generated by make spare-cells; group, type, master, place (um, lower left) and orientation"
puts $out [format "spares: %s: %d cells in %d groups (plan %d)" $level $count [dict size $groups] $plan]
dict for {key n} $by_type {
  puts $out [format "spares: %s: %-6s %-22s %4d" $level {*}$key $n]
}
puts $out [format "spares: %s: area %.1f um2, %.2f%% of the other standard cells' %.1f um2 (taps and fill apart)" $level $spare_area [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0}] $logic_area]
puts $out [format "spares: %s: farthest of %d logic cells from its nearest group: %.1f um (%s)" $level $counted $far $far_name]
if {$level eq "irc_top"} {
  puts $out [format "spares: %s: farthest tie cell of the tie row and column from its nearest group: %.1f um (%s)" $level $far_tie $far_tie_name]
}
foreach centre [lsort -index 0 $centres] {
  puts $out [format "group %s centre %.2f %.2f" {*}$centre]
}
foreach row $rows {
  puts $out $row
}
foreach failure $failures {
  puts $out "FAIL: $failure"
}
close $out
set shown 0
foreach line [split [exec grep {^spares:} $report_file] \n] {
  puts "spare_cells: $line"
}
foreach failure $failures {
  if {$shown < 10} {
    puts "spare_cells: FAIL: $level: $failure"
  }
  incr shown
}
if {[llength $failures] > 0} {
  puts "spare_cells: FAIL: $level: [llength $failures] failures (report $report_file)"
  exit 1
}
puts "spare_cells: $level: PASS (report $report_file)"
exit 0
