# Cell classes of a top layout database
#
# Every instance of the database that is not a tile or an SRAM falls into
# one class, by its name and its master: logic from synthesis (its name is
# in the synthesized netlist), tap, tie and filler cells, the clock
# structure and the clock tree, hold buffers, the buffers and rebuilt logic
# of slew, capacitance, long-wire and setup repair, port buffers and the
# scan cells.  A cell that no rule takes is printed and the script exits 1.
#
# Run as `laypnr -exit scripts/cell_classes.tcl`, in one of four modes set
# by CELLS_MODE:
#
#   classify (default)
#     CELLS_DB      database (.odb) to classify
#     CELLS_SYNTH   synthesized netlist of the same level
#     CELLS_STAGE   name of the stage, for the printout (default: the file's)
#     CELLS_OUT     file to write, one line "class name" per instance, for
#                   the table mode (optional)
#     CELLS_DETAIL  1 (default) also traces the hold buffers to the pins
#                   they feed and the repair buffers to their loads
#   table
#     CELLS_TABLE   "stage=file stage=file ..." class files of classify
#                   runs, in stage order; prints the count of each class at
#                   each stage and what each stage added and removed
#   hold_paths
#     CELLS_DB, CELLS_TILE_VIEWS, CELLS_SDC, CELLS_CORNERS, CELLS_REPORTS:
#                   a timing session of the database, as the flow loads it,
#                   that reports the hold paths through the hold buffers
#                   (see cells_hold_paths below)
#   corrupt
#     CELLS_DB      database to copy
#     CELLS_BAD_DB  copy to write, with one buffer of a name no rule takes
#                   (CELLS_BAD_NAME, default spare_buf_0), for the check's
#                   failing case
#
# Any missing or unreadable input, a netlist line the reader does not know,
# or an empty result stops the script with exit 1.

proc cells_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cells_fail {message} {
  puts "cell_classes: FAIL: $message"
  exit 1
}

proc cells_need_file {path what} {
  if {$path eq ""} {
    cells_fail "no $what given"
  }
  if {![file isfile $path] || ![file readable $path]} {
    cells_fail "$what $path is missing or unreadable"
  }
}

# Classes in print order: key, description
set cells_classes {
  synth_logic   "logic from synthesis"
  synth_reg     "registers and latches from synthesis"
  synth_icg     "clock gates from synthesis (ICG)"
  tap           "tap cells (TAP_TAPCELL_ROW_*)"
  tap_edge      "row-end tap cells (PHY_EDGE_ROW_*)"
  tie_pin       "tie cells, one per tile input (tie_r*)"
  tie_repair    "tie cells split off by repair (<load>_N)"
  tie_fill      "fixed fillers of the tie row and column (tie_fill_*)"
  fill          "fillers (FILLER_*)"
  clock_struct  "clock structure: trunk, tile and SRAM drivers (clock_*)"
  clock_delay   "clock balance delay cells (clock_delay_*)"
  clock_tree    "clock tree buffers, drivers of clknet_* (clkbuf_*)"
  hold          "hold buffers (hold*)"
  load_slew     "slew and capacitance repair buffers (load_slew*)"
  max_cap       "capacitance repair buffers (max_cap*)"
  max_length    "long-wire repair buffers (max_length*)"
  wire          "wire repair buffers (wire*)"
  rebuffer      "setup repair buffers (rebuffer*)"
  split         "setup repair load splits (split*)"
  clone         "setup repair clones (clone*)"
  remap         "setup repair, rebuilt logic (remap*)"
  port_in       "input port buffers (input*)"
  port_out      "output port buffers (output*)"
  scan_en       "scan_en buffers (scan_en_*)"
  control_drop  "control and reset drop drivers in the clock row (drop_r*c*_*, flow/top/scan_stitch.tcl)"
  scan_out      "scan_out buffers (scan_out_*)"
  scan_lockup   "scan lockup latches (scan_lockup_*)"
  spare         "spare cells and their ties for metal-only fixes (spare_*, flow/spares.tcl)"
  sram_repeater "repeaters halfway on long SRAM inputs (sram_repeater*, top_sram_repeaters)"
}

# Masters that a buffer-like class may use
set cells_buffer_masters {^(BUF|HB|INV|CKINV)}

