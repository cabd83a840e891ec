# Crosstalk terms in the timing of one level's layout, at one corner
#
# One session loads a level's final database with the Liberty of one corner
# (for the top also the SRAMs' Liberty and the tile's LEF and Liberty view of
# that corner), the functional SDC behind the clock tree, and parasitics:
# the layout tool's own extraction with the coupling pairs kept (as the flow
# extracts, extract_parasitics -for_timing, plus -pairs), or a SPEF file
# read with its couplings kept.  It then times the layout five ways:
#
#   plain    the timer's tables alone, as the flow and sign-off time it
#   aim      set_signoff_aim with the tool's defaults and
#            set_signoff_parts -crosstalk_terms 0: the aim without what
#            switching neighbours do
#   xtalk    the same aim with -crosstalk_terms 1: with crosstalk terms
#   wire_off, wire_on
#            -fitted_terms 0 with -crosstalk_terms 0 and 1: the crosstalk
#            terms alone on top of the tables, with none of the aim's fitted
#            terms (share, stacks and the like)
#
# and writes, into XT_OUT:
#   summary.txt      FIGURE lines: worst slack and total negative slack of
#                    setup and hold for each way, the crosstalk loss
#   paths.rpt        the worst XT_PATHS paths with crosstalk terms (setup at
#                    a slow corner, hold at a fast one), one per endpoint
#   paths.tsv        the same paths: slack with and without crosstalk terms
#                    at the same endpoint, and the net of the path whose
#                    delay grows most
#   path_nets.tsv    every stage of these paths, with the fields of the net
#                    lists
#   nets_late.tsv    the XT_NETS nets whose late delay grows most
#   nets_early.tsv   the XT_NETS nets whose early delay shrinks most
# What the session read and did goes to its output (make measure-xtalk
# keeps it as XTALK_OUT/LEVEL_CORNER.log).
#
# A net's delay is the stage from its driver's input to its loads: the
# driver's cell arc and the wire arc to a load.  Its crosstalk delta is the
# change of that stage's arc delays between -crosstalk_terms 0 and 1, for
# the rise and fall at the driver apart, taken at the worst transition (late:
# the largest increase of the late delay; early: the largest decrease of the
# early delay).  The tool changes delays only: slews, limits and parasitics
# stay, so a delta does not carry over into the next stage.  For each listed
# net the layers and lengths come from its routed wires, and the neighbours
# are the nets it couples to, by coupling capacitance (report_net_couplings).
#
# Environment:
#   XT_LEVEL        irc_tile or irc_top
#   XT_DB           the level's final database (final.odb)
#   XT_TILE_VIEWS   for irc_top: folder of irc_tile.lef and irc_tile_*.lib
#   XT_CORNER       SS or FF (TT also runs)
#   XT_SDC          constraints (default constraints/LEVEL_func.sdc)
#   XT_SPEF         SPEF file to read; empty takes the tool's extraction
#   XT_OUT          output folder
#   XT_THREADS      threads (default 4)
#   XT_PATHS        paths to list (default 10)
#   XT_NETS         nets to list (default 20)
#
# The corner's check (setup at SS and TT, hold at FF) with crosstalk terms
# is judged against zero slack: the session exits 1 when it misses.  It
# also exits 1 on a missing or unreadable input, a read error, a wiring
# fault of the layout (check_wiring), a driver without parasitics whose net
# has loads, a variant of the aim that does not take effect, or a report
# that gives nothing to list.  It prints "xtalk: done" once every report is
# written, and then the verdict.

source [file join [file dirname [info script]] .. .. flow common.tcl]

proc xt_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set xt_level [xt_env XT_LEVEL]
set xt_corner [xt_env XT_CORNER SS]
set xt_db [xt_env XT_DB]
set xt_spef [xt_env XT_SPEF]
set xt_out [xt_env XT_OUT build/measure/xtalk/${xt_level}_$xt_corner]
set xt_sdc [xt_env XT_SDC constraints/${xt_level}_func.sdc]
set xt_paths [xt_env XT_PATHS 10]
set xt_nets [xt_env XT_NETS 20]
set xt_tag "$xt_level $xt_corner"

