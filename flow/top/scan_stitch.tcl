# Top scan chains: chain k runs from scan_in[k] through tile k (row-major), a
# lockup latch and a share of the top's flops to scan_out[k]
# Each chain ends on a top flop, so that every scan_out port is driven from
# the strip beside it; in run E2, where the chains ended on the tiles, the far
# tile's scan_out crossed the whole block to the west edge and missed its
# functional-mode budget.  The long net from a tile's scan_out now ends on
# the lockup latch, whose path on to the first flop's SI is a scan path only.
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

top_load place
set db [ord::get_db]
set block [ord::get_db_block]
set plan [top_plan]
dict with plan {}
set scan_en [scan_net_of_port $block scan_en]
set flops [scan_order [scan_flops $block] 1.08]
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

proc port_distance {block port inst} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Contiguous shares of the ordered flops, as even as the count allows
set total [llength $flops]
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last [expr {($k + 1) * $total / $chains - 1}]
  set share [lrange $flops $first $last]
  set port_out "scan_out\[$k\]"
  # The share ends at whichever of its two ends lies nearer its scan_out pin
  if {[port_distance $block $port_out [lindex $share 0]] < [port_distance $block $port_out [lindex $share end]]} {
    set share [lreverse $share]
  }
  set tile [lindex $tiles $k 1]

  # Tile k: scan_in from the port, scan_en from a driver of its own
  scan_rewire $tile scan_in [scan_net_of_port $block "scan_in\[$k\]"]
  set tile_out [odb::dbNet_create $block "scan_tile_out_$k"]
  scan_rewire $tile scan_out $tile_out

  # Lockup latch, transparent while the clock is low, on the clock of the
  # share's first flop: that flop then samples the value that the tile held
  # before the edge, whatever the skew between them
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$k"]
  set latch_q [odb::dbNet_create $block "scan_lockup_q_$k"]
  scan_connect $latch D $tile_out
  scan_connect $latch CLK [[[lindex $share 0] findITerm CLK] getNet]
  scan_connect $latch Q $latch_q
  scan_place_near $latch [lindex $share 0]

  set segment_end [scan_chain $block $share $latch_q]
  set buffer [scan_drive_port $block $port_out $segment_end BUFx2_ASAP7_75t_L $k]
  scan_place_at_port $buffer $block $port_out
  puts "scan stitch: chain $k, [$tile getName], lockup latch, [llength $share] top flops"
}

# scan_en of each tile from a buffer in the clock row straight above its pin
# (rows 34 to 37, one a tile row), so that the drop over the array has a
# driver at its top
set site0 [expr {round($core_x0 * 1000)}]
foreach item $tiles {
  set tile [lindex $item 1]
  lassign [top_tile_index [$tile getName]] r c
  set iterm [$tile findITerm scan_en]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set name "scan_en_r${r}c${c}"
  set driver [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  scan_connect $driver A $scan_en
  scan_connect $driver Y $net
  scan_rewire $tile scan_en $net
  set y [expr {round(($clock_y + 0.27 * (34 + $r)) * 1000)}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $driver setOrient [$row getOrient]
    }
  }
  $driver setLocation [expr {$site0 + round(($px - 500 - $site0) / 54.0) * 54}] $y
  $driver setPlacementStatus PLACED
}
puts "scan stitch: scan_en of each tile from a driver in the clock row"
global_connect
flow_save scan_stitch
