# Top scan chains: chain k runs from scan_in[k] through a share of the top's
# flops, a lockup latch and tile k (row-major) to scan_out[k]
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

top_load place
set db [ord::get_db]
set block [ord::get_db_block]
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

# Contiguous shares of the ordered flops, as even as the count allows
set total [llength $flops]
for {set k 0} {$k < $chains} {incr k} {
  set first [expr {$k * $total / $chains}]
  set last [expr {($k + 1) * $total / $chains - 1}]
  set share [lrange $flops $first $last]
  set tile [lindex $tiles $k 1]
  set segment_end [scan_chain $block $share [scan_net_of_port $block "scan_in\[$k\]"]]

  # Lockup latch, transparent while the clock is low, on the clock of the
  # segment's last flop: the tile's first flop then samples the value that
  # the segment held before the edge, whatever the skew between them
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "scan_lockup_$k"]
  set latch_q [odb::dbNet_create $block "scan_lockup_q_$k"]
  scan_connect $latch D $segment_end
  scan_connect $latch CLK [[[lindex $share end] findITerm CLK] getNet]
  scan_connect $latch Q $latch_q
  scan_place_near $latch [lindex $share end]

  # Tile k: scan_in from the latch, scan_en from the port, scan_out to scan_out[k]
  scan_rewire $tile scan_in $latch_q
  scan_rewire $tile scan_en $scan_en
  set tile_out [odb::dbNet_create $block "scan_tile_out_$k"]
  scan_rewire $tile scan_out $tile_out
  set buffer [scan_drive_port $block "scan_out\[$k\]" $tile_out BUFx2_ASAP7_75t_L $k]
  scan_place_at_port $buffer $block "scan_out\[$k\]"
  puts "scan stitch: chain $k, [llength $share] top flops, lockup latch, [$tile getName]"
}
global_connect
flow_save scan_stitch
