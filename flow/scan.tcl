# Scan flop swap and stitching by location

# Scan twin of a flop master, or an empty string
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    return [list SDFHx${drive}_$flavour 0]
  }
  if {[regexp {^DFFHQx4_(ASAP7_75t_\w+)$} $master_name -> flavour]} {
    return [list SDFHx4_$flavour 1]
  }
  if {[regexp {^DFFLQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    return [list SDFLx${drive}_$flavour 0]
  }
  if {[regexp {^DFFLQx4_(ASAP7_75t_\w+)$} $master_name -> flavour]} {
    return [list SDFLx4_$flavour 1]
  }
  return {}
}

proc scan_net_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  return [$bterm getNet]
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm connect $net
}

# Swap each flop for the SDFH (SDFL) cell of the same drive and flavour.
# SDFH has only QN, which is the inverse of the selected input.  A QN flop
# keeps its polarity.  A Q flop (DFFHQx4) gets an inverter of the same
# flavour on its D input, so that QN carries the old Q.  SE goes to scan_en;
# SI stays open until the chains are stitched.
proc scan_swap {scan_en_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_net_of_port $block $scan_en_port]
  set swapped 0
  set inverted 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {![string match "DFF*" $name]} {
      continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} {
      lappend left "[$inst getName] $name"
      continue
    }
    lassign $twin twin_name invert
    set twin_master [$db findMaster $twin_name]
    set inst_name [$inst getName]
    set clk [[$inst findITerm CLK] getNet]
    set d [[$inst findITerm D] getNet]
    if {$invert} {
      set q [[$inst findITerm Q] getNet]
    } else {
      set q [[$inst findITerm QN] getNet]
    }
    set placed [$inst isPlaced]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin_master $inst_name]
    if {$placed} {
      $new setLocation $x $y
      $new setOrient $orient
      $new setPlacementStatus PLACED
    }
    scan_connect $new CLK $clk
    scan_connect $new SE $scan_en
    if {$q ne "NULL"} {
      scan_connect $new QN $q
    }
    if {$invert} {
      regexp {_(ASAP7_75t_\w+)$} $twin_name -> flavour
      set inv_net [odb::dbNet_create $block "scan_d_n_$inverted"]
      set inv [odb::dbInst_create $block [$db findMaster INVx1_$flavour] "scan_d_inv_$inverted"]
      scan_connect $inv A $d
      scan_connect $inv Y $inv_net
      scan_connect $new D $inv_net
      incr inverted
    } else {
      scan_connect $new D $d
    }
    incr swapped
  }
  global_connect
  puts "scan swap: $swapped flops swapped, $inverted of them with an inverter on D, [llength $left] left without a scan twin"
  foreach item $left {
    puts "scan swap: no scan twin for $item"
  }
  return $swapped
}

# Scan flops of the block, by master name
proc scan_flops {block {exclude_pattern ""}} {
  set flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match "SDF*" $name]} {
      if {$exclude_pattern ne "" && [string match $exclude_pattern [$inst getName]]} {
        continue
      }
      lappend flops $inst
    }
  }
  return $flops
}

# Order flops along rows of the given height, alternating direction
proc scan_order {flops row_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Chain the flops from a net to the last flop's QN; returns that net
proc scan_chain {block flops first_net} {
  set previous $first_net
  foreach inst $flops {
    scan_connect $inst SI $previous
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block "[$inst getName]_scan_q"]
      scan_connect $inst QN $qn
    }
    set previous $qn
  }
  return $previous
}

# Drive an output port from a net through a buffer.  The port leaves its old
# net, a constant of the RTL, which is removed with its tie cell once nothing
# else reads it.
proc scan_drive_port {block port net buffer_master index} {
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    $old_net rename "[$old_net getName]_unused_$index"
  }
  set port_net [odb::dbNet_create $block $port]
  $bterm connect $port_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set readers 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  set db [ord::get_db]
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buf_$index"]
  scan_connect $buffer A $net
  scan_connect $buffer Y $port_net
  return $buffer
}

# Place a new cell next to a placed one; the detailed placement legalizes it
proc scan_place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Place a new cell inside the core next to a port's pin
proc scan_place_at_port {inst block port} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Connect an input of an instance to a net, cutting its old net
proc scan_rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
