# Top power grid: strip grid to M6, M7 to M9 over the block, tiles and SRAMs joined
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_start
read_db [flow_out floorplan.odb]
set block [ord::get_db_block]
set plan [top_plan]
dict with plan {}

# Strap phases
# The tiles' M6 straps (VSS then VDD, 0.288 um wide, 0.096 um apart) repeat
# every tile_pitch / straps, the first centred 0.513 um above each tile's
# origin (a strap's offset is its centre).  The strip's M6 straps take the same
# pitch and phase, and M8 straps lie over every second M6 pair: VSS over a
# pair's VSS strap, VDD over the next pair's VDD strap.
set m6_pitch [expr {$tile_pitch / $straps}]
set m6_phase [expr {fmod($array_y0 + 0.513 - $core_y0, $m6_pitch)}]
set m8_width 1.6
set vss_offset $m6_phase
set vdd_offset [expr {$m6_phase + 0.384 + $m6_pitch}]
# M7 straps in VSS and VDD pairs every 10.8 um join M6 to M8 at their
# crossings only.  M6 joined straight to M8 would lay an M7 bar along every M8
# strap, which closes M7, the only vertical layer over the tiles, to signals.
set m7_pitch 10.8
set m7_offset 4.0
puts [format "top grid: M6 pitch %.4f um, phase %.4f um, M8 VSS offset %.4f um, VDD offset %.4f um" \
  $m6_pitch $m6_phase $vss_offset $vdd_offset]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: rails, M5 and M6 straps; block straps on M8 and M9, pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_phase
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.0 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch [expr {2 * $m6_pitch}] -offset $vss_offset -nets VSS
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch [expr {2 * $m6_pitch}] -offset $vdd_offset -nets VDD
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts 0.34 um by 0.08 um apart, as the deck's via spacing asks
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins joined to the M7 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells irc_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps over their M4 supply pins, joined to the strip's M6 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_64x256} -halo 2.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
top_place_array_gate $block $plan
flow_save pdn
