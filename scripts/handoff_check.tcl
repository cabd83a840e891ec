# Read-back of one level of a hand-off in the layout tool
#
# One session reads what a parent team reads for one corner and one mode:
# the technology and cell LEF, the SRAMs' LEF, for the top the tile's LEF
# and Liberty from the hand-off's irc_tile folder, the Liberty of the
# corner, the netlist final.v, the SPEF of the corner and the SDC of the
# mode.  It reports the worst setup and hold slack and the drivers without
# parasitics, and checks the level's own LEF and Liberty against the
# netlist's ports.
#
# Environment:
#   HC_LEVEL     irc_tile or irc_top
#   HC_DIR       the level's hand-off folder
#   HC_TILE_DIR  the tile's hand-off folder (for irc_top)
#   HC_CORNER    SS, TT or FF
#   HC_MODE      func or shift; or pins, which prints the pin map of the
#                level's LEF by edge, layer and bus, and its supply pins
#   HC_THREADS   thread count (default 4)
#   HC_OUT       folder for the list of drivers without parasitics
#                (default: check/ beside the level's folder)
#
# It fails (exit 1) on a missing or unreadable file, a read or link error,
# a port that the level's LEF or Liberty lacks or adds, and a driver without
# parasitics whose net has loads and that the list below does not name with
# a reason.  A slack is reported, not judged: sign-off judges it.  The
# session prints "PASS" last; make handoff-check takes nothing else as a
# pass.

proc hc_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set hc_level [hc_env HC_LEVEL]
set hc_corner [hc_env HC_CORNER]
set hc_mode [hc_env HC_MODE]
set hc_tag "$hc_level $hc_corner $hc_mode"

proc hc_fail {message} {
  puts "handoff_check: $::hc_tag: FAIL: $message"
  exit 1
}

proc hc_note {message} {
  puts "handoff_check: $::hc_tag: $message"
}

# Driver pins that may stay without parasitics, by level: glob pattern and
# reason.  A driver pin of the list that does have parasitics is fine.  A
# driver whose net reaches no pin and no port needs no entry: it has no
# wire, and the check lists it with that reason.
set hc_allowed_unannotated {
  irc_tile {}
  irc_top {}
}

if {$hc_level ni {irc_tile irc_top}} {
  hc_fail "HC_LEVEL '$hc_level' is neither irc_tile nor irc_top"
}

