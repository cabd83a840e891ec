# Top level: views, floorplan figures, tiles, SRAMs and pins

proc top_start {} {
  set views [flow_env PNR_TILE_VIEWS build/pnr/irc_tile/views]
  set platform $::flow_platform
  set ::env(PNR_EXTRA_LEFS) [list $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram7_64x256.lef $views/irc_tile.lef]
  set ::env(PNR_EXTRA_LIBS_SS) [list [flow_env PNR_SRAM_LIB_256X32 $platform/lib/NLDM/fakeram7_256x32.lib] \
    [flow_env PNR_SRAM_LIB_64X256 $platform/lib/NLDM/fakeram7_64x256.lib] $views/irc_tile_slow.lib]
  flow_start
}

proc top_load {stage} {
  top_start
  read_db [flow_out $stage.odb]
  read_sdc [flow_env PNR_SDC ""]
  flow_aim
  flow_rc
  flow_dont_use
  top_repair_parts
}

# Floorplan figures
# tile_side   from the tile's abstract (about 72 um)
# tile_pitch  from flow_tile_pitch: side plus a channel of about 8 um
# array       4 sides and 3 channels, in the east, starting at a multiple of
#             0.432 um (0.048 um tracks and 0.054 um sites) so that the tiles'
#             pins sit on the top's M4 and M5 tracks
# strip       55 um along the west core edge: the widest SRAM (33.25 um) and
#             about 20 um of logic beside it, with a channel to the array
# clock row   10 um of rows along the north edge, over the array and the strip
# margins     2.16 um west of the core for the pin wires, 1.08 um elsewhere
# south       one row of tie cells along the core's south edge, then a band of
#             4.32 um free of rows below the array: row 3 loops each xs_o to
#             its own xs_i 36 um along the same edge, 160 wires side by side
# east        a column of tie cells 1.296 um wide 0.2 um off the array, across
#             the M5 strap pair at 466.86 um that feeds its rails, then a band
#             of 4.32 um free of rows for column 3's xe and sh_e loops
proc top_plan {} {
  set block [ord::get_db_block]
  set tile [lindex [top_tiles $block] 0]
  set master [$tile getMaster]
  set tile_side [expr {[$master getWidth] / 1000.0}]
  lassign [flow_tile_pitch $tile_side] tile_pitch straps
  set channel [expr {$tile_pitch - $tile_side}]
  set array_size [expr {3 * $tile_pitch + $tile_side}]
  set strip_w [flow_env PNR_STRIP_WIDTH 55.0]
  set clock_h [flow_env PNR_CLOCK_ROW 10.0]
  set core_x0 2.16
  set core_y0 1.08
  set array_x0 [expr {ceil(($core_x0 + $strip_w + $channel) / 0.432 - 1e-9) * 0.432}]
  set strip_x1 [expr {$core_x0 + floor(($array_x0 - $channel - $core_x0) / 0.054 + 1e-9) * 0.054}]
  set loop_band [flow_env PNR_LOOP_BAND 4.32]
  set tie_w 1.296
  set array_y0 [expr {1.728 + $loop_band}]
  set clock_y [expr {$core_y0 + ceil(($array_y0 + $array_size + 0.5 - $core_y0) / 0.27 - 1e-9) * 0.27}]
  set core_y1 [expr {$clock_y + ceil($clock_h / 0.27 - 1e-9) * 0.27}]
  set array_x1 [expr {$array_x0 + $array_size}]
  set tie_x0 [expr {$core_x0 + ceil(($array_x1 + 0.2 - $core_x0) / 0.054 - 1e-9) * 0.054}]
  set tie_x1 [expr {$tie_x0 + $tie_w}]
  set core_x1 [expr {$core_x0 + ceil(($tie_x1 + $loop_band - $core_x0) / 0.054 - 1e-9) * 0.054}]
  set die_w [expr {ceil(($core_x1 + 1.08) / 0.432 - 1e-9) * 0.432}]
  set die_h [expr {$core_y1 + 1.08}]
  return [dict create tile_side $tile_side tile_pitch $tile_pitch straps $straps channel $channel \
    array_size $array_size array_x0 $array_x0 array_y0 $array_y0 strip_w $strip_w strip_x1 $strip_x1 \
    clock_y $clock_y array_x1 $array_x1 tie_x0 $tie_x0 tie_x1 $tie_x1 core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 die_w $die_w die_h $die_h]
}

