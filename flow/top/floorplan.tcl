# Top floorplan: tile array, strip, clock row, SRAMs, pins and taps
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_start
read_verilog [flow_env PNR_NETLIST ""]
link_design irc_top
read_sdc [flow_env PNR_SDC ""]

set db [ord::get_db]
set block [ord::get_db_block]
set plan [top_plan]
dict with plan {}
puts [format "top: die %.3f x %.3f um, tile %.3f um, pitch %.3f um, channel %.3f um, strip %.3f um, clock row from %.3f um" \
  $die_w $die_h $tile_side $tile_pitch $channel $strip_w $clock_y]

initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site asap7sc7p5t
source $flow_platform/openRoad/make_tracks.tcl

# Rows only in the strip and the clock row
# Below the clock row the rows end at the strip's east edge, so that neither
# taps nor cells can enter the channels or the array.
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y / 1000.0 + 0.27 <= $clock_y + 1e-6} {
    set site [$row getSite]
    set sites [expr {int(floor(($strip_x1 - $x / 1000.0) / 0.054 + 1e-6))}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites 54
  }
}

# Tiles, R0, row 0 north, column 0 west
foreach inst [top_tiles $block] {
  lassign [top_tile_index [$inst getName]] r c
  set x [expr {$array_x0 + $c * $tile_pitch}]
  set y [expr {$array_y0 + (3 - $r) * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation R0
  $inst setPlacementStatus FIRM
}

# SRAMs, flush with the west core edge, mirrored (MY) so that their pins face east
# Input buffers at mid-height on either side of the input pins, record
# memories beyond them, beside tile rows 1 and 2.
foreach {name x y} [top_sram_places $block $plan] {
  place_macro -macro_name $name -location "$x $y" -orientation MY
  [$block findInst $name] setPlacementStatus FIRM
}

# Channels and array: routing only
create_blockage -region "$strip_x1 $core_y0 $core_x1 $clock_y"
# Clock row: soft, so that only repair and clock buffers enter it
create_blockage -region "$core_x0 $clock_y $core_x1 $core_y1" -soft

# Pins
top_place_pins $block $plan

# Taps, with a halo of 2 um around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

flow_save floorplan
