# Top scan enables: a driver in the clock row for each tile's scan_en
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
global_connect
flow_save scan_stitch
