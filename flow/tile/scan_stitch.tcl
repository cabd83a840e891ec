# Tile scan chain: scan_in, the flops by location, scan_out
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

flow_load place
set block [ord::get_db_block]
set flops [scan_order [scan_flops $block] 1.08]
set last [scan_chain $block $flops [scan_net_of_port $block scan_in]]
# scan_out leaves by the north edge and, at the top, runs up to 300 um of M7
# to a buffer in the clock row: from the BUFx2 that port buffering and repair
# left there, the row-3 tiles' scan_out reached 0.44 ns of slew at that
# buffer (top run F12, limit 0.32 ns).  The port's driver is a BUFx12f,
# fixed by dont_touch on it and on the port's net.
set buffer [scan_drive_port $block scan_out $last BUFx12f_ASAP7_75t_L 0]
scan_place_at_port $buffer $block scan_out
$buffer setDoNotTouch 1
[[$block findBTerm scan_out] getNet] setDoNotTouch 1
puts "scan stitch: one chain of [llength $flops] flops"

# scan_en enters through one BUFx4f at its pin, fixed by dont_touch, which
# drives the tree that repair builds.  Left to repair, the pin fed two
# BUFx12f and two clock gates (14.3 fF in the tile's view), and at the top
# the row-3 tiles' scan_en, 316 um of M7 below their drivers, reached 0.30 to
# 0.32 ns of slew against 0.30 ns (top run F13).
set scan_en_port [[$block findBTerm scan_en] getNet]
set scan_en_inner [odb::dbNet_create $block scan_en_tree]
foreach iterm [$scan_en_port getITerms] {
  $iterm disconnect
  $iterm connect $scan_en_inner
}
set scan_en_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] scan_en_buf]
scan_connect $scan_en_buffer A $scan_en_port
scan_connect $scan_en_buffer Y $scan_en_inner
scan_place_at_port $scan_en_buffer $block scan_en
$scan_en_buffer setDoNotTouch 1

# connect the new buffer's supplies
global_connect
flow_save scan_stitch
