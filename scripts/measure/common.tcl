# Measurement common procedures

set measure_platform $::env(FLOW_HOME)/platforms/asap7

proc measure_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Standard-cell Liberty of one corner (SS, TT or FF), for the threshold
# flavors of the flow (L and SL)
proc measure_cell_libs {corner} {
  global measure_platform
  set dir $measure_platform/lib/NLDM
  set files {}
  foreach vt [measure_env MEASURE_VTS {L SL}] {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# The SRAMs have one (typical) view, used at every corner
proc measure_sram_libs {} {
  global measure_platform
  set dir $measure_platform/lib/NLDM
  return [list $dir/fakeram7_256x32.lib $dir/fakeram7_64x256.lib]
}

# Figure line: name, value, limit text and verdict
proc measure_figure {name value unit limit verdict source} {
  set line [format "FIGURE %s %s %s limit %s %s (%s)" $name $value $unit $limit $verdict $source]
  puts $line
  return $line
}

proc measure_append {file line} {
  set out [open $file a]
  puts $out $line
  close $out
}

# Parasitics of a level at a corner: LEVEL_CORNER.spef where sign-off gave one
# per corner, else LEVEL.spef
proc measure_spef {nets level corner} {
  if {[file exists $nets/${level}_$corner.spef]} {
    return $nets/${level}_$corner.spef
  }
  return $nets/$level.spef
}