# Rules after the synthesized names: name pattern, master pattern, class.
# A name that matches but whose master does not stays unclassified.
set cells_rules {
  {^spare_\d+_}              {.}                 spare
  {^TAP_TAPCELL_ROW_}        {^TAPCELL}          tap
  {^PHY_EDGE_ROW_}           {^TAPCELL}          tap_edge
  {^tie_fill_\d+$}           {^FILLER}           tie_fill
  {^FILLER_}                 {^FILLER}           fill
  {^tie_r\d+c\d+_}           {^TIE(HI|LO)}       tie_pin
  {.}                        {^TIE(HI|LO)}       tie_repair
  {^clock_delay_\d+$}        {^(BUF|HB)}         clock_delay
  {^clock_}                  {^(BUF|HB|INV)}     clock_struct
  {^clkbuf_}                 {^(BUF|HB|INV)}     clock_tree
  {^hold\d+$}                {^(BUF|HB)}         hold
  {^load_slew\d+$}           {^(BUF|HB|INV|CKINV)}     load_slew
  {^max_cap\d+$}             {^(BUF|HB|INV|CKINV)}     max_cap
  {^max_length\d+$}          {^(BUF|HB|INV|CKINV)}     max_length
  {^wire\d+$}                {^(BUF|HB|INV|CKINV)}     wire
  {^rebuffer\d+$}            {^(BUF|HB|INV|CKINV)}     rebuffer
  {^split\d+$}               {^(BUF|HB|INV|CKINV)}     split
  {^clone\d+$}               {.}                 clone
  {^remap\d+$}               {.}                 remap
  {^input\d+$}               {^(BUF|HB)}         port_in
  {^output\d+$}              {^(BUF|HB)}         port_out
  {^scan_en_}                {^(BUF|HB|INV)}     scan_en
  {^drop_r\d+c\d+_}          {^(BUF|HB|INV)}     control_drop
  {^scan_out_}               {^(BUF|HB|INV)}     scan_out
  {^scan_lockup_\d+$}        {^(DLL|DHL)}        scan_lockup
  {^sram_repeater\d+$}       {^(BUF|HB|INV|CKINV)}     sram_repeater
}

# Instance names of a synthesized netlist, one module, read line by line;
# a line of any other form stops the script
proc cells_read_netlist {path} {
  cells_need_file $path "synthesized netlist"
  set in [open $path r]
  set names [dict create]
  set module ""
  set state outside
  set number 0
  set ended 0
  while {[gets $in line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string match "//*" $text] || [regexp {^/\*.*\*/$} $text]} {
      continue
    }
    switch $state {
      outside {
        if {[regexp {^module\s+(\S+?)\s*\(} $text -> name]} {
          if {$module ne ""} {
            cells_fail "$path:$number: a second module $name; one module a netlist is read"
          }
          set module $name
          set state header
          if {[string match "*);" $text]} {
            set state body
          }
        } else {
          cells_fail "$path:$number: unread line outside a module: [string range $text 0 60]"
        }
      }
      header {
        if {[string match "*);" $text]} {
          set state body
        } elseif {![regexp {^[\w\\\[\]\s,$.]+$} $text]} {
          cells_fail "$path:$number: unread line in the port list: [string range $text 0 60]"
        }
      }
      body {
        if {[regexp {^(input|output|inout|wire)\s.*;$} $text]} {
          continue
        }
        if {[regexp {^assign\s.*;$} $text]} {
          continue
        }
        if {$text eq "endmodule"} {
          set state outside
          set ended 1
          continue
        }
        if {[regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $text -> master name]} {
          if {[string index $name 0] eq "\\"} {
            set name [string range $name 1 end]
          }
          dict set names $name $master
          set state instance
          continue
        }
        cells_fail "$path:$number: unread line in the module: [string range $text 0 60]"
      }
      instance {
        if {[regexp {^\.\w+\s*\(.*\),?$} $text]} {
          continue
        }
        if {$text eq ");"} {
          set state body
          continue
        }
        cells_fail "$path:$number: unread line in an instance: [string range $text 0 60]"
      }
    }
  }
  close $in
  if {!$ended || $state ne "outside"} {
    cells_fail "$path: the netlist ends before endmodule (line $number)"
  }
  if {[dict size $names] == 0} {
    cells_fail "$path: no instances"
  }
  return [list $module $names]
}

# Plain name of an instance: odb keeps the escapes of brackets
proc cells_plain {name} {
  return [string map {\\ {}} $name]
}

proc cells_is_macro {master} {
  set name [$master getName]
  if {$name eq "irc_tile"} {
    return tile
  }
  if {[string match "fakeram*" $name]} {
    return sram
  }
  if {[$master isBlock]} {
    return block
  }
  return ""
}

