# Top spare cells: groups over the strip, denser over the back end and the
# sequencer, and along the clock row, after global placement and the scan
# stitch (doc/plan.rst, "Spare cells")
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

top_load scan_stitch
set block [ord::get_db_block]
set plan [top_plan]
dict with plan {}

# Strip: a grid of 3 x 14 groups over the strip's whole height, about 18 by
# 29 um apart
set groups {}
foreach centre [spare_grid $core_x0 $core_y0 $strip_x1 $clock_y 3 14] {
  lappend groups [concat $centre 1]
}

# Back end and sequencer: 2 x 3 more groups over the middle of each unit's
# cells (from the 10th to the 90th percentile of their places in x and in y),
# since a late fix is likeliest in their control logic
proc unit_box {block pattern} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / 1000.0}]
    lappend ys [expr {$y / 1000.0}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set n [llength $xs]
  if {$n < 10} {
    error "spares: only $n cells match $pattern"
  }
  set lo [expr {int(0.1 * $n)}]
  set hi [expr {int(0.9 * $n)}]
  return [list [lindex $xs $lo] [lindex $ys $lo] [lindex $xs $hi] [lindex $ys $hi]]
}
foreach unit {u_back.* u_seq.*} {
  lassign [unit_box $block $unit] x0 y0 x1 y1
  puts [format "spares: %s middle box %.1f %.1f %.1f %.1f um" $unit $x0 $y0 $x1 $y1]
  foreach centre [spare_grid $x0 $y0 $x1 $y1 2 3] {
    lappend groups [concat $centre 1]
  }
}

# Clock row: one group every 50 um or so east of the strip, without a
# flip-flop: the row's registers hang on the array's tree, whose balance
# against the tiles a new sink would upset
set row_x0 $strip_x1
set row_n [expr {max(1, round(($core_x1 - $row_x0) / 50.0))}]
foreach centre [spare_grid $row_x0 $clock_y $core_x1 $core_y1 $row_n 1] {
  lappend groups [concat $centre 0]
}

set clock_net [[$block findBTerm clk] getNet]
set spares [spare_insert $block $groups $clock_net]
global_connect
detailed_placement
check_placement
spare_report_moves $block $::spare_centres
puts "spares: [llength $spares] cells kept from repair: [spare_keep $block 0] now, the flip-flops after the tree"
spare_write_list $block [flow_out spares.txt] [llength $groups]
flow_save spares
