# Tile floorplan, pins and taps
source [file join [file dirname [info script]] .. common.tcl]

flow_start
read_verilog [flow_env PNR_NETLIST ""]
link_design irc_tile
read_sdc [flow_env PNR_SDC ""]
flow_aim

# Side from the synthesized area
# The scan swap turns each flop into an SDFH cell of the same drive, 0.073 um2
# larger (0.3645 against 0.2916 at x1), so the side is sized for the cell area
# after the swap at the starting utilization of 58%:
#   side = sqrt((cell area + flops * 0.073) / 0.58), rounded up to whole rows
# (0.27 um, five sites of 0.054 um).  26,000 cells of about 0.115 um2 give
# about 3,000 um2 and a side of about 72 um.
set util [flow_env PNR_TILE_UTIL 0.58]
set block [ord::get_db_block]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match "DFF*" [$master getName]]} {
    incr flops
  }
}
set scan_area [expr {$cell_area + 0.0729 * $flops}]
set side [expr {ceil(sqrt($scan_area / $util) / 0.27 - 1e-9) * 0.27}]
lassign [flow_tile_pitch $side] pitch straps
puts [format "tile: cell area %.1f um2, %d flops, after scan %.1f um2, side %.2f um, array pitch %.2f um" \
  $cell_area $flops $scan_area $side $pitch]

# Core one row inside the die at the south and north edges
# The rails on the core's edge rows and their via stacks reach up to 23 nm past
# the rows (runs/handoff_check.txt, release 1.0), which put the GDS outside the
# abstract's outline; with the core inside, the outline holds every shape.  The
# floorplanner puts the core's edges on whole rows (IFP-0028 snapped the 0.135
# um asked for in release 1.1 to 0.27 um), so the inset is one row, and the
# tile keeps 345 of its 347 rows.
set core_inset [flow_env PNR_CORE_INSET 0.27]
initialize_floorplan -die_area "0 0 $side $side" \
  -core_area "0 $core_inset $side [expr {$side - $core_inset}]" -site asap7sc7p5t
source $flow_platform/openRoad/make_tracks.tcl

# Pin slots
# Each output faces its partner input on the neighbour at the same offset: a
# slot holds a west pin and an east pin at the same y, or a north pin and a
# south pin at the same x.
proc bus_pairs {first second width} {
  set pairs {}
  for {set k 0} {$k < $width} {incr k} {
    lappend pairs [list "${first}\[$k\]" "${second}\[$k\]"]
  }
  return $pairs
}

set horizontal {}
foreach {west east width} {
  xw_i xe_o 160
  xw_o xe_i 160
  arow_w_i arow_e_o 36
  arow_w_o arow_e_i 36
  sh_w_i sh_e_o 40
  sh_w_o sh_e_i 40
  en_w_o en_e_i 49
} {
  set horizontal [concat $horizontal [bus_pairs $west $east $width]]
}
set vertical {}
foreach {north south width} {
  xn_i xs_o 160
  xn_o xs_i 160
  acol_n_i acol_s_o 36
  acol_n_o acol_s_i 36
} {
  set vertical [concat $vertical [bus_pairs $north $south $width]]
}
set north_only {rst_n diag_en edge_n edge_w ctl_step ctl_replay ctl_swap ctl_energy ctl_shift scan_en scan_in scan_out}

set pin_length 0.24
set margin 1.0

# west and east on M4 tracks
set track 0.048
set offset 0.012
set first [expr {int(ceil(($margin - $offset) / $track))}]
set last [expr {int(floor(($side - $margin - $offset) / $track))}]
set count [llength $horizontal]
set step [expr {double($last - $first) / $count}]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $horizontal $i] west east
  set y [expr {$offset + $track * ($first + int(($i + 0.5) * $step))}]
  place_pin -pin_name $west -layer M4 -location "[expr {$pin_length / 2}] $y" -pin_size "$pin_length 0.024"
  place_pin -pin_name $east -layer M4 -location "[expr {$side - $pin_length / 2}] $y" -pin_size "$pin_length 0.024"
}

# north and south on M5 tracks, with clk and the control pins at the middle
# of the north edge; tracks under the M5 straps of the grid (pitch 5.4 um,
# two straps of 0.12 um 0.072 um apart) stay free
proc free_m5_track {x} {
  set phase [expr {fmod($x - $::flow_m5_strap_offset, 5.4)}]
  if {$phase < 0} {
    set phase [expr {$phase + 5.4}]
  }
  return [expr {$phase > 0.312 + 0.06 && $phase < 5.4 - 0.06}]
}
set first [expr {int(ceil(($margin - $offset) / $track))}]
set last [expr {int(floor(($side - $margin - $offset) / $track))}]
set middle [expr {($first + $last) / 2}]
set tracks {}
for {set t $first} {$t <= $last} {incr t} {
  if {[free_m5_track [expr {$offset + $track * $t}]]} {
    lappend tracks $t
  }
}
set centre [lsearch -sorted -integer -bisect $tracks $middle]
set control_pins [concat [list clk] $north_only]
set control_count [expr {[llength $control_pins] * 3}]
set control_first [expr {$centre - $control_count / 2}]
set control_tracks [lrange $tracks $control_first [expr {$control_first + $control_count - 1}]]
set pair_tracks [concat [lrange $tracks 0 [expr {$control_first - 1}]] [lrange $tracks [expr {$control_first + $control_count}] end]]
set count [llength $vertical]
set step [expr {double([llength $pair_tracks]) / $count}]
for {set i 0} {$i < $count} {incr i} {
  set t [lindex $pair_tracks [expr {int(($i + 0.5) * $step)}]]
  lassign [lindex $vertical $i] north south
  set x [expr {$offset + $track * $t}]
  place_pin -pin_name $north -layer M5 -location "$x [expr {$side - $pin_length / 2}]" -pin_size "0.024 $pin_length"
  place_pin -pin_name $south -layer M5 -location "$x [expr {$pin_length / 2}]" -pin_size "0.024 $pin_length"
}
# clk in the middle of the control pins
set order [concat [lrange $north_only 0 5] [list clk] [lrange $north_only 6 end]]
for {set i 0} {$i < [llength $order]} {incr i} {
  set x [expr {$offset + $track * [lindex $control_tracks [expr {3 * $i + 1}]]}]
  place_pin -pin_name [lindex $order $i] -layer M5 -location "$x [expr {$side - $pin_length / 2}]" -pin_size "0.024 $pin_length"
}

# Taps
# ASAP7 asks for a tap within 30 um of each cell along its wells; the
# platform's distance of 25 um leaves a margin.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

flow_save floorplan