proc xt_fail {message} {
  puts "xtalk: $::xt_tag: FAIL: $message"
  exit 1
}

proc xt_note {message} {
  puts "xtalk: $::xt_tag: $message"
}

proc xt_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    xt_fail "missing or unreadable: $path"
  }
  return $path
}

proc xt_run {what script} {
  if {[catch {uplevel 1 $script} message]} {
    xt_fail "$what: $message"
  }
}

if {$xt_level ni {irc_tile irc_top}} {
  xt_fail "XT_LEVEL '$xt_level' is neither irc_tile nor irc_top"
}
if {$xt_corner ni {SS TT FF}} {
  xt_fail "XT_CORNER '$xt_corner' is none of SS, TT, FF"
}
foreach {name value} [list XT_DB $xt_db] {
  if {$value eq ""} {
    xt_fail "$name is not given"
  }
}
set xt_check [expr {$xt_corner eq "FF" ? "hold" : "setup"}]
set xt_side [expr {$xt_check eq "hold" ? "min" : "max"}]
file delete -force $xt_out
file mkdir $xt_out
set summary_file [file join $xt_out summary.txt]

# Design
set_thread_count [xt_env XT_THREADS 4]
set names {SS slow TT typical FF fast}
if {$xt_level eq "irc_top"} {
  set views [xt_env XT_TILE_VIEWS]
  if {$views eq ""} {
    xt_fail "XT_TILE_VIEWS is not given"
  }
  set tile_lef [xt_file $views/irc_tile.lef]
  set tile_lib [xt_file $views/irc_tile_[dict get $names $xt_corner].lib]
  set ::env(PNR_EXTRA_LEFS) [list [xt_file $flow_platform/lef/fakeram7_256x32.lef] \
    [xt_file $flow_platform/lef/fakeram7_64x256.lef] $tile_lef]
  set ::env(PNR_EXTRA_LIBS_$xt_corner) [list [xt_file $flow_platform/lib/NLDM/fakeram7_256x32.lib] \
    [xt_file $flow_platform/lib/NLDM/fakeram7_64x256.lib] $tile_lib]
  xt_note "tiles by $tile_lef and $tile_lib"
} else {
  set ::env(PNR_EXTRA_LEFS) ""
  set ::env(PNR_EXTRA_LIBS_$xt_corner) ""
}
xt_run "LEF" { flow_read_lefs }
xt_run "Liberty of $xt_corner" {
  foreach lib [flow_lib_files $xt_corner] {
    read_liberty [xt_file $lib]
  }
}
xt_run "database $xt_db" { read_db [xt_file $xt_db] }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $xt_level} {
  xt_fail "$xt_db holds no block named $xt_level"
}
xt_note "database $xt_db, block [$block getName], [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
# The routed wires must join every pin: an open net would be timed with
# parasitics of part of its wires
set faults [check_wiring]
if {![string is integer -strict $faults] || $faults != 0} {
  xt_fail "check_wiring finds $faults wiring faults in $xt_db"
}
xt_note "check_wiring: no wiring fault"
xt_note "kept in the database: set_signoff_aim '[get_signoff_aim]', set_signoff_parts '[get_signoff_parts]'"
set_signoff_aim -off
set_signoff_parts -reset
set ::clock_tree_built 1
xt_run "SDC $xt_sdc" { read_sdc [xt_file $xt_sdc] }
set_propagated_clock [all_clocks]
flow_rc

# Parasitics
if {$xt_spef eq ""} {
  xt_run "extraction" {
    extract_parasitics -for_timing -pairs -ext_model_file [xt_file $flow_platform/rcx_patterns.rules]
  }
  set parasitics "the layout tool's extraction (extract_parasitics -for_timing -pairs, rcx_patterns.rules)"
  set xt_source extraction
} else {
  xt_run "SPEF $xt_spef" { read_spef -keep_capacitive_coupling [xt_file $xt_spef] }
  set parasitics "SPEF [file tail [file dirname [file dirname $xt_spef]]]/[file tail [file dirname $xt_spef]]/[file tail $xt_spef]"
  set xt_source spef
}
xt_note "parasitics: $parasitics"

