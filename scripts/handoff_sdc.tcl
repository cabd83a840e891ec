# Standalone hand-off SDCs of a level, and their read-back against the
# sign-off SDC.  Run in the layout tool: laypnr -exit scripts/handoff_sdc.tcl
#
# The sign-off SDCs (constraints/LEVEL_MODE.sdc) source the sign-off tool's
# SDC file and take the origin of the port budgets at read time:
#   set outside [at_mean_arrival clk]
#   set_input_delay {*}$outside -max 462 ...
# In a session with a built clock tree, at_mean_arrival returns the words
# "-clock clk -reference_pin PIN", PIN being the clock pin of the rising-edge
# register (macros, clock gates and dividers left out) whose arrival, midway
# between early and late, lies nearest to the mean over those registers at
# the session's corner.  The pin differs from corner to corner, and the slack
# of a port path depends on the pin itself, not only on its arrival: the
# timer removes the pessimism of the clock path that the pin shares with the
# register at the other end of the path.  So the hand-off SDC is written for
# each mode and corner, with the pin that the sign-off SDC takes in the same
# session, named in standard SDC:
#   set_input_delay -clock clk -reference_pin [get_pins {PIN}] -max 462 ...
#
# HS_ACTION selects what the session does:
#   write     loads the layout at one corner (the sign-off netlist and the
#             corner's parasitics, as scripts/handoff_check.tcl reads them),
#             reads the sign-off SDC, and writes HS_OUT: the sign-off SDC with
#             the `source` line and the origin's variable replaced by the pin
#             that the origin took, and a header.  The file must pass the
#             checks of `validate`, or nothing is written.
#   slack     loads the layout at one corner, reads HS_SDC, and writes to
#             HS_OUT the worst setup and hold slack of every port, one line
#             a port.  With HS_STANDALONE=1 the SDC must pass `validate`
#             first, and must leave no procedure of the sign-off tool defined.
#   compare   compares two files of `slack` (HS_A: sign-off SDC, HS_B:
#             hand-off SDC) port by port; fails where a slack differs by more
#             than HS_LIMIT_PS (default 1) or a port is missing from either.
#   shift     copies HS_IN to HS_OUT with the origin of every port budget
#             moved HS_SHIFT_PS later (input delays raised, output delays
#             lowered by that much): a broken copy for the failing case.
#   paths     loads the layout at one corner, reads HS_SDC, and prints the
#             worst setup and hold path of each port of HS_PORTS with its
#             clock paths expanded (where the reference pin's arrival and
#             the clock reconvergence pessimism show).
#   validate  fails unless HS_IN holds standard SDC commands only: no
#             `source`, no variable, no command of another tool, no absolute
#             path.
#
# Environment of write and slack:
#   HS_LEVEL     irc_tile or irc_top
#   HS_CORNER    SS, TT or FF
#   HS_MODE      func or shift
#   HS_NETLIST   the level's sign-off netlist (final.v)
#   HS_SPEF      the corner's parasitics of the level
#   HS_TILE_LEF, HS_TILE_LIB  the tile's LEF and Liberty of the corner (irc_top)
#   HS_SDC       the SDC to read
#   HS_THREADS   thread count (default 4)
# and of write only:
#   HS_OUT       the hand-off SDC to write
#   HS_COMMIT    the commit of the checkout, for the header
#   HS_LAYOUT    the level's layout folder, named in the header
#   HS_SIGNOFF_EFFECTIVE  optional: the constraints as the sign-off run read
#                them (timing/MODE/CORNER/effective.sdc of its sign-off
#                folder); its reference pin is named in the header beside
#                the session's
#   HS_REFERENCE session (default): the pin that the sign-off SDC takes in
#                this session; signoff: the pin of HS_SIGNOFF_EFFECTIVE
#
# Every action prints "handoff_sdc: ... PASS" or "... FAIL: reason" and exits
# 1 on a failure; a missing file, a read error or an unparsed line fails.