proc top_tiles {block} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "irc_tile"} {
      lappend tiles $inst
    }
  }
  return $tiles
}

# Row and column of a tile from its name: u_tile_r<R>c<C>, or the first two
# indices of a generated name
proc top_tile_index {name} {
  if {[regexp {r(\d+)c(\d+)} $name -> r c]} {
    return [list $r $c]
  }
  set numbers [regexp -all -inline {\d+} $name]
  return [lrange $numbers 0 1]
}

proc top_srams {block pattern} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# SRAM places: x flush with the west core edge, y on a 2.16 um grid (rows of
# 0.27 um and the M4 tracks of 0.048 um under their pins)
proc top_sram_places {block plan} {
  dict with plan {}
  set middle [expr {$array_y0 + $array_size / 2.0}]
  set pin_gap 10.0
  set halo_gap 4.32
  set input [top_srams $block fakeram7_256x32]
  set record [top_srams $block fakeram7_64x256]
  set places {}
  set y_up [expr {$middle + $pin_gap / 2}]
  set y_down [expr {$middle - $pin_gap / 2}]
  set up 1
  foreach name [concat $input $record] {
    set master [[$block findInst $name] getMaster]
    set height [expr {[$master getHeight] / 1000.0}]
    if {$up} {
      set y [expr {ceil($y_up / 2.16 - 1e-9) * 2.16}]
      set y_up [expr {$y + $height + $halo_gap}]
    } else {
      set y [expr {floor(($y_down - $height) / 2.16 + 1e-9) * 2.16}]
      set y_down [expr {$y - $halo_gap}]
    }
    lappend places $name $core_x0 $y
    set up [expr {!$up}]
  }
  return $places
}

proc top_ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins on tracks, one every `spacing` tracks from a start in microns
proc top_pin_column {names layer x start spacing size} {
  set track 0.048
  set offset 0.012
  set t [expr {int(ceil(($start - $offset) / $track))}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location "$x [expr {$offset + $track * $t}]" -pin_size $size
    incr t $spacing
  }
}

proc top_pin_row {names layer y start spacing size} {
  set track 0.048
  set offset 0.012
  set t [expr {int(ceil(($start - $offset) / $track))}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location "[expr {$offset + $track * $t}] $y" -pin_size $size
    incr t $spacing
  }
}

# Pin sides
# west, mid-height: the input stream and rst_n, between the input buffers
# west, south part: scan
# north, over the strip: the LLR stream and status
# north, at the north-east corner: clk
proc top_place_pins {block plan} {
  dict with plan {}
  set length 0.24
  set middle [expr {$array_y0 + $array_size / 2.0}]
  set west [concat [top_ports $block s_axis_*] [top_ports $block rst_n]]
  set west_start [expr {$middle - [llength $west] * 0.096 / 2}]
  top_pin_column $west M4 [expr {$length / 2}] $west_start 2 "$length 0.024"
  set scan [concat [top_ports $block scan_en] [top_ports $block scan_in*] [top_ports $block scan_out*]]
  top_pin_column $scan M4 [expr {$length / 2}] [expr {$core_y0 + 2.0}] 2 "$length 0.024"
  set north [concat [top_ports $block m_axis_*] [top_ports $block sts_*]]
  set north_step [expr {max(2, int(floor(($strip_x1 - $core_x0 - 2.0) / 0.048 / [llength $north])))}]
  top_pin_row $north M5 [expr {$die_h - $length / 2}] [expr {$core_x0 + 1.0}] $north_step "0.024 $length"
  top_pin_row [list clk] M5 [expr {$die_h - $length / 2}] [expr {$die_w - 3.0}] 1 "0.024 $length"
}

