# Top clock structure, strip tree, balance and repair
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] .. scan.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

top_load_corners detail_place
set block [ord::get_db_block]
set plan [top_plan]
dict with plan {}
set views [flow_env PNR_TILE_VIEWS build/pnr/irc_tile/views]
set tile_latency [clock_tile_latency $views/irc_tile_slow.lib [flow_env PNR_TILE_LATENCY 150.0]]
puts [format "clock: tile insertion delay %.1f ps" $tile_latency]

set big BUFx24_ASAP7_75t_SL
set clk_net [[$block findBTerm clk] getNet]
set array_gate ""
set strip_gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    if {[string match "*array_cg*" [$inst getName]]} {
      set array_gate $inst
    } else {
      lappend strip_gates $inst
    }
  }
}
# Strip gates at the middle of their registers
# The placer puts a gate near its enable logic: in run F13 the sequencer's
# gate stood at the south end of its 930 registers, 230 um from the farthest,
# and its tree, the slowest of the strip (556.6 ps at the tree's build), set
# the latency that every other branch and the tiles were raised to.  Each gate
# goes to the middle of the registers on its output; the enable has
# the rest of the cycle to get there.  The middle is that of the registers'
# span, which bounds the farthest register: at the median place of its
# registers (run F14) the sequencer's gate still stood 230 um from its
# farthest ones, since most of them lie at the span's south end.
foreach gate $strip_gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 8} {
    continue
  }
  set gx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set gy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$gate getLocation] x0 y0
  $gate setLocation $gx $gy
  puts [format "clock: %s from %.1f %.1f to %.1f %.1f, the middle of its %d registers' span" [$gate getName] \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$gx / 1000.0}] [expr {$gy / 1000.0}] [llength $xs]]
}
set array_net [[$array_gate findITerm GCLK] getNet]
set srams [clock_srams_disconnect $block]

# Sinks of the port's net: the array gate and the strip's registers, latches and gates
set strip_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm getInst] ne $array_gate} {
    lappend strip_sinks $iterm
  }
  $iterm disconnect
}
set tile_pins {}
foreach iterm [$array_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "irc_tile"} {
    lappend tile_pins $iterm
    $iterm disconnect
  }
}

# Trunk
# Root buffer at the north-east corner pin, one repeater at the array gate
# above the middle of the array, and the strip's root at the strip's north-east
# corner, all in the clock row
lassign [$array_gate getLocation] gate_x gate_y
set gate_x [expr {$gate_x / 1000.0}]
set trunk_root [clock_buffer $block $plan $big clock_root [expr {$die_w - 6.0}] 4 $clk_net]
set trunk_array [clock_buffer $block $plan $big clock_trunk_array [expr {$gate_x - 2.0}] 4 $trunk_root]
clock_connect $array_gate CLK $trunk_array
set strip_feed $trunk_array
set strip_root [clock_buffer $block $plan $big clock_strip_root [expr {$strip_x1 - 2.0}] 4 $strip_feed]

# Strip branches
# The strip's gates and its free registers hang on two nets of their own, so
# that the gates are fed ahead of the free registers and the gated registers
# can be balanced against the free ones.
set gates_net [clock_buffer $block $plan $big clock_strip_gates [expr {$strip_x1 - 4.0}] 6 $strip_root]
set free_net [clock_buffer $block $plan $big clock_strip_free [expr {$strip_x1 - 4.0}] 8 $strip_root]
foreach iterm $strip_sinks {
  if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $gates_net
  } else {
    $iterm connect $free_net
  }
}

# Array branch
# The gate drives one buffer beside it, whose net runs along the row to 16
# tile drivers, one above each tile column per tile row; each driver drops
# on M7 to its tile's clk pin in the middle of the tile's north edge.
set array_row [clock_buffer $block $plan $big clock_array_row [expr {$gate_x + 1.5}] 4 $array_net]
set drivers {}
foreach iterm $tile_pins {
  set tile [$iterm getInst]
  lassign [top_tile_index [$tile getName]] r c
  set x [expr {$array_x0 + $c * $tile_pitch + $tile_side / 2.0 - 0.81}]
  set name "clock_tile_r${r}c${c}"
  set drop [clock_buffer $block $plan $big $name $x [expr {10 + 4 * $r}] $array_row]
  $iterm connect $drop
  lappend drivers [list $r $c [$block findInst $name] $drop]
}

