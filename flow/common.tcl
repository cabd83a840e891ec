# Physical flow common procedures

set flow_platform $::env(FLOW_HOME)/platforms/asap7
set flow_root [file normalize [file join [file dirname [info script]] ..]]

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_vts [flow_env PNR_VTS {L SL}]

# First M5 strap pair of the tile grid, 0.3 um from the west edge; offsets of
# 0.396 and 1.02 um left 52% of the die over the detailed router's capacity
# after global routing, against 42% at 0.3 um
set flow_m5_strap_offset [flow_env PNR_M5_OFFSET 0.3]

# technology and cell views
proc flow_read_lefs {} {
  global flow_platform flow_vts
  read_lef $flow_platform/lef/asap7_tech_1x_201209.lef
  foreach vt $flow_vts {
    read_lef $flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [flow_env PNR_EXTRA_LEFS ""] {
    read_lef $lef
  }
}

# Liberty of one corner: SS, TT or FF
proc flow_lib_files {corner} {
  global flow_platform flow_vts
  set dir $flow_platform/lib/NLDM
  set files {}
  foreach vt $flow_vts {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach lib [flow_env PNR_EXTRA_LIBS_$corner ""] {
    lappend files $lib
  }
  return $files
}

proc flow_read_libs {corner} {
  foreach lib [flow_lib_files $corner] {
    read_liberty $lib
  }
}

# Cells kept out of repair: the platform's weak cells and the scan and gate cells placed by hand
proc flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}
}

proc flow_start {} {
  set_thread_count [flow_env PNR_THREADS 8]
  set_effort [flow_env PNR_EFFORT normal]
  flow_read_lefs
  flow_read_libs SS
}

# Timing under the layout tool's aim at sign-off (set_signoff_aim with the
# tool's own factors), crosstalk terms on: placement, the repairs and the
# reports then see what switching neighbours do to late and early edges
# (runs/r_xtalk.rst).  PNR_AIM=0 times by the tables alone, as releases 1.0
# and 1.1 did.  The aim is kept in the database; it is set again behind
# each read of the SDC.
proc flow_aim {} {
  if {[flow_env PNR_AIM 1]} {
    # PNR_AIM_SHARE (empty, the default: the tool's own choice) aims the
    # level's timing and repairs at a larger share on late data, as a
    # margin: the flat top times the tiles' cells with the top's share
    # (1.04), where the tile alone takes 0.94.  The tile under 1.04 (run
    # X23) missed setup by 41.2 ps on global routes at 70.7% utilization,
    # over the 70% limit, and was stopped there.
    if {[flow_env PNR_AIM_SHARE ""] ne ""} {
      set_signoff_aim -share [flow_env PNR_AIM_SHARE ""]
    } else {
      set_signoff_aim
    }
    # Every port keeps its buffer, as sign-off's electrical check asks: under
    # the aim, ports whose outside the constraints give get none (run X4:
    # 819 tile ports met logic directly)
    set_signoff_parts -bare_ports 0
    puts "flow: set_signoff_aim [get_signoff_aim]; parts '[get_signoff_parts]'"
  } else {
    set_signoff_aim -off
  }
}

# Crosstalk terms of the aim on (1) or off (0), where the aim is on.  The
# tile's hold repair behind the tree runs with them off: on estimated wires
# the early terms cost the tile 4,700 hold buffers at the tree (run X1) where
# the routed layout of release 1.1 missed hold with crosstalk at 448
# endpoints, and 70.8% of the tile's core filled up before detailed routing,
# which then did not converge.  Hold with crosstalk is repaired on the global
# routes and the routed wires.  The top keeps them on at the tree: there the
# buffers only moved to the repair on global routes (5,559 and 6,021 in runs
# X5 and X6).
proc flow_crosstalk_terms {on} {
  if {[flow_env PNR_AIM 1]} {
    set_signoff_parts -crosstalk_terms $on
  }
}

# Repair accounting
# Each repair call runs through flow_repair, which prints the cells and the
# buffers (every master whose name begins with BUF or HB) that it added, and
# stops the stage when the buffers added exceed PNR_REPAIR_BUDGET (8,000 by
# default; 0 sets no budget): in run F12 one repair with the noise cures on
# put 6,084 buffers into the top, and under the aim with crosstalk terms the
# top's repairs add about 5,000 to 6,000 each (runs X1 and X5).
proc flow_buffer_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc flow_repair {name args} {
  set block [ord::get_db_block]
  set cells [llength [$block getInsts]]
  set buffers [flow_buffer_count $block]
  uplevel 1 $args
  set cells [expr {[llength [$block getInsts]] - $cells}]
  set buffers [expr {[flow_buffer_count $block] - $buffers}]
  set budget [flow_env PNR_REPAIR_BUDGET 8000]
  puts [format "repair: %s added %d cells, %d buffers (budget %s)" $name $cells $buffers $budget]
  if {$budget > 0 && $buffers > $budget} {
    error "repair: $name added $buffers buffers, over the budget of $budget"
  }
}

