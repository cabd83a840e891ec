# Placed design check: constraints, macros and supplies
# CHECK_DB names the database and CHECK_SDC its constraints; CHECK_LIBS adds Liberty
# files of macros.

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {text} {
    global failures
    puts "placed_check: FAIL $text"
    incr failures
}

# libraries and design
foreach vt {L SL R} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
if {[info exists ::env(CHECK_LIBS)]} {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# Unconstrained endpoints
# Only the check's own counts are gaps; the notes that it adds on hardened blocks'
# timing models are not.
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
foreach line [split $report \n] {
    if {[string match "Warning: *" $line]} {
        fail "constraints leave a gap: $line"
    }
}

# Macros
# Every block instance is placed inside the core, on the manufacturing grid, and
# overlaps no other block instance.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Supplies
# Every supply pin of every instance is on a supply net, and each supply net is in
# one piece. Cells need not touch the rails before detailed placement.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            if {$unconnected < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
            incr unconnected
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
        fail "supply net [$net getName] is not in one piece: $message"
    }
}

puts "placed_check: [llength $macros] macros, [llength [$block getInsts]] instances, $failures failures"
if {$failures} {
    exit 1
}
puts "placed_check: PASS"
