# Tile spare cells: 49 groups on a 7 x 7 grid over the whole core, after
# global placement and the scan stitch (doc/plan.rst, "Spare cells")
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

flow_load scan_stitch
set block [ord::get_db_block]
set core [$block getCoreArea]
set n [flow_env PNR_SPARE_GRID 7]
set plan {}
foreach centre [spare_grid [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] \
    [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}] $n $n] {
  lappend plan [concat $centre 1]
}
set clock_net [[$block findBTerm clk] getNet]
set spares [spare_insert $block $plan $clock_net]
global_connect
detailed_placement
check_placement
spare_report_moves $block $::spare_centres
puts "spares: [llength $spares] cells kept from repair: [spare_keep $block 0] now, the flip-flops after the tree"
spare_write_list $block [flow_out spares.txt] [llength $plan]
flow_save spares