# Nets that join tile pins only cross one channel, face to face: no buffer
proc top_keep_tile_nets {block} {
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} {
      continue
    }
    set tiles_only 1
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] ne "irc_tile"} {
        set tiles_only 0
        break
      }
    }
    if {$tiles_only} {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "top: $kept nets between tiles kept without buffers"
}

# Repeaters on long SRAM inputs
# Under the aim the inputs of the record SRAM of context 0, 130 um and more
# from the sequencer's registers that drive them, miss setup at SS and hold
# at FF together: in runs X1, X9 and X11 the last stage into addr_in, ce_in,
# we_in and wd_in is one net of up to 182 um, mostly on M7, whose neighbours
# put its late edge off by up to 80 ps and hasten its early edge by as much,
# and the repairs, which must keep both checks, end 40 to 74 ps short.  An
# SRAM input whose driver stands more than PNR_SRAM_REPEATER_UM (100 um,
# Manhattan) from its pin gets a repeater halfway, so that each stage carries
# half the wire.  Returns the count of repeaters.
proc top_sram_repeaters {block} {
  set limit [flow_env PNR_SRAM_REPEATER_UM 100]
  if {$limit <= 0} {
    return 0
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set from [[$driver getInst] getBBox]
      set to [$iterm getBBox]
      set fx [expr {([$from xMin] + [$from xMax]) / 2}]
      set fy [expr {([$from yMin] + [$from yMax]) / 2}]
      set tx [expr {([$to xMin] + [$to xMax]) / 2}]
      set ty [expr {([$to yMin] + [$to yMax]) / 2}]
      if {(abs($fx - $tx) + abs($fy - $ty)) / 1000.0 > $limit} {
        lappend pins [list $iterm [expr {($fx + $tx) / 2000.0}] [expr {($fy + $ty) / 2000.0}]]
      }
    }
  }
  set count 0
  foreach item $pins {
    lassign $item iterm x y
    set pin [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
      -buffer_name sram_repeater -net_name sram_repeater
    incr count
  }
  puts "top: $count SRAM inputs over $limit um from their drivers take a repeater halfway"
  return $count
}

# Array clock gate in the clock row, above the middle of the array; placed
# after the grid, whose channel repair it would stand in
proc top_place_array_gate {block plan} {
  dict with plan {}
  foreach inst [$block getInsts] {
    if {![string match "*array_cg*" [$inst getName]] || ![string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set x [expr {round(($core_x0 + round(($array_x0 + $array_size / 2 - $core_x0) / 0.054) * 0.054) * 1000)}]
    set y [expr {round(($clock_y + 0.27 * 4) * 1000)}]
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "top: array clock gate [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
}

# Tie cells
# Every tile input held at a constant gets its own tie cell beside its pin:
# north pins in the clock row's first four rows, west pins in the strip's east
# edge, south pins in the south tie row, east pins in the east tie column.
# The static inputs of tile rows 1 to 3 face a channel, where no cell may
# stand, so their ties stand in the clock row above their column, but for
# row 3's, which stand in the south tie row below their column.
proc top_tie_driver {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match "TIE*" [$master getName]]} {
      return $iterm
    }
  }
  return ""
}

proc top_row_cells {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getName] eq "irc_tile"} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

