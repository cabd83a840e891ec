# Tile global placement
source [file join [file dirname [info script]] .. common.tcl]

flow_load scan_swap
flow_timing_setup
set density [flow_env PNR_DENSITY 0.70]
# One site of room right of each cell eases pin access: on the tile with
# registered ctl_swap and ctl_shift, the share of the die over the detailed
# router's capacity after global routing fell from 50 to 54% (seeds 1 to 3)
# to 43 and 40% (seeds 1 and 2), and the detailed route closed in 68 s.
set padding [flow_env PNR_CELL_PADDING 1]
if {$padding > 0} {
  set_placement_padding -global -right $padding
}
global_placement -timing_driven -density $density -random_seed [flow_env PNR_SEED 1]
flow_save place
flow_report_timing place
