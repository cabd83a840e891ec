# Top scan chains, stitched behind the clock tree

# Chain k runs from scan_in[k] through tile k (row-major), a lockup latch and
# a share of the top's flops to scan_out[k].  The share ends at its end
# nearer the scan_out pin, so that every scan output leaves from the strip
# beside it; in run E2, where the chains ended on the tiles, the far tile's
# scan_out crossed the block to the west edge and missed its functional-mode
# budget.
#
# The flops are ordered by the clock net that feeds them: the flops of one
# leaf follow each other, and the leaves follow each other along the strip.
# Stitched by location before the tree (runs E2 to F5), neighbours on a
# chain sat on leaves up to 100 ps apart, and hold repair put 12,200
# buffers on their scan inputs, most of them in the middle of the strip,
# where the router then left thousands of markers.

# Serpentine order of items {x y payload} along rows of the given height
proc scan_serpentine {items row_height} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {int($y / $row_height)}]
    set key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key $payload]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# The top's scan flops, grouped by their clock net, the groups in a
# serpentine of their centres over rows of 20 um, the flops of a group in a
# serpentine of the cell rows
proc scan_order_by_clock {flops} {
  set groups [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] $inst
  }
  set centres {}
  dict for {name members} $groups {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set n [llength $members]
    lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}] $name]
  }
  set order {}
  foreach name [scan_serpentine $centres 20000] {
    set items {}
    foreach inst [dict get $groups $name] {
      lassign [$inst getLocation] x y
      lappend items [list $x $y $inst]
    }
    set order [concat $order [scan_serpentine $items 1080]]
  }
  return $order
}

proc scan_port_distance {block port inst} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# A tile's scan_out drives one drop on M7 to a buffer in the clock row
# straight above its pin (beside the tile's scan_en driver), which drives the
# net to the lockup latch.  Left to repair, the far tiles' scan_out pins drove
# 300 um of wire and reached 0.37 ns of slew against 0.32 ns (run F6).
# The buffers of a tile column stand 0.864 um apart, row 0's westmost, so
# that each drop has an M7 line of its own and the drops of the rows below
# pass east of each tile's pin without crossing its drop: with the four
# buffers at one x, the drops of rows 2 and 3 stepped across each other at
# row 1's pin and the wide M7 step of r3c3's drop kept a spacing marker
# through every ECO round (run X40).
proc scan_fixed_overlap {block x y width height} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      return [$box xMax]
    }
  }
  return ""
}

proc scan_tile_output {block plan tile k} {
  dict with plan {}
  lassign [top_tile_index [$tile getName]] r c
  set drop [odb::dbNet_create $block "scan_out_drop_r${r}c${c}"]
  scan_rewire $tile scan_out $drop
  set box [[$tile findITerm scan_out] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set name "scan_out_r${r}c${c}"
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  set out [odb::dbNet_create $block "scan_tile_out_$k"]
  scan_connect $driver A $drop
  scan_connect $driver Y $out
  set site0 [expr {round($core_x0 * 1000)}]
  set y [expr {round(($clock_y + 0.27 * (27 + 2 * $r)) * 1000)}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $driver setOrient [$row getOrient]
    }
  }
  set master [$driver getMaster]
  set x [expr {$site0 + round(($px + 7000 + 864 * $r - $site0) / 54.0) * 54}]
  while {[set x1 [scan_fixed_overlap $block $x $y [$master getWidth] [$master getHeight]]] ne ""} {
    set x [expr {$site0 + 54 * int(ceil(($x1 - $site0) / 54.0))}]
  }
  $driver setLocation $x $y
  $driver setPlacementStatus FIRM
  $driver setDoNotTouch 1
  $drop setDoNotTouch 1
  return $out
}

proc top_scan_stitch {block plan} {
  set db [ord::get_db]
  set flops [scan_order_by_clock [scan_flops $block]]
  set chains 16
  set tiles {}
  foreach inst [top_tiles $block] {
    lassign [top_tile_index [$inst getName]] r c
    lappend tiles [list [expr {4 * $r + $c}] $inst]
  }
  set tiles [lsort -integer -index 0 $tiles]
  if {[llength $tiles] != $chains} {
    error "scan: [llength $tiles] tiles for $chains chains"
  }
  set total [llength $flops]
  set crossings 0
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    set share [lrange $flops $first $last]
    set port_out "scan_out\[$k\]"
    if {[scan_port_distance $block $port_out [lindex $share 0]] < [scan_port_distance $block $port_out [lindex $share end]]} {
      set share [lreverse $share]
    }
    set tile [lindex $tiles $k 1]

    # Tile k: scan_in from the port (through its port buffer, as the RTL joins them)
    if {[[$tile findITerm scan_in] getNet] eq "NULL"} {
      scan_rewire $tile scan_in [scan_net_of_port $block "scan_in\[$k\]"]
    }
    set tile_out [scan_tile_output $block $plan $tile $k]

    # Lockup latch, transparent while the clock is low, on the clock of the
    # share's first flop: that flop then samples the value that the tile
    # held before the edge, whatever the skew between them
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$k"]
    set latch_q [odb::dbNet_create $block "scan_lockup_q_$k"]
    scan_connect $latch D $tile_out
    scan_connect $latch CLK [[[lindex $share 0] findITerm CLK] getNet]
    scan_connect $latch Q $latch_q
    scan_place_near $latch [lindex $share 0]

    set segment_end [scan_chain $block $share $latch_q]
    set buffer [scan_drive_port $block $port_out $segment_end BUFx2_ASAP7_75t_L $k]
    scan_place_at_port $buffer $block $port_out
    set previous ""
    foreach inst $share {
      set net [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $net ne $previous} {
        incr crossings
      }
      set previous $net
    }
    puts "scan stitch: chain $k, [$tile getName], lockup latch, [llength $share] top flops"
  }
  puts "scan stitch: $crossings links between flops of different clock nets"
  global_connect
}
