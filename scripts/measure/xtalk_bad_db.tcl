# Faulty copy of a layout for the crosstalk sessions: the routed wires of the
# first signal net with a driver, loads and wires are taken out, so that its
# driver has no parasitics; scripts/measure/xtalk.tcl must refuse it
#
# XT_DB    database to copy
# XT_BAD   database to write
read_db $::env(XT_DB)
set block [ord::get_db_block]
set chosen ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set outputs 0
  set inputs 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$outputs == 1 && $inputs >= 1} {
    set chosen $net
    break
  }
}
if {$chosen eq ""} {
  puts "xtalk_bad_db: no signal net with a driver, loads and wires"
  exit 1
}
odb::dbWire_destroy [$chosen getWire]
write_db $::env(XT_BAD)
puts "xtalk_bad_db: the wires of net [$chosen getName] taken out, in $::env(XT_BAD)"
