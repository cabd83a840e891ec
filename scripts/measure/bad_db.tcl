# Faulty copy of a database: the core filled with extra cells, on which the
# utilization check must fail
#
# MEASURE_DB     database to copy
# MEASURE_BAD    database to write
# MEASURE_ADDED  share of the core area to add as extra cells, in percent
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set count [expr {int($core_area * $::env(MEASURE_ADDED) / 100.0 / $cell_area)}]
set x [$core xMin]
set y [$core yMin]
for {set i 0} {$i < $count} {incr i} {
  set inst [odb::dbInst_create $block $master measure_extra_$i]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [$master getWidth]}]
  if {$x + [$master getWidth] > [$core xMax]} {
    set x [$core xMin]
    set y [expr {$y + [$master getHeight]}]
    if {$y >= [$core yMax]} {
      set y [$core yMin]
    }
  }
}
write_db $::env(MEASURE_BAD)
puts "bad_db: $count extra cells of [$master getName] in $::env(MEASURE_BAD)"