proc hs_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set hs_action [hs_env HS_ACTION]
set hs_level [hs_env HS_LEVEL]
set hs_corner [hs_env HS_CORNER]
set hs_mode [hs_env HS_MODE]
set hs_tag [string trim "$hs_action $hs_level $hs_mode $hs_corner"]

proc hs_fail {message} {
  puts "handoff_sdc: $::hs_tag: FAIL: $message"
  exit 1
}

proc hs_note {message} {
  puts "handoff_sdc: $::hs_tag: $message"
}

proc hs_read_file {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    hs_fail "missing, empty or unreadable: $path"
  }
  set in [open $path r]
  set text [read $in]
  close $in
  return $text
}

proc hs_write_file {path text} {
  file mkdir [file dirname $path]
  set out [open $path.part w]
  puts -nonewline $out $text
  close $out
  file rename -force $path.part $path
}

# A path as the header names it: a relative path as given (from the
# checkout); an absolute one relative to the checkout's build folder (as
# build/...) or to the checkout where it lies in them, else from its last
# folder named build (the build folder of another clone), else its file name
set hs_root [file normalize [file join [file dirname [info script]] ..]]
proc hs_name {path} {
  if {[file pathtype $path] eq "relative"} {
    return [regsub {^(\./)+} $path {}]
  }
  set full [file normalize $path]
  set build [file dirname [file normalize $::hs_root/build/x]]/
  if {[string first $build $full] == 0} {
    return build/[string range $full [string length $build] end]
  }
  set root $::hs_root/
  if {[string first $root $full] == 0} {
    return [string range $full [string length $root] end]
  }
  set parts [file split $full]
  set at [lsearch -exact -all $parts build]
  if {[llength $at]} {
    return [file join {*}[lrange $parts [lindex $at end] end]]
  }
  return [file tail $full]
}

proc hs_sha256 {path} {
  if {[catch {exec sha256sum $path} line]} {
    hs_fail "sha256sum $path: $line"
  }
  return [lindex $line 0]
}

# SDC commands: one per command, continuation lines joined, comments and
# blank lines left out; each item is {line_number text}
proc hs_commands {text} {
  set commands {}
  set pending ""
  set start 0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$pending eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        continue
      }
      set start $number
    }
    if {[regexp {\\$} $line]} {
      append pending [string range $line 0 end-1] " "
      continue
    }
    append pending $line
    lappend commands [list $start [string trim $pending]]
    set pending ""
  }
  if {$pending ne ""} {
    lappend commands [list $start [string trim $pending]]
  }
  return $commands
}