proc top_row_free {taken rows y x0 x1} {
  set fits 0
  foreach row $rows {
    lassign $row ry rx0 rx1
    if {$ry == $y && $x0 >= $rx0 && $x1 <= $rx1} {
      set fits 1
      break
    }
  }
  if {!$fits || ![dict exists $taken $y]} {
    return $fits
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Candidate places of a tie, nearest first: site columns as far as `reach`
# sites either side of x, in the given rows (y in dbu)
proc top_tie_candidates {x y row_ys reach} {
  set places {}
  foreach ry $row_ys {
    for {set k -$reach} {$k <= $reach} {incr k} {
      set cx [expr {$x + 54 * $k}]
      lappend places [list [expr {abs($cx - $x) + abs($ry - $y)}] $cx $ry]
    }
  }
  return [lsort -integer -index 0 $places]
}

proc top_place_ties {block plan} {
  dict with plan {}
  set db [ord::get_db]
  set width 162
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set taken [top_row_cells $block]
  set site0 [expr {round($core_x0 * 1000)}]
  set y0 [expr {round($core_y0 * 1000)}]
  set clock_row [expr {round($clock_y * 1000)}]
  set strip_edge [expr {round($strip_x1 * 1000)}]
  set east_x [expr {round($tie_x0 * 1000)}]
  set array_top [expr {round(($array_y0 + $array_size) * 1000)}]
  set old_ties {}
  set count 0
  foreach tile [lsort [lmap inst [top_tiles $block] {$inst getName}]] {
    set inst [$block findInst $tile]
    set tbox [$inst getBBox]
    lassign [top_tile_index $tile] r c
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [top_tie_driver $net]
      if {$driver eq ""} {
        continue
      }
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {$site0 + round(($px - $width / 2 - $site0) / 54.0) * 54}]
      if {[$box yMax] >= [$tbox yMax] && $r == 3} {
        # Row 3's north pins lie 316 um below the clock row and 100 um above
        # the south tie row: from the clock row a TIELOx1 gave r3c1's edge_w
        # 0.35 ns of slew against 0.32 ns (run F13).
        set places [top_tie_candidates $x $y0 [list $y0] 200]
      } elseif {[$box yMax] >= [$tbox yMax]} {
        set row_ys [list $clock_row [expr {$clock_row + 270}] [expr {$clock_row + 540}] [expr {$clock_row + 810}]]
        set places [top_tie_candidates $x $array_top $row_ys 60]
      } elseif {[$box yMin] <= [$tbox yMin]} {
        set places [top_tie_candidates $x $y0 [list $y0] 200]
      } else {
        set ry [expr {$y0 + int(($py - $y0) / 270) * 270}]
        set row_ys {}
        for {set k -4} {$k <= 4} {incr k} {
          lappend row_ys [expr {$ry + 270 * $k}]
        }
        if {[$box xMin] <= [$tbox xMin]} {
          set places [top_tie_candidates [expr {$strip_edge - 2 * $width}] $py $row_ys 3]
        } else {
          set places [top_tie_candidates [expr {$east_x + 2 * $width}] $py $row_ys 3]
        }
      }
      set spot ""
      foreach place $places {
        lassign $place distance cx cy
        if {[top_row_free $taken $rows $cy $cx [expr {$cx + $width}]]} {
          set spot [list $cx $cy]
          break
        }
      }
      if {$spot eq ""} {
        error "ties: no place for $tile/[[$iterm getMTerm] getName]"
      }
      lassign $spot cx cy
      dict lappend taken $cy [list $cx [expr {$cx + $width}]]
      set tie_master [[$driver getInst] getMaster]
      set pin_name [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
      set name "tie_r${r}c${c}_$pin_name"
      set tie [odb::dbInst_create $block $tie_master $name]
      foreach row $rows {
        if {[lindex $row 0] == $cy && $cx >= [lindex $row 1] && $cx < [lindex $row 2]} {
          $tie setOrient [lindex $row 3]
        }
      }
      $tie setLocation $cx $cy
      $tie setPlacementStatus FIRM
      # The net takes a name of its own: a net and a cell of one name cannot
      # both stand in the written netlist (sign-off's readers of run F8
      # stopped on the first such pair).
      set tie_net [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      $iterm connect $tie_net
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      $tie setDoNotTouch 1
      $tie_net setDoNotTouch 1
      if {[lsearch $old_ties [$driver getInst]] < 0} {
        lappend old_ties [$driver getInst]
      }
      incr count
    }
  }
  # Ties left without loads
  foreach old $old_ties {
    set net ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $old
      odb::dbNet_destroy $net
    }
  }
  puts "top: $count tile inputs on tie cells of their own"
  top_fill_tie_rows $block $plan $rows $taken
}

# The tie row and column take nothing but their ties: a hard placement
# blockage closes every other span there, so that neither placement nor
# repair can use them.  The final fill fills them.  Fixed fillers closed them
# up to run F12, and the routed repair lays its fillers with the masters that
# it finds in the design: with only the low-Vt fillers of the tie row there,
# every gap beside an SLVT cell stopped it (DPL-0050, "No fillers found for
# SLVTN"), and each of its rounds was undone.
proc top_fill_tie_rows {block plan rows taken} {
  dict with plan {}
  set strip_edge [expr {round($strip_x1 * 1000)}]
  set y0 [expr {round($core_y0 * 1000)}]
  set east_x [expr {round($tie_x0 * 1000)}]
  set count 0
  set sites 0
  foreach row $rows {
    lassign $row y x0 x1 orient
    if {$y == $y0} {
      set x0 [expr {max($x0, $strip_edge + 54)}]
    } elseif {$x0 != $east_x} {
      continue
    }
    set spans {}
    if {[dict exists $taken $y]} {
      set spans [lsort -integer -index 0 [dict get $taken $y]]
    }
    set x $x0
    lappend spans [list $x1 $x1]
    foreach span $spans {
      lassign $span s0 s1
      set end [expr {min($s0, $x1)}]
      if {$x < $end} {
        odb::dbBlockage_create $block $x $y $end [expr {$y + 270}]
        incr count
        incr sites [expr {($end - $x) / 54}]
      }
      set x [expr {max($x, $s1)}]
    }
  }
  puts "top: $count blockages close $sites free sites of the tie row and column"
}

# Nets between the strip and the tiles run long: horizontal in the channels
# on M6, vertical over the tiles on M7, which their estimates then take
proc top_route_tile_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [top_tie_driver $net] ne ""} {
      continue
    }
    set tile 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "irc_tile"} {
        set tile 1
        break
      }
    }
    if {$tile} {
      lappend names [string map {[ \\[ ] \\]} [$net getName]]
    }
  }
  if {[llength $names] > 0} {
    set_net_routing -layers M6-M7 [get_nets $names]
  }
  puts "top: [llength $names] nets between the strip and the tiles on M6 and M7"
  # The fixed drops from the clock row (flow/top/scan_stitch.tcl) run on M7
  # down their tile's column (the control drops step across on M6 in the last
  # channel), which their estimates take before the tree too:
  # on the default layers the placer's repair read r3c2's ctl_shift drop
  # 399 ps short (run X14, first try)
  set drops {}
  set scan_drops {}
  foreach net [$block getNets] {
    if {[string match "drop_r*c*_out" [$net getName]]} {
      lappend drops [$net getName]
    } elseif {[string match "scan_en_r*c*_out" [$net getName]]} {
      lappend scan_drops [$net getName]
    }
  }
  if {[llength $drops] > 0} {
    set_net_routing -layers M6-M7 [get_nets $drops]
  }
  if {[llength $scan_drops] > 0} {
    set_net_routing -layers M7 [get_nets $scan_drops]
  }
  puts "top: [llength $drops] control and [llength $scan_drops] scan_en drops from the clock row on M7"
}

