# Top clock structure

# Clock row places
# Every cell of the structure stands in the clock row: row k of it lies
# 0.27 um * k above its bottom edge, and x snaps to the 0.054 um sites.
proc clock_row_place {plan x row} {
  dict with plan {}
  set site_x [expr {$core_x0 + round(($x - $core_x0) / 0.054) * 0.054}]
  set y [expr {$clock_y + 0.27 * $row}]
  return [list [expr {round($site_x * 1000)}] [expr {round($y * 1000)}]]
}

proc clock_cell {block plan master name x row} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [clock_row_place $plan $x $row] px py
  foreach r [$block getRows] {
    if {[lindex [$r getOrigin] 1] == $py} {
      $inst setOrient [$r getOrient]
    }
  }
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# One buffer on a new net: the buffer's input joins `in`, and its output
# drives a new net of the given name, which it returns
proc clock_buffer {block plan master name x row in} {
  set inst [clock_cell $block $plan $master $name $x $row]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  clock_connect $inst A $in
  clock_connect $inst Y $out
  return $out
}

# Clock input pins of the SRAMs, taken off their nets before the tree and
# hung on it after, nearest leaf first
proc clock_srams_disconnect {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {![string match "fakeram7_*" [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend taken [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  return $taken
}

# Nets reached from a root net through buffers, the root included
proc clock_subtree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match "BUF*" $master] && ![string match "CKBUF*" $master]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
        lappend queue $out
      }
    }
  }
  return $nets
}

proc clock_srams_reconnect {block taken} {
  set index 0
  foreach item $taken {
    lassign $item inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    set pin [$inst findITerm clk]
    set box [$inst getBBox]
    set sx [$box xMax]
    set sy [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_driver ""
    set best_distance 1e30
    foreach net [clock_subtree_nets $root] {
      set driver ""
      set has_register 0
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match "SDF*" [$master getName]]} {
          set has_register 1
        }
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {!$has_register || $driver eq ""} {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
        set best_driver $driver
      }
    }
    if {$best eq ""} {
      set best $root
    }
    # A far driver gets a buffer halfway to the pin.  With a BUFx8 beside
    # the pin, the record SRAM of context 0, 150 um from its gate's tree,
    # was clocked 135 ps after the sequencer's registers that write it at SS
    # (117.7 ps on that buffer's stage; context 1: 39 ps), and hold at its
    # inputs took delay cells that setup then lacked (run X12).
    if {$best_distance > 25000} {
      set name "clock_sram_$index"
      incr index
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] $name]
      set out [odb::dbNet_create $block ${name}_out]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $out
      set pin_box [$pin getBBox]
      lassign [list [expr {[$pin_box xMax] + 1000}] [$pin_box yMin]] dx dy
      if {$best_driver ne ""} {
        lassign [$best_driver getLocation] dx dy
      }
      $buffer setLocation [expr {([$pin_box xMax] + 1000 + $dx) / 2}] [expr {([$pin_box yMin] + $dy) / 2}]
      $buffer setPlacementStatus PLACED
      set best $out
    }
    $pin connect $best
    puts [format "clock: %s clk on %s, %.1f um from the tree's driver" $inst_name [$best getName] [expr {$best_distance / 1000.0}]]
  }
}