# Standard SDC commands that the hand-off SDCs may hold, and the object
# queries that may stand in their brackets
set hs_sdc_commands {
  create_clock create_generated_clock current_design set_units
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_clock_groups set_clock_gating_check set_case_analysis set_timing_derate
  set_driving_cell set_drive set_load set_input_transition
  set_input_delay set_output_delay set_false_path set_multicycle_path
  set_max_delay set_min_delay set_max_transition set_max_capacitance
  set_max_fanout set_disable_timing set_max_time_borrow set_sense
}
set hs_sdc_queries {
  get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

# The problems that keep a text from being standard SDC alone; empty if none
proc hs_sdc_problems {text} {
  set problems {}
  set number 0
  foreach line [split $text \n] {
    incr number
    foreach {pattern what} {
      {(^|[\s"'\{])/(opt|var|work|tmp|home|root|usr|mnt|srv|scratch)/} "an absolute path"
    } {
      if {[regexp $pattern $line]} {
        lappend problems "line $number: $what: [string trim $line]"
      }
    }
  }
  foreach item [hs_commands $text] {
    lassign $item number command
    if {![info complete $command]} {
      lappend problems "line $number: unbalanced braces or brackets: $command"
      continue
    }
    set head [lindex [regexp -inline {^\S+} $command] 0]
    if {$head ni $::hs_sdc_commands} {
      lappend problems "line $number: '$head' is no standard SDC command of this list"
    }
    # names in braces are quoted: a $ or a bracket inside them is part of the name
    set bare $command
    while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
    if {[string first "\$" $bare] >= 0} {
      lappend problems "line $number: a variable: $command"
    }
    if {[string first "\{*\}" $command] >= 0} {
      lappend problems "line $number: a Tcl expansion: $command"
    }
    if {[string first ";" $bare] >= 0} {
      lappend problems "line $number: two commands on one line: $command"
    }
    foreach {- query} [regexp -all -inline {\[\s*([^\s\]]*)} $bare] {
      if {$query ni $::hs_sdc_queries} {
        lappend problems "line $number: '\[$query' is no standard SDC object query"
      }
    }
  }
  return $problems
}

# The layout of one corner, as scripts/handoff_check.tcl reads it: technology
# and cell LEF, the corner's Liberty, the macros' views for the top, the
# sign-off netlist and the corner's parasitics
proc hs_load {} {
  global hs_level hs_corner flow_platform flow_vts
  set libs {SS slow TT typical FF fast}
  if {$hs_level ni {irc_tile irc_top}} {
    hs_fail "HS_LEVEL '$hs_level' is neither irc_tile nor irc_top"
  }
  if {![dict exists $libs $hs_corner]} {
    hs_fail "HS_CORNER '$hs_corner' is none of SS, TT, FF"
  }
  if {$::hs_mode ni {func shift}} {
    hs_fail "HS_MODE '$::hs_mode' is neither func nor shift"
  }
  set flow_root $::hs_root
  uplevel #0 [list source $::hs_root/flow/common.tcl]
  set tech $flow_platform/lef/asap7_tech_1x_201209.lef
  set lefs [lmap vt $flow_vts {string cat $flow_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
  set macro_libs {}
  if {$hs_level eq "irc_top"} {
    lappend lefs $flow_platform/lef/fakeram7_256x32.lef $flow_platform/lef/fakeram7_64x256.lef [hs_env HS_TILE_LEF]
    # the SRAMs have one (typical) view, which every corner takes
    lappend macro_libs $flow_platform/lib/NLDM/fakeram7_256x32.lib $flow_platform/lib/NLDM/fakeram7_64x256.lib \
      [hs_env HS_TILE_LIB]
  }
  set cell_libs [flow_lib_files $hs_corner]
  set netlist [hs_env HS_NETLIST]
  set spef [hs_env HS_SPEF]
  set missing {}
  foreach file [concat [list $tech] $lefs $cell_libs $macro_libs [list $netlist $spef]] {
    if {$file eq "" || ![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
      lappend missing [expr {$file eq "" ? "(a file not named)" : $file}]
    }
  }
  if {[llength $missing]} {
    hs_fail "missing, empty or unreadable: [join $missing {, }]"
  }
  set_thread_count [hs_env HS_THREADS 4]
  foreach {what script} [list \
      LEF [list foreach lef [concat [list $tech] $lefs] {read_lef $lef}] \
      Liberty [list foreach lib [concat $cell_libs $macro_libs] {read_liberty $lib}] \
      "netlist $netlist" [list read_verilog $netlist] \
      "link" [list link_design $hs_level] \
      "SPEF $spef" [list read_spef $spef]] {
    if {[catch {uplevel #0 $script} message]} {
      hs_fail "$what: $message"
    }
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $hs_level} {
    hs_fail "the netlist links no block $hs_level"
  }
  return [list $netlist $spef [lrange $macro_libs 2 end]]
}

# The SDC of the mode on the propagated clock, after the tree, as the flow
# and the read-back read it
proc hs_read_sdc {sdc} {
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list read_sdc $sdc]} message]} {
    hs_fail "SDC $sdc: $message"
  }
  if {[catch {set_propagated_clock [all_clocks]} message]} {
    hs_fail "set_propagated_clock: $message"
  }
  if {[llength [all_clocks]] == 0} {
    hs_fail "$sdc defines no clock"
  }
}

# A slack in ps as a number, or INF / -INF
proc hs_slack {value} {
  set text [string trim $value]
  if {[string toupper $text] in {INF +INF}} {
    return INF
  }
  if {[string toupper $text] eq "-INF"} {
    return -INF
  }
  if {![string is double -strict $text]} {
    hs_fail "slack '$value' is no number"
  }
  return [format %.4f $text]
}

# Register clock pin: arrival midway between early and late, in ps
proc hs_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    hs_fail "no clock arrival at [get_full_name $pin] (early '$early', late '$late')"
  }
  return [expr {($late + $early) / 2.0}]
}

# The reference pins that an effective SDC of the sign-off names
proc hs_effective_pins {path} {
  set text [hs_read_file $path]
  set pins [lsort -unique [lmap {- pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^{}]+)\}\]} $text] {set pin}]]
  if {[llength $pins] != 1} {
    hs_fail "$path names [llength $pins] reference pins {$pins}, not one"
  }
  return [lindex $pins 0]
}

