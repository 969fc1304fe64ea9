source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl

read_corner_stage place
read_flow_sdc
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set_placement_padding -masters $npc_padding_masters -left 1
set block [ord::get_db_block]

# every port meets a buffer of its own, so that no port drives or loads
# logic directly (the AXI valids feed their handshake logic)
buffer_ports -inputs -outputs

# both trees by script, every SRAM clock pin a sink of clk
foreach clock $clock_ports {
  build_clock_tree $clock $clock_levels($clock) $clock_root($clock) $clock_gate_level
}
set_propagated_clock [all_clocks]
foreach clock $clock_ports {
  split_slow_drivers $clock [llength $clock_levels($clock)] $clock_split_slew $clock_split_rounds
  balance_tree $clock [llength $clock_levels($clock)] $clock_balance_tolerance $clock_balance_step \
    $clock_balance_slew $clock_delay_buffer
  if {$clock in $clock_direct_gates} {
    balance_direct_gates $clock [llength $clock_levels($clock)] $clock_delay_buffer $clock_direct_gate_rounds
  }
}

# room beside every trunk driver keeps its pins' way up to met3 free of
# neighbours' pins and wiring
mark_clock_nets
set trunk_drivers {}
foreach net [clock_trunks] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend trunk_drivers [[$driver getInst] getName]
  }
}
set_placement_padding -instances [get_cells $trunk_drivers] -left $trunk_padding -right $trunk_padding
detailed_placement

# aclk is divided from the source of clk outside the block, so its tree is
# lengthened at the root until its registers see the mean latency of clk
set ::clock_tree_built 1
estimate_parasitics -placement
for {set step 0} {$step < $balance_steps} {incr step} {
  set gap [expr {[mean_clock_arrival clk $slow_corner] - [mean_clock_arrival aclk $slow_corner]}]
  puts [format "tree: aclk %.3f ns ahead of clk at %s" $gap $slow_corner]
  if {$gap < $balance_tolerance} {
    break
  }
  insert_buffer -net aclk -buffer_cell $balance_buffer -buffer_name aclk_delay -net_name aclk_delay
  estimate_parasitics -placement
}

# port budgets follow the tree from here on
read_flow_sdc
estimate_parasitics -placement
report_clock_tree tree
report_corners tree

# trunk rule on the trunk layers only, so that buffer pins on met1 keep their usual access
create_ndr -name $trunk_rule -width {met1:met2 *1 met3:met4 *2} -spacing {met1:met2 *1 met3:met4 *2}
set trunks [clock_trunks]
foreach net $trunks {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts "tree: $trunk_rule on [llength $trunks] trunk nets"

# repair at both corners
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_tree cts
report_corners cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
