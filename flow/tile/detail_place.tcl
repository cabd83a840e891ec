# Tile repair and detailed placement
source [file join [file dirname [info script]] .. common.tcl]

flow_load spares
flow_timing_setup
estimate_parasitics -placement
# Every switching port meets one buffer, as the electrical sign-off asks; the
# outputs would otherwise be driven by the inverters behind the scan flops' QN
buffer_ports -buffer_cell BUFx4f_ASAP7_75t_L

# Registers sized for their nets
# Under the aim, the clock-to-QN arc of the weakest scan register takes the
# tile's largest crosstalk terms: in run X3 an SDFHx1 on a net of 39 um
# (28.6 um of it on M6, 8.5 fF coupled) gained 133 ps there, and the
# registers behind the tile's exchange outputs missed setup at SS by up to
# 5 ps after every repair, which sizes no register.  A scan register of
# drive 1 whose QN net spans more than PNR_FLOP_NET_UM (half perimeter of its
# pins' box after global placement, 25 um) takes the cell of drive 2 of the
# same flavour, before the repairs and the tree.
proc tile_size_registers {block limit} {
  set count 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^SDFHx1_(ASAP7_75t_[A-Z]+)$} [$master getName] -> flavour] || [$inst isDoNotTouch]} {
      continue
    }
    incr checked
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span > $limit} {
      set stronger [[ord::get_db] findMaster SDFHx2_$flavour]
      if {$stronger eq "NULL"} {
        error "tile: no SDFHx2_$flavour for [$inst getName]"
      }
      $inst swapMaster $stronger
      incr count
    }
  }
  puts "tile: $count of $checked SDFHx1 registers on QN nets over $limit um take SDFHx2"
  return $count
}
tile_size_registers [ord::get_db_block] [flow_env PNR_FLOP_NET_UM 25]
flow_repair detail_place/design repair_design -case_ports
detailed_placement
estimate_parasitics -placement
flow_repair detail_place/setup repair_timing -setup -setup_margin [flow_env PNR_SETUP_MARGIN 0]
detailed_placement
check_placement
flow_save detail_place
flow_report_timing detail_place
