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
proc aclk_gap {} {
  expr {[mean_clock_arrival clk $::slow_corner] - [mean_clock_arrival aclk $::slow_corner]}
}
if {[llength $balance_fine_masters] == 0} {
  for {set step 0} {$step < $balance_steps} {incr step} {
    set gap [aclk_gap]
    puts [format "tree: aclk %.3f ns ahead of clk at %s" $gap $slow_corner]
    if {$gap < $balance_tolerance} {
      break
    }
    insert_buffer -net aclk -buffer_cell $balance_buffer -buffer_name aclk_delay -net_name aclk_delay
    estimate_parasitics -placement
  }
} else {
  # each buffer at the root takes, of balance_fine_masters, the master whose
  # delay leaves the gap nearest balance_target, so the last step is as fine
  # as the masters' delays lie apart, not a whole buffer's delay
  for {set step 0} {$step < $balance_steps} {incr step} {
    set gap [aclk_gap]
    puts [format "tree: aclk %.3f ns ahead of clk at %s, target %.3f ns" $gap $slow_corner $balance_target]
    if {$gap <= $balance_target + $balance_fine_tolerance} {
      break
    }
    insert_buffer -net aclk -buffer_cell $balance_buffer -buffer_name aclk_delay -net_name aclk_delay
    set root_net [[$block findBTerm aclk] getNet]
    set loads [lmap iterm [$root_net getITerms] {$iterm getInst}]
    if {[llength $loads] != 1} {
      error "tree: the aclk port drives [llength $loads] cells after a root buffer"
    }
    set buffer [lindex $loads 0]
    set gaps {}
    foreach name $balance_fine_masters {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL"} {
        error "tree: no master $name"
      }
      $buffer swapMaster $master
      estimate_parasitics -placement
      set trial [aclk_gap]
      puts [format "tree: root buffer %s %s leaves aclk %.3f ns ahead" [$buffer getName] $name $trial]
      lappend gaps [list $name $trial]
    }
    # nearest the target if a master reaches it, else the longest delay; a
    # buffer that leaves the gap farther from the target than it was goes
    set chosen [lindex [lsort -real -index 1 $gaps] 0]
    if {[lindex $chosen 1] <= $balance_target + $balance_fine_tolerance} {
      foreach entry $gaps {
        if {abs([lindex $entry 1] - $balance_target) < abs([lindex $chosen 1] - $balance_target)} {
          set chosen $entry
        }
      }
      if {abs($gap - $balance_target) <= abs([lindex $chosen 1] - $balance_target)} {
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        puts "tree: root buffer [$buffer getName] taken out, the gap was nearer the target without it"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
        break
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $chosen 0]]
    estimate_parasitics -placement
    puts [format "tree: root buffer %s takes %s" [$buffer getName] [lindex $chosen 0]]
  }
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
