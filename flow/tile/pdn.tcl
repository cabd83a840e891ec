# Tile power grid
source [file join [file dirname [info script]] .. common.tcl]

flow_start
read_db [flow_out floorplan.odb]

set block [ord::get_db_block]
set side [expr {[[$block getDieArea] dx] / 1000.0}]
lassign [flow_tile_pitch $side] pitch straps
# M6 straps at a whole fraction of the array pitch, so that the top's M8
# straps land on the same straps of every tile
set m6_pitch [expr {$pitch / $straps}]
puts [format "tile grid: side %.3f um, array pitch %.3f um, M6 pitch %.4f um" $side $pitch $m6_pitch]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Supply pins on M6 only
# With the core on the die's edge, the rails' ends on M1 and M2 become pins
# too; the top joins the tile on M6 alone, so those are removed.
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "M6"} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus FIRM
}

flow_save pdn