# Load the previous stage's database
proc flow_load {stage} {
  flow_start
  read_db [flow_out $stage.odb]
  read_sdc [flow_env PNR_SDC ""]
  flow_aim
  flow_rc
  flow_dont_use
}

# Load a stage with the slow and fast corners, for repair of setup and hold
# together; derates and uncertainty come from the SDC
proc flow_load_corners {stage} {
  set_thread_count [flow_env PNR_THREADS 8]
  set_effort [flow_env PNR_EFFORT normal]
  define_corners SS FF
  flow_read_lefs
  foreach corner {SS FF} {
    foreach lib [flow_lib_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db [flow_out $stage.odb]
  read_sdc [flow_env PNR_SDC ""]
  flow_aim
  flow_rc
  flow_dont_use
}

# Read the SDC again behind the tree, so that the port budgets count from the
# registers' mean clock arrival
proc flow_clock_tree_sdc {} {
  set ::clock_tree_built 1
  read_sdc [flow_env PNR_SDC ""]
  set_propagated_clock [all_clocks]
  flow_aim
}

proc flow_rc {} {
  global flow_platform
  source $flow_platform/setRC.tcl
  # M8 and M9 have no resistance in the platform; values of the extraction rules
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
}

proc flow_out {name} {
  set dir [flow_env PNR_OUT build/pnr/irc_tile]
  file mkdir $dir
  return [file join $dir $name]
}

proc flow_save {stage} {
  write_db [flow_out $stage.odb]
  write_def [flow_out $stage.def]
}

# Timing setup: slow corner, 5% derates, the SDC's uncertainty
proc flow_timing_setup {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Parasitics: placement or global_routing estimates, or the extraction in hand
proc flow_report_timing {stage {parasitics placement}} {
  set rpt [flow_out reports/$stage]
  file mkdir [file dirname $rpt]
  flow_timing_setup
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set area [rsz::design_area]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
  set cells [llength [get_cells *]]
  set summary [format "stage %s wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d area_um2 %.1f core_um2 %.1f util_pct %.1f" \
    $stage $wns $tns $hold $cells [expr {$area * 1e12}] $core_area [expr {100.0 * $area * 1e12 / $core_area}]]
  puts $summary
  set out [open $rpt.summary w]
  puts $out $summary
  close $out
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $rpt.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $rpt.hold.rpt
  report_tns -digits 1 > $rpt.tns.rpt
  report_design_area >> $rpt.tns.rpt
  report_cell_usage > $rpt.cells.rpt
  report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $rpt.failing.tsv
}

# Tile pitch in the top: side plus a channel of about 8 um, a whole number of
# tile M6 strap pitches of about 5.4 um, each on the M6 tracks (0.064 um), and
# the pitch itself on the M4 and M5 tracks (0.048 um), so that every tile of
# the array sees the top's tracks and M8 straps at the same offsets.
proc flow_tile_pitch {side} {
  set straps [expr {int(round(($side + 8.0) / 5.4))}]
  set unit_nm [flow_lcm [expr {64 * $straps}] 48]
  set unit [expr {$unit_nm / 1000.0}]
  set pitch [expr {ceil(($side + 8.0) / $unit - 1e-9) * $unit}]
  return [list $pitch $straps]
}

proc flow_lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

# Snap a length in microns down to a grid in microns
proc flow_snap {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Registers sized for their nets
# Under the aim, the clock-to-QN arc of the weakest scan register takes the
# tile's largest crosstalk terms: in run X3 an SDFHx1 on a net of 39 um
# (28.6 um of it on M6, 8.5 fF coupled) gained 133 ps there, and the
# registers behind the tile's exchange outputs missed setup at SS by up to
# 5 ps after every repair, which sizes no register.  A scan register of
# drive 1 whose QN net spans more than PNR_FLOP_NET_UM (half perimeter of its
# pins' box after global placement, 25 um) takes the cell of drive 2 of the
# same flavour, before the repairs and the tree.  The top can do the same
# (PNR_TOP_FLOP_NET_UM, run X25).
proc flow_size_registers {block limit {from 1} {to 2}} {
  set count 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp "^SDFHx${from}_(ASAP7_75t_\[A-Z\]+)\$" [$master getName] -> flavour] || [$inst isDoNotTouch]} {
      continue
    }
    # Registers placed by design (FIRM) keep their cell and their place
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    incr checked
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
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
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span > $limit} {
      set stronger [[ord::get_db] findMaster SDFHx${to}_$flavour]
      if {$stronger eq "NULL"} {
        error "flow: no SDFHx${to}_$flavour for [$inst getName]"
      }
      $inst swapMaster $stronger
      incr count
    }
  }
  puts "flow: $count of $checked SDFHx$from registers on QN nets over $limit um take SDFHx$to"
  return $count
}
