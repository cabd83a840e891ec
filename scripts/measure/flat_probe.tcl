# One setup endpoint of the flat top at SS under the aim with crosstalk
# terms, with the aim's parts taken off one at a time and with given
# neighbours held still
#
# A hand session for finding X20 (doc/design_review.rst; runs/r_xtalk.rst,
# After run R5).  It loads the flat design as make measure-xtalk's flat
# sessions do (scripts/measure/flat_load.tcl, couplings kept), sets the
# aim with the tool's own factors and prints, for the endpoint's worst path,
# its slack and the delay of its last arc (the wire into the endpoint):
#   base                      the aim with crosstalk terms, as measured,
#                             and the design's worst setup slack
#   PART VALUE                each set_signoff_parts part set apart
#   fitted_terms 0            the crosstalk terms alone
#   held NET                  each given net's driver inputs held at 0 by
#                             case analysis, so that the net cannot switch
#   period P                  the clock created again with each period given
#                             (ps), propagated, at the end of the session
#
#   FP_NETS    folder of irc_top.v, irc_tile.v, irc_top_SS.spef and
#              irc_tile_SS.spef (or irc_top.spef and irc_tile.spef)
#   FP_TO      the endpoint pin (flat name)
#   FP_HOLD    nets (flat names) to hold still, one at a time
#   FP_SDC     constraints (default constraints/irc_top_func.sdc)
#   FP_PERIODS clock periods in ps to time the endpoint at, last of all
#   FP_TILES   1: time the endpoint's copy in each of the 16 tiles, with the
#              late rise slew at the tile's clock root (the loads of the net
#              on its clk pin), at the end of the session; the endpoint's
#              name must begin with its tile, u_tile_rRcC/
# Run from the repository's root: laypnr -exit scripts/measure/flat_probe.tcl
source [file join [file dirname [info script]] .. .. flow common.tcl]

proc fp_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set nets_dir [fp_env FP_NETS ""]
set to [fp_env FP_TO ""]
foreach file {irc_top.v irc_tile.v} {
  if {![file readable $nets_dir/$file]} {
    puts "flat_probe: FAIL: no readable $nets_dir/$file"
    exit 1
  }
}
if {$to eq ""} {
  puts "flat_probe: FAIL: FP_TO is not given"
  exit 1
}
set ::env(MEASURE_NETS) $nets_dir
set ::env(MEASURE_CORNER) SS
set ::env(MEASURE_SDC) [fp_env FP_SDC constraints/irc_top_func.sdc]
set ::env(MEASURE_THREADS) 8
rename read_spef fp_read_spef
proc read_spef {args} {
  fp_read_spef -keep_capacitive_coupling {*}$args
}
source [file join [file dirname [info script]] flat_load.tcl]
rename read_spef ""
rename fp_read_spef read_spef
set_false_path -through [get_pins u_tile_r*c*/scan_in]
if {[get_pins -quiet $to] eq ""} {
  puts "flat_probe: FAIL: no pin $to"
  exit 1
}
set_signoff_aim -off
set_signoff_parts -reset
set_signoff_aim
puts "flat_probe: set_signoff_aim [get_signoff_aim]"

proc fp_show {tag} {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $::to]] 0]
  if {$path eq ""} {
    puts "flat_probe: FAIL: no path to $::to ($tag)"
    exit 1
  }
  set points [get_property $path points]
  set last [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]
  puts [format "flat_probe: %-32s slack %8.1f ps, last arc %6.1f ps" $tag [get_property $path slack] $last]
}

fp_show base
puts [format "flat_probe: design's worst setup slack %8.1f ps" [sta::worst_slack -max]]
foreach {part value} {follow_tree 0 port_growth 0 even_trees 0 narrow_misses 0 block_copies 0
    clock_power 0 tight_blocks 0 solid_blocks 1 timecheck_fences 0 noise_cures 0 bare_ports 0
    layout 0 fitted_terms 0} {
  set_signoff_parts -reset
  set_signoff_parts -$part $value
  fp_show "$part $value"
}
set_signoff_parts -reset
foreach name [fp_env FP_HOLD ""] {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
  if {$driver eq ""} {
    puts "flat_probe: FAIL: no driver of $name"
    exit 1
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
  foreach pin $inputs {
    set_case_analysis 0 $pin
  }
  fp_show "held $name"
  foreach pin $inputs {
    unset_case_analysis $pin
  }
}
foreach period [fp_env FP_PERIODS ""] {
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  fp_show "period $period"
}
if {[fp_env FP_TILES 0] == 1} {
  if {![regexp {^u_tile_r[0-3]c[0-3]/(.*)$} $to -> inside]} {
    puts "flat_probe: FAIL: FP_TILES needs an endpoint inside a tile, not $to"
    exit 1
  }
  set base_to $to
  for {set r 0} {$r < 4} {incr r} {
    for {set c 0} {$c < 4} {incr c} {
      set tile u_tile_r${r}c${c}
      set roots [get_pins -quiet -of_objects [get_nets -quiet $tile/clk] -filter "direction==input"]
      set slews {}
      foreach pin $roots {
        if {![string match "$tile/*" [get_full_name $pin]]} {
          continue
        }
        lappend slews [format %.1f [get_property $pin slew_max_rise]]
      }
      if {[llength $slews] == 0} {
        puts "flat_probe: FAIL: no clock root found on $tile/clk"
        exit 1
      }
      set ::to $tile/$inside
      if {[get_pins -quiet $::to] eq ""} {
        puts "flat_probe: FAIL: no pin $::to"
        exit 1
      }
      fp_show "$tile (clock root slew $slews ps)"
    }
  }
  set ::to $base_to
}
set_signoff_aim -off
exit 0
