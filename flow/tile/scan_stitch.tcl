# Tile scan chain: scan_in, the flops by location, scan_out
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

flow_load place
set block [ord::get_db_block]
set flops [scan_order [scan_flops $block] 1.08]
set last [scan_chain $block $flops [scan_net_of_port $block scan_in]]
set buffer [scan_drive_port $block scan_out $last BUFx2_ASAP7_75t_L 0]
scan_place_at_port $buffer $block scan_out
puts "scan stitch: one chain of [llength $flops] flops"

# connect the new buffer's supplies
global_connect
flow_save scan_stitch