proc cells_classify_one {name master synth} {
  global cells_rules
  set plain [cells_plain $name]
  if {[dict exists $synth $plain]} {
    if {[string match "ICG*" $master]} {
      return synth_icg
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} {
      return synth_reg
    }
    return synth_logic
  }
  foreach {name_rule master_rule class} $cells_rules {
    if {[regexp $name_rule $plain] && [regexp $master_rule $master]} {
      return $class
    }
  }
  return ""
}

# Driver of a net: an output iterm, or a block port
proc cells_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cells_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc cells_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock leaf and group of a register's clock pin: the leaf is the net on the
# pin; the group is the first clock gate or strip branch met on the way back
# to the port (clock_strip_free, clock_strip_gates, an ICG, the array gate)
proc cells_clock_leaf {inst} {
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
    return [list "" ""]
  }
  set leaf [[$clk getNet] getName]
  set net [$clk getNet]
  set group ""
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [cells_driver $net]
    if {$driver eq ""} {
      set group "port"
      break
    }
    set owner [$driver getInst]
    set master [[$owner getMaster] getName]
    set name [cells_plain [$owner getName]]
    if {[string match "ICG*" $master]} {
      set group $name
      break
    }
    if {$name in {clock_strip_free clock_strip_gates}} {
      set group $name
      break
    }
    set net [cells_input_net $owner]
  }
  return [list $leaf $group]
}

proc cells_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Kind of a load pin
proc cells_pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set macro [cells_is_macro [$inst getMaster]]
  if {$macro ne ""} {
    return "$macro input"
  }
  if {[regexp {^SDF} $master]} {
    if {$pin eq "SI"} {
      return "scan flop SI"
    }
    if {$pin eq "SE"} {
      return "scan flop SE"
    }
    if {$pin eq "D"} {
      return "scan flop D"
    }
  }
  if {[regexp {^DFF} $master] && $pin eq "D"} {
    return "flop D"
  }
  if {[regexp {^(DLL|DHL)} $master]} {
    return "latch $pin"
  }
  if {[string match "ICG*" $master]} {
    return "clock gate $pin"
  }
  return "logic input"
}

proc cells_count_print {title counts} {
  puts "  $title"
  foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "    %7d  %s" $value $key]
  }
}