# Every driver whose net has a load must have parasitics
redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [redirect_string_end]
set unannotated {}
set counted 0
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {[regexp {^Found\s+(\d+)\s+unannotated drivers} $text -> unannotated_count]} {
    set counted 1
    continue
  }
  if {[regexp {^Found\s+(\d+)\s+partially} $text -> partial]} {
    if {$partial > 0} {
      xt_fail "$partial drivers with parasitics in part only"
    }
    break
  }
  if {$counted && $text ne ""} {
    lappend unannotated $text
  }
}
if {!$counted} {
  xt_fail "report_parasitic_annotation gave no count"
}
if {[llength $unannotated] != $unannotated_count} {
  xt_fail "report_parasitic_annotation counts $unannotated_count drivers without parasitics and lists [llength $unannotated]"
}
set loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    xt_fail "unannotated driver '$name' not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
  set outs [get_ports -quiet -of_objects $net -filter "direction==output"]
  if {[llength $loads] + [llength $outs] > 0} {
    lappend loaded "$name ([get_full_name $net])"
  }
}
if {[llength $loaded]} {
  xt_fail "[llength $loaded] drivers without parasitics on nets with loads: [lrange $loaded 0 9]"
}
xt_note "[llength $unannotated] drivers without parasitics, every one on a net with no load"

# Figures of one way of timing
set summary {}
proc xt_figure {name value unit limit verdict} {
  set line [format "FIGURE %s %s %s limit %s %s (%s %s, %s)" $name $value $unit $limit $verdict \
    $::xt_level $::xt_corner $::xt_source]
  puts $line
  lappend ::summary $line
}

