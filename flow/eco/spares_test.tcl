# Test of flow/eco/spares.tcl on a database of its own making
#
# Run as `laypnr -exit flow/eco/spares_test.tcl` (make eco-spares-test):
#   ECO_TEST_DB  any database of the kit (.odb); nothing is written back
#
# On the database as read (no spare in it) the search must refuse.  Then a
# spare group 900 is made in memory by the naming of flow/eco/spares.tcl:
# a tie cell, two free NAND2, a BUF and a BUFx4f (kinds buf and bufh), a
# free flip-flop with its clock on a clock net, an inverter whose output has
# a load, a NOR2 with an input on a logic net, and a NAND2 named xor2.  Each
# case prints "ok" or "FAIL"; a search that should refuse and does prints
# "refused, as it must".  Exit 1 if any case fails.

set ::eco_spares_library 1
source [file join [file dirname [info script]] spares.tcl]

set failures 0
proc case {name ok {detail ""}} {
  if {$ok} {
    puts "eco_spares_test: $name: ok"
  } else {
    puts "eco_spares_test: $name: FAIL $detail"
    incr ::failures
  }
}
proc refuses {name script pattern} {
  if {[catch {uplevel 1 $script} message]} {
    if {[regexp $pattern $message]} {
      puts "eco_spares_test: $name: refused, as it must ($message)"
    } else {
      puts "eco_spares_test: $name: FAIL refused for another reason: $message"
      incr ::failures
    }
  } else {
    puts "eco_spares_test: $name: FAIL the search passed: $message"
    incr ::failures
  }
}

set db_file [eco_spares::env ECO_TEST_DB]
if {$db_file eq "" || ![file isfile $db_file]} {
  eco_spares::fail "ECO_TEST_DB '$db_file' is missing"
}
read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# names
case "parse spare_012_nand23" [expr {[eco_spares::parse spare_012_nand23] eq {012 nand2 3}}]
case "parse spare_012_bufh10" [expr {[eco_spares::parse spare_012_bufh10] eq {012 bufh 10}}]
case "parse spare_012_buf7" [expr {[eco_spares::parse spare_012_buf7] eq {012 buf 7}}]
case "parse spare_012_tielo" [expr {[eco_spares::parse spare_012_tielo] eq {012 tie tielo}}]
case "parse spare_12_inv0 (two digits)" [expr {[eco_spares::parse spare_12_inv0] eq ""}]
case "parse spare_012_nand30 (nand3 is no kind)" [expr {[eco_spares::parse spare_012_nand30] eq ""}]

# the database as read
set before [eco_spares::scan $block]
case "database as read has no spare" [expr {$before == 0}] "($before found)"
refuses "search in a database without spares" {eco_spares::nearest $block nand2 0 0 3} {no spare cell}

# group 900, at microns (x, y)
proc add {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "" || $cell eq "NULL"} {
    eco_spares::fail "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [expr {int($x * $::units)}] [expr {int($y * $::units)}]
  $inst setPlacementStatus FIRM
  return $inst
}
proc wire {net args} {
  foreach {inst pin} $args {
    [$inst findITerm $pin] connect $net
  }
}
set tie [add spare_900_tielo TIELOx1_ASAP7_75t_L 10 10]
set lo [odb::dbNet_create $block spare_900_lo]
wire $lo $tie L
set nand0 [add spare_900_nand20 NAND2x1_ASAP7_75t_L 10 10]
set nand1 [add spare_900_nand21 NAND2x1_ASAP7_75t_L 30 30]
set buf [add spare_900_buf0 BUFx2_ASAP7_75t_L 20 20]
set bufh [add spare_900_bufh0 BUFx4f_ASAP7_75t_L 22 22]
set dff [add spare_900_dff0 DFFHQNx1_ASAP7_75t_L 12 12]
set inv [add spare_900_inv0 INVx2_ASAP7_75t_L 14 14]
set nor [add spare_900_nor20 NOR2x1_ASAP7_75t_L 16 16]
set odd [add spare_900_xor20 NAND2x1_ASAP7_75t_L 18 18]
wire $lo $nand0 A $nand0 B $nand1 A $nand1 B $buf A $bufh A $dff D $inv A $nor A $odd A $odd B
set clock [odb::dbNet_create $block spare_900_test_clk]
$clock setSigType CLOCK
wire $clock $dff CLK
# the inverter drives a load: used
set used [odb::dbNet_create $block spare_900_test_used]
wire $used $inv Y $nor B
# the NOR2's input B is on the inverter's net, which no tie cell drives: used
set after [eco_spares::scan $block]
case "group 900 read" [expr {$after == 8 && [llength $eco_spares::ties] == 1}] "($after spares, [llength $eco_spares::ties] ties)"

set found [eco_spares::nearest $block nand2 29 29 5]
case "nand2 nearest to (29, 29) first" [expr {[lindex $found 0 0] eq "spare_900_nand21"}] "($found)"
case "nand2 both offered" [expr {[llength $found] == 2 && [lindex $found 1 0] eq "spare_900_nand20"}] "($found)"
set found [eco_spares::nearest $block nand2 29 29 5 spare_900_nand21]
case "nand2 with spare_900_nand21 claimed" [expr {[llength $found] == 1 && [lindex $found 0 0] eq "spare_900_nand20"}] "($found)"
set found [eco_spares::nearest $block nand2 29 29 1]
case "nand2 count 1" [expr {[llength $found] == 1}] "($found)"
set found [eco_spares::nearest $block buf 0 0 5]
case "buf is not bufh" [expr {[llength $found] == 1 && [lindex $found 0 0] eq "spare_900_buf0"}] "($found)"
set found [eco_spares::nearest $block bufh 0 0 5]
case "bufh is not buf" [expr {[llength $found] == 1 && [lindex $found 0 0] eq "spare_900_bufh0"}] "($found)"
set found [eco_spares::nearest $block dff 0 0 5]
case "dff with its clock on a clock net is free" [expr {[llength $found] == 1 && [lindex $found 0 0] eq "spare_900_dff0"}] "($found)"
lassign [eco_spares::centre $block $nand1] cx cy
set distance [lindex [eco_spares::nearest $block nand2 0 0 1 spare_900_nand20] 0 5]
case "distance is Manhattan from the cell's centre" [expr {abs($distance - ($cx + $cy)) < 1e-6}] "($distance, centre $cx $cy)"

refuses "inv whose output has a load" {eco_spares::nearest $block inv 0 0 5} {no free spare of kind inv}
refuses "nor2 with an input off the tie" {eco_spares::nearest $block nor2 0 0 5} {no free spare of kind nor2}
refuses "xor2 name on a NAND2 cell" {eco_spares::nearest $block xor2 0 0 5} {no free spare of kind xor2}
refuses "kind that is not in the naming" {eco_spares::nearest $block nand3 0 0 5} {unknown kind}
refuses "every nand2 claimed" {eco_spares::nearest $block nand2 0 0 5 {spare_900_nand20 spare_900_nand21}} {no free spare of kind nand2}

# the tie cell lost: the NAND2 inputs are then on a net that nothing drives
[$tie findITerm L] disconnect
refuses "nand2 whose tie is gone" {eco_spares::nearest $block nand2 0 0 5} {no free spare of kind nand2}

if {$failures} {
  puts "eco_spares_test: FAIL: $failures cases failed"
  exit 1
}
puts "eco_spares_test: PASS"