# Legal places in the row, then fixed
detailed_placement
set structure {}
foreach name {clock_root clock_trunk_array clock_strip_root clock_strip_gates clock_strip_free clock_array_row} {
  lappend structure [$block findInst $name]
}
lappend structure $array_gate
foreach inst $structure {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Wide wires
# The M6 and M7 width tables allow 0.032 um or 0.16 um and more, so the trunk
# and the drops take 0.16 um at twice the spacing, not twice the width.
create_ndr -name clock_wide -width {M6:M7 0.16} -spacing {M6:M7 0.064}
# The drops run on M7 alone: wide M6 where a drop steps down to its tile's
# pin broke the M6 width and grid rules at three drops of run F6.
create_ndr -name clock_drop -width {M7 0.16} -spacing {M7 0.064}
# PNR_CLOCK_DROP_WIDTH (um, one of M7's widths 0.16, 0.288, 0.416 or 0.544;
# default 0.16) and PNR_CLOCK_DROP_SPACING (um, default 0.064) give the
# clock drops alone a rule of their own.  One stage of 0.16 um M7 is about
# 12 ohm/um in sign-off's extraction: on R5's layout the 313 um drop to r3c3
# had 3.8 kohm and 35 fF, 14 fF of it coupled (9.5 fF to a tie net beside
# it), and the tiles' clock roots saw edges of 23 ps (row 0), 64 to 70 (row
# 1), 139 to 153 (row 2) and 252 to 318 ps (row 3) at SS on sign-off's SPEF,
# near the 320 ps limit.  Timed flat under the aim with crosstalk terms,
# those slow edges put up to 80 ps onto register arcs and wires throughout
# the far tiles (finding X21; runs/r_xtalk.rst, After run R5).  Wider M7
# (run X34) and wider spacing (run X35) sent the drops of rows 1 to 3 through
# the channels beside their tile columns, with some 94 um of narrow M6 each,
# and sign-off's extraction reads M7 at the same ohms per um at any width,
# so both read worse than the default.
set drop_width [flow_env PNR_CLOCK_DROP_WIDTH 0.16]
set drop_spacing [flow_env PNR_CLOCK_DROP_SPACING 0.064]
if {[lsearch -exact {0.16 0.288 0.416 0.544} $drop_width] < 0} {
  puts "clock: FAIL: PNR_CLOCK_DROP_WIDTH $drop_width is not one of M7's widths 0.16 0.288 0.416 0.544"
  exit 1
}
if {$drop_spacing < 0.064 || ($drop_width > 0.16 && $drop_spacing < 0.072)} {
  puts "clock: FAIL: PNR_CLOCK_DROP_SPACING $drop_spacing is under the M7 spacing of the drop's width"
  exit 1
}
set drop_rule clock_drop
if {$drop_width != 0.16 || $drop_spacing != 0.064} {
  set drop_rule clock_tile_drop
  create_ndr -name clock_tile_drop -width [list M7 $drop_width] -spacing [list M7 $drop_spacing]
  puts "clock: tile clock drops on $drop_width um of M7 at $drop_spacing um spacing"
}
set trunk_nets [list $trunk_root $trunk_array $strip_root $array_row]
foreach net $trunk_nets {
  assign_ndr -ndr clock_wide -net [$net getName]
  $net setDoNotTouch 1
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets {$net getName}]]
foreach item $drivers {
  set drop [lindex $item 3]
  assign_ndr -ndr $drop_rule -net [$drop getName]
  $drop setDoNotTouch 1
  set_net_routing -layers M7 [get_nets [$drop getName]]
}

