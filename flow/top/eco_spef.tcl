# Top ECO on sign-off's parasitics: driver sizing under the aim with its
# crosstalk terms on, timed on the SPEF files that sign-off extracted from
# the same routed layout, then the changed cells placed and their nets
# routed again
#
# A trial stage, run by hand and not by make pnr (run X27 in
# runs/r_x_aim.rst); it does not converge and no release layout uses it.
# The flow's repairs time the top on the layout tool's own extraction, on
# which R5's top meets setup with crosstalk terms (0.0 ps, the borrowing
# scan latch); on sign-off's SPEF files of the same layout it misses by 31.0
# ps, and runs X22 to X26 missed by 39.5 to 63.7 ps there, on nets of 40 to
# 136 um that are 70 to 80% coupling, where the two sources differ by up to
# 80 ps on one path.  This stage reads the SPEF files of a sign-off run on
# the layout and sizes what they show.
#
#   PNR_ECO_SPEF_DIR      folder of SS.spef and FF.spef (required)
#   PNR_ECO_SPEF_FROM     stage whose database is sized (eco)
#   PNR_ECO_SPEF_SETUP    setup slack in ps that a path must reach (0)
#   PNR_ECO_SPEF_ROUNDS   rounds of sizing (6)
# It writes eco_spef.odb and .def; flow/top/final.tcl then takes it with
# PNR_FINAL_FROM=eco_spef.
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

set spef_dir [flow_env PNR_ECO_SPEF_DIR ""]
if {$spef_dir eq ""} {
  error "eco_spef: PNR_ECO_SPEF_DIR is not given"
}
foreach corner {SS FF} {
  if {![file readable $spef_dir/$corner.spef]} {
    error "eco_spef: no $spef_dir/$corner.spef"
  }
}
top_load_corners [flow_env PNR_ECO_SPEF_FROM eco]
top_clock_tree_sdc
set_extraction_rules_file $flow_platform/rcx_patterns.rules
top_keep_tile_nets [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner -keep_capacitive_coupling $spef_dir/$corner.spef
}
puts "eco_spef: sign-off's parasitics $spef_dir/SS.spef and FF.spef"
top_report_timing eco_spef_before

# Sizing by sign-off's parasitics
# The layout tool's repair_timing, run on these files, was taken back both
# times (run X27): timed in full, its result was -111.7 ps, since the nets
# it touches go back to its own estimates.  This stage sizes instead: each
# round takes the setup paths at SS that miss PNR_ECO_SPEF_SETUP (ps) with
# crosstalk terms, and in each path the driver whose stage (its input to
# its net's load) takes longest among those that can grow; each such cell
# takes the smallest cell of its kind and flavour with at least twice its
# drive.  Nets keep their wires, so sign-off's parasitics still time every
# net, and the round is timed again on them; up to PNR_ECO_SPEF_ROUNDS
# rounds (6).  Clock cells, hold and delay cells, latches, clock gates,
# blocks, dont_touch cells and cells placed by design (FIRM) keep theirs.
proc eco_drive {name} {
  if {![regexp {x(p?)(\d+)(p(\d+))?(f?)_ASAP7_75t_[A-Z]+$} $name -> frac whole - part fast]} {
    return ""
  }
  if {$frac eq "p"} {
    set drive [expr {double("0.$whole")}]
  } elseif {$part ne ""} {
    set drive [expr {double("$whole.$part")}]
  } else {
    set drive [expr {double($whole)}]
  }
  if {$fast eq "f"} {
    set drive [expr {$drive + 0.01}]
  }
  return $drive
}

proc eco_kind {name} {
  if {![regexp {^(.+?)x(p?\d+(p\d+)?f?)_(ASAP7_75t_[A-Z]+)$} $name -> kind - - flavour]} {
    return ""
  }
  return [list $kind $flavour]
}

set eco_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set kind [eco_kind $name]
    if {$kind ne ""} {
      dict lappend eco_masters $kind [list [eco_drive $name] $name]
    }
  }
}

proc eco_stronger {name} {
  set kind [eco_kind $name]
  if {$kind eq "" || ![dict exists $::eco_masters $kind]} {
    return ""
  }
  if {[regexp {^(HB|ICG|DLL|TIE|FILL|DECAP|TAP|CKINV)} $name]} {
    return ""
  }
  set drive [eco_drive $name]
  set best ""
  set best_drive 1e9
  foreach item [dict get $::eco_masters $kind] {
    lassign $item d other
    if {$d >= 2.0 * $drive && $d < $best_drive} {
      set best $other
      set best_drive $d
    }
  }
  return $best
}

proc eco_size_round {margin} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]]
  set chosen [dict create]
  foreach path $paths {
    set points [get_property $path points]
    set arrivals {}
    foreach point $points {
      lappend arrivals [get_property $point arrival]
    }
    set best ""
    set best_stage -1
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
      set pin [get_property [lindex $points $i] pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match "clkbuf*" $inst_name] || [string match "clock_*" $inst_name]} {
        continue
      }
      set stronger [eco_stronger $master]
      if {$stronger eq ""} {
        continue
      }
      set stage [expr {[lindex $arrivals [expr {$i + 1}]] - [lindex $arrivals [expr {$i - 1}]]}]
      if {$stage > $best_stage} {
        set best_stage $stage
        set best [list $inst $stronger]
      }
    }
    if {$best ne ""} {
      dict set chosen [[lindex $best 0] getName] $best
    }
  }
  dict for {name item} $chosen {
    lassign $item inst stronger
    $inst swapMaster [[ord::get_db] findMaster $stronger]
  }
  return [list [llength $paths] [dict size $chosen]]
}

set margin [flow_env PNR_ECO_SPEF_SETUP 0]
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
follow_edits
set sized 0
for {set round 0} {$round < [flow_env PNR_ECO_SPEF_ROUNDS 6]} {incr round} {
  lassign [eco_size_round $margin] missing count
  incr sized $count
  puts [format "eco_spef: round %d, %d endpoints under %.1f ps, %d cells sized; setup %.1f ps, hold %.1f ps on sign-off's parasitics" \
    $round $missing $margin $count [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$count == 0} {
    break
  }
}
puts "eco_spef: $sized cells sized"
top_report_timing eco_spef_sized
puts "eco_spef: [follow_edits -detailed -route_args $route_args \
  -extract_args [list -exact -ext_model_file $flow_platform/rcx_patterns.rules]]"
global_route -end_incremental
flow_save eco_spef
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
top_report_timing eco_spef
