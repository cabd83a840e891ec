# Tile global placement
source [file join [file dirname [info script]] .. common.tcl]

flow_load scan_swap
flow_timing_setup
set density [flow_env PNR_DENSITY 0.70]
global_placement -timing_driven -density $density -random_seed [flow_env PNR_SEED 1]
flow_save place
flow_report_timing place