# Hold buffers: the pins that each tree of hold buffers feeds, and for each
# scan input the two registers it joins
proc cells_hold_detail {block classes} {
  set hold {}
  dict for {name class} $classes {
    if {$class eq "hold"} {
      lappend hold $name
    }
  }
  if {[llength $hold] == 0} {
    return
  }
  set is_hold [dict create]
  foreach name $hold {
    dict set is_hold $name 1
  }
  # roots: hold buffers whose input is not driven by a hold buffer
  set endpoints [dict create]
  set buffers_by_kind [dict create]
  set si_pairs [dict create]
  set si_buffers 0
  set distances {}
  foreach name $hold {
    set inst [$block findInst $name]
    set in_net [cells_input_net $inst]
    set driver [cells_driver $in_net]
    if {$driver ne "" && [dict exists $is_hold [[$driver getInst] getName]]} {
      continue
    }
    # walk the tree of hold buffers below this root
    set queue [list $inst]
    set tree_buffers 0
    set tree_pins {}
    while {[llength $queue] > 0} {
      set cell [lindex $queue 0]
      set queue [lrange $queue 1 end]
      incr tree_buffers
      set net [cells_output_net $cell]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $is_hold [$load getName]]} {
          lappend queue $load
        } else {
          lappend tree_pins $iterm
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend tree_pins port
      }
    }
    set kinds {}
    foreach iterm $tree_pins {
      if {$iterm eq "port"} {
        set kind "output port"
      } else {
        set kind [cells_pin_kind $iterm]
      }
      dict incr endpoints $kind
      lappend kinds $kind
    }
    set kinds [lsort -unique $kinds]
    if {[llength $kinds] == 1} {
      dict incr buffers_by_kind [lindex $kinds 0] $tree_buffers
    } else {
      dict incr buffers_by_kind "mixed: [join $kinds {, }]" $tree_buffers
    }
    # scan inputs: the launching cell ahead of the root
    if {$kinds eq [list "scan flop SI"]} {
      incr si_buffers $tree_buffers
      set origin "no driver"
      set launch ""
      set launch ""
      set back $driver
      for {set depth 0} {$back ne "" && $depth < 50} {incr depth} {
        set owner [$back getInst]
        if {![regexp {^(BUF|HB)} [[$owner getMaster] getName]]} {
          break
        }
        set back [cells_driver [cells_input_net $owner]]
      }
      if {$back ne ""} {
        set launch [$back getInst]
        set launch_master [[$launch getMaster] getName]
        set macro [cells_is_macro [$launch getMaster]]
        if {$macro ne ""} {
          set origin "a $macro output"
        } elseif {[regexp {^SDF} $launch_master]} {
          set origin "a scan flop"
        } elseif {[regexp {^(DLL|DHL)} $launch_master]} {
          set origin "a lockup latch"
        } else {
          set origin "a $launch_master"
        }
      } else {
        set origin "an input port or no driver"
      }
      foreach iterm $tree_pins {
        set capture [$iterm getInst]
        if {$origin eq "a scan flop"} {
          lassign [cells_clock_leaf $launch] launch_leaf launch_group
          lassign [cells_clock_leaf $capture] capture_leaf capture_group
          if {$launch_leaf eq $capture_leaf} {
            set relation "same clock leaf"
          } elseif {$launch_group eq $capture_group} {
            set relation "different clock leaves, same gate or branch"
          } else {
            set relation "different clock leaves and different gates or branches"
          }
          lassign [cells_xy $launch] x0 y0
          lassign [cells_xy $capture] x1 y1
          lappend distances [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        } else {
          set relation "launched by $origin"
        }
        dict incr si_pairs $relation
      }
    }
  }
  puts "hold buffers: [llength $hold], by the pins that their trees feed"
  cells_count_print "buffers, by the kind of pin their tree ends at" $buffers_by_kind
  cells_count_print "pins fed through hold buffers" $endpoints
  if {[dict size $si_pairs] > 0} {
    cells_count_print "scan inputs fed through hold buffers ($si_buffers buffers), by the registers they join" $si_pairs
    if {[llength $distances] > 0} {
      set sorted [lsort -real $distances]
      set n [llength $sorted]
      puts [format "    distance between the two registers: median %.1f um, 90%% under %.1f um, largest %.1f um" \
        [lindex $sorted [expr {$n / 2}]] [lindex $sorted [expr {int(0.9 * ($n - 1))}]] [lindex $sorted end]]
    }
  }
}

# Region of a cell: the clock row above the array, the strip west of it, or
# the bands and channels beside and inside the array
proc cells_regions {block} {
  set x0 1e12
  set y1 -1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "irc_tile"} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list $x0 $y1]
}

proc cells_region {inst regions} {
  lassign $regions x0 y1
  lassign [$inst getLocation] x y
  if {$x0 > 1e11} {
    return "no tiles"
  }
  if {$y >= $y1} {
    return "clock row"
  }
  if {$x < $x0} {
    return "strip"
  }
  return "array bands and channels"
}