switch -- $hs_action {
  validate {
    set path [hs_env HS_IN]
    set problems [hs_sdc_problems [hs_read_file $path]]
    if {[llength $problems]} {
      hs_fail "$path is no standalone SDC, [llength $problems] problems: [join [lrange $problems 0 4] {; }]"
    }
    hs_note "$path: [llength [hs_commands [hs_read_file $path]]] commands, standard SDC only: PASS"
    exit 0
  }
  shift {
    set in_path [hs_env HS_IN]
    set out_path [hs_env HS_OUT]
    set shift [hs_env HS_SHIFT_PS 20]
    if {![string is double -strict $shift]} {
      hs_fail "HS_SHIFT_PS '$shift' is no number"
    }
    set lines {}
    set changed 0
    lappend lines "# Broken copy of [file tail $in_path] for the failing case of the read-back: the"
    lappend lines "# origin of every port budget is moved $shift ps later (scripts/handoff_sdc.tcl, HS_ACTION=shift)."
    foreach line [split [string trimright [hs_read_file $in_path] \n] \n] {
      if {[regexp {^\s*(set_input_delay|set_output_delay)\s} $line -> command]} {
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set new ""
        set rest $line
        set count 0
        while {[regexp -indices {\s-(max|min)\s+(-?[0-9.]+)} $rest whole - value]} {
          lassign $value from to
          set number [string range $rest $from $to]
          append new [string range $rest 0 [expr {$from - 1}]] [format %g [expr {$number + $sign * $shift}]]
          set rest [string range $rest [expr {$to + 1}] end]
          incr count
        }
        if {$count == 0} {
          hs_fail "$in_path: a port delay without -max or -min: $line"
        }
        set line "$new$rest"
        incr changed
      }
      lappend lines $line
    }
    if {$changed == 0} {
      hs_fail "$in_path holds no port delay to shift"
    }
    hs_write_file $out_path "[join $lines \n]\n"
    hs_note "$out_path: $changed port delays with the origin $shift ps later"
    exit 0
  }
  compare {
    set limit [hs_env HS_LIMIT_PS 1]
    set sides {}
    foreach side {A B} {
      set path [hs_env HS_$side]
      set table [dict create]
      foreach line [split [string trim [hs_read_file $path]] \n] {
        if {[string index $line 0] eq "#"} {
          continue
        }
        if {[llength $line] != 5 || [lindex $line 0] ne "port"} {
          hs_fail "$path: unparsed line: $line"
        }
        lassign $line - name direction setup hold
        dict set table $name [list $direction $setup $hold]
      }
      if {[dict size $table] == 0} {
        hs_fail "$path lists no port"
      }
      lappend sides $path $table
    }
    lassign $sides path_a table_a path_b table_b
    set missing {}
    foreach {one other label} [list $table_a $table_b "in the hand-off SDC's list" $table_b $table_a "in the sign-off SDC's list"] {
      foreach name [dict keys $one] {
        if {![dict exists $other $name]} {
          lappend missing "$name (not $label)"
        }
      }
    }
    set largest 0.0
    set where "none"
    set over {}
    set timed 0
    set untimed 0
    dict for {name row_a} $table_a {
      if {![dict exists $table_b $name]} continue
      lassign $row_a direction_a setup_a hold_a
      lassign [dict get $table_b $name] direction_b setup_b hold_b
      if {$direction_a ne $direction_b} {
        lappend over "$name: direction $direction_a against $direction_b"
        continue
      }
      foreach check {setup hold} a [list $setup_a $hold_a] b [list $setup_b $hold_b] {
        if {$a in {INF -INF} || $b in {INF -INF}} {
          if {$a ne $b} {
            lappend over "$name $check: $a against $b"
            set largest Inf
            set where "$name $check"
          } else {
            incr untimed
          }
          continue
        }
        incr timed
        set diff [expr {abs($a - $b)}]
        if {$largest ne "Inf" && ($where eq "none" || $diff > $largest)} {
          set largest $diff
          set where "$name $check ($a against $b ps)"
        }
        if {$diff > $limit} {
          lappend over [format "%s %s: %.3f against %.3f ps" $name $check $a $b]
        }
      }
    }
    if {$largest eq "Inf"} {
      set shown Inf
    } else {
      set shown [format %.3f $largest]
    }
    set summary "[dict size $table_a] ports, $timed slacks compared, $untimed unconstrained on both sides,\
      largest difference $shown ps at $where"
    if {[llength $missing] || [llength $over]} {
      set reasons {}
      if {[llength $missing]} {
        lappend reasons "[llength $missing] ports missing, such as [lrange $missing 0 2]"
      }
      if {[llength $over]} {
        lappend reasons "[llength $over] slacks differ by more than $limit ps, such as [join [lrange $over 0 2] {; }]"
      }
      hs_fail "$summary; [join $reasons {; }]"
    }
    hs_note "$summary: PASS"
    exit 0
  }
  slack {
    set sdc [hs_env HS_SDC]
    set out_path [hs_env HS_OUT]
    hs_read_file $sdc
    if {[hs_env HS_STANDALONE 0]} {
      set problems [hs_sdc_problems [hs_read_file $sdc]]
      if {[llength $problems]} {
        hs_fail "$sdc is no standalone SDC: [join [lrange $problems 0 4] {; }]"
      }
    }
    hs_load
    hs_read_sdc $sdc
    if {[hs_env HS_STANDALONE 0]} {
      foreach command {at_mean_arrival mean_clock_arrival} {
        if {[info commands $command] ne ""} {
          hs_fail "$sdc left the sign-off tool's procedure $command defined"
        }
      }
    }
    set lines [list "# port direction setup_slack_ps hold_slack_ps; from scripts/handoff_sdc.tcl (slack), SDC [hs_name $sdc]"]
    set count 0
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      lappend lines [list port $name $direction [hs_slack [get_property $port slack_max]] [hs_slack [get_property $port slack_min]]]
      incr count
    }
    if {$count == 0} {
      hs_fail "the design has no port"
    }
    hs_write_file $out_path "[join $lines \n]\n"
    hs_note "$count ports, slack of [hs_name $sdc] written to [file tail $out_path]: PASS"
    exit 0
  }
  paths {
    set sdc [hs_env HS_SDC]
    set names [hs_env HS_PORTS]
    if {[llength $names] == 0} {
      hs_fail "HS_PORTS names no port"
    }
    hs_read_file $sdc
    hs_load
    hs_read_sdc $sdc
    foreach name $names {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        hs_fail "no single port $name"
      }
      foreach side {max min} {
        if {[catch {report_checks -through $port -path_delay $side -format full_clock_expanded -digits 2} message]} {
          hs_fail "report_checks $name $side: $message"
        }
      }
    }
    hs_note "paths of [llength $names] ports with [hs_name $sdc]: PASS"
    exit 0
  }
  write {
    set sdc [hs_env HS_SDC]
    set out_path [hs_env HS_OUT]
    set reference [hs_env HS_REFERENCE session]
    set effective [hs_env HS_SIGNOFF_EFFECTIVE]
    if {$reference ni {session signoff}} {
      hs_fail "HS_REFERENCE '$reference' is neither session nor signoff"
    }
    if {$reference eq "signoff" && $effective eq ""} {
      hs_fail "HS_REFERENCE=signoff needs HS_SIGNOFF_EFFECTIVE"
    }
    if {$out_path eq ""} {
      hs_fail "HS_OUT names no file"
    }
    set text [hs_read_file $sdc]
    # The origin's form in the sign-off SDC: a source line of the sign-off
    # tool's file, and variables set to [at_mean_arrival CLOCK]
    set origins [dict create]
    set sourced 0
    foreach item [hs_commands $text] {
      lassign $item number command
      if {[regexp {^source\s+(\S+)$} $command -> file]} {
        if {[file tail $file] ne "sdc.tcl"} {
          hs_fail "$sdc line $number sources $file, which this script does not know"
        }
        incr sourced
      } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> variable clock]} {
        if {[dict exists $origins $variable]} {
          hs_fail "$sdc line $number sets $variable a second time"
        }
        dict set origins $variable $clock
      } elseif {[regexp {^set\s} $command] || [regexp {mean_clock_arrival} $command]} {
        hs_fail "$sdc line $number: a command that this script does not turn into SDC: $command"
      }
    }
    if {$sourced != 1 || [dict size $origins] == 0} {
      hs_fail "$sdc has $sourced source lines and [dict size $origins] variables set by at_mean_arrival; this script needs one and at least one"
    }
    lassign [hs_load] netlist spef tile_libs
    hs_read_sdc $sdc
    set registers [dict create]
    foreach pin [all_registers -clock_pins] {
      dict set registers [get_full_name $pin] 1
    }
    # what the origin took in this session, for each variable
    set replacements [dict create]
    set notes {}
    dict for {variable clock} $origins {
      if {![info exists ::$variable]} {
        hs_fail "$sdc set no variable $variable in the session"
      }
      set words [set ::$variable]
      if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        hs_fail "at_mean_arrival $clock gave '$words', not -clock CLOCK -reference_pin PIN (no clock tree?)"
      }
      set clock_name [lindex $words 1]
      set session_pin [get_full_name [lindex $words 3]]
      if {[catch {mean_clock_arrival $clock} mean] || ![string is double -strict $mean]} {
        hs_fail "mean_clock_arrival $clock: $mean"
      }
      set signoff_pin ""
      if {$effective ne ""} {
        set signoff_pin [hs_effective_pins $effective]
      }
      set pin_name [expr {$reference eq "signoff" ? $signoff_pin : $session_pin}]
      set pins [get_pins -quiet $pin_name]
      if {[llength $pins] != 1 || [get_full_name $pins] ne $pin_name} {
        hs_fail "the reference pin $pin_name is no single pin of the netlist"
      }
      if {![dict exists $registers $pin_name]} {
        hs_fail "the reference pin $pin_name is no register clock pin"
      }
      set arrival [hs_arrival $pins]
      set session_arrival [hs_arrival [get_pins $session_pin]]
      hs_note [format "origin %s: mean clock arrival %.3f ps; the sign-off SDC took %s (%.3f ps)" \
        $variable $mean $session_pin $session_arrival]
      lappend notes [format "# At %s the sign-off SDC, read in the layout tool with the parasitics of this corner," $::hs_corner]
      lappend notes [format "# takes the clock pin %s as the origin (arrival %.3f ps" $session_pin $session_arrival]
      lappend notes [format "# midway between early and late; mean over the level's own rising-edge registers, macros" ]
      lappend notes [format "# left out, %.3f ps)." $mean]
      if {$signoff_pin ne ""} {
        if {$signoff_pin eq $session_pin} {
          lappend notes "# The sign-off run's own session took the same pin ([hs_name $effective])."
          hs_note "the sign-off run's session took the same pin ($effective)"
        } else {
          set signoff_arrival [hs_arrival [get_pins $signoff_pin]]
          lappend notes "# The sign-off run's own session ([hs_name $effective])"
          lappend notes [format "# took %s (%.3f ps here)." $signoff_pin $signoff_arrival]
          hs_note [format "the sign-off run's session took %s (%.3f ps in this session)" $signoff_pin $signoff_arrival]
        }
      }
      if {$reference eq "signoff"} {
        lappend notes "# This file takes the sign-off run's pin."
      }
      lappend notes "# Every port budget below counts from the clock's arrival at $pin_name:"
      lappend notes "#   -clock $clock_name -reference_pin \[get_pins {$pin_name}\]"
      dict set replacements $variable "-clock $clock_name -reference_pin \[get_pins {$pin_name}\]"
    }
    # The sign-off SDC with the origin written out
    set lines {}
    set replaced 0
    foreach line [split [string trimright $text \n] \n] {
      set trimmed [string trim $line]
      if {[regexp {^source\s+\S+$} $trimmed]} {
        lappend lines {*}$notes
        continue
      }
      if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]$} $trimmed]} {
        continue
      }
      dict for {variable words} $replacements {
        set pattern [string cat {\{\*\}\$} $variable {\M}]
        incr replaced [regsub -all $pattern $line [string map {\\ \\\\ & \\&} $words] line]
      }
      lappend lines $line
    }
    if {$replaced == 0} {
      hs_fail "$sdc uses none of its origin variables"
    }
    set files [list [hs_name $netlist] [hs_sha256 $netlist] [hs_name $spef] [hs_sha256 $spef]]
    set header [list \
      "# Hand-off SDC of $::hs_level, mode $::hs_mode, corner $::hs_corner: read this file for a timing" \
      "# analysis of the level at $::hs_corner.  It holds standard SDC commands only." \
      "# generated-by: scripts/handoff_sdc.tcl (scripts/handoff.mk: make handoff, make handoff-sdc) in laypnr [ord::openroad_version], commit [hs_env HS_COMMIT unknown]" \
      "# from the sign-off SDC [hs_name $sdc] (sha256 [hs_sha256 $sdc])," \
      "# with the origin of its port budgets, which that SDC takes at read time, written out" \
      "# below for this corner; the rest of its text is copied." \
      "# layout folder: [hs_name [hs_env HS_LAYOUT [file dirname $netlist]]], timed from sign-off's netlist and parasitics of it:" \
      "#   netlist [lindex $files 0] (sha256 [lindex $files 1])" \
      "#   parasitics [lindex $files 2] (sha256 [lindex $files 3])"]
    foreach lib $tile_libs {
      lappend header "#   tile view [hs_name $lib] (sha256 [hs_sha256 $lib])"
    }
    lappend header "#" ""
    set result "[join [concat $header $lines] \n]\n"
    set problems [hs_sdc_problems $result]
    if {[llength $problems]} {
      hs_fail "the written SDC would not be standalone: [join [lrange $problems 0 4] {; }]"
    }
    hs_write_file $out_path $result
    hs_note "$out_path: $replaced origins written as -reference_pin $pin_name: PASS"
    exit 0
  }
  default {
    hs_fail "HS_ACTION '$hs_action' is none of write, slack, compare, shift, paths, validate"
  }
}