# Load a stage with the slow and fast corners, the SRAMs' and the tile's views in both
proc top_load_corners {stage} {
  set views [flow_env PNR_TILE_VIEWS build/pnr/irc_tile/views]
  set platform $::flow_platform
  set ::env(PNR_EXTRA_LEFS) [list $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram7_64x256.lef $views/irc_tile.lef]
  set srams [list [flow_env PNR_SRAM_LIB_256X32 $platform/lib/NLDM/fakeram7_256x32.lib] \
    [flow_env PNR_SRAM_LIB_64X256 $platform/lib/NLDM/fakeram7_64x256.lib]]
  set ::env(PNR_EXTRA_LIBS_SS) [concat $srams [list $views/irc_tile_slow.lib]]
  set ::env(PNR_EXTRA_LIBS_FF) [concat $srams [list $views/irc_tile_fast.lib]]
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
  top_hold_cells
  top_repair_parts
}

# Hold delay cells
# The platform's list bars every xp cell, the HB delay cells too, so hold
# repair strings plain buffers: run F3a took 12,200 of them onto the scan
# inputs of neighbouring flops, most of them in the strip's middle, where
# the router left 40,000 markers.  The stages that repair hold may use the
# HB cells.
proc top_hold_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Read the SDC again behind the tree, so that the port budgets count from the
# registers' mean clock arrival
proc top_clock_tree_sdc {} {
  set ::clock_tree_built 1
  read_sdc [flow_env PNR_SDC ""]
  set_propagated_clock [all_clocks]
  flow_aim
  top_repair_parts
}

