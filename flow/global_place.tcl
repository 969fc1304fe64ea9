source [file dirname [info script]]/common.tcl

read_stage scan_replace
read_sdc $::env(SDC)
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage global_place
