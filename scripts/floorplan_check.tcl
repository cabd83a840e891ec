# Floorplan and scan check of a placed level
source [file join [file dirname [info script]] .. flow common.tcl]

set level [flow_env PNR_LEVEL irc_tile]
set stage [flow_env PNR_STAGE detail_place]
set ::env(PNR_OUT) [flow_env PNR_OUT build/pnr/$level]
read_db [flow_out $stage.odb]
set block [ord::get_db_block]
set failures 0
set checks 0

proc check {ok message} {
  incr ::checks
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# Pin box of a port: {layer xmin ymin xmax ymax}
proc pin_box {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return {}
}

proc port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Edge of a pin box: west, east, south, north or inside
proc pin_edge {box width height} {
  lassign $box layer x0 y0 x1 y1
  if {$x0 <= 0.001} { return west }
  if {$x1 >= $width - 0.001} { return east }
  if {$y0 <= 0.001} { return south }
  if {$y1 >= $height - 0.001} { return north }
  return inside
}

# Every pin of the pattern on one edge and one layer
proc check_pins {block pattern edge layer width height {test ""}} {
  set names [port_names $block $pattern]
  set wrong {}
  foreach name $names {
    set box [pin_box $block $name]
    if {$box eq "" || [lindex $box 0] ne $layer || [pin_edge $box $width $height] ne $edge} {
      lappend wrong $name
      continue
    }
    if {$test ne ""} {
      lassign $box l x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {![expr $test]} {
        lappend wrong $name
      }
    }
  }
  check [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    "[llength $names] pins $pattern on the $edge edge, $layer[expr {$test ne "" ? ", where $test" : ""}] ([llength $wrong] wrong: [lrange $wrong 0 3])"
}

# Highest layer of signal pins and supply pins
proc pin_layers {block sig_type} {
  set layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne $sig_type} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# Standard cell area and the core
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" || [$master getType] eq "CORE_WELLTAP"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}

# Next element of a chain behind a net, through buffers and inverters that
# repair may have put in: {kind instance} or an empty list
proc chain_next {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDF*" $master] && $pin eq "SI"} {
        return [list flop $inst]
      } elseif {[string match "DLL*" $master] && $pin eq "D"} {
        return [list latch $inst]
      } elseif {$master eq "irc_tile" && $pin eq "scan_in"} {
        return [list tile $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        return [list port $bterm]
      }
    }
  }
  return {}
}

# Follow a scan chain from a net: {flops latches tiles end}
proc trace_chain {block net} {
  set flops 0
  set latches 0
  set tiles {}
  set end ""
  for {set step 0} {$step < 1000000} {incr step} {
    set next [chain_next $net]
    if {$next eq ""} {
      break
    }
    lassign $next kind inst
    switch $kind {
      flop {
        incr flops
        set net [[$inst findITerm QN] getNet]
      }
      latch {
        incr latches
        set net [[$inst findITerm Q] getNet]
      }
      tile {
        lappend tiles [$inst getName]
        set net [[$inst findITerm scan_out] getNet]
      }
      port {
        set end [$inst getName]
        break
      }
    }
    if {$net eq "NULL"} {
      break
    }
  }
  return [list $flops $latches $tiles $end]
}

proc top_index {name} {
  if {[regexp {r(\d+)c(\d+)} $name -> r c]} {
    return [list $r $c]
  }
  return [lrange [regexp -all -inline {\d+} $name] 0 1]
}

# Scan flops, plain flops, and the spare flip-flops (spare_*_dff*, flow/spares.tcl),
# which are plain flops on purpose and in no chain (doc/plan.rst, Spare cells)
proc flop_count {block} {
  set count 0
  set plain 0
  set spare 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "SDF*" $name]} {
      incr count
    } elseif {[string match "DFF*" $name]} {
      if {[string match "spare_*_dff*" [$inst getName]]} {
        incr spare
      } else {
        incr plain
      }
    }
  }
  return [list $count $plain $spare]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "%s at %s: die %.2f x %.2f um" $level $stage $width $height]