# SRAM clock pins' slew on routed wires
# A far SRAM's clock buffer stands halfway to its pin (clock_srams_reconnect).
# On release 1.2's layout the 85 um of plain M7 beyond it gave the record
# SRAM of context 0 a clock pin slew of 94.6 ps at TT (limit 60 ps, make
# measure-timing), 99.3 ps at SS: the wire's own resistance sets it, at
# every corner alike.  On the routed layout, each such buffer whose pin reads
# more than PNR_SRAM_CLOCK_SLEW (50 ps) at SS gets a BUFx8 beside the pin,
# and the changed nets are routed again.  PNR_SRAM_CLOCK_FIX=move moves the
# buffer to PNR_SRAM_CLOCK_SHARE (0.75) of the way from its input's driver
# instead; on X17's routed layout that left 56.1 ps at the pin but hold at
# -55.4 ps (run X19).  Changed at the tree instead (runs X15 and X18), the
# tree's new placement alone took the routed setup from -2.3 ps (X17) to -34
# and -35 ps.
proc clock_sram_slew_fix {block route_args extract_args} {
  set limit [flow_env PNR_SRAM_CLOCK_SLEW 50.0]
  set share [flow_env PNR_SRAM_CLOCK_SHARE 0.75]
  set moved 0
  follow_edits
  foreach inst [$block getInsts] {
    if {![string match "clock_sram_*" [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    set in [[$inst findITerm A] getNet]
    set pin ""
    foreach iterm [$out getITerms] {
      if {[string match "fakeram7_*" [[[$iterm getInst] getMaster] getName]]} {
        set pin $iterm
      }
    }
    set driver ""
    foreach iterm [$in getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$pin eq "" || $driver eq ""} {
      continue
    }
    set name "[[$pin getInst] getName]/clk"
    set slew [get_property [get_pins $name] slew_max_rise]
    if {$slew <= $limit} {
      puts [format "clock: %s, slew %.1f ps at SS, stays" $name $slew]
      continue
    }
    lassign [$driver getLocation] dx dy
    set box [$pin getBBox]
    set px [expr {[$box xMax] + 1000}]
    set py [$box yMin]
    if {[flow_env PNR_SRAM_CLOCK_FIX pin] eq "move"} {
      $inst setLocation [expr {round($dx + $share * ($px - $dx))}] [expr {round($dy + $share * ($py - $dy))}]
      $inst setPlacementStatus PLACED
      puts [format "clock: %s, slew %.1f ps at SS: %s moves to %.2f of the way from %s" $name $slew [$inst getName] $share [$driver getName]]
    } else {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] "[$inst getName]_pin"]
      set net [odb::dbNet_create $block "[$inst getName]_pin_out"]
      $net setSigType CLOCK
      $pin disconnect
      [$buffer findITerm A] connect $out
      [$buffer findITerm Y] connect $net
      $pin connect $net
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
      puts [format "clock: %s, slew %.1f ps at SS: a BUFx8 beside the pin behind %s" $name $slew [$inst getName]]
    }
    incr moved
  }
  if {$moved > 0} {
    puts "clock: [follow_edits -detailed -route_args $route_args -extract_args $extract_args]"
  }
  global_route -end_incremental
  foreach inst [$block getInsts] {
    if {[string match "fakeram7_*" [[$inst getMaster] getName]]} {
      set pin_name "[$inst getName]/clk"
      puts [format "clock: %s, slew %.1f ps at SS" $pin_name [get_property [get_pins $pin_name] slew_max_rise]]
    }
  }
  return $moved
}

# Mean late rise arrival, in ps, at the given pins
proc clock_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

proc clock_range_arrival {pins} {
  set low 1e30
  set high -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# Clock pins of the top's own registers, latches and SRAMs
proc clock_register_pins {} {
  set pins {}
  foreach pin [get_pins -quiet */CLK] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match "SDF*" $master] || [string match "DLL*" $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The tile's own insertion delay: the mean of the min and max clock tree
# paths of its slow view, read at the slew that the top gives the tile's clk
# pins (ps; linear between the table's points); the default where the view
# has none.  Read at the table's lowest slew, as up to run F12, the view gave
# 159.9 ps, while at the 104 to 186 ps of slew that F12's drops gave, it
# gives 175 to 183 ps, and the tiles' registers came 20 to 40 ps after the
# strip's in the flat measurement.
proc clock_tile_latency {lib default {slew 0.0}} {
  set in [open $lib r]
  set text [read $in]
  close $in
  set scale 1.0
  if {[regexp {time_unit : "1ns"} $text]} {
    set scale 1000.0
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\((\[^)\]*)\\) .\\s*values\\(\"(\[^\"\]+)\"" $text -> template row]} {
      continue
    }
    if {![regexp "lu_table_template\\($template\\) .\[^\}\]*index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
      continue
    }
    set xs [lmap v [split $index ,] {expr {$v * $scale}}]
    set ys [lmap v [split $row ,] {expr {$v * $scale}}]
    lappend values [clock_table_at $xs $ys $slew]
  }
  if {[llength $values] != 2 || [lindex $values 1] <= 0.0} {
    return $default
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# A one-dimensional table read at x, linear between its points and held at
# its ends
proc clock_table_at {xs ys x} {
  if {$x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $ys end]
}

# Mean late rise slew, in ps, at the given pins
proc clock_mean_slew {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || abs($slew) > 1e6} {
      continue
    }
    set sum [expr {$sum + $slew}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {$sum / $count}]
}

# Register and latch clock pins on the nets below a root net
proc clock_subtree_register_pins {net} {
  set pins {}
  foreach current [clock_subtree_nets $net] {
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK" && ([string match "SDF*" $master] || [string match "DLL*" $master])} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      }
      if {[[$iterm getMTerm] getName] eq "clk" && [string match "fakeram7_*" $master]} {
        lappend pins [get_pins "[$inst getName]/clk"]
      }
    }
  }
  return $pins
}

# Put one delay cell ahead of an input pin, beside a place in the clock row;
# a dont_touch owner is freed for the edit and kept after it
proc clock_delay_ahead {block plan iterm master name x row {near ""}} {
  set owner [$iterm getInst]
  set touch [$owner isDoNotTouch]
  set in [$iterm getNet]
  set net_touch [$in isDoNotTouch]
  $owner setDoNotTouch 0
  $in setDoNotTouch 0
  $iterm disconnect
  set out [clock_buffer $block $plan $master $name $x $row $in]
  $iterm connect $out
  if {$near ne ""} {
    [$block findInst $name] setLocation {*}[$near getLocation]
  }
  $owner setDoNotTouch $touch
  $in setDoNotTouch $net_touch
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  $out setDoNotTouch 1
  return $inst
}

# Delay cell for a gap in ps: coarse steps first
proc clock_delay_master {gap} {
  if {abs($gap) > 100.0} {
    return HB4xp67_ASAP7_75t_SL
  }
  if {abs($gap) > 45.0} {
    return HB2xp67_ASAP7_75t_SL
  }
  return BUFx2_ASAP7_75t_SL
}

# Balance on extracted wires
# The tiles' registers see the clock at their pins plus the tile's own
# insertion; the strip's registers and the SRAMs should see it then too.  A
# delay cell goes ahead of the strip's root or of the array gate, whichever
# side is early, and follow_edits routes and extracts the change, up to
# PNR_BALANCE_ROUNDS times (4), while the gap is PNR_BALANCE_GAP (12 ps) or
# more; with 8 ps (run F19) a BUFx2 each side overshot and both sides came
# 18 ps later.  PNR_TILE_LEAD (ps, default 0) aims the tiles that much before
# the strip: the port budgets count from the mean clock arrival over the
# registers, which the tiles' 76,736 registers decide when the block is timed
# flat, while sign-off's views count the strip's alone.  With the tiles 9.2 ps
# after the strip (run F16) the flat measurement read -7.2 ps on the stream
# inputs where sign-off met them; a lead of 10 ps (run F20) brought the flat
# figure to -3.4 ps, but its hold repair laid more delay on the same paths,
# and sign-off missed by 6.4 ps there, so the default stays 0.
proc clock_balance_routed {block plan tile_latency route_args extract_args} {
  dict with plan {}
  set tile_pins [get_pins u_tile_r*c*/clk]
  set strip_pins [clock_register_pins]
  foreach inst [$block getInsts] {
    if {[string match "fakeram7_*" [[$inst getMaster] getName]]} {
      lappend strip_pins [get_pins "[$inst getName]/clk"]
    }
  }
  set array_gate ""
  foreach inst [$block getInsts] {
    if {[string match "*array_cg*" [$inst getName]] && [string match "ICG*" [[$inst getMaster] getName]]} {
      set array_gate $inst
    }
  }
  lassign [$array_gate getLocation] gate_x gate_y
  set gate_x [expr {$gate_x / 1000.0}]
  follow_edits
  for {set round 0} {$round < [flow_env PNR_BALANCE_ROUNDS 4]} {incr round} {
    set tiles [expr {[clock_mean_arrival $tile_pins] + $tile_latency + [flow_env PNR_TILE_LEAD 0.0]}]
    set strip [clock_mean_arrival $strip_pins]
    set gap [expr {$tiles - $strip}]
    puts [format "clock balance: tiles' registers and lead %.1f ps, strip's registers and SRAMs %.1f ps (%.1f to %.1f), gap %.1f ps" \
      $tiles $strip {*}[clock_range_arrival $strip_pins] $gap]
    if {abs($gap) < [flow_env PNR_BALANCE_GAP 12.0]} {
      break
    }
    set name "clock_balance_$round"
    if {$gap > 0} {
      set target [[$block findInst clock_strip_root] findITerm A]
      set x [expr {$strip_x1 + 3.0 + 1.0 * $round}]
    } else {
      set target [$array_gate findITerm CLK]
      set x [expr {$gate_x - 8.0 - 1.0 * $round}]
    }
    clock_delay_ahead $block $plan $target [clock_delay_master $gap] $name $x 2
    set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
    [$block findInst $name] setPlacementStatus FIRM
    puts "clock balance: $name, [clock_delay_master $gap], $result"
  }
  global_route -end_incremental
}