# Timing summary and reports of a stage, on the parasitics in hand
proc top_report_timing {stage} {
  set rpt [flow_out reports/$stage]
  file mkdir [file dirname $rpt]
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set area [rsz::design_area]
  set cells [llength [get_cells *]]
  set summary [format "stage %s wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d area_um2 %.1f" \
    $stage $wns $tns $hold $cells [expr {$area * 1e12}]]
  puts $summary
  set out [open $rpt.summary w]
  puts $out $summary
  close $out
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $rpt.setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $rpt.hold.rpt
  report_clock_latency > $rpt.clock.rpt
  report_cell_usage > $rpt.cells.rpt
  report_failing_paths -format tsv -slack_max 0 -max_count 200 -file $rpt.failing.tsv
}

# Tile controls in the clock row
# Each tile's control and reset inputs come from registers of their own (one
# copy a tile).  Left to the placer, those registers stand in the strip, and
# their nets to the far tiles run up to the clock row, along it and down
# over the array, 2 to 2.7 times the straight distance, buffered only where
# cells may stand (run E2).  Each copy is put in the clock row straight above
# its tile's pins instead, with the buffers and inverters between it and the
# pin: the net to the tile is then one drop on M7, and the long run along the
# clock row moves to the register's input, which has the whole cycle.
# Rows 26 to 33 of the clock row hold them, two rows a tile row, clear of
# the clock structure (rows 2 to 22) and the ties (rows 0 to 3).
proc top_control_cone {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set master [[$driver getMaster] getName]
    lappend cells $driver
    if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
      return $cells
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc top_place_tile_controls {block plan {status FIRM}} {
  dict with plan {}
  set pins {ctl_step ctl_replay ctl_swap ctl_energy ctl_shift rst_n}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$row getOrient]]
  }
  set placed 0
  set site0 [expr {round($core_x0 * 1000)}]
  foreach tile [top_tiles $block] {
    lassign [top_tile_index [$tile getName]] r c
    set slot 0
    foreach pin $pins {
      set iterm [$tile findITerm $pin]
      set cone [top_control_cone $iterm]
      if {[llength $cone] == 0} {
        puts "top: [$tile getName]/$pin is not driven by a register through buffers; left to the placer"
        continue
      }
      set box [$iterm getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      # Register in the tile row's first row, its buffers in the second, side by side
      set depth 0
      foreach inst $cone {
        set row_index [expr {26 + 2 * $r + ($depth == [llength $cone] - 1 ? 0 : 1)}]
        set y [expr {round(($clock_y + 0.27 * $row_index) * 1000)}]
        set x [expr {$site0 + round(($px - 4000 + 1600 * $slot - $site0) / 54.0) * 54}]
        foreach row $rows {
          if {[lindex $row 0] == $y} {
            $inst setOrient [lindex $row 1]
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr depth
        incr placed
      }
      incr slot
    }
  }
  puts "top: $placed control registers and buffers in the clock row above their tiles"
}

# Exit registers beside the west column's outputs
# energy_exit and sh_exit take the west outputs of the column-0 tiles
# (en_w_o, sh_w_o, on the top 16 um of each tile's west edge) a cycle
# before the strip's logic reads them.  Left to the placer, they stood by
# their readers, up to 280 um from the pins, so that the tiles' own output
# buffers drove the whole way: with crosstalk on sign-off's SPEF the path
# from r0c0's en_w_o[7] lost 352 ps, 151.7 ps of it on the first net (run
# X20).  Each is put at the strip's east edge in its pin's row, with the
# gate between pin and register beside it, fixed through global placement
# and released for legalization (run X21).
proc top_exit_cells {block} {
  set found {}
  foreach tile [top_tiles $block] {
    lassign [top_tile_index [$tile getName]] r c
    if {$c != 0} {
      continue
    }
    foreach iterm [$tile getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isOutputSignal] || !([string match "en_w_o*" $name] || [string match "sh_w_o*" $name])} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
          lappend found [list $iterm $inst {}]
          continue
        }
        if {$master eq "irc_tile"} {
          continue
        }
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
          }
          foreach next [[$out getNet] getITerms] {
            set reg [$next getInst]
            set reg_master [[$reg getMaster] getName]
            if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D" \
                && ([string match "SDF*" $reg_master] || [string match "DFF*" $reg_master])} {
              lappend found [list $iterm $reg $inst]
            }
          }
        }
      }
    }
  }
  return $found
}

