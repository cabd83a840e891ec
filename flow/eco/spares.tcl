# Free spare cells of a routed database, nearest to a point
#
# Spare instances are named spare_<GGG>_<kind><K>: GGG is the group number
# (three digits, per level), kind one of inv nand2 nor2 ao21 oa21 xor2 buf
# bufh dff, K an index.  Each group has a tie cell spare_<GGG>_tielo whose
# output drives every spare input of the group; spare outputs are open; a
# spare flip-flop has D tied low and its clock pin on a clock leaf net.
#
# A spare is free while every signal input is on a net driven by a tie cell
# and no output has a load (no net, or a net with no other pin and no port).
# Clock inputs are not judged.  A spare whose cell does not match its kind
# (a NAND2 named nor2, say) is listed with a warning and never offered.
#
# Run alone, as `laypnr -exit flow/eco/spares.tcl` (make eco-spares):
#   ECO_DB       routed database (.odb) to read, required
#   ECO_KIND     kind of spare, required (one of the kinds above)
#   ECO_AT       point "X Y" in microns, or
#   ECO_NEAR     instance whose centre is the point
#   ECO_COUNT    how many spares to list (default 5)
#   ECO_EXCLUDE  spare names not to offer (claimed already), space separated
# It prints the spares of each kind and how many are free, then the free
# spares of ECO_KIND by distance (Manhattan, centre to centre), and exits 1
# on a missing input, an unknown kind, or when no free spare of that kind
# is found.
#
# An ECO script sets ::eco_spares_library to 1, sources this file and calls
# eco_spares::scan and eco_spares::nearest on its loaded database; each
# raises a Tcl error in place of exiting.

namespace eval eco_spares {
  # kind: cell name prefix of the kit's masters (ASAP7)
  variable masters {
    inv INV nand2 NAND2 nor2 NOR2 ao21 AO21 oa21 OA21 xor2 XOR2
    buf BUF bufh BUF dff DFF
  }
  # kinds longest first, so that bufh0 is not read as buf with index h0
  variable kinds {nand2 nor2 ao21 oa21 xor2 bufh inv buf dff}
  # records of the last scan: name group kind index inst
  variable spares {}
  variable ties {}
  variable unknown {}
}

proc eco_spares::kinds {} {
  variable masters
  return [dict keys $masters]
}

# {group kind index} of a spare's name, {group tie NAME} for a group's
# tie cell (spare_GGG_tielo and other spare_GGG_tie*), or "" for any
# other name
proc eco_spares::parse {name} {
  variable kinds
  if {![regexp {^spare_([0-9]{3})_([a-z0-9]+)$} $name -> group rest]} {
    return ""
  }
  if {[string match tie* $rest]} {
    return [list $group tie $rest]
  }
  foreach kind $kinds {
    if {[regexp "^${kind}(\[0-9\]+)\$" $rest -> index]} {
      return [list $group $kind $index]
    }
  }
  return ""
}

proc eco_spares::is_tie_master {master} {
  return [regexp {^TIE(LO|HI)} [$master getName]]
}

proc eco_spares::is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && $net ne "" && [$net getSigType] eq "CLOCK"}]
}

# 1 if the instance is a free spare; otherwise 0, and the reason in $why
proc eco_spares::is_free {inst whyVar} {
  upvar 1 $whyVar why
  set why ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    set io [$mterm getIoType]
    if {$io eq "INPUT"} {
      if {[is_clock_pin $iterm]} {
        continue
      }
      if {$net eq "NULL" || $net eq ""} {
        set why "input $pin is unconnected"
        return 0
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT" && [is_tie_master [[$other getInst] getMaster]]} {
          set tied 1
        }
      }
      if {!$tied} {
        set why "input $pin is on net [$net getName], which no tie cell drives"
        return 0
      }
    } elseif {$io in {OUTPUT INOUT}} {
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads > 0} {
        set why "output $pin drives net [$net getName]"
        return 0
      }
    }
  }
  return 1
}

# Reads the spare cells of a block into eco_spares::spares; returns their count
proc eco_spares::scan {block} {
  variable masters
  variable spares {}
  variable ties {}
  variable unknown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set parsed [parse $name]
    if {$parsed eq ""} {
      lappend unknown $name
      continue
    }
    lassign $parsed group kind index
    if {$kind eq "tie"} {
      lappend ties [list $name $group $inst]
      continue
    }
    lappend spares [list $name $group $kind $index $inst]
  }
  return [llength $spares]
}

