# Tile repairs on the routed database: nets at sign-off DRC markers routed again
source [file join [file dirname [info script]] .. common.tcl]

flow_load_corners route
flow_clock_tree_sdc
set_wire_rc -clock -layer M5
set_extraction_rules_file $flow_platform/rcx_patterns.rules
set_routing_layers -signal M2-M6 -clock M4-M6

# Markers
# A file of the deck's markers, a line each: rule, then the box in microns.
# Where a net runs through a cell's M1 pin from one V1 to another across a V0
# of the cell, V0.M1.AUX.3 fails.  The router takes the same way again into
# the same pin, so the cell is mirrored (N to FN, S to FS and back), which
# moves its pins to other tracks, and every net of the cell is routed again.
set rules {V0.M1.AUX.3}
set mirror {R0 MY MY R0 MX R180 R180 MX}
# Markers in the build folder that are older than the routed database
# belong to an earlier layout and are left out.  The committed list
# (flow/tile/eco_markers.txt) is taken as it is, since the route repeats
# exactly at a fixed seed and thread count.
set markers [flow_env PNR_ECO_MARKERS ""]
set block [ord::get_db_block]
set cells {}
set committed [string match "flow/*" $markers]
if {$markers ne "" && !$committed && [file exists $markers] && [file mtime $markers] < [file mtime [flow_out route.odb]]} {
  puts "eco: $markers is older than the routed database and is left out"
} elseif {$markers ne "" && [file exists $markers]} {
  set in [open $markers r]
  foreach line [split [read $in] \n] {
    if {[llength $line] != 5 || [lindex $line 0] ni $rules} {
      continue
    }
    lassign $line rule x0 y0 x1 y1
    set x [expr {round(($x0 + $x1) / 2 * 1000)}]
    set y [expr {round(($y0 + $y1) / 2 * 1000)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] getType] eq "CORE" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend cells $inst
      }
    }
  }
  close $in
}
set cells [lsort -unique $cells]
set nets {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  $inst setOrient [dict get $mirror [$inst getOrient]]
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
puts "eco: [llength $cells] cells mirrored at markers ([lmap inst $cells {$inst getName}]), [llength $nets] nets routed again"

# Route again
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [flow_out reports/eco_drc.rpt] -bottom_routing_layer M1 -top_routing_layer M6 \
    -or_seed [flow_env PNR_ECO_SEED 7]
}

# Wiring faults
# A net whose wires close a loop or leave a dead end (check_wiring) loses its
# wires and is routed again on its guides: in run X5 the routed repair left
# one loop on M1 in the net _01427_, which the project's crosstalk sessions
# refuse as a wiring fault.  Up to PNR_ECO_WIRING_ROUNDS rounds (3), each
# with another seed.  From the second round on, the cell under a fault that
# stayed is mirrored as at a marker: in run X28 a loop on M1 through a
# cell's pin in net _14366_ came back after six rounds on the guides alone,
# and went with the cell there mirrored.
proc eco_wiring_places {} {
  with_output_to_variable report { check_wiring -verbose }
  set places {}
  foreach line [split $report \n] {
    if {[regexp {^(Loop|Open|Dead end|Ring|Joint)\S*\s+\S+\s+\S+\s+\(([-0-9.]+),\s*([-0-9.]+)\)} $line -> kind x y]} {
      lappend places [list $x $y]
    }
  }
  return $places
}
proc eco_wiring_nets {} {
  with_output_to_variable report { check_wiring -verbose }
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^(Loop|Open|Dead end|Ring|Joint)\S*\s+(\S+)\s} $line -> kind name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
for {set round 0} {$round < [flow_env PNR_ECO_WIRING_ROUNDS 3]} {incr round} {
  set faults [check_wiring]
  if {$faults == 0} {
    break
  }
  set nets {}
  foreach name [eco_wiring_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  puts "eco: wiring round $round, $faults faults on [llength $nets] signal nets ([lmap net $nets {$net getName}])"
  if {[llength $nets] == 0} {
    break
  }
  if {$round > 0} {
    foreach place [eco_wiring_places] {
      lassign $place px py
      set x [expr {round($px * 1000)}]
      set y [expr {round($py * 1000)}]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lassign [$inst getLocation] ix iy
          $inst setOrient [dict get $mirror [$inst getOrient]]
          $inst setLocation $ix $iy
          puts "eco: wiring round $round, [$inst getName] mirrored at ($px, $py)"
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
              lappend nets $net
            }
          }
        }
      }
    }
    set nets [lsort -unique $nets]
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [flow_out reports/eco_wiring_drc_$round.rpt] -bottom_routing_layer M1 -top_routing_layer M6 \
    -or_seed [expr {[flow_env PNR_ECO_SEED 7] + $round + 1}]
}
puts "eco: [check_wiring] wiring faults left"

flow_save eco
extract_parasitics -for_timing
flow_report_timing eco extracted
