# Top ECO on the routed database: last setup, hold and limit repairs, routed again
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]

top_load_corners route
top_clock_tree_sdc
set_extraction_rules_file $flow_platform/rcx_patterns.rules
top_keep_tile_nets [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
top_report_timing eco_before

# Clock balance on the extracted tree
source [file join [file dirname [info script]] clock.tcl]
set views [flow_env PNR_TILE_VIEWS build/pnr/irc_tile/views]
set tile_slew [clock_mean_slew [get_pins u_tile_r*c*/clk]]
set tile_latency [clock_tile_latency $views/irc_tile_slow.lib [flow_env PNR_TILE_LATENCY 150.0] $tile_slew]
puts [format "eco: tile clk pins' slew %.1f ps, tile insertion delay %.1f ps" $tile_slew $tile_latency]
# PNR_ECO_ROUTE_TIME bounds each stage's routing in seconds, as the route may
# keep markers that the router cannot clear
set route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
if {[flow_env PNR_ECO_ROUTE_TIME ""] ne ""} {
  lappend route_args -droute_time_limit [flow_env PNR_ECO_ROUTE_TIME ""]
}
clock_sram_slew_fix [ord::get_db_block] $route_args [list -ext_model_file $flow_platform/rcx_patterns.rules]
top_report_timing eco_sram_clock
clock_balance_routed [ord::get_db_block] [top_plan] $tile_latency $route_args \
  [list -ext_model_file $flow_platform/rcx_patterns.rules]
top_report_timing eco_balance

# Rounds of repair on extracted wires, each routed again and kept only if it gains
flow_repair eco/routed repair_routed_timing \
  -rounds [flow_env PNR_ECO_ROUNDS 4] \
  -all_gains \
  -setup_margin [flow_env PNR_ROUTED_SETUP_MARGIN 20] \
  -hold_margin [flow_env PNR_ROUTED_HOLD_MARGIN 12] \
  -extract_args [list -ext_model_file $flow_platform/rcx_patterns.rules] \
  {*}[top_routed_design_args] \
  -route_args $route_args

# Hold at the lockup latches
# PNR_LOCKUP_HOLD_PS (0, the default, leaves it out): each scan lockup latch
# whose D pin's hold slack with crosstalk terms at FF is under that many ps
# on the layout tool's extraction takes a delay cell (HB1xp67) before D,
# beside the latch, and the change is routed.  On run X30 the scan outputs
# of tiles r0c1 and r0c3 met hold at their lockup latches by 4.5 ps on the
# extraction and missed by 2.6 ps on sign-off's SPEF (run X33).
if {[flow_env PNR_LOCKUP_HOLD_PS 0] > 0} {
  set limit [flow_env PNR_LOCKUP_HOLD_PS 0]
  follow_edits
  set count 0
  foreach inst [get_cells scan_lockup_*] {
    set name [get_full_name $inst]
    set pin [get_pins $name/D]
    set slack [get_property $pin slack_min]
    puts [format "eco: %s/D hold %.1f ps with crosstalk terms" $name $slack]
    if {$slack < $limit} {
      lassign [[[ord::get_db_block] findInst $name] getLocation] x y
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name lockup_hold -net_name lockup_hold
      puts [format "eco: %s/D hold %.1f ps, a delay cell before it" $name $slack]
      incr count
    }
  }
  puts "eco: $count lockup latches take a delay cell before D (hold under $limit ps)"
  if {$count > 0} {
    puts "eco: [follow_edits -detailed -route_args $route_args \
      -extract_args [list -ext_model_file $flow_platform/rcx_patterns.rules]]"
  }
  global_route -end_incremental
  top_report_timing eco_lockup_hold
}

# Hold at the SRAMs' inputs
# PNR_SRAM_HOLD_PS (0, the default, leaves it out): each SRAM input pin
# (clk aside) whose hold slack with crosstalk terms at FF is under that
# many ps on the layout tool's extraction, and whose setup slack at SS is
# over PNR_SRAM_HOLD_SETUP_PS (40 ps), takes a delay cell (HB1xp67) before
# it, beside the SRAM's pin, and the change is routed.  On run X33 the far
# record SRAM's ce_in and addr_in[1] met hold by 4.5 and 5.1 ps on the
# extraction and missed by 0.4 and 0.6 ps on sign-off's SPEF.
if {[flow_env PNR_SRAM_HOLD_PS 0] > 0} {
  set limit [flow_env PNR_SRAM_HOLD_PS 0]
  set setup_floor [flow_env PNR_SRAM_HOLD_SETUP_PS 40]
  follow_edits
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "fakeram7_*" [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set name "[$inst getName]/[$mterm getName]"
      set pin [get_pins $name]
      set hold [get_property $pin slack_min]
      if {$hold eq "" || abs($hold) > 1e6 || $hold >= $limit} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || abs($setup) > 1e6 || $setup <= $setup_floor} {
        puts [format "eco: %s hold %.1f ps with crosstalk terms, setup %s ps: left as it is" $name $hold $setup]
        continue
      }
      set box [$iterm getBBox]
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {[$box xMax] / 1000.0 + 1.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name sram_hold -net_name sram_hold
      puts [format "eco: %s hold %.1f ps, setup %.1f ps with crosstalk terms: a delay cell before it" $name $hold $setup]
      incr count
    }
  }
  puts "eco: $count SRAM input pins take a delay cell (hold under $limit ps)"
  if {$count > 0} {
    puts "eco: [follow_edits -detailed -route_args $route_args \
      -extract_args [list -ext_model_file $flow_platform/rcx_patterns.rules]]"
  }
  global_route -end_incremental
  top_report_timing eco_sram_hold
}

# Router markers
# The nets named at the router's markers lose their wires and are routed
# again on their guides, with another seed each round, up to
# PNR_ECO_DRC_ROUNDS times (3) or until no marker is left.  Supply nets are
# left as they are.
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set in [open $report r]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  close $in
  return [lsort -unique $nets]
}
# Signal nets whose pins' box, widened by REACH um, holds the middle of a
# marker of the report
proc eco_nets_near {report reach} {
  set block [ord::get_db_block]
  set points {}
  set in [open $report r]
  foreach line [split [read $in] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend points [expr {round(($x0 + $x1) / 2 * 1000)}] [expr {round(($y0 + $y1) / 2 * 1000)}]
    }
  }
  close $in
  set margin [expr {round($reach * 1000)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4} {
      continue
    }
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
    foreach {x y} $points {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
for {set round 0} {$round < [flow_env PNR_ECO_DRC_ROUNDS 3]} {incr round} {
  set report [flow_out reports/eco_drc_$round.rpt]
  drt::check_drc -output_file $report
  set nets [eco_marker_nets $report]
  puts "eco: round $round, [llength $nets] nets at router markers"
  if {[llength $nets] == 0} {
    break
  }
  # From the second round on, the nets around each marker go too: in run
  # X10 the scan-out drop of r3c0 stepped across one M7 track at the same
  # place in every round (two wide M7 ends 0.192 um apart), blocked by the
  # wires beside it.
  if {$round > 0} {
    set nets [lsort -unique [concat $nets [eco_nets_near $report [flow_env PNR_ECO_NEAR_UM 2.0]]]]
    puts "eco: round $round, [llength $nets] nets at and around the markers routed again"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -or_seed [expr {11 + $round}] \
    {*}[lrange $route_args 4 end]
}

flow_save eco
extract_parasitics -for_timing -ext_model_file $flow_platform/rcx_patterns.rules
top_report_timing eco
