# Tile power grid
source [file join [file dirname [info script]] .. common.tcl]

flow_start
read_db [flow_out floorplan.odb]

set block [ord::get_db_block]
set side [expr {[[$block getDieArea] dx] / 1000.0}]
lassign [flow_tile_pitch $side] pitch straps
# M6 straps at a whole fraction of the array pitch, so that the top's M8
# straps land on the same straps of every tile
set m6_pitch [expr {$pitch / $straps}]
puts [format "tile grid: side %.3f um, array pitch %.3f um, M6 pitch %.4f um" $side $pitch $m6_pitch]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $flow_m5_strap_offset
# The first M6 strap is centred 0.513 um above the die's origin (the top's
# straps take the same phase); pdngen counts the offset from the core's edge.
set m6_offset [expr {0.513 - [[$block getCoreArea] yMin] / 1000.0}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Via stacks beside the west pins
# The stacks from the rails up to the first M5 strap put M4 pads 8 nm from
# the ends of the west pins on nearby tracks.  Those stacks, their vias from
# M2 to M5 and the M3 and M4 pieces between them, are removed; each such rail
# still meets the next strap pair, 5.4 um further east.
set west_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M4" && [$box xMin] == 0} {
        lappend west_pins [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set strap_reach [expr {round(($flow_m5_strap_offset + 0.1) * 1000)}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] > $strap_reach} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {$layer eq "M2"} {
          set layer rail
        }
      }
      if {$layer ni {M2 M3 M4}} {
        continue
      }
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach pin_y $west_pins {
        if {abs($y - $pin_y) < 72} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "tile grid: $removed via stack shapes beside west pins removed"

# Rails without stacks
# Along the north edge the pins stand on M5 every 0.19 um or so, and pdngen
# leaves out the stacks from the top VSS rail (y 93.42 um) up to the M5
# straps there, so that rail meets a strap only every 16 um or more.  The
# input buffers of those pins sat in the two rows on that rail, and its drop
# reached 1.06 % (tile run T7, limit 1 %).  Each span of a rail between two
# stacks more than two strap pitches apart is closed to placement in the two
# rows that share the rail, but for the cells already there (taps).
set rail_stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} {
        continue
      }
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      dict lappend rail_stacks $y [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    }
  }
}
set core [$block getCoreArea]
set gap_limit [expr {round(2 * 5.4 * 1000)}]
set closed 0
dict for {y xs} $rail_stacks {
  set xs [concat [list [$core xMin]] [lsort -integer $xs] [list [$core xMax]]]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    if {$x1 - $x0 <= $gap_limit} {
      continue
    }
    set y0 [expr {max($y - 270, [$core yMin])}]
    set y1 [expr {min($y + 270, [$core yMax])}]
    # Split around fixed cells in the two rows
    set spans [list [list $x0 $x1]]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span a b
        if {[$box xMax] <= $a || [$box xMin] >= $b} {
          lappend next $span
          continue
        }
        if {[$box xMin] > $a} {
          lappend next [list $a [$box xMin]]
        }
        if {[$box xMax] < $b} {
          lappend next [list [$box xMax] $b]
        }
      }
      set spans $next
    }
    foreach span $spans {
      lassign $span a b
      if {$b > $a} {
        odb::dbBlockage_create $block $a $y0 $b $y1
        incr closed
      }
    }
    puts [format "tile grid: rail at %.3f um meets no strap from %.3f to %.3f um; its two rows closed to placement" \
      [expr {$y / 1000.0}] [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}]]
  }
}
puts "tile grid: $closed blockages over rails without stacks"

# Supply pins on M6 only
# With the core on the die's edge, the rails' ends on M1 and M2 become pins
# too; the top joins the tile on M6 alone, so those are removed.
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M6"} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}

flow_save pdn
