# Top scan enables, control and reset: a driver in the clock row for each
# tile's scan_en, control and reset pins
# The chains themselves are stitched behind the clock tree (flow/top/cts.tcl,
# flow/top/scan_chains.tcl).
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

top_load place
set db [ord::get_db]
set block [ord::get_db_block]
set plan [top_plan]
dict with plan {}
set scan_en [scan_net_of_port $block scan_en]
set tiles {}
foreach inst [top_tiles $block] {
  lassign [top_tile_index [$inst getName]] r c
  lappend tiles [list [expr {4 * $r + $c}] $inst]
}

# scan_en of each tile from a buffer in the clock row straight above its pin
# (beside the tile's control registers in rows 26 to 33), so that the drop
# over the array has a driver at its top.  The buffers and their drops are
# fixed: in run F3b repair moved or shrank five of them, and the far tiles'
# scan_en reached 0.41 ns of slew against 0.30 ns.  They are BUFx24 of the
# SLVT flavour, as the clock drops' drivers over the same 300 um of M7: from
# BUFx12f the row-3 tiles' scan_en reached 0.42 to 0.44 ns in run F12, and
# from the LVT BUFx24 0.30 to 0.32 ns in run F13.
set site0 [expr {round($core_x0 * 1000)}]
foreach item $tiles {
  set tile [lindex $item 1]
  lassign [top_tile_index [$tile getName]] r c
  set iterm [$tile findITerm scan_en]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set name "scan_en_r${r}c${c}"
  set driver [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  scan_connect $driver A $scan_en
  scan_connect $driver Y $net
  scan_rewire $tile scan_en $net
  set y [expr {round(($clock_y + 0.27 * (26 + 2 * $r)) * 1000)}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $driver setOrient [$row getOrient]
    }
  }
  $driver setLocation [expr {$site0 + round(($px + 7000 - $site0) / 54.0) * 54}] $y
  $driver setPlacementStatus FIRM
  $driver setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "scan stitch: scan_en of each tile from a driver in the clock row"

# Control and reset drops
# Each tile's control and reset pins take a driver of their own in the clock
# row straight above the pin, in the odd row beside its scan_en driver (rows
# 27, 29, 31 and 33 for tile rows 0 to 3), so that each drop is one designed
# stage: a BUFx24 over one wide M7 wire down the tile's column, with one
# narrow step on M6 in the last channel (the rule and layers are set behind
# the tree, flow/top/cts.tcl).  Driver and drop are
# fixed.  Left to the repairs, these drops became chains of up to eleven
# buffers west along the clock row, down the strip and east along the
# channel on M6 (about 850 um for r3c2's ctl_shift in run X13), which lost
# up to 320 ps with crosstalk on sign-off's parasitics, while r3c3's near
# straight drops did not miss (runs/r_x_aim.rst, run X14).
set control_pins {rst_n ctl_step ctl_replay ctl_swap ctl_energy ctl_shift}
set control_drivers 0
# Fixed cells of the clock row (tap cells, the scan_en drivers), by row
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < round($clock_y * 1000)} {
    continue
  }
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# The first site at or east of x where a cell of the given width overlaps
# no fixed cell of the row
proc drop_free_x {spans x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$x + 54 * int(ceil(($x1 - $x) / 54.0))}]
        set moved 1
      }
    }
  }
  return $x
}
foreach item $tiles {
  set tile [lindex $item 1]
  lassign [top_tile_index [$tile getName]] r c
  set y [expr {round(($clock_y + 0.27 * (27 + 2 * $r)) * 1000)}]
  set orient ""
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      set orient [$row getOrient]
    }
  }
  set k 0
  foreach pin $control_pins {
    set iterm [$tile findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
      error "scan stitch: u_tile_r${r}c${c}/$pin has no net"
    }
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set name "drop_r${r}c${c}_$pin"
    set driver [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_SL] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    scan_connect $driver A $old
    scan_connect $driver Y $net
    scan_rewire $tile $pin $net
    if {$orient ne ""} {
      $driver setOrient $orient
    }
    # Six drivers of 1.62 um side by side, 1.728 um apart, in a band of its
    # own for each tile row, so that the drops to rows 1 to 3 pass over the
    # tiles above them clear of those tiles' pins and of each other, and
    # step across to their pins on M6 in the channel above their own tile:
    # with all 36 drops of a column aimed at the same pins, the wide M7
    # wires jogged on M7 and left 32 of the router's markers (run X14, first
    # route)
    set band [lindex {-5200 -17000 12500 -28800} $r]
    set spans [expr {[dict exists $fixed_spans $y] ? [dict get $fixed_spans $y] : {}}]
    set width [[$driver getMaster] getWidth]
    set x [drop_free_x $spans [expr {$site0 + round(($px + $band + 1728 * $k - $site0) / 54.0) * 54}] $width]
    $driver setLocation $x $y
    dict lappend fixed_spans $y [list $x [expr {$x + $width}]]
    $driver setPlacementStatus FIRM
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
    incr k
    incr control_drivers
  }
}
puts "scan stitch: $control_drivers control and reset drops from drivers in the clock row"
global_connect
flow_save scan_stitch