# Repair buffers: what the tree of buffers below each one reaches, and where
# it stands
set cells_repair_classes {load_slew max_cap max_length wire rebuffer split}
proc cells_repair_detail {block classes} {
  global cells_repair_classes
  set buffer_classes [concat $cells_repair_classes hold]
  set regions [cells_regions $block]
  set report [dict create]
  set places [dict create]
  dict for {name class} $classes {
    if {$class ni $cells_repair_classes} {
      continue
    }
    set inst [$block findInst $name]
    set queue [list $inst]
    set seen [dict create $name 1]
    set tile 0
    set sram 0
    set port 0
    while {[llength $queue] > 0} {
      set cell [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set net [cells_output_net $cell]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set port 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_name [$load getName]
        set macro [cells_is_macro [$load getMaster]]
        if {$macro eq "tile"} {
          set tile 1
        } elseif {$macro eq "sram"} {
          set sram 1
        } elseif {[dict exists $classes $load_name] && [dict get $classes $load_name] in $buffer_classes \
            && ![dict exists $seen $load_name]} {
          dict set seen $load_name 1
          lappend queue $load
        }
      }
    }
    if {$tile} {
      set reach "a tile pin"
    } elseif {$sram} {
      set reach "an SRAM pin"
    } elseif {$port} {
      set reach "a block port"
    } else {
      set reach "standard cells only"
    }
    dict incr report "$class, reaches $reach"
    dict incr places "$class, in the [cells_region $inst $regions]"
  }
  # the original net of each buffer: walk back through repair and hold
  # buffers to the first other driver; then the box of all pins of that net
  # and its buffers against the boxes of the SRAMs and tiles
  set macros {}
  foreach inst [$block getInsts] {
    set macro [cells_is_macro [$inst getMaster]]
    if {$macro in {tile sram}} {
      lappend macros [list $macro [$inst getBBox]]
    }
  }
  set roots [dict create]
  dict for {name class} $classes {
    if {$class ni $cells_repair_classes} {
      continue
    }
    set cell [$block findInst $name]
    set net [cells_input_net $cell]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
      set driver [cells_driver $net]
      if {$driver eq ""} {
        break
      }
      set owner [[$driver getInst] getName]
      if {![dict exists $classes $owner] || [dict get $classes $owner] ni $buffer_classes} {
        break
      }
      set net [cells_input_net [$driver getInst]]
    }
    if {$net ne "NULL"} {
      dict lappend roots [$net getName] $class
    }
  }
  set spans [dict create]
  dict for {net_name members} $roots {
    set queue [list [$block findNet $net_name]]
    set seen [dict create]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set load_name [$load getName]
        if {[$iterm isInputSignal] && [dict exists $classes $load_name] && [dict get $classes $load_name] in $buffer_classes} {
          if {![dict exists $seen $load_name]} {
            dict set seen $load_name 1
            set out [cells_output_net $load]
            if {$out ne "NULL"} {
              lappend queue $out
            }
          }
          continue
        }
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    set over {}
    foreach item $macros {
      lassign $item kind box
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend over [expr {$kind eq "sram" ? "an SRAM" : "a tile"}]
      }
    }
    set over [lsort -unique $over]
    set where [expr {[llength $over] == 0 ? "no SRAM or tile" : [join $over " and "]}]
    foreach class [lsort -unique $members] {
      dict incr spans "$class,$where,nets"
    }
    foreach class $members {
      dict incr spans "$class,$where,buffers"
    }
  }
  if {[dict size $report] > 0} {
    puts "repair buffers, by the box of their original net's pins (the net and the buffers in it): what it spans"
    set lines {}
    dict for {key value} $spans {
      lassign [split $key ,] class where what
      if {$what eq "buffers"} {
        lappend lines [format "    %7d  %s on %d nets whose pins span %s" $value $class [dict get $spans "$class,$where,nets"] $where]
      }
    }
    foreach line [lsort -index 1 $lines] {
      puts $line
    }
    puts "repair buffers, by what they reach through the buffers below them"
    foreach key [lsort [dict keys $report]] {
      puts [format "    %7d  %s" [dict get $report $key] $key]
    }
    puts "repair buffers, by place"
    foreach key [lsort [dict keys $places]] {
      puts [format "    %7d  %s" [dict get $places $key] $key]
    }
  }
}

proc cells_classify {} {
  global cells_classes
  set db_file [cells_env CELLS_DB]
  cells_need_file $db_file "database"
  set stage [cells_env CELLS_STAGE [file rootname [file tail $db_file]]]
  lassign [cells_read_netlist [cells_env CELLS_SYNTH]] module synth
  set_thread_count [cells_env CELLS_THREADS 4]
  if {[catch {read_db $db_file} message]} {
    cells_fail "database $db_file not read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    cells_fail "database $db_file holds no block"
  }
  if {[$block getName] ne $module} {
    cells_fail "database $db_file holds [$block getName], the netlist [cells_env CELLS_SYNTH] holds $module"
  }
  set counts [dict create]
  set macros [dict create]
  set classes [dict create]
  set unclassified {}
  set present [dict create]
  set total 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    dict set present [cells_plain $name] 1
    set macro [cells_is_macro $master]
    if {$macro ne ""} {
      dict incr macros "$macro [$master getName]"
      continue
    }
    incr total
    set class [cells_classify_one $name [$master getName] $synth]
    if {$class eq ""} {
      lappend unclassified "$name [$master getName]"
      continue
    }
    dict incr counts $class
    dict set classes $name $class
  }
  if {$total == 0} {
    cells_fail "database $db_file holds no standard cells"
  }
  # synthesized standard cells no longer in the database
  set gone 0
  set gone_masters [dict create]
  dict for {name master} $synth {
    if {$master eq "irc_tile" || [string match "fakeram*" $master]} {
      continue
    }
    if {![dict exists $present $name]} {
      incr gone
      dict incr gone_masters $master
    }
  }
  puts "cell_classes: $stage ($db_file), block $module, netlist [cells_env CELLS_SYNTH] with [dict size $synth] instances"
  puts [format "  %-62s %8s" "class" "cells"]
  foreach {key description} $cells_classes {
    if {[dict exists $counts $key]} {
      puts [format "  %-62s %8d" $description [dict get $counts $key]]
    }
  }
  puts [format "  %-62s %8d" "unclassified" [llength $unclassified]]
  puts [format "  %-62s %8d" "all standard cells" $total]
  dict for {key value} $macros {
    puts [format "  %-62s %8d" "apart: $key" $value]
  }
  puts [format "  %-62s %8d" "synthesized standard cells no longer present" $gone]
  if {[cells_env CELLS_OUT] ne ""} {
    set out [open [cells_env CELLS_OUT] w]
    puts $out "# generated-by: scripts/cell_classes.tcl from $db_file and [cells_env CELLS_SYNTH]"
    puts $out "stage $stage"
    dict for {name class} $classes {
      puts $out "$class [cells_plain $name]"
    }
    foreach item $unclassified {
      puts $out "unclassified [cells_plain [lindex $item 0]]"
    }
    close $out
  }
  if {[cells_env CELLS_DETAIL 1]} {
    cells_hold_detail $block $classes
    cells_repair_detail $block $classes
  }
  if {[llength $unclassified] > 0} {
    puts "cell_classes: [llength $unclassified] unclassified cells:"
    foreach item [lrange $unclassified 0 49] {
      puts "  $item"
    }
    if {[llength $unclassified] > 50} {
      puts "  ... and [expr {[llength $unclassified] - 50}] more"
    }
    cells_fail "$stage: [llength $unclassified] cells in no class"
  }
  puts "cell_classes: $stage: PASS, all $total standard cells classified"
}