proc top_place_exit_registers {block plan} {
  dict with plan {}
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
  }
  set y0 [expr {round($core_y0 * 1000)}]
  set edge [expr {round($strip_x1 * 1000)}]
  set site0 [expr {round($core_x0 * 1000)}]
  set taken [dict create]
  set placed 0
  foreach item [top_exit_cells $block] {
    lassign $item iterm reg gate
    set box [$iterm getBBox]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {$y0 + int(($py - $y0) / 270) * 270}]
    set cells [list $reg]
    if {$gate ne ""} {
      lappend cells $gate
    }
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set slot [expr {[dict exists $taken $y] ? [dict get $taken $y] : 0}]
      set x [expr {$site0 + (($edge - 300 - $slot - $width - $site0) / 54) * 54}]
      dict set taken $y [expr {$slot + $width + 54}]
      foreach row $rows {
        if {[lindex $row 0] == $y} {
          $inst setOrient [lindex $row 1]
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  puts "top: $placed exit registers and gates at the strip's east edge beside the west column's outputs"
}

proc top_release_exit_registers {block} {
  set released 0
  foreach item [top_exit_cells $block] {
    lassign $item iterm reg gate
    foreach inst [concat [list $reg] [expr {$gate eq "" ? {} : [list $gate]}]] {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "top: $released exit cells released for legalization"
}

# Release the control cells for legalization
proc top_release_tile_controls {block} {
  set released 0
  foreach tile [top_tiles $block] {
    foreach pin {ctl_step ctl_replay ctl_swap ctl_energy ctl_shift rst_n} {
      foreach inst [top_control_cone [$tile findITerm $pin]] {
        $inst setPlacementStatus PLACED
        incr released
      }
    }
  }
  puts "top: $released control cells released for legalization"
}

# Take the port buffer off an output that the scan stitch drives with a
# buffer of its own: the port goes back on the buffer's input net
proc top_unbuffer_port {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [llength [$net getITerms]] != 1} {
    return
  }
  set source [[$buffer findITerm A] getNet]
  $bterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $bterm connect $source
}

# The sequencer's decisions beside their inputs
# u_seq.ctl_step, ctl_replay, ctl_swap and ctl_energy each feed one control
# register above every tile.  Left to the placer, they stood in the clock
# row at the centre of those 16 loads, far from their inputs: in run F12 the
# path u_seq.swap_req to u_seq.ctl_replay missed setup by 15.8 ps at SS, and
# the sequencer's gated clock reached out to them, so that its tree, 652 ps
# at the tree's build, raised the whole clock.  After global placement each
# goes to the median place of the cells that drive its inputs, one and two
# levels back, and its long net to the 16 control registers is buffered by
# repair; the per-tile registers carry the distance.
proc top_place_control_decisions {block} {
  set moved 0
  foreach pattern {u_seq.ctl_step* u_seq.ctl_replay* u_seq.ctl_swap* u_seq.ctl_energy*} {
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || ![string match "SDF*" [[$inst getMaster] getName]]} {
        continue
      }
      set xs {}
      set ys {}
      set level [list $inst]
      set seen [list $inst]
      for {set depth 0} {$depth < 2} {incr depth} {
        set next {}
        foreach cell $level {
          foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
              continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 64} {
              continue
            }
            foreach term [$net getITerms] {
              set driver [$term getInst]
              if {[$term isOutputSignal] && [lsearch -exact $seen $driver] < 0} {
                lappend seen $driver
                lappend next $driver
                lassign [$driver getLocation] x y
                lappend xs $x
                lappend ys $y
              }
            }
          }
        }
        set level $next
      }
      if {[llength $xs] == 0} {
        puts "top: [$inst getName] has no driven inputs; left where the placer put it"
        continue
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set mid [expr {[llength $xs] / 2}]
      lassign [$inst getLocation] x0 y0
      $inst setLocation [lindex $xs $mid] [lindex $ys $mid]
      $inst setPlacementStatus PLACED
      puts [format "top: %s from %.1f %.1f to %.1f %.1f, beside %d input cells" [$inst getName] \
        [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {[lindex $xs $mid] / 1000.0}] [expr {[lindex $ys $mid] / 1000.0}] [llength $xs]]
      incr moved
    }
  }
  if {$moved != 4} {
    error "top: $moved of the sequencer's 4 decision registers found"
  }
}

