# Top scan flop swap
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_setup.tcl]
source [file join [file dirname [info script]] .. scan.tcl]

top_start
read_db [flow_out pdn.odb]
scan_swap scan_en
flow_save scan_swap