# Table over stages from the class files of classify runs
proc cells_table {} {
  global cells_classes
  set spec [cells_env CELLS_TABLE]
  if {$spec eq ""} {
    cells_fail "no CELLS_TABLE given"
  }
  set stages {}
  set counts [dict create]
  set members [dict create]
  foreach item $spec {
    if {![regexp {^([^=]+)=(.+)$} $item -> stage path]} {
      cells_fail "CELLS_TABLE entry $item is not stage=file"
    }
    cells_need_file $path "class file of $stage"
    lappend stages $stage
    set in [open $path r]
    set names [dict create]
    set lines 0
    while {[gets $in line] >= 0} {
      if {[string match "#*" $line] || [string match "stage *" $line]} {
        continue
      }
      if {[llength $line] != 2} {
        cells_fail "$path: unread line: $line"
      }
      lassign $line class name
      dict incr counts $stage,$class
      dict set names $name $class
      incr lines
    }
    close $in
    if {$lines == 0} {
      cells_fail "$path: no cells"
    }
    dict set members $stage $names
  }
  set keys [concat [dict keys $cells_classes] unclassified]
  set descriptions [dict merge $cells_classes {unclassified "unclassified"}]
  set width 62
  set header [format "%-${width}s" "class"]
  foreach stage $stages {
    append header [format " %12s" $stage]
  }
  puts "cell_classes: standard cells by class and stage (tiles and SRAMs apart)"
  puts $header
  set totals [dict create]
  foreach key $keys {
    set row [format "%-${width}s" [dict get $descriptions $key]]
    set any 0
    foreach stage $stages {
      set value 0
      if {[dict exists $counts $stage,$key]} {
        set value [dict get $counts $stage,$key]
        set any 1
      }
      dict incr totals $stage $value
      append row [format " %12d" $value]
    }
    if {$any} {
      puts $row
    }
  }
  set row [format "%-${width}s" "all standard cells"]
  foreach stage $stages {
    append row [format " %12d" [dict get $totals $stage]]
  }
  puts $row
  set row [format "%-${width}s" "all but fillers (FILLER_*, tie_fill_*)"]
  foreach stage $stages {
    set value [dict get $totals $stage]
    foreach key {fill tie_fill} {
      if {[dict exists $counts $stage,$key]} {
        set value [expr {$value - [dict get $counts $stage,$key]}]
      }
    }
    append row [format " %12d" $value]
  }
  puts $row
  # added and removed, by name, against the previous stage
  puts ""
  puts "cell_classes: added (+) and removed (-) against the previous stage, by class"
  set header [format "%-${width}s" "class"]
  foreach stage [lrange $stages 1 end] {
    append header [format " %14s" $stage]
  }
  puts $header
  set previous [lindex $stages 0]
  set changes [dict create]
  foreach stage [lrange $stages 1 end] {
    set before [dict get $members $previous]
    set after [dict get $members $stage]
    dict for {name class} $after {
      if {![dict exists $before $name]} {
        dict incr changes $stage,$class,added
      }
    }
    dict for {name class} $before {
      if {![dict exists $after $name]} {
        dict incr changes $stage,$class,removed
      }
    }
    set previous $stage
  }
  foreach key $keys {
    set row [format "%-${width}s" [dict get $descriptions $key]]
    set any 0
    foreach stage [lrange $stages 1 end] {
      set added 0
      set removed 0
      if {[dict exists $changes $stage,$key,added]} {
        set added [dict get $changes $stage,$key,added]
      }
      if {[dict exists $changes $stage,$key,removed]} {
        set removed [dict get $changes $stage,$key,removed]
      }
      if {$added || $removed} {
        set any 1
      }
      append row [format " %14s" "+$added -$removed"]
    }
    if {$any} {
      puts $row
    }
  }
  set unclassified 0
  foreach stage $stages {
    if {[dict exists $counts $stage,unclassified]} {
      incr unclassified [dict get $counts $stage,unclassified]
    }
  }
  if {$unclassified > 0} {
    cells_fail "the class files hold $unclassified unclassified cells"
  }
}