# Repairs of slew, capacitance and fanout
# scan_en is held at 0 by case analysis in the flow's SDC, so repair_design
# leaves its tree alone, while sign-off judges the slew on it in both modes:
# in run F13 the strip's scan enables reached 0.41 ns against 0.32 ns.  Its
# case analysis is taken off for the repair and set again after it.  The
# margin of 15 % leaves room for routing: the row-3 tiles' long control and
# tie drops came out at up to 0.35 ns against 0.32 ns from estimates that
# met the limit.  With the spare cells in (run G2) the strip's scan-enable
# nets came out at up to 0.340 ns from a margin of 15 %, so the margin is 25 %.
# PNR_MAX_WIRE_UM (um; 0, the default, sets no limit) cuts long nets into
# stages before routing.  On R5's layout and on X22 the top's setup misses
# on sign-off's SPEF lay on nets of 40 to 136 um, 70 to 80% of their load
# coupling, from drivers of drive 1 or 2, whose crosstalk terms reached 170
# to 220 ps.  With 60 um (run X24) the top took 1,041 more buffers at
# placement, its setup under the aim at placement went from -78.7 to +26.3
# ps and its routed hold buffers fell, but on sign-off's SPEF its setup with
# crosstalk terms went from -31.0 to -63.7 ps (weak registers' outputs into
# the tiles and the MMSE), so the default sets no limit.  The drops and the
# nets between tiles are dont_touch and keep their designed stages.
proc top_repair_design {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin [flow_env PNR_SLEW_MARGIN 25] -cap_margin [flow_env PNR_CAP_MARGIN 10] \
    -max_wire_length [flow_env PNR_MAX_WIRE_UM 0]
  set_case_analysis 0 [get_ports scan_en]
}

# Slew margin of the repairs on routed wires
# PNR_ROUTED_SLEW_MARGIN (percent; 0, the default, passes nothing, as in R5)
# gives the routed repairs' repair_design a slew margin: sign-off's SPEF
# reads the strip's long nets slower than the layout tool's extraction, and
# on run X29 one pin came out at 0.3203 ns against 0.32 ns at SS (R5's
# worst, 0.3094 ns on a tile's clock pin, was 1.3 ps under it).
proc top_routed_design_args {} {
  set margin [flow_env PNR_ROUTED_SLEW_MARGIN 0]
  if {$margin > 0} {
    return [list -design_args [list -slew_margin $margin]]
  }
  return {}
}

# Repairs for crosstalk
# The layout tool's repairs buffer nets into or over hardened blocks against
# the noise of switching neighbours, which no limit here asks for: in run
# F12 route's repair put 6,084 such buffers in, 14 of them on the worst
# setup path, where they took 605 of its 812 ps.  Those cures are off; the
# repairs still meet every slew and capacitance limit.
proc top_repair_parts {} {
  set_signoff_parts -noise_cures 0
}