# Pin map of the level's LEF, by edge, layer and bus (HC_MODE=pins): each
# pin's rectangles are held against the outline to find its edge; supply
# pins are listed with their layer, widths and pitch
proc hc_pin_map {path level} {
  if {![file isfile $path] || ![file readable $path]} {
    hc_fail "missing or unreadable: $path"
  }
  set in [open $path r]
  set text [read $in]
  close $in
  if {![regexp -line {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
    hc_fail "$path has no SIZE"
  }
  set groups [dict create]
  set supplies {}
  set count 0
  # pins, line by line: PIN name ... END name
  set pins {}
  set current ""
  set obstructions {}
  set in_obs 0
  foreach line [split $text \n] {
    if {$current eq "" && [regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set current $name
      set body {}
      continue
    }
    if {$current ne ""} {
      if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $current} {
        lappend pins [list $current [join $body \n]]
        set current ""
      } else {
        lappend body $line
      }
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      continue
    }
    if {$in_obs} {
      if {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        lappend obstructions $layer
      }
    }
  }
  if {$current ne ""} {
    hc_fail "$path ends inside pin $current"
  }
  foreach item $pins {
    lassign $item name body
    incr count
    set direction ""
    regexp {DIRECTION\s+(\S+)\s*;} $body -> direction
    set use SIGNAL
    regexp {USE\s+(\S+)\s*;} $body -> use
    set layer ""
    set rects {}
    foreach line [split $body \n] {
      if {[regexp {LAYER\s+(\S+)\s*;} $line -> found]} {
        set layer $found
      }
      if {[regexp {RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> x0 y0 x1 y1]} {
        lappend rects [list $layer $x0 $y0 $x1 $y1]
      }
    }
    if {[llength $rects] == 0} {
      hc_fail "$path: pin $name has no RECT"
    }
    if {$use in {POWER GROUND}} {
      lappend supplies [list $name $use $rects]
      continue
    }
    lassign [lindex $rects 0] layer x0 y0 x1 y1
    set eps 0.0005
    if {abs($x0) < $eps} {
      set edge west
      set at [expr {($y0 + $y1) / 2.0}]
    } elseif {abs($x1 - $width) < $eps} {
      set edge east
      set at [expr {($y0 + $y1) / 2.0}]
    } elseif {abs($y0) < $eps} {
      set edge south
      set at [expr {($x0 + $x1) / 2.0}]
    } elseif {abs($y1 - $height) < $eps} {
      set edge north
      set at [expr {($x0 + $x1) / 2.0}]
    } else {
      set edge inside
      set at [expr {($x0 + $x1) / 2.0}]
    }
    set bus $name
    regexp {^(.*)\[\d+\]$} $name -> bus
    set key [list $edge $layer $bus [string tolower $direction]]
    dict lappend groups $key $at
  }
  puts "handoff_check: pins of $path: $level, $width x $height um, $count pins"
  puts [format "  %-6s %-5s %-16s %-7s %5s  %s" edge layer pin direction bits "from (um along the edge) to"]
  foreach key [lsort -index 0 [lsort -index 2 -dictionary [dict keys $groups]]] {
    lassign $key edge layer bus direction
    set places [lsort -real [dict get $groups $key]]
    puts [format "  %-6s %-5s %-16s %-7s %5d  %.3f to %.3f" $edge $layer $bus $direction [llength $places] \
      [lindex $places 0] [lindex $places end]]
  }
  foreach item $supplies {
    lassign $item name use rects
    set layers [lsort -unique [lmap rect $rects {lindex $rect 0}]]
    set widths [lsort -unique -real [lmap rect $rects {format %.3f [expr {min([lindex $rect 3] - [lindex $rect 1], [lindex $rect 4] - [lindex $rect 2])}]}]]
    set xs [lsort -real [lmap rect $rects {lindex $rect 1}]]
    set pitch [expr {[llength $xs] > 1 ? [lindex $xs 1] - [lindex $xs 0] : 0}]
    lassign [lindex $rects 0] - x0 y0 x1 y1
    puts [format "  supply %s (%s): %d rectangles on %s, %s um wide, first at x %.3f, pitch %.3f um, from y %.3f to %.3f" \
      $name [string tolower $use] [llength $rects] [join $layers ,] [join $widths ,] [lindex $xs 0] $pitch $y0 $y1]
  }
  puts "  obstructions on: [join $obstructions {, }]"
}
if {$hc_mode eq "pins"} {
  hc_pin_map [hc_env HC_DIR]/$hc_level.lef $hc_level
  exit 0
}
set hc_libs {SS slow TT typical FF fast}
if {$hc_mode ne "pins" && ![dict exists $hc_libs $hc_corner]} {
  hc_fail "HC_CORNER '$hc_corner' is none of SS, TT, FF"
}
if {$hc_mode ni {func shift}} {
  hc_fail "HC_MODE '$hc_mode' is neither func nor shift"
}
set hc_dir [hc_env HC_DIR]
set hc_lib_name [dict get $hc_libs $hc_corner]

# Files of the session
set flow_root [file normalize [file join [file dirname [info script]] ..]]
source $flow_root/flow/common.tcl
set hc_tech $flow_platform/lef/asap7_tech_1x_201209.lef
set hc_cell_lefs [lmap vt $flow_vts {string cat $flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set hc_macro_lefs {}
set hc_macro_libs {}
if {$hc_level eq "irc_top"} {
  set tile_dir [hc_env HC_TILE_DIR]
  lappend hc_macro_lefs $flow_platform/lef/fakeram7_256x32.lef $flow_platform/lef/fakeram7_64x256.lef $tile_dir/irc_tile.lef
  # the SRAMs have one (typical) view, which every corner takes
  lappend hc_macro_libs $flow_platform/lib/NLDM/fakeram7_256x32.lib $flow_platform/lib/NLDM/fakeram7_64x256.lib \
    $tile_dir/irc_tile_$hc_lib_name.lib
}
set hc_cell_libs [flow_lib_files $hc_corner]
set hc_own_lef $hc_dir/$hc_level.lef
set hc_own_lib $hc_dir/${hc_level}_$hc_lib_name.lib
set hc_netlist $hc_dir/final.v
set hc_spef $hc_dir/$hc_corner.spef
set hc_sdc $hc_dir/${hc_level}_$hc_mode.sdc

set missing {}
foreach file [concat [list $hc_tech] $hc_cell_lefs $hc_macro_lefs $hc_cell_libs $hc_macro_libs \
    [list $hc_own_lef $hc_own_lib $hc_netlist $hc_spef $hc_sdc]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  hc_fail "missing, empty or unreadable: [join $missing {, }]"
}

proc hc_run {what script} {
  if {[catch {uplevel #0 $script} message]} {
    hc_fail "$what: $message"
  }
}

# The level's own LEF as text: macro name, size and pin names
proc hc_lef_macro {path level} {
  set in [open $path r]
  set text [read $in]
  close $in
  set macros [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text]
  set names [lmap {- name} $macros {set name}]
  if {$names ne [list $level]} {
    hc_fail "$path holds the macros {$names}, not $level alone"
  }
  if {![regexp -line {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
    hc_fail "$path has no SIZE"
  }
  if {![regexp {END\s+LIBRARY} $text] && ![regexp -line "^END $level\\s*$" $text]} {
    hc_fail "$path ends before END $level"
  }
  set pins [lmap {- name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {set name}]
  set power [lmap {- name} [regexp -all -inline {PIN\s+(\S+)\s+DIRECTION\s+\S+\s*;\s*USE\s+(?:POWER|GROUND)} $text] {set name}]
  return [list $width $height $pins $power]
}

set_thread_count [hc_env HC_THREADS 4]
hc_run "LEF" {
  read_lef $hc_tech
  foreach lef [concat $hc_cell_lefs $hc_macro_lefs] {
    read_lef $lef
  }
}
hc_run "Liberty" {
  foreach lib [concat $hc_cell_libs $hc_macro_libs] {
    read_liberty $lib
  }
}
hc_run "netlist $hc_netlist" {
  read_verilog $hc_netlist
  link_design $hc_level
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $hc_level} {
  hc_fail "the netlist links no block $hc_level"
}
set hc_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set hc_insts [llength [$block getInsts]]
hc_note "netlist $hc_netlist: [llength $hc_ports] ports, $hc_insts instances"

# The level's own LEF against the ports
lassign [hc_lef_macro $hc_own_lef $hc_level] lef_w lef_h lef_pins lef_power
set lef_signal [lsort [lmap pin $lef_pins {if {$pin in $lef_power} continue; set pin}]]
set only_lef [lmap pin $lef_signal {if {$pin in $hc_ports} continue; set pin}]
set only_netlist [lmap pin $hc_ports {if {$pin in $lef_signal} continue; set pin}]
if {[llength $only_lef] || [llength $only_netlist]} {
  hc_fail "LEF $hc_own_lef and netlist differ: pins only in the LEF {[lrange $only_lef 0 9]}, ports only in the netlist {[lrange $only_netlist 0 9]}"
}
hc_note "LEF $hc_own_lef: $lef_w x $lef_h um, [llength $lef_signal] signal pins equal the netlist's ports, supply pins {$lef_power}"

# The level's own Liberty against the ports
hc_run "Liberty $hc_own_lib" {
  read_liberty $hc_own_lib
}
set lib_cells [get_lib_cells -quiet */$hc_level]
if {[llength $lib_cells] != 1} {
  hc_fail "$hc_own_lib holds [llength $lib_cells] cells named $hc_level"
}
set lib_pins {}
foreach pin [get_lib_pins -quiet [get_full_name $lib_cells]/*] {
  set name [get_name $pin]
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name]} {
    continue
  }
  lappend lib_pins $name
}
# bus members are listed as bus[i]; a bus itself is left out above
set lib_pins [lsort -unique $lib_pins]
set only_lib [lmap pin $lib_pins {if {$pin in $hc_ports} continue; set pin}]
set only_netlist [lmap pin $hc_ports {if {$pin in $lib_pins} continue; set pin}]
if {[llength $only_lib] || [llength $only_netlist]} {
  hc_fail "Liberty $hc_own_lib and netlist differ: pins only in the Liberty {[lrange $only_lib 0 9]}, ports only in the netlist {[lrange $only_netlist 0 9]}"
}
hc_note "Liberty $hc_own_lib: cell $hc_level, [llength $lib_pins] pins equal the netlist's ports"

# Parasitics of the corner
hc_run "SPEF $hc_spef" {
  read_spef $hc_spef
}
set hc_out [hc_env HC_OUT [file join [file dirname $hc_dir] check]]
file mkdir $hc_out
set hc_annotation [file join $hc_out annotation_${hc_level}_${hc_corner}_${hc_mode}.rpt]
if {[catch {report_parasitic_annotation -report_unannotated > $hc_annotation} message]} {
  hc_fail "report_parasitic_annotation: $message"
}
set in [open $hc_annotation r]
set annotation [read $in]
close $in
set unannotated {}
set counted 0
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {[regexp {^Found\s+(\d+)\s+unannotated drivers} $text -> count]} {
    set counted 1
    set unannotated_count $count
    continue
  }
  if {[regexp {^Found\s+(\d+)\s+partially} $text -> count]} {
    set partial_count $count
    continue
  }
  if {$text ne "" && [info exists unannotated_count] && ![info exists partial_count]} {
    lappend unannotated $text
  }
}
if {!$counted} {
  hc_fail "report_parasitic_annotation printed no count of unannotated drivers ($hc_annotation)"
}
set allowed [dict get $hc_allowed_unannotated $hc_level]
set unlisted {}
set listed 0
set no_load 0
set reasons {}
foreach pin $unannotated {
  set reason ""
  # a driver whose net reaches no pin and no port has no wire to extract
  if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL"} {
      set net [$iterm getNet]
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        set reason "the net has no load, so no wire"
        incr no_load
      }
    }
  }
  foreach {pattern why} [expr {$reason eq "" ? $allowed : {}}] {
    if {[string match $pattern $pin]} {
      set reason $why
      break
    }
  }
  if {$reason eq ""} {
    lappend unlisted $pin
  } else {
    incr listed
    lappend reasons "$pin: $reason"
  }
}
set out [open $hc_annotation a]
puts $out "# reasons, from scripts/handoff_check.tcl"
foreach line $reasons {
  puts $out $line
}
close $out
set partial [expr {[info exists partial_count] ? $partial_count : 0}]
hc_note "SPEF $hc_spef: $unannotated_count drivers without parasitics ($no_load of them on nets without a load, [expr {$listed - $no_load}] listed with a reason), $partial in part"
if {[llength $unlisted] > 0} {
  hc_fail "[llength $unlisted] drivers without parasitics and no reason listed, such as [lrange $unlisted 0 4] ($hc_annotation)"
}
if {$partial > 0} {
  hc_fail "$partial drivers with parasitics in part ($hc_annotation)"
}

# Constraints of the mode, on the propagated clock, as the flow reads them
set ::clock_tree_built 1
hc_run "SDC $hc_sdc" {
  read_sdc $hc_sdc
  set_propagated_clock [all_clocks]
}
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  hc_fail "$hc_sdc defines no clock"
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
hc_note [format "timing: worst setup slack %.1f ps (total %.1f ps), worst hold slack %.1f ps, %d clocks" $setup $tns $hold $clocks]
# The clock arrival that the SDC's port budgets count from: the mean over
# the level's own registers (tiles and SRAMs apart), by the procedure of the
# file that the SDC sources
if {[info commands mean_clock_arrival] ne ""} {
  if {[catch {mean_clock_arrival clk} mean]} {
    hc_fail "mean_clock_arrival: $mean"
  }
  hc_note [format "clock: mean arrival at the registers %.1f ps, the origin of the port budgets" $mean]
} else {
  hc_note "clock: the SDC defines no mean_clock_arrival; no mean arrival reported"
}
puts "handoff_check: $hc_tag: PASS"
exit 0