if {$level eq "irc_tile"} {
  # outline and utilization
  check [near $width $height 0.001] "tile is square ($width x $height um)"
  # The side follows the synthesized area at 58%; the plan's 72 um is for 26,000 cells
  puts [format "note: tile side %.2f um against the plan's 72 um" $width]
  set util [expr {[cell_area $block] / $core_area}]
  check [expr {$util > 0.50 && $util < 0.70}] [format "tile utilization %.1f%% is near 58%%" [expr {100 * $util}]]

  # pins: sides, layers, facing partners
  foreach {pattern edge layer} {
    xw_* west M4  arow_w_* west M4  sh_w_* west M4  en_w_o* west M4
    xe_* east M4  arow_e_* east M4  sh_e_* east M4  en_e_i* east M4
    xn_* north M5  acol_n_* north M5  xs_* south M5  acol_s_* south M5
    ctl_* north M5  scan_* north M5
  } {
    check_pins $block $pattern $edge $layer $width $height
  }
  check_pins $block clk north M5 $width $height "abs(\$x - $width / 2) < 2.0"
  set mismatched {}
  set pairs 0
  foreach {a b axis} {
    xw_i xe_o y  xw_o xe_i y  arow_w_i arow_e_o y  arow_w_o arow_e_i y
    sh_w_i sh_e_o y  sh_w_o sh_e_i y  en_w_o en_e_i y
    xn_i xs_o x  xn_o xs_i x  acol_n_i acol_s_o x  acol_n_o acol_s_i x
  } {
    foreach name [port_names $block "$a\\\[*"] {
      set partner [string map [list $a $b] $name]
      set box_a [pin_box $block $name]
      set box_b [pin_box $block $partner]
      incr pairs
      if {$box_a eq "" || $box_b eq ""} {
        lappend mismatched $name
        continue
      }
      set index [expr {$axis eq "y" ? 2 : 1}]
      if {![near [lindex $box_a $index] [lindex $box_b $index] 0.0005]} {
        lappend mismatched $name
      }
    }
  }
  check [expr {$pairs > 0 && [llength $mismatched] == 0}] "$pairs outputs face their partner inputs at the same offset ([llength $mismatched] off: [lrange $mismatched 0 3])"
  check [expr {[pin_layers $block SIGNAL] eq {M4 M5}}] "signal pins on M4 and M5 only ([pin_layers $block SIGNAL])"
  check [expr {[pin_layers $block POWER] eq {M6} && [pin_layers $block GROUND] eq {M6}}] "supply pins on M6 ([pin_layers $block POWER], [pin_layers $block GROUND])"

  # scan: one chain through every flop
  lassign [flop_count $block] scan_flops plain_flops spare_flops
  check [expr {$plain_flops == 0}] "every flop but the spares is a scan flop ($scan_flops scan, $plain_flops plain, $spare_flops spare)"
  set in_net [[$block findBTerm scan_in] getNet]
  lassign [trace_chain $block $in_net] flops latches tiles end_port
  check [expr {$end_port eq "scan_out" && $flops == $scan_flops}] "one chain scan_in -> scan_out through $flops of $scan_flops flops"
} else {
  # tiles: R0, row 0 north, columns west to east, channels of about 8 um
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "irc_tile"} {
      lappend tiles $inst
    }
  }
  check [expr {[llength $tiles] == 16}] "16 tiles ([llength $tiles])"
  set xs {}
  set ys {}
  set bad_orient {}
  set bad_order {}
  foreach inst $tiles {
    set box [$inst getBBox]
    lappend xs [um [$box xMin]]
    lappend ys [um [$box yMin]]
    if {[$inst getOrient] ne "R0"} {
      lappend bad_orient [$inst getName]
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set tile_side [um [[[lindex $tiles 0] getMaster] getWidth]]
  foreach inst $tiles {
    set name [$inst getName]
    lassign [top_index $name] r c
    set box [$inst getBBox]
    if {[lsearch -real $xs [um [$box xMin]]] != $c || [lsearch -real $ys [um [$box yMin]]] != 3 - $r} {
      lappend bad_order $name
    }
  }
  check [expr {[llength $bad_orient] == 0}] "tiles in R0 ([llength $bad_orient] not)"
  check [expr {[llength $xs] == 4 && [llength $ys] == 4 && [llength $bad_order] == 0}] "tiles in a 4x4 array, row 0 north, column 0 west ([llength $bad_order] misplaced)"
  set channels {}
  for {set i 1} {$i < 4} {incr i} {
    lappend channels [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] - $tile_side}]
    lappend channels [expr {[lindex $ys $i] - [lindex $ys [expr {$i - 1}]] - $tile_side}]
  }
  set channel_ok 1
  foreach channel $channels {
    if {$channel < 7.5 || $channel > 9.5} {
      set channel_ok 0
    }
  }
  check $channel_ok "channels between tiles of about 8 um ([lsort -unique [lmap c $channels {format %.3f $c}]] um)"
  check [expr {[lindex $xs 3] + $tile_side > $width - 10}] "array in the east"

  # strip and clock row from the rows
  # The strip's rows start at the core's west edge beside the array; the south
  # tie row and the east tie column are margins of their own.
  set strip_x1 0.0
  set clock_y $height
  set array_y0 [lindex $ys 0]
  set array_y1 [expr {[lindex $ys 3] + $tile_side}]
  set array_x1 [expr {[lindex $xs 3] + $tile_side}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] < $array_y1} {
      if {[um [$box yMin]] >= $array_y0 && [near [um [$box xMin]] [um [$core xMin]] 0.001]} {
        set strip_x1 [expr {max($strip_x1, [um [$box xMax]])}]
      }
    } else {
      set clock_y [expr {min($clock_y, [um [$box yMin]])}]
    }
  }
  set strip_w [expr {$strip_x1 - [um [$core xMin]]}]
  check [expr {$strip_w > 50 && $strip_w < 60}] [format "strip %.2f um wide, near 55 um" $strip_w]
  set clock_h [expr {[um [$core yMax]] - $clock_y}]
  check [expr {$clock_h > 8 && $clock_h < 12}] [format "clock row %.2f um high along the north edge" $clock_h]

  # channels and array free of cells
  # Cells wholly below the array or east of it stand in the south tie row and
  # the east tie column, which hold the ties of the edge tiles' constant
  # inputs beside their pins; the channels stay free.
  set intruders {}
  set row_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[um [$box yMax]] <= $array_y0 + 0.001 || [um [$box xMin]] >= $array_x1 - 0.001}]
    if {!$margin && [um [$box xMax]] > $strip_x1 + 0.001 && [um [$box yMin]] < $clock_y - 0.001} {
      lappend intruders [$inst getName]
    }
    incr row_cells
  }
  check [expr {[llength $intruders] == 0}] "no cell in the channels or over the array ([llength $intruders] of $row_cells: [lrange $intruders 0 3])"

  # SRAMs: flush with the west core edge, mirrored so that their pins face east
  set srams 0
  set bad_srams {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match "fakeram7_*" $name]} {
      continue
    }
    incr srams
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY" || ![near [um [$box xMin]] [um [$core xMin]] 0.001] || [um [$box xMax]] > $strip_x1} {
      lappend bad_srams "[$inst getName] [$inst getOrient] [um [$box xMin]]"
    }
  }
  check [expr {$srams == 4 && [llength $bad_srams] == 0}] "4 SRAMs flush west in MY, pins facing east, inside the strip ($srams, wrong: $bad_srams)"

  # pins
  set middle [expr {$height / 2}]
  check_pins $block s_axis_* west M4 $width $height "abs(\$y - $middle) < 0.15 * $height"
  check_pins $block rst_n west M4 $width $height "abs(\$y - $middle) < 0.15 * $height"
  check_pins $block m_axis_* north M5 $width $height "\$x < $strip_x1"
  check_pins $block sts_* north M5 $width $height "\$x < $strip_x1"
  check_pins $block clk north M5 $width $height "\$x > 0.9 * $width"
  check_pins $block scan_* west M4 $width $height "\$y < 0.4 * $height"
  set signal_layers [pin_layers $block SIGNAL]
  check [expr {[llength [lsearch -all -inline -regexp $signal_layers {M[89]}]] == 0}] "signal pins at M7 or below ($signal_layers)"
  check [expr {[pin_layers $block POWER] eq {M9} && [pin_layers $block GROUND] eq {M9}}] "supply pins on M9 ([pin_layers $block POWER])"

  # scan: 16 chains, each through tile k, a lockup latch and a share of the top's flops
  lassign [flop_count $block] scan_flops plain_flops spare_flops
  check [expr {$plain_flops == 0}] "every top flop but the spares is a scan flop ($scan_flops scan, $plain_flops plain, $spare_flops spare)"
  set lengths {}
  set total 0
  set chain_ok 1
  for {set k 0} {$k < 16} {incr k} {
    set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    lassign [trace_chain $block $in_net] flops latches tiles end_port
    set tile_ok 0
    if {[llength $tiles] == 1} {
      lassign [top_index [lindex $tiles 0]] r c
      set tile_ok [expr {4 * $r + $c == $k}]
    }
    if {$end_port ne "scan_out\[$k\]" || $latches != 1 || !$tile_ok} {
      set chain_ok 0
      puts "  chain $k: $flops flops, $latches latches, tiles $tiles, ends on $end_port"
    }
    lappend lengths $flops
    incr total $flops
  }
  set lengths_sorted [lsort -integer $lengths]
  check $chain_ok "16 chains scan_in\[k\] -> tile k (row-major) -> lockup latch -> top flops -> scan_out\[k\]"
  check [expr {$total == $scan_flops && [lindex $lengths_sorted end] - [lindex $lengths_sorted 0] <= 1}] \
    "chains hold all $scan_flops top flops, [lindex $lengths_sorted 0] to [lindex $lengths_sorted end] each"
}

puts "floorplan check: $checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