# Hold paths through the hold buffers, from a timing session of the
# database: each endpoint's worst hold path that passes a pin next to a hold
# buffer, with the clock skew between its two registers (capture less
# launch, after the reconvergence credit) and its slack with the hold
# buffers' delay taken off (an estimate: the wire that the buffers drive
# stays).  The session loads the database as the flow does (flow/common.tcl,
# flow/top_setup.tcl), with extracted parasitics once it is routed.
#   CELLS_DB, CELLS_TILE_VIEWS, CELLS_SDC, CELLS_CORNERS (default "FF SS"),
#   CELLS_REPORTS (folder for the path reports)
proc cells_percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc cells_hold_paths {} {
  set db_file [cells_env CELLS_DB]
  cells_need_file $db_file "database"
  set views [cells_env CELLS_TILE_VIEWS]
  cells_need_file $views/irc_tile.lef "tile abstract"
  cells_need_file [cells_env CELLS_SDC] "SDC"
  set reports [cells_env CELLS_REPORTS]
  if {$reports eq ""} {
    cells_fail "no CELLS_REPORTS given"
  }
  file mkdir $reports
  set ::env(PNR_OUT) [file dirname $db_file]
  set ::env(PNR_TILE_VIEWS) $views
  set ::env(PNR_SDC) [cells_env CELLS_SDC]
  set ::env(PNR_THREADS) [cells_env CELLS_THREADS 4]
  set flow [file normalize [file join [file dirname [info script]] .. flow]]
  uplevel #0 [list source $flow/common.tcl]
  uplevel #0 [list source $flow/top_setup.tcl]
  set stage [file rootname [file tail $db_file]]
  top_load_corners $stage
  top_clock_tree_sdc
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::flow_platform/rcx_patterns.rules
    set parasitics "extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set hold [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      dict set hold [$inst getName] 1
    }
  }
  if {[dict size $hold] == 0} {
    puts "cell_classes: $stage holds no hold buffers"
    return
  }
  set pins {}
  foreach name [dict keys $hold] {
    set net [cells_output_net [$block findInst $name]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $hold [[$iterm getInst] getName]]} {
        lappend pins [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  puts "cell_classes: $stage, [dict size $hold] hold buffers, [llength $pins] pins next to them, $parasitics parasitics"
  foreach corner [cells_env CELLS_CORNERS {FF SS}] {
    set file $reports/${stage}_hold_$corner.rpt
    report_checks -path_delay min -corner $corner -through $pins -group_path_count 1000000 \
      -endpoint_path_count 1 -digits 1 > $file
    set in [open $file r]
    set text [read $in]
    close $in
    set paths 0
    set starts {}
    foreach match [regexp -all -inline -indices {Startpoint: } $text] {
      lappend starts [lindex $match 0]
    }
    if {[llength $starts] == 0} {
      cells_fail "$file holds no paths"
    }
    lappend starts [string length $text]
    set skews {}
    set before {}
    set slacks {}
    set kinds [dict create]
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
      set chunk [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
      set clocks [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $chunk]
      if {[llength $clocks] != 4} {
        continue
      }
      set launch [lindex $clocks 1]
      set capture [lindex $clocks 3]
      set crpr 0.0
      regexp -line {^\s*(-?[\d.]+)\s+\S+\s+clock reconvergence pessimism} $chunk -> crpr
      if {![regexp -line {^\s*(-?[\d.]+)\s+slack} $chunk -> slack]} {
        cells_fail "$file: a path without slack"
      }
      set buffer_delay 0.0
      set buffers 0
      set last_pin ""
      set last_master ""
      foreach {- delay inst pin master} [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)} $chunk] {
        if {[regexp {^hold\d+$} $inst]} {
          set buffer_delay [expr {$buffer_delay + $delay}]
          incr buffers
        }
        set last_pin $pin
        set last_master $master
      }
      if {$buffers == 0} {
        continue
      }
      incr paths
      if {[regexp -line {^Endpoint: .*\(output port} $chunk]} {
        set kind "output port"
      } elseif {[string match "ICG*" $last_master]} {
        set kind "clock gate $last_pin"
      } elseif {[string match "fakeram*" $last_master]} {
        set kind "SRAM input"
      } elseif {$last_master eq "irc_tile"} {
        set kind "tile input"
      } elseif {$last_pin in {D SI}} {
        set kind "register $last_pin"
      } else {
        set kind "other pin $last_pin"
      }
      set skew [expr {$capture + $crpr - $launch}]
      set left [expr {$slack - $buffer_delay}]
      lappend skews $skew
      lappend before $left
      lappend slacks $slack
      dict lappend kinds $kind [list $skew $left $buffers]
    }
    if {$paths == 0} {
      cells_fail "$file: no path passes a hold buffer"
    }
    puts [format "  %s: %d worst hold paths pass hold buffers; slack now: least %.1f ps, median %.1f ps" \
      $corner $paths [tcl::mathfunc::min {*}$slacks] [cells_percentile $slacks 0.5]]
    puts [format "    clock skew, capture less launch after reconvergence credit: median %.1f ps, 10%% %.1f ps, 90%% %.1f ps" \
      [cells_percentile $skews 0.5] [cells_percentile $skews 0.1] [cells_percentile $skews 0.9]]
    set bins [dict create "under 0 ps" 0 "0 to 6 ps" 0 "6 to 12 ps" 0 "12 ps and more" 0]
    foreach value $before {
      if {$value < 0} {
        dict incr bins "under 0 ps"
      } elseif {$value < 6} {
        dict incr bins "0 to 6 ps"
      } elseif {$value < 12} {
        dict incr bins "6 to 12 ps"
      } else {
        dict incr bins "12 ps and more"
      }
    }
    puts "    slack with the hold buffers' delay taken off: [join [lmap {k v} $bins {format "%s %d" $k $v}] {, }]"
    foreach kind [lsort [dict keys $kinds]] {
      set items [dict get $kinds $kind]
      set ks [lmap item $items {lindex $item 0}]
      set ls [lmap item $items {lindex $item 1}]
      set under 0
      set buffers 0
      foreach item $items {
        if {[lindex $item 1] < 0} {
          incr under
        }
        incr buffers [lindex $item 2]
      }
      puts [format "    %-16s %5d paths, %5d hold buffers on them, skew median %6.1f ps, %5d under 0 ps without the buffers" \
        $kind [llength $items] $buffers [cells_percentile $ks 0.5] $under]
    }
  }
}

# A copy of a database with one buffer that no rule takes
proc cells_corrupt {} {
  set db_file [cells_env CELLS_DB]
  cells_need_file $db_file "database"
  set bad [cells_env CELLS_BAD_DB]
  if {$bad eq ""} {
    cells_fail "no CELLS_BAD_DB given"
  }
  read_db $db_file
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    cells_fail "no BUFx2_ASAP7_75t_L in $db_file"
  }
  set name [cells_env CELLS_BAD_NAME spare_buf_0]
  odb::dbInst_create $block $master $name
  file mkdir [file dirname $bad]
  write_db $bad
  puts "cell_classes: wrote $bad, $db_file with one more buffer, $name"
}

if {[catch {
  switch [cells_env CELLS_MODE classify] {
    classify { cells_classify }
    table { cells_table }
    corrupt { cells_corrupt }
    hold_paths { cells_hold_paths }
    default { cells_fail "CELLS_MODE [cells_env CELLS_MODE] is none of classify, table, hold_paths, corrupt" }
  }
} message]} {
  cells_fail "stopped: $message"
}
exit 0
