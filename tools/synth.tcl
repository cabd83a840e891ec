# Synthesis of one level

# arguments: top, output folder, constraints, source list, then options
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set file_list [lindex $argv 3]
set boxes {}
set macro_libs {}
set effort high
foreach {option value} [lrange $argv 4 end] {
    switch -- $option {
        -blackbox { lappend boxes $value }
        -macro { lappend macro_libs $value }
        -effort { set effort $value }
        default { error "unknown option $option" }
    }
}
file mkdir $out

# libraries: slow corner, LVT and SLVT
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}

# layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lib $macro_libs {
    set lef $platform/lef/[file rootname [file tail $lib]].lef
    if {[file exists $lef]} {
        read_lef $lef
    }
}

# Barred cells
# DFFHQx4 has no scan twin, and the scan, latch and falling-edge cells are left to
# the scan step. The weak xp cells are barred as in the platform's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICGx*DC_*}

# sources
set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend sources $line
    }
}
close $channel
foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# Registers
# Every register of the RTL keeps its name and its polarity, so that equivalence and
# the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n
set_thread_count 8

# SLVT share
# SLVT cells count 30% larger than their LVT twins, which keeps them to the late
# paths, well under 28% of the cells.
set_layout_estimate -figures {leak_price 0.3}

# Constraints
# Sign-off counts port budgets from the mean clock arrival at the registers. Synthesis
# counts delays on a real clock from its source, so the copy that it reads puts them on
# a virtual clock of the same period, which counts from the registers' edge.
set channel [open $sdc r]
set text [read $channel]
close $channel
if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> period]} {
    error "no clock clk in $sdc"
}
regsub {(create_clock -name clk -period [0-9.]+ \[get_ports clk\])} $text "\\1\ncreate_clock -name clk_ports -period $period" text
regsub -all {(set_clock_uncertainty [^\n]*)\[get_clocks clk\]} $text {\1[all_clocks]} text
if {[regsub {set outside \[at_mean_arrival clk\]} $text {set outside {-clock clk_ports}} text] != 1} {
    error "no port budgets in $sdc"
}
set channel [open $out/synth.sdc w]
puts -nonewline $channel $text
close $channel
read_sdc -read_dir /opt/signoff $out/synth.sdc

# Late paths are derated 5% beyond sign-off, which leaves room for what placement loses.
set_timing_derate -late 1.10

# build
synthesize -effort $effort -stages $out/stages

# results
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_worst_slack -max > $out/slack.txt
