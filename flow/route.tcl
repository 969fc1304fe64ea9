source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl

read_corner_stage cts
set ::clock_tree_built 1
read_flow_sdc
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set_placement_padding -masters $npc_padding_masters -left 1

# reduced capacity on the lower layers, which keeps detailed routing short
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
keep_trunk_layers

# global route, stopping on overflow
global_route -congestion_report_file $layout_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global

# repair at both corners on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_clock_tree global
report_corners global
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup_slack [worst_slack_at $slow_corner max]
if {$setup_slack < $route_setup_floor} {
  error "setup slack $setup_slack ns at global route is below $route_setup_floor ns, so detailed routing is not started"
}

detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement

set antenna_count [check_antennas -report_file $layout_dir/route_antenna.rpt]
puts "route: $antenna_count antenna violations, [drc_markers $layout_dir/route_drc.rpt] DRC markers"

save_stage route

# extracted timing for the ECO, after the stage is saved because extraction drops the router's patches
extract_corners route
report_clock_tree route
report_corners route
report_check_types -max_slew -max_capacitance -max_fanout -violators
