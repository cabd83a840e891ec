# The tile's setup at SS under the aim with a given share, crosstalk terms
# off and on
#
# A hand session for the split of the flat top's loss (runs/r_xtalk.rst,
# After run R5): it times one tile layout, on its own extraction or on a
# SPEF file, with set_signoff_aim at the tool's own share and at each share
# given, and prints the worst setup slack and the total negative slack of
# each.  A share over the tool's choice is a margin, not the release's
# measure (make measure-xtalk), which always takes the tool's choice.
#
#   SP_DB      the tile's final database (final.odb)
#   SP_SPEF    SPEF file at SS; empty takes the layout tool's extraction
#   SP_SHARES  shares to time besides the tool's own (default 1.04)
#   SP_SDC     constraints (default constraints/irc_tile_func.sdc)
#   SP_TO      a pin; where given, its worst setup path is reported at each
#              share with crosstalk terms on
# Run from the repository's root: laypnr -exit scripts/measure/share_probe.tcl
source [file join [file dirname [info script]] .. .. flow common.tcl]

proc sp_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db [sp_env SP_DB ""]
if {$db eq "" || ![file readable $db]} {
  puts "share_probe: FAIL: no readable SP_DB '$db'"
  exit 1
}
set spef [sp_env SP_SPEF ""]
if {$spef ne "" && ![file readable $spef]} {
  puts "share_probe: FAIL: no readable SP_SPEF '$spef'"
  exit 1
}
set_thread_count 4
set ::env(PNR_EXTRA_LEFS) ""
set ::env(PNR_EXTRA_LIBS_SS) ""
flow_read_lefs
foreach lib [flow_lib_files SS] {
  read_liberty $lib
}
read_db $db
set_signoff_aim -off
set_signoff_parts -reset
set ::clock_tree_built 1
read_sdc [sp_env SP_SDC constraints/irc_tile_func.sdc]
set_propagated_clock [all_clocks]
flow_rc
if {$spef eq ""} {
  extract_parasitics -for_timing -pairs -ext_model_file $flow_platform/rcx_patterns.rules
  puts "share_probe: parasitics: the layout tool's extraction"
} else {
  read_spef -keep_capacitive_coupling $spef
  puts "share_probe: parasitics: $spef"
}
foreach share [concat tool [sp_env SP_SHARES 1.04]] {
  if {$share eq "tool"} {
    set_signoff_aim
  } else {
    set_signoff_aim -share $share
  }
  foreach terms {0 1} {
    set_signoff_parts -crosstalk_terms $terms
    puts [format "share_probe: %s crosstalk_terms %d: setup WNS %.1f ps, TNS %.1f ps" \
      [get_signoff_aim] $terms [expr {[sta::worst_slack_cmd max] * 1e12}] \
      [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  }
  if {[sp_env SP_TO ""] ne ""} {
    report_checks -path_delay max -to [get_pins [sp_env SP_TO ""]] -fields {cap slew} -digits 1
  }
}
set_signoff_parts -reset
set_signoff_aim -off
exit 0
