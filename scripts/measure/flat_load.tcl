# Flat design of the block: the top's netlist with 16 tile netlists
#
# MEASURE_NETS    folder with irc_top.v, irc_tile.v and their .spef
# MEASURE_CORNER  SS, TT or FF
# MEASURE_SDC     constraints of the top (one mode)
source [file join [file dirname [info script]] common.tcl]

set nets [measure_env MEASURE_NETS build/measure/nets]
set corner [measure_env MEASURE_CORNER SS]
set sdc [measure_env MEASURE_SDC constraints/irc_top_func.sdc]
set_thread_count [measure_env MEASURE_THREADS 4]

foreach lib [concat [measure_cell_libs $corner] [measure_sram_libs]] {
  read_liberty $lib
}
read_verilog $nets/irc_tile.v
read_verilog $nets/irc_top.v
link_design irc_top

# Parasitics: the top's own nets, then each tile instance's
set tiles {}
for {set r 0} {$r < 4} {incr r} {
  for {set c 0} {$c < 4} {incr c} {
    lappend tiles u_tile_r${r}c${c}
  }
}
read_spef [measure_spef $nets irc_top $corner]
foreach tile $tiles {
  read_spef -path $tile [measure_spef $nets irc_tile $corner]
}

# Constraints behind the tree: port budgets count from the mean arrival at
# every register of the tiles and the top
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
