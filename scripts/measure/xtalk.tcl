# Crosstalk terms in the timing of one level's layout, at one corner, in one
# mode
#
# One session loads a level's final database with the Liberty of one corner
# (for the top also the SRAMs' Liberty and the tile's LEF and Liberty view of
# that corner), the SDC of one mode (functional or scan shift) behind the
# clock tree, and parasitics: the layout tool's own extraction with the
# coupling pairs kept (as the flow extracts, extract_parasitics -for_timing,
# plus -pairs), or a SPEF file read with its couplings kept.  The level
# "flat" is the top with the sixteen tiles' netlists and parasitics instead
# of their views: the netlists and SPEF files that scripts/measure/export.sh
# exported from the two databases (make measure-nets), loaded by
# scripts/measure/flat_load.tcl with the couplings kept, or the same
# netlists with a top and a tile SPEF file given (read_spef -path for each
# tile copy).  It then times the layout five ways:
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
#                    setup and hold for each way, the crosstalk loss, and
#                    the failing endpoints of the corner's check (plain, aim,
#                    xtalk) by where their worst path starts and ends:
#                    inside one tile, across the tile's ports, in the top
#   paths.rpt        the worst XT_PATHS paths with crosstalk terms (setup at
#                    a slow corner, hold at a fast one), one per endpoint
#   paths.tsv        the same paths: slack with and without crosstalk terms
#                    at the same endpoint, and the net of the path whose
#                    delay grows most
#   path_nets.tsv    every stage of these paths, with the fields of the net
#                    lists
#   nets_late.tsv    the XT_NETS nets whose late delay grows most
#   nets_early.tsv   the XT_NETS nets whose early delay shrinks most
#   ports.tsv        for each port of the tile (by name, all bits and, at
#                    the top and flat, all sixteen copies), the worst slack
#                    of the corner's check through it, plain, under the aim
#                    and with crosstalk terms: at the tile its port budgets,
#                    at the top the tile's Liberty view, flat the paths on
#                    both sides of the port
# What the session read and did goes to its output (make measure-xtalk
# keeps it as XTALK_OUT/SESSION.log).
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
# A flat session has no routed wires: it lists no layers or lengths and says
# so in their fields.
#
# Environment:
#   XT_LEVEL        irc_tile, irc_top or flat
#   XT_MODE         func or shift (default func)
#   XT_DB           the level's final database (final.odb); flat: the top's,
#                   from which XT_NETS_DIR/irc_top.v must have been exported
#   XT_TILE_DB      flat: the tile's final database, from which
#                   XT_NETS_DIR/irc_tile.v must have been exported
#   XT_TILE_VIEWS   for irc_top: folder of irc_tile.lef and irc_tile_*.lib
#   XT_NETS_DIR     flat: folder of irc_top.v, irc_tile.v, their .source
#                   files and SPEF files (export.sh)
#   XT_CORNER       SS or FF (TT also runs)
#   XT_SDC          constraints (default constraints/LEVEL_MODE.sdc; flat:
#                   constraints/irc_top_MODE.sdc)
#   XT_SPEF         SPEF file to read; empty takes the tool's extraction
#                   (flat: the SPEF files of XT_NETS_DIR); flat: the top's
#   XT_TILE_SPEF    flat: the tile's SPEF file, given with XT_SPEF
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
# that gives nothing to list; a flat session also on netlists exported from
# other databases than XT_DB and XT_TILE_DB, on a top SPEF without a tile
# SPEF (or the reverse) and on a missing tile copy.  It prints "xtalk: done"
# once every report is written, and then the verdict.

source [file join [file dirname [info script]] .. .. flow common.tcl]

proc xt_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set xt_level [xt_env XT_LEVEL]
set xt_corner [xt_env XT_CORNER SS]
set xt_mode [xt_env XT_MODE func]
set xt_db [xt_env XT_DB]
set xt_spef [xt_env XT_SPEF]
set xt_design [expr {$xt_level eq "flat" ? "irc_top" : $xt_level}]
set xt_session ${xt_level}_$xt_corner[expr {$xt_mode eq "func" ? "" : "_$xt_mode"}]
set xt_out [xt_env XT_OUT build/measure/xtalk/$xt_session]
set xt_sdc [xt_env XT_SDC constraints/${xt_design}_$xt_mode.sdc]
set xt_paths [xt_env XT_PATHS 10]
set xt_nets [xt_env XT_NETS 20]
set xt_tag "$xt_level $xt_corner $xt_mode"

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

