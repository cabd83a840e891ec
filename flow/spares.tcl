# Spare cells for metal-only fixes, shared by both levels
#
# A group is one each of the cells below (two of the inverter, NAND and NOR),
# all LVT, with a TIELO beside them that holds every input low, and a TIEHI as
# a constant for a fix.  Outputs are left open.  Groups are put in after global
# placement at the centres of a level's plan (doc/plan.rst, "Spare cells"),
# legalized with the rest, then fixed and kept from repair (dont_touch), so
# that no later stage moves, resizes or removes them.  A group's flip-flop
# takes its clock from the clock port's net, so that the tree builder hangs it
# on the nearest leaf of the ungated tree; it is kept from repair only once the
# tree is built (the tree builder stops on a dont_touch sink, ODB-0370).
#
# Names: spare_<GGG>_<kind><K>, spare_<GGG>_tielo and spare_<GGG>_tiehi, with
# GGG the group's number; the tie net is spare_<GGG>_lo.

# kind, master and count; the reason for each is in doc/plan.rst
set spare_mix {
  inv   INVx2_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  ao21  AO21x1_ASAP7_75t_L   1
  oa21  OA21x2_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L   1
  buf   BUFx2_ASAP7_75t_L    1
  bufh  BUFx4f_ASAP7_75t_L   1
  dff   DFFHQNx1_ASAP7_75t_L 1
}
set spare_tielo TIELOx1_ASAP7_75t_L
set spare_tiehi TIEHIx1_ASAP7_75t_L

# Centres of a grid of nx by ny groups over a box (um), each in the middle of
# its cell of the grid
proc spare_grid {x0 y0 x1 y1 nx ny} {
  set centres {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend centres [list [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $nx}] \
        [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $ny}]]
    }
  }
  return $centres
}

# Centre (um) moved off any block instance it falls on, to the nearer side
proc spare_off_blocks {block x y} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set bx0 [expr {[$box xMin] / 1000.0 - 2.0}]
    set by0 [expr {[$box yMin] / 1000.0 - 2.0}]
    set bx1 [expr {[$box xMax] / 1000.0 + 2.0}]
    set by1 [expr {[$box yMax] / 1000.0 + 2.0}]
    if {$x <= $bx0 || $x >= $bx1 || $y <= $by0 || $y >= $by1} {
      continue
    }
    set moves [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
      [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]
    set best [lindex [lsort -real -index 0 $moves] 0]
    set x [lindex $best 1]
    set y [lindex $best 2]
  }
  return [list $x $y]
}

# Put in one group at a centre (um): cells in two rows of about 3 um each,
# placed where the legalizer will find room near the centre
proc spare_group {block index x y with_flop clock_net} {
  global spare_mix spare_tielo spare_tiehi
  set db [ord::get_db]
  set prefix [format "spare_%03d" $index]
  set lo_net [odb::dbNet_create $block ${prefix}_lo]
  set cells {}
  set tie [odb::dbInst_create $block [$db findMaster $spare_tielo] ${prefix}_tielo]
  [$tie findITerm L] connect $lo_net
  lappend cells $tie
  lappend cells [odb::dbInst_create $block [$db findMaster $spare_tiehi] ${prefix}_tiehi]
  foreach {kind master count} $spare_mix {
    if {$kind eq "dff" && !$with_flop} {
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}${k}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$kind eq "dff" && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $lo_net
        }
      }
      lappend cells $inst
    }
  }
  # Two rows, the first on the row below the centre
  set row_h 270
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set half [expr {$width / 2}]
  set cx [expr {round($x * 1000)}]
  set cy [expr {round($y * 1000) - $row_h}]
  set px [expr {$cx - $half / 2}]
  set used 0
  foreach inst $cells {
    if {$used >= $half && $cy < round($y * 1000)} {
      set cy [expr {$cy + $row_h}]
      set px [expr {$cx - $half / 2}]
      set used 0
    }
    $inst setLocation $px $cy
    $inst setPlacementStatus PLACED
    set w [[$inst getMaster] getWidth]
    incr px [expr {$w + 54}]
    incr used $w
  }
  $lo_net setDoNotTouch 1
  return $cells
}

# Put in every group of a plan, a list of {x y with_flop} in um; returns the
# spare instances
proc spare_insert {block plan clock_net} {
  set spares {}
  set index 0
  set ::spare_centres {}
  foreach item $plan {
    lassign $item x y with_flop
    lassign [spare_off_blocks $block $x $y] x y
    lappend ::spare_centres [list $x $y $with_flop]
    set spares [concat $spares [spare_group $block $index $x $y $with_flop $clock_net]]
    incr index
  }
  return $spares
}

proc spare_insts {block} {
  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc spare_is_flop {inst} {
  return [string match *_dff* [$inst getName]]
}

# Fixed in place; gates and ties kept from repair now, flip-flops once the
# tree is built (with_flops 1)
proc spare_keep {block with_flops} {
  set kept 0
  foreach inst [spare_insts $block] {
    $inst setPlacementStatus FIRM
    if {[spare_is_flop $inst] && !$with_flops} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
  }
  return $kept
}

# The list that make spare-cells compares the final layout with: name, master,
# x, y (um) and orientation of every spare, as placed at the spares stage
proc spare_write_list {block file plan_groups} {
  set out [open $file w]
  puts $out "# Spare cells as placed by the spares stage (flow/spares.tcl); generated, not edited"
  puts $out "# groups $plan_groups"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts $block]] {
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
  }
  close $out
}

# Largest distance (um) from a group's centre, as moved off the blocks, to
# where its cells were legalized
proc spare_report_moves {block plan} {
  set worst 0.0
  set index 0
  foreach item $plan {
    lassign $item x y
    set prefix [format "spare_%03d_" $index]
    foreach inst [spare_insts $block] {
      if {![string match ${prefix}* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2000.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2000.0 - $y)}]
      set worst [expr {max($worst, $d)}]
    }
    incr index
  }
  puts [format "spares: %d groups, farthest cell %.2f um (x plus y) from its group's centre" [llength $plan] $worst]
}