# Strip tree
# The strip's root net and each strip gate's net get their own tree.
set_wire_rc -clock -layer M5
set strip_nets [list [$gates_net getName] [$free_net getName]]
foreach gate $strip_gates {
  set net [[$gate findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend strip_nets [$net getName]
  }
}
set_cts_config -apply_ndr none
clock_tree_synthesis \
  -clk_nets [get_nets [lmap name $strip_nets {string map {[ \\[ ] \\]} $name}]] \
  -root_buf $big \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
  -max_skew [flow_env PNR_CTS_SKEW 20] \
  -sink_clustering_size [flow_env PNR_CTS_CLUSTER 24]
clock_srams_reconnect $block $srams
# The spare flip-flops are on the free registers' leaves now: kept from repair
puts "spares: [spare_keep $block 1] cells kept from repair"
top_scan_stitch $block $plan
detailed_placement
# The scan_en and scan_out drops take the clock drops' rule: 300 um of plain
# M7 from a BUFx12f left the far tiles' scan_en at 0.40 ns of slew against
# 0.30 ns (run F6).
# Each drop is also bounded in length to its straight run and 10 um, so that
# the router takes it first and straight down its tile column: in F12 the
# router took r3c3's scan_en 45 um east and down the east band, with narrow
# M6 jogs.
foreach net [$block getNets] {
  if {[string match "scan_en_r*c*_out" [$net getName]] || [string match "scan_out_drop_r*c*" [$net getName]]} {
    assign_ndr -ndr clock_drop -net [$net getName]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 + 10.0}]
    set_net_routing -layers M7 -max_length $reach [get_nets [$net getName]]
  }
}
# The drops from the clock row to the tiles' control and reset pins, each
# from its fixed driver straight above the pin (flow/top/scan_stitch.tcl),
# take the same rule and bound, with M6 for the step in the last channel
# from the driver's band to the pin: in run G2 the plain M7 drop to r3c3's
# ctl_energy, 311 um long, had a neighbour along most of its length, 68 fF
# against 42 fF in F17, and sign-off read 0.384 ns of slew at the pin (limit
# 0.320).
set control_pins {ctl_step ctl_replay ctl_swap ctl_energy ctl_shift rst_n}
set control_drops 0
foreach tile [top_tiles $block] {
  foreach pin $control_pins {
    set net [[$tile findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    assign_ndr -ndr clock_drop -net [$net getName]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 + 10.0}]
    set_net_routing -layers M6-M7 -max_length $reach [get_nets [$net getName]]
    incr control_drops
  }
}
puts "clock: $control_drops control and reset drops on the drop rule"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tile drivers
# Every drop keeps its BUFx24, so that every tile's clk pin sees a sharp edge;
# row 3's drop is the longest, and rows 0 to 2 take a delay cell ahead of
# their drivers, the one with which their registers (pin arrival plus the
# tile's insertion at the pin's slew) come nearest to row 3's.  Up to run
# F15 rows 0 to 2 took weaker drivers instead (BUFx2 for row 1), whose slower
# edges lengthened the tiles' own trees: in the flat measurement of F15 row
# 1's registers came 45 ps after row 3's.
set candidates {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
proc row_pins {drivers row} {
  set pins {}
  foreach item $drivers {
    if {[lindex $item 0] == $row} {
      set tile [lindex $item 1]
      lappend pins [get_pins u_tile_r${row}c${tile}/clk]
    }
  }
  return $pins
}
# Mean arrival at the registers of the tiles on the given clk pins
proc row_register_arrival {pins lib} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set sum [expr {$sum + $arrival + [clock_tile_latency $lib 150.0 $slew]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set tile_lib $views/irc_tile_slow.lib
estimate_parasitics -placement
set aim [row_register_arrival [row_pins $drivers 3] $tile_lib]
set row_delays {}
foreach item $drivers {
  lassign $item r c driver
  if {$r == 3} {
    continue
  }
  set delay [clock_delay_ahead $block $plan [$driver findITerm A] [lindex $candidates 0] \
    "clock_tile_delay_r${r}c${c}" 0 0 $driver]
  $delay setDoNotTouch 0
  lappend row_delays [list $r $delay]
}
foreach row {0 1 2} {
  set best ""
  set best_gap 1e30
  foreach master $candidates {
    foreach item $row_delays {
      if {[lindex $item 0] == $row} {
        [lindex $item 1] swapMaster [[ord::get_db] findMaster $master]
      }
    }
    estimate_parasitics -placement
    set gap [expr {abs([row_register_arrival [row_pins $drivers $row] $tile_lib] - $aim)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $master
    }
  }
  foreach item $row_delays {
    if {[lindex $item 0] == $row} {
      [lindex $item 1] swapMaster [[ord::get_db] findMaster $best]
    }
  }
  puts [format "clock: tile row %d drivers BUFx24 behind %s, registers %.1f ps from row 3's" $row $best $best_gap]
}
foreach item $row_delays {
  [lindex $item 1] setPlacementStatus FIRM
  [lindex $item 1] setDoNotTouch 1
}
detailed_placement
foreach item $drivers {
  [lindex $item 2] setPlacementStatus FIRM
  [lindex $item 2] setDoNotTouch 1
}

# Balance
# The tiles' registers are aimed PNR_TILE_LEAD ps (default 0) before the
# strip's, as in the routed balance (flow/top/clock.tcl, clock_balance_routed).
# The strip's free registers are matched to its gated ones first.  Then the
# strip's registers should see the clock when the tiles' registers do: at
# the tiles' pins plus the tile's own insertion delay.  Delay cells go ahead
# of the strip's root, or ahead of the array gate when the strip is the later
# one.
set all_tile_pins [concat [row_pins $drivers 0] [row_pins $drivers 1] [row_pins $drivers 2] [row_pins $drivers 3]]
set free_pins [clock_subtree_register_pins $free_net]
set gated_pins {}
foreach gate $strip_gates {
  set gated_pins [concat $gated_pins [clock_subtree_register_pins [[$gate findITerm GCLK] getNet]]]
}
set register_pins [concat $free_pins $gated_pins]
# Groups: the free registers and each gate's registers, each raised to the
# latest group's mean by delay cells ahead of its root pin (the gate's clock
# pin, placed beside the gate, or the free branch's buffer)
# The gates named in PNR_EARLY_SRAM_GATES (none by default) are not raised,
# so that their SRAMs stay ahead of the registers that write them.  The
# record's gate (u_record.u_cg.u_icg) clocks one register and the two record
# SRAMs, which the sequencer writes and whose reads have a cycle to spare;
# raised to the sequencer's mean with three delay cells, the far SRAM of
# context 0 saw the clock 67 ps after its writers at FF on R5's layout, and
# its 50 ps of hold took delay cells on every wd_in net that cost 250 to
# 290 ps at SS.  Left unraised (run X22) the SRAM still saw the clock 34 ps
# after its writers at FF, the hold cells stayed, and the top's setup with
# crosstalk terms on sign-off's SPEF went from -31.0 to -39.5 ps, so the
# default keeps R5's balance.
set early_sram_gates [flow_env PNR_EARLY_SRAM_GATES ""]
set groups [list [list [[$block findInst clock_strip_free] findITerm A] $free_pins]]
foreach gate $strip_gates {
  set pins [clock_subtree_register_pins [[$gate findITerm GCLK] getNet]]
  if {[lsearch -exact $early_sram_gates [string map {\\ {}} [$gate getName]]] >= 0} {
    puts [format "clock: group of %s, %d registers and SRAMs, %.1f ps, not raised (PNR_EARLY_SRAM_GATES)" \
      [$gate getName] [llength $pins] [clock_mean_arrival $pins]]
    continue
  }
  if {[llength $pins] > 0} {
    lappend groups [list [$gate findITerm CLK] $pins]
  }
}
set steps 0
set latest ""
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach group $groups {
    lappend means [clock_mean_arrival [lindex $group 1]]
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}$means]
    foreach group $groups mean $means {
      puts [format "clock: group of %s, %d registers, %.1f ps" [[[lindex $group 0] getInst] getName] \
        [llength [lindex $group 1]] $mean]
    }
  }
  puts [format "clock: strip groups from %.1f to %.1f ps, aim %.1f ps" [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means] $latest]
  set added 0
  foreach group $groups mean $means {
    set gap [expr {$latest - $mean}]
    if {$gap < 12.0} {
      continue
    }
    set target [lindex $group 0]
    set owner [$target getInst]
    if {[string match "ICG*" [[$owner getMaster] getName]]} {
      clock_delay_ahead $block $plan $target [clock_delay_master $gap] "clock_delay_$steps" 0 0 $owner
    } else {
      clock_delay_ahead $block $plan $target [clock_delay_master $gap] "clock_delay_$steps" \
        [expr {$strip_x1 - 8.0 - 1.0 * $round}] 8
    }
    incr steps
    incr added
  }
  detailed_placement
  if {$added == 0} {
    break
  }
}
for {set i 0} {$i < $steps} {incr i} {
  [$block findInst "clock_delay_$i"] setPlacementStatus FIRM
}
# The tile's insertion at the slew that its clk pins now see
estimate_parasitics -placement
set tile_slew [clock_mean_slew $all_tile_pins]
set tile_latency [clock_tile_latency $views/irc_tile_slow.lib [flow_env PNR_TILE_LATENCY 150.0] $tile_slew]
puts [format "clock: tile clk pins' slew %.1f ps, tile insertion delay %.1f ps" $tile_slew $tile_latency]
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set tiles [expr {[clock_mean_arrival $all_tile_pins] + $tile_latency + [flow_env PNR_TILE_LEAD 0.0]}]
  set strip [clock_mean_arrival $register_pins]
  set gap [expr {$tiles - $strip}]
  puts [format "clock: tiles' registers and lead %.1f ps, strip's registers %.1f ps, gap %.1f ps" $tiles $strip $gap]
  if {abs($gap) < 10.0} {
    break
  }
  if {$gap > 0} {
    set target [[$block findInst clock_strip_root] findITerm A]
    set x [expr {$strip_x1 + 2.0 + 1.0 * $round}]
  } else {
    set target [$array_gate findITerm CLK]
    set x [expr {$gate_x - 6.0 - 1.0 * $round}]
  }
  clock_delay_ahead $block $plan $target [clock_delay_master $gap] "clock_delay_$steps" $x 2
  detailed_placement
  [$block findInst "clock_delay_$steps"] setPlacementStatus FIRM
  incr steps
}

# Repair
top_clock_tree_sdc
estimate_parasitics -placement
report_clock_latency
top_keep_tile_nets $block
top_route_tile_nets $block
flow_repair cts/design top_repair_design
detailed_placement
estimate_parasitics -placement
flow_repair cts/setup repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 10]
flow_repair cts/hold repair_timing -hold -hold_margin [flow_env PNR_HOLD_MARGIN 6]
detailed_placement
check_placement
estimate_parasitics -placement
set range [clock_range_arrival [clock_register_pins]]
puts [format "clock: top registers from %.1f to %.1f ps, tile pins %.1f to %.1f ps" {*}$range {*}[clock_range_arrival $all_tile_pins]]
flow_save cts
top_report_timing cts