if {$xt_level ni {irc_tile irc_top flat}} {
  xt_fail "XT_LEVEL '$xt_level' is none of irc_tile, irc_top, flat"
}
if {$xt_corner ni {SS TT FF}} {
  xt_fail "XT_CORNER '$xt_corner' is none of SS, TT, FF"
}
if {$xt_mode ni {func shift}} {
  xt_fail "XT_MODE '$xt_mode' is neither func nor shift"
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
xt_file $xt_sdc

# Design
set_thread_count [xt_env XT_THREADS 4]
set names {SS slow TT typical FF fast}
set xt_tiles {}
for {set r 0} {$r < 4} {incr r} {
  for {set c 0} {$c < 4} {incr c} {
    lappend xt_tiles u_tile_r${r}c${c}
  }
}
if {$xt_level eq "flat"} {
  # The top's netlist with the sixteen tiles' netlists and parasitics, as
  # the flat timing of make measure-timing loads them (flat_load.tcl), from
  # netlists exported from the two databases given
  source [file join [file dirname [info script]] common.tcl]
  set nets_dir [xt_env XT_NETS_DIR]
  set tile_db [xt_env XT_TILE_DB]
  set tile_spef [xt_env XT_TILE_SPEF]
  foreach {name value} [list XT_NETS_DIR $nets_dir XT_TILE_DB $tile_db] {
    if {$value eq ""} {
      xt_fail "$name is not given"
    }
  }
  foreach {design database} [list irc_top $xt_db irc_tile $tile_db] {
    xt_file $nets_dir/$design.v
    set in [open [xt_file $nets_dir/$design.source]]
    set text [read $in]
    close $in
    if {![regexp -line {^database (\S+)} $text -> exported]} {
      xt_fail "$nets_dir/$design.source names no database"
    }
    set wanted [exec readlink -f [xt_file $database]]
    if {$exported ne $wanted} {
      xt_fail "$nets_dir/$design.v was exported from $exported, not from $wanted"
    }
    if {![regexp -line {^database_mtime (.+)$} $text -> stamp] ||
        $stamp ne "[clock format [file mtime $wanted] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"} {
      xt_fail "$nets_dir/$design.v is older than $wanted (export again: make measure-nets)"
    }
    set exported_parasitics($design) unknown
    regexp -line {^parasitics (.*)$} $text -> exported_parasitics($design)
    xt_note "$design netlist $nets_dir/$design.v, exported from $exported"
  }
  if {($xt_spef eq "") != ($tile_spef eq "")} {
    xt_fail "a flat session takes SPEF files of both levels or of neither: XT_SPEF '$xt_spef', XT_TILE_SPEF '$tile_spef'"
  }
  if {$xt_spef eq ""} {
    set load_dir $nets_dir
    set top_file [xt_file [measure_spef $nets_dir irc_top $xt_corner]]
    set tile_file [xt_file [measure_spef $nets_dir irc_tile $xt_corner]]
    set parasitics "the layout tool's extraction exported with the netlists ([file tail $top_file] $exported_parasitics(irc_top), [file tail $tile_file] $exported_parasitics(irc_tile))"
    set xt_source extraction
  } else {
    # The given SPEF files beside the exported netlists, under the names
    # that flat_load.tcl reads
    set load_dir [file join $xt_out nets]
    file mkdir $load_dir
    set top_file [xt_file $xt_spef]
    set tile_file [xt_file $tile_spef]
    foreach {link target} [list irc_top.v $nets_dir/irc_top.v irc_tile.v $nets_dir/irc_tile.v \
        irc_top_$xt_corner.spef $top_file irc_tile_$xt_corner.spef $tile_file] {
      file link -symbolic [file join $load_dir $link] [file normalize $target]
    }
    set parasitics "SPEF [file tail [file dirname [file dirname $top_file]]]/[file tail [file dirname $top_file]]/[file tail $top_file] (top) and [file tail [file dirname [file dirname $tile_file]]]/[file tail [file dirname $tile_file]]/[file tail $tile_file] (each tile)"
    set xt_source spef
  }
  set ::env(MEASURE_NETS) $load_dir
  set ::env(MEASURE_CORNER) $xt_corner
  set ::env(MEASURE_SDC) $xt_sdc
  set ::env(MEASURE_THREADS) [xt_env XT_THREADS 4]
  # flat_load.tcl reads each SPEF file with its couplings kept, for
  # report_net_couplings (timing counts them as ground either way: help
  # read_spef)
  rename read_spef xt_read_spef
  proc read_spef {args} {
    xt_read_spef -keep_capacitive_coupling {*}$args
  }
  xt_run "flat design (flat_load.tcl)" {
    source [file join [file dirname [info script]] flat_load.tcl]
  }
  rename read_spef ""
  rename xt_read_spef read_spef
  foreach tile $xt_tiles {
    if {[get_cells -quiet $tile] eq ""} {
      xt_fail "no tile copy $tile in $nets_dir/irc_top.v"
    }
  }
  set copies [llength [get_cells -quiet u_tile_*]]
  if {$copies != 16} {
    xt_fail "$copies tile copies in $nets_dir/irc_top.v, not 16"
  }
  # The functional SDC cuts the paths to each tile's scan_in pin; flat, that
  # pin is a module's, which the SDC's exception cannot name, so the same
  # cut is made through it (as flat_timing.tcl does)
  if {$xt_mode eq "func"} {
    set_false_path -through [get_pins u_tile_r*c*/scan_in]
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne "irc_top"} {
    xt_fail "the flat design holds no block named irc_top"
  }
  xt_note "flat design: irc_top.v with 16 copies of irc_tile.v, [llength [get_cells -hierarchical -quiet *]] cells and modules"
  xt_note "SDC $xt_sdc, read behind the clock tree by flat_load.tcl"
  xt_note "check_wiring: not run, since a flat session reads netlists and SPEF files without routed wires; the irc_tile and irc_top sessions check the same databases"
  set_signoff_aim -off
  set_signoff_parts -reset
} else {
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
  xt_note "SDC $xt_sdc, read behind the clock tree"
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
  set line [format "FIGURE %s %s %s limit %s %s (%s %s %s, %s)" $name $value $unit $limit $verdict \
    $::xt_level $::xt_corner $::xt_mode $::xt_source]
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
# with the largest delay of each kind and transition at the driver; the
# pins of a flat session's tile copies (modules) have no arcs of their own
set drivers [concat [get_pins -quiet -hierarchical -filter "direction==output&&is_hierarchical==0"] \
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

# The tile's ports by name (all bits; at the top and flat all sixteen
# copies): at the tile its own ports, with the SDC's budgets outside; at the
# top the pins of the tile's Liberty view; flat the copies' module pins, with
# the paths on both sides
set port_names [dict create]
if {$xt_level eq "irc_tile"} {
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set port_names [regsub {\[\d+\]$} [get_full_name $port] ""] [get_property $port direction]
  }
} else {
  foreach pin [get_pins -quiet u_tile_r0c0/*] {
    dict set port_names [regsub {\[\d+\]$} [file tail [get_full_name $pin]] ""] [get_property $pin direction]
  }
}
dict unset port_names clk
if {[dict size $port_names] == 0} {
  xt_fail "no tile port found"
}
set port_pins [dict create]
foreach {name direction} $port_names {
  if {$xt_level eq "irc_tile"} {
    set pins [lsort -unique [get_ports -quiet [list $name "$name\[*\]"]]]
    set how [expr {$direction eq "input" ? "-from" : "-to"}]
  } else {
    set pins [lsort -unique [get_pins -quiet [list u_tile_r*c*/$name "u_tile_r*c*/$name\[*\]"]]]
    set how [expr {$xt_level eq "irc_top" && $direction eq "input" ? "-to" : "-through"}]
  }
  if {[llength $pins] == 0} {
    xt_fail "no pin of tile port $name"
  }
  dict set port_pins $name [list $how $pins]
}