proc xt_slacks {way} {
  sta::find_timing
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  set setup_ends [sta::endpoint_violation_count max]
  set hold_ends [sta::endpoint_violation_count min]
  foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
    foreach value [list $wns $tns] {
      if {![string is double -strict $value]} {
        xt_fail "$way: $check slack '$value' is not a number"
      }
    }
    set judged [expr {$way eq "xtalk" && $check eq $::xt_check}]
    set verdict [expr {$judged ? ($wns >= 0 ? "PASS" : "FAIL") : "info"}]
    xt_figure ${check}_wns_$way [format %.1f $wns] ps [expr {$judged ? ">= 0" : "none"}] $verdict
    xt_figure ${check}_tns_$way [format %.1f $tns] ps none info
  }
  foreach {check ends} [list setup $setup_ends hold $hold_ends] {
    if {![string is integer -strict $ends]} {
      xt_fail "$way: $check endpoint count '$ends' is not a number"
    }
    xt_figure ${check}_failing_endpoints_$way $ends endpoints none info
  }
  return [list $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Delays of every timing arc from a driver's input to its loads, by driver
# pin: {cell {rise {min max} fall {min max}} wire {rise {min max} fall {min max}}}
# with the largest delay of each kind and transition at the driver
set drivers [concat [get_pins -quiet -hierarchical -filter "direction==output"] \
  [lmap port [all_inputs] {sta::get_port_pin $port}]]
proc xt_arcs {} {
  set result [dict create]
  foreach pin $::drivers {
    set entry [dict create]
    foreach {kind edges} [list cell [get_timing_edges -to $pin] wire [get_timing_edges -from $pin]] {
      foreach edge $edges {
        foreach arc [$edge timing_arcs] {
          set delays [$edge arc_delays $arc]
          if {[llength $delays] != 2} {
            xt_fail "arc delays of [get_full_name $pin] are '$delays', not one early and one late"
          }
          lassign $delays early late
          set edge_name [expr {$kind eq "cell" ? [$arc to_edge_name] : [$arc from_edge_name]}]
          set key "$kind $edge_name"
          # the arcs of one kind and transition: the latest late and earliest early delay
          if {[dict exists $entry $key]} {
            lassign [dict get $entry $key] e0 l0
            set early [expr {min($early, $e0)}]
            set late [expr {max($late, $l0)}]
          }
          dict set entry $key [list $early $late]
        }
      }
    }
    dict set result $pin $entry
  }
  return $result
}

# Plain timing
set plain [xt_slacks plain]
xt_figure endpoints [sta::endpoint_count] endpoints none info

# The aim without and with crosstalk terms
set_signoff_aim
set aim_options [get_signoff_aim]
if {$aim_options eq ""} {
  xt_fail "set_signoff_aim did not take effect"
}
set_signoff_parts -crosstalk_terms 0
if {[string first "-crosstalk_terms 0" [get_signoff_parts]] < 0} {
  xt_fail "set_signoff_parts -crosstalk_terms 0 did not take effect: '[get_signoff_parts]'"
}
xt_note "aim: set_signoff_aim $aim_options; parts without crosstalk: [get_signoff_parts]"
set aim [xt_slacks aim]
set arcs_off [xt_arcs]
set end_slack_off [dict create]
foreach pin [concat [get_pins -quiet -hierarchical -filter "direction==input"] \
    [lmap port [all_outputs] {sta::get_port_pin $port}]] {
  dict set end_slack_off $pin [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

set_signoff_parts -crosstalk_terms 1
if {[string first "-crosstalk_terms 1" [get_signoff_parts]] < 0 && [get_signoff_parts] ne ""} {
  xt_fail "set_signoff_parts -crosstalk_terms 1 did not take effect: '[get_signoff_parts]'"
}
set xtalk [xt_slacks xtalk]
set arcs_on [xt_arcs]

# Loss from the crosstalk terms
foreach {check index} {setup 0 hold 2} {
  set loss [expr {[lindex $aim $index] - [lindex $xtalk $index]}]
  xt_figure ${check}_wns_loss_xtalk [format %.1f $loss] ps none info
}

# Nets by their crosstalk delta
proc xt_deltas {off on} {
  set rows {}
  foreach pin $::drivers {
    set a [dict get $off $pin]
    set b [dict get $on $pin]
    set late_best {}
    set early_best {}
    foreach edge {rise fall} {
      set cell_late 0.0
      set cell_early 0.0
      set wire_late 0.0
      set wire_early 0.0
      set found 0
      set stage_off {0.0 0.0}
      set stage_on {0.0 0.0}
      foreach kind {cell wire} {
        set key "$kind $edge"
        if {![dict exists $a $key]} {
          continue
        }
        set found 1
        lassign [dict get $a $key] e0 l0
        lassign [dict get $b $key] e1 l1
        set ${kind}_late [expr {($l1 - $l0) * 1e12}]
        set ${kind}_early [expr {($e0 - $e1) * 1e12}]
        set stage_off [list [expr {[lindex $stage_off 0] + $e0 * 1e12}] [expr {[lindex $stage_off 1] + $l0 * 1e12}]]
        set stage_on [list [expr {[lindex $stage_on 0] + $e1 * 1e12}] [expr {[lindex $stage_on 1] + $l1 * 1e12}]]
      }
      if {!$found} {
        continue
      }
      set late [expr {$cell_late + $wire_late}]
      set early [expr {$cell_early + $wire_early}]
      if {$late_best eq "" || $late > [lindex $late_best 0]} {
        set late_best [list $late $cell_late $wire_late $edge [lindex $stage_off 1] [lindex $stage_on 1]]
      }
      if {$early_best eq "" || $early > [lindex $early_best 0]} {
        set early_best [list $early $cell_early $wire_early $edge [lindex $stage_off 0] [lindex $stage_on 0]]
      }
    }
    if {$late_best ne ""} {
      lappend rows [list $pin $late_best $early_best]
    }
  }
  return $rows
}
set rows [xt_deltas $arcs_off $arcs_on]
if {[llength $rows] == 0} {
  xt_fail "no net has timing arcs"
}
set grown [llength [lmap row $rows {expr {[lindex $row 1 0] > 0.05 ? 1 : [continue]}}]]
set hastened [llength [lmap row $rows {expr {[lindex $row 2 0] > 0.05 ? 1 : [continue]}}]]
xt_figure nets_timed [llength $rows] nets none info
xt_figure nets_late_delay_grown $grown nets none info
xt_figure nets_early_delay_shrunk $hastened nets none info

# Net details: layers and lengths of its routed wires, its couplings
set dbu [$block getDbUnitsPerMicron]
proc xt_layers {net} {
  set dbnet [sta::sta_to_db_net $net]
  if {$dbnet eq "NULL" || $dbnet eq ""} {
    return [list 0.0 "no database net"]
  }
  set wire [$dbnet getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return [list 0.0 "no routed wire"]
  }
  set lengths [dict create]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
  }
  set total 0.0
  set parts {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set um [expr {[dict get $lengths $layer] / double($::dbu)}]
    set total [expr {$total + $um}]
    lappend parts [format "%s %.1f" $layer $um]
  }
  return [list $total [join $parts ", "]]
}

proc xt_couplings {net} {
  redirect_string_begin
  report_net_couplings -digits 3 $net
  set text [redirect_string_end]
  set wire ""
  set coupled ""
  set pairs {}
  foreach line [split $text \n] {
    if {[regexp {^Net\s+\S+:\s+([\d.]+)\s+fF,\s+coupled\s+([\d.]+)} $line -> wire coupled]} {
      continue
    }
    if {[regexp {^  (\S+)\s+([\d.]+)\s*$} $line -> other value]} {
      lappend pairs [list $other $value]
    }
  }
  if {$wire eq ""} {
    xt_fail "report_net_couplings gave no total for [get_full_name $net]: [string range $text 0 200]"
  }
  set pairs [lsort -real -decreasing -index 1 $pairs]
  set top {}
  foreach pair [lrange $pairs 0 4] {
    lappend top "[lindex $pair 0] [lindex $pair 1]"
  }
  return [list $wire $coupled [llength $pairs] [join $top ", "]]
}

set xt_net_columns {net delta_ps cell_delta_ps wire_delta_ps edge stage_without_ps stage_with_ps \
  slack_without_ps slack_with_ps kind driver fanout wire_ff coupled_ff neighbours length_um layers largest_neighbours_ff}

# One net's fields: its driver pin and its late or early delta
# {delta cell wire edge stage_off stage_on}
proc xt_net_fields {pin data side} {
  lassign $data delta cell wire edge stage_off stage_on
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    xt_fail "driver [get_full_name $pin] has no net"
  }
  set driver [get_full_name $pin]
  set ref [expr {[sta::Pin_is_top_level_port $pin] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  incr fanout [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
  set kind [expr {[[lindex [$pin vertices] 0] is_clock] ? "clock" : "data"}]
  lassign [xt_layers $net] length layers
  lassign [xt_couplings $net] wire_ff coupled_ff count neighbours
  set slack_key [expr {$side eq "late" ? "slack_max" : "slack_min"}]
  set off_slack [lindex [dict get $::slack_through_off $pin] [expr {$side eq "late" ? 1 : 0}]]
  set on_slack [get_property $pin $slack_key]
  return [list [get_full_name $net] [format %.1f $delta] [format %.1f $cell] [format %.1f $wire] $edge \
    [format %.1f $stage_off] [format %.1f $stage_on] [format %.1f $off_slack] [format %.1f $on_slack] $kind \
    "$driver ($ref)" $fanout $wire_ff $coupled_ff $count [format %.1f $length] $layers $neighbours]
}

proc xt_header {out what} {
  puts $out "# generated by scripts/measure/xtalk.tcl: $::xt_level $::xt_corner, $::parasitics"
  puts $out "# $what; crosstalk terms: set_signoff_parts -crosstalk_terms 0 and 1 under set_signoff_aim $::aim_options; delays and slacks in ps, lengths in um, capacitance in fF"
}

proc xt_net_rows {file rows index side} {
  set out [open $file w]
  xt_header $out "nets whose $side delay changes most from the crosstalk terms"
  puts $out [join [concat rank $::xt_net_columns] \t]
  set rank 0
  foreach row $rows {
    incr rank
    puts $out [join [concat $rank [xt_net_fields [lindex $row 0] [lindex $row $index] $side]] \t]
  }
  close $out
}

# Slack through each driver without crosstalk terms, for the net lists
set_signoff_parts -crosstalk_terms 0
sta::find_timing
set slack_through_off [dict create]
foreach pin $drivers {
  dict set slack_through_off $pin [list [get_property $pin slack_min] [get_property $pin slack_max]]
}
set_signoff_parts -crosstalk_terms 1
sta::find_timing

set late_rows [lrange [lsort -real -decreasing -index {1 0} $rows] 0 [expr {$xt_nets - 1}]]
set early_rows [lrange [lsort -real -decreasing -index {2 0} $rows] 0 [expr {$xt_nets - 1}]]
xt_net_rows [file join $xt_out nets_late.tsv] $late_rows 1 late
xt_net_rows [file join $xt_out nets_early.tsv] $early_rows 2 early
xt_figure net_late_delta_max [format %.1f [lindex $late_rows 0 1 0]] ps none info
xt_figure net_early_delta_max [format %.1f [lindex $early_rows 0 2 0]] ps none info

# Deltas by driver pin, for the paths
set row_of [dict create]
foreach row $rows {
  dict set row_of [lindex $row 0] $row
}

# Worst paths with crosstalk terms, one per endpoint
set report [file join $xt_out paths.rpt]
report_checks -path_delay $xt_side -group_path_count $xt_paths -endpoint_path_count 1 -sort_by_slack \
  -fields {cap slew} -digits 1 > $report
set ends [find_timing_paths -path_delay $xt_side -group_path_count $xt_paths -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  xt_fail "no $xt_check path found"
}
set out [open [file join $xt_out paths.tsv] w]
xt_header $out "worst $xt_check paths with crosstalk terms; slack without them is the worst at the same endpoint; the net is the path's stage whose delay changes most"
puts $out [join {rank slack_with_ps slack_without_ps loss_ps startpoint endpoint stages net_most net_most_delta_ps} \t]
set stages_out [open [file join $xt_out path_nets.tsv] w]
xt_header $stages_out "every stage of the worst $xt_check paths with crosstalk terms, in path order"
puts $stages_out [join [concat path stage $xt_net_columns] \t]
set rank 0
set index [expr {$xt_side eq "max" ? 1 : 2}]
set side [expr {$xt_side eq "max" ? "late" : "early"}]
foreach pe [lrange $ends 0 [expr {$xt_paths - 1}]] {
  incr rank
  set start [get_full_name [get_property $pe startpoint]]
  set end_pin [get_property $pe endpoint]
  set slack [get_property $pe slack]
  set off [lindex [dict get $end_slack_off $end_pin] [expr {$xt_side eq "max" ? 1 : 0}]]
  set most ""
  set most_delta -1e9
  set stages 0
  foreach point [get_property $pe points] {
    set pin [get_property $point pin]
    if {![dict exists $row_of $pin]} {
      continue
    }
    incr stages
    set data [lindex [dict get $row_of $pin] $index]
    set d [lindex $data 0]
    if {$d > $most_delta} {
      set most_delta $d
      set most [get_full_name [get_nets -of_objects $pin]]
    }
    puts $stages_out [join [concat $rank $stages [xt_net_fields $pin $data $side]] \t]
  }
  if {$stages == 0} {
    xt_fail "path $rank to [get_full_name $end_pin] has no stage with a net"
  }
  puts $out [join [list $rank [format %.1f $slack] [format %.1f $off] [format %.1f [expr {$off - $slack}]] \
    $start [get_full_name $end_pin] $stages $most [format %.1f $most_delta]] \t]
}
close $out
close $stages_out

# Crosstalk alone: the aim's fitted terms off, crosstalk terms off and on
set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
xt_slacks wire_off
set_signoff_parts -crosstalk_terms 1
xt_slacks wire_on
set_signoff_parts -reset
set_signoff_aim -off

set handle [open $summary_file w]
puts $handle "# generated by scripts/measure/xtalk.tcl: $xt_level $xt_corner, database $xt_db, $parasitics"
puts $handle "# aim: set_signoff_aim $aim_options; ways: plain (no aim), aim (-crosstalk_terms 0), xtalk (-crosstalk_terms 1), wire_off and wire_on (-fitted_terms 0 with -crosstalk_terms 0 and 1)"
puts $handle [join $summary \n]
close $handle

set judged [expr {$xt_check eq "setup" ? [lindex $xtalk 0] : [lindex $xtalk 2]}]
puts "xtalk: done"
if {$judged < 0} {
  xt_note "$xt_check with crosstalk terms misses by [format %.1f [expr {-$judged}]] ps"
  exit 1
}
exit 0