# centre of an instance in microns
proc eco_spares::centre {block inst} {
  set units [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Up to count free spares of a kind nearest to (x, y) microns, nearest first:
# a list of {name master group x y distance}.  Raises an error for an
# unknown kind, or when no free spare of the kind is left.
proc eco_spares::nearest {block kind x y count {exclude {}}} {
  variable masters
  variable spares
  if {![dict exists $masters $kind]} {
    error "unknown kind '$kind'; the kinds are [kinds]"
  }
  if {![llength $spares]} {
    error "the database has no spare cell (no instance named spare_<GGG>_<kind><K>)"
  }
  set prefix [dict get $masters $kind]
  set found {}
  set named 0
  foreach record $spares {
    lassign $record name group spare_kind index inst
    if {$spare_kind ne $kind} {
      continue
    }
    incr named
    if {$name in $exclude} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match ${prefix}* $master]} {
      puts "eco_spares: warning: $name is a $master, not a $kind cell; not offered"
      continue
    }
    if {![is_free $inst why]} {
      continue
    }
    lassign [centre $block $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    lappend found [list $name $master $group $cx $cy $distance]
  }
  if {![llength $found]} {
    error "no free spare of kind $kind ($named named spare_<GGG>_${kind}<K>, none of them free and unclaimed)"
  }
  set found [lsort -real -index 5 [lsort -index 0 $found]]
  return [lrange $found 0 [expr {$count - 1}]]
}

# {kind {total free}} over the last scan
proc eco_spares::summary {} {
  variable spares
  set counts {}
  foreach kind [kinds] {
    dict set counts $kind {0 0}
  }
  foreach record $spares {
    lassign $record name group kind index inst
    lassign [dict get $counts $kind] total free
    incr total
    if {[is_free $inst why]} {
      incr free
    }
    dict set counts $kind [list $total $free]
  }
  return $counts
}

proc eco_spares::fail {message} {
  puts "eco_spares: FAIL: $message"
  exit 1
}

proc eco_spares::env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc eco_spares::main {} {
  variable masters
  variable ties
  variable unknown
  set db_file [env ECO_DB]
  set kind [env ECO_KIND]
  set at [env ECO_AT]
  set near [env ECO_NEAR]
  set count [env ECO_COUNT 5]
  set exclude [env ECO_EXCLUDE]
  if {$db_file eq ""} {
    fail "no database given (ECO_DB)"
  }
  if {![file isfile $db_file] || ![file readable $db_file]} {
    fail "database $db_file is missing or unreadable"
  }
  if {$kind eq ""} {
    fail "no kind given (ECO_KIND, one of [kinds])"
  }
  if {![dict exists $masters $kind]} {
    fail "unknown kind '$kind'; the kinds are [kinds]"
  }
  if {![string is integer -strict $count] || $count < 1} {
    fail "ECO_COUNT must be a positive integer, not '$count'"
  }
  if {($at eq "") == ($near eq "")} {
    fail "give the point as ECO_AT=\"X Y\" (microns) or ECO_NEAR=INSTANCE, one of the two"
  }
  if {[catch {read_db $db_file} message]} {
    fail "cannot read $db_file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "" || $block eq "NULL"} {
    fail "$db_file holds no block"
  }
  if {$at ne ""} {
    if {[llength $at] != 2 || ![string is double -strict [lindex $at 0]] || ![string is double -strict [lindex $at 1]]} {
      fail "ECO_AT must be two numbers in microns, \"X Y\", not '$at'"
    }
    lassign $at x y
    set where [format "(%.3f, %.3f) um" $x $y]
  } else {
    set inst [$block findInst $near]
    if {$inst eq "" || $inst eq "NULL"} {
      fail "no instance $near in $db_file"
    }
    lassign [centre $block $inst] x y
    set where [format "%s at (%.3f, %.3f) um" $near $x $y]
  }
  set total [scan $block]
  puts "eco_spares: $db_file ([$block getName]): $total spare cells, [llength $ties] tie cells"
  if {[llength $unknown]} {
    puts "eco_spares: warning: [llength $unknown] instances named spare_* do not follow spare_<GGG>_<kind><K>: [lrange $unknown 0 4]"
  }
  dict for {name counts} [summary] {
    lassign $counts all free
    if {$all} {
      puts [format "eco_spares:   %-6s %4d spares, %4d free" $name $all $free]
    }
  }
  if {[catch {nearest $block $kind $x $y $count $exclude} found]} {
    fail $found
  }
  puts "eco_spares: free $kind spares nearest to $where:"
  foreach record $found {
    lassign $record name master group cx cy distance
    puts [format "eco_spares:   %-20s %-22s group %s at (%.3f, %.3f) um, %.3f um away" \
      $name $master $group $cx $cy $distance]
  }
}

if {![info exists ::eco_spares_library] || !$::eco_spares_library} {
  eco_spares::main
}