# Worst slack of the corner's check through each tile port, with the
# startpoint and endpoint of its path
proc xt_ports {way} {
  set result [dict create]
  foreach {name entry} $::port_pins {
    lassign $entry how pins
    set paths [find_timing_paths -path_delay $::xt_side $how $pins -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        xt_fail "$way: slack '$slack' through tile port $name is not a number"
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    dict set result $name $worst
  }
  return $result
}

# Failing endpoints of the corner's check by where their worst path starts
# and ends: inside one tile, across the tile's ports (from an input port or
# to an output port of the tile; at the top from or to a pin of a tile; flat
# between two tiles, between a tile and the top, or out of a tile and back
# into it), or in the top alone.  A flat path that starts and ends in one
# tile is out and back when the worst path to its endpoint through one of
# the tile's outputs and then one of its inputs has the endpoint's worst
# slack.
proc xt_place {name} {
  if {[regexp {^(u_tile_r\d+c\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}
proc xt_slack_of {path way} {
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    xt_fail "$way: path slack '$slack' is not a number"
  }
  return $slack
}
proc xt_classes {way} {
  set counts [dict create inside_tile 0 across_ports 0 top 0]
  set back [dict create]
  if {$::xt_level eq "flat"} {
    foreach tile $::xt_tiles {
      set outs [get_pins -quiet $tile/* -filter "direction==output"]
      set ins [get_pins -quiet $tile/* -filter "direction==input"]
      foreach path [find_timing_paths -path_delay $::xt_side -through $outs -through $ins \
          -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
        dict set back [get_full_name [get_property $path endpoint]] [xt_slack_of $path $way]
      }
    }
  }
  set paths [find_timing_paths -path_delay $::xt_side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
  foreach path $paths {
    set slack [xt_slack_of $path $way]
    if {$slack >= 0} {
      continue
    }
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    if {$::xt_level eq "irc_tile"} {
      set class [expr {[sta::Pin_is_top_level_port $start_pin] || [sta::Pin_is_top_level_port $end_pin] ? "across_ports" : "inside_tile"}]
    } else {
      set end_name [get_full_name $end_pin]
      set start [xt_place [get_full_name $start_pin]]
      set end [xt_place $end_name]
      if {$start eq "top" && $end eq "top"} {
        set class top
      } elseif {$start ne $end || $::xt_level eq "irc_top"} {
        set class across_ports
      } elseif {[dict exists $back $end_name] && abs([dict get $back $end_name] - $slack) < 1e-3} {
        set class across_ports
      } else {
        set class inside_tile
      }
    }
    dict incr counts $class
  }
  foreach class {inside_tile across_ports top} {
    if {($::xt_level eq "irc_tile" && $class eq "top") || ($::xt_level eq "irc_top" && $class eq "inside_tile")} {
      continue
    }
    xt_figure ${::xt_check}_failing_endpoints_${class}_$way [dict get $counts $class] endpoints none info
  }
}

# Plain timing
set plain [xt_slacks plain]
set ports_plain [xt_ports plain]
xt_classes plain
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
set ports_aim [xt_ports aim]
xt_classes aim
set arcs_off [xt_arcs]
set end_slack_off [dict create]
foreach pin [concat [get_pins -quiet -hierarchical -filter "direction==input&&is_hierarchical==0"] \
    [lmap port [all_outputs] {sta::get_port_pin $port}]] {
  dict set end_slack_off $pin [list [get_property $pin slack_min] [get_property $pin slack_max]]
}

set_signoff_parts -crosstalk_terms 1
if {[string first "-crosstalk_terms 1" [get_signoff_parts]] < 0 && [get_signoff_parts] ne ""} {
  xt_fail "set_signoff_parts -crosstalk_terms 1 did not take effect: '[get_signoff_parts]'"
}
set xtalk [xt_slacks xtalk]
set ports_xtalk [xt_ports xtalk]
xt_classes xtalk
set out [open [file join $xt_out ports.tsv] w]
puts $out "# generated by scripts/measure/xtalk.tcl: $xt_level $xt_corner $xt_mode, $parasitics"
puts $out "# worst $xt_check slack through each port of the tile (all bits[expr {$xt_level eq "irc_tile" ? ", paths from an input or to an output" : " of the sixteen copies"}]): plain, under set_signoff_aim $aim_options with -crosstalk_terms 0 (aim) and 1 (xtalk); the path of the worst slack with crosstalk terms; slacks in ps, none where no path is timed"
puts $out [join {port direction pins slack_plain_ps slack_aim_ps slack_xtalk_ps loss_ps startpoint endpoint} \t]
set ports_timed 0
foreach {name entry} $port_pins {
  set row [list $name [dict get $port_names $name] [llength [lindex $entry 1]]]
  foreach way {plain aim xtalk} {
    set worst [dict get [set ports_$way] $name]
    lappend row [expr {$worst eq "" ? "none" : [format %.1f [lindex $worst 0]]}]
  }
  set worst [dict get $ports_xtalk $name]
  if {$worst ne "" && [lindex $row 4] ne "none"} {
    incr ports_timed
    lappend row [format %.1f [expr {[lindex $row 4] - [lindex $row 5]}]] [lindex $worst 1] [lindex $worst 2]
  } else {
    lappend row none none none
  }
  puts $out [join $row \t]
}
close $out
if {$ports_timed == 0} {
  xt_fail "no $xt_check path through a tile port"
}
xt_note "ports.tsv: $xt_check paths through $ports_timed of [dict size $port_pins] tile ports"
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
  if {$::xt_level eq "flat"} {
    return [list n/a "not available in a flat session (netlists and SPEF files, no routed wires)"]
  }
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
    "$driver ($ref)" $fanout $wire_ff $coupled_ff $count \
    [expr {[string is double -strict $length] ? [format %.1f $length] : $length}] $layers $neighbours]
}

proc xt_header {out what} {
  puts $out "# generated by scripts/measure/xtalk.tcl: $::xt_level $::xt_corner $::xt_mode, $::parasitics"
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
puts $handle "# generated by scripts/measure/xtalk.tcl: $xt_level $xt_corner $xt_mode, SDC $xt_sdc, [expr {$xt_level eq "flat" ? "netlists exported from $xt_db and $tile_db" : "database $xt_db"}], $parasitics"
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
