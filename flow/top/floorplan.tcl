# Top floorplan: tile array, strip, clock row, SRAMs, pins and taps
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_start
read_verilog [flow_env PNR_NETLIST ""]
link_design irc_top
read_sdc [flow_env PNR_SDC ""]
flow_aim
top_repair_parts

set db [ord::get_db]
set block [ord::get_db_block]
set plan [top_plan]
dict with plan {}
puts [format "top: die %.3f x %.3f um, tile %.3f um, pitch %.3f um, channel %.3f um, strip %.3f um, clock row from %.3f um" \
  $die_w $die_h $tile_side $tile_pitch $channel $strip_w $clock_y]

initialize_floorplan -die_area "0 0 $die_w $die_h" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site asap7sc7p5t
source $flow_platform/openRoad/make_tracks.tcl

# Rows in the strip, the clock row and the tie row and column
# Below the clock row the rows end at the strip's east edge, so that neither
# taps nor cells can enter the channels or the array; the south tie row runs
# the whole width, and the east tie column takes short rows beside the array.
set array_y1 [expr {$array_y0 + $array_size}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y / 1000.0 >= $array_y0 - 1e-6 && $y / 1000.0 + 0.27 <= $array_y1 + 1e-6} {
    set sites [expr {int(round(($tie_x1 - $tie_x0) / 0.054))}]
    odb::dbRow_create $block "[$row getName]_east" [$row getSite] [expr {round($tie_x0 * 1000)}] $y \
      [$row getOrient] HORIZONTAL $sites 54
  }
  if {$y == round($core_y0 * 1000)} {
    continue
  }
  if {$y / 1000.0 + 0.27 <= $clock_y + 1e-6} {
    set site [$row getSite]
    set sites [expr {int(floor(($strip_x1 - $x / 1000.0) / 0.054 + 1e-6))}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites 54
  }
}

# SRAMs, flush with the west core edge, mirrored (MY) so that their pins face east
# Input buffers at mid-height on either side of the input pins, record
# memories beyond them, beside tile rows 1 and 2.
foreach {name x y} [top_sram_places $block $plan] {
  place_macro -macro_name $name -location "$x $y" -orientation MY
  [$block findInst $name] setPlacementStatus FIRM
}

# Channels, array and the loop bands: routing only
# The tie row and column stay out of it, whose fixed cells would fail the
# placement check; their ties and fillers fill them.
set tie_y0 [expr {$core_y0 + 0.27}]
set column_y0 [expr {$core_y0 + ceil(($array_y0 - $core_y0) / 0.27 - 1e-6) * 0.27}]
set column_y1 [expr {$core_y0 + floor(($array_y1 - $core_y0) / 0.27 + 1e-6) * 0.27}]
create_blockage -region "$strip_x1 $tie_y0 $tie_x0 $clock_y"
create_blockage -region "$tie_x1 $tie_y0 $core_x1 $clock_y"
create_blockage -region "$tie_x0 $tie_y0 $tie_x1 $column_y0"
create_blockage -region "$tie_x0 $column_y1 $tie_x1 $clock_y"
# Clock row: soft, so that only repair and clock buffers enter it
create_blockage -region "$core_x0 $clock_y $core_x1 $core_y1" -soft

# Pins
top_place_pins $block $plan

# Taps, with a halo of 2 um around the SRAMs
# The tiles come after the taps: their halo would cut the clock row's first
# rows and the whole east tie column, which keep a gap of their own instead.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Tiles, R0, row 0 north, column 0 west
foreach inst [top_tiles $block] {
  lassign [top_tile_index [$inst getName]] r c
  set x [expr {$array_x0 + $c * $tile_pitch}]
  set y [expr {$array_y0 + (3 - $r) * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation R0
  $inst setPlacementStatus FIRM
}

# Ties beside the tiles' constant inputs
top_place_ties $block $plan

flow_save floorplan
