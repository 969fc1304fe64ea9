source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl

proc read_eco_session {db} {
  define_corners $::slow_corner $::fast_corner
  read_liberty -corner $::slow_corner $::slow_lib
  read_liberty -corner $::slow_corner $::env(SRAM_LIB)
  read_liberty -corner $::fast_corner $::fast_lib
  read_liberty -corner $::fast_corner $::env(SRAM_LIB)
  read_db $db
  source $::env(LAYOUT_HOOKS)

  set_thread_count $::thread_count
  set ::clock_tree_built 1
  read_flow_sdc
  source $::rc_file
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::tie_padding -right $::tie_padding
  set_placement_padding -masters $::npc_padding_masters -left 1
}

proc net_terminals {net} {
  set terminals [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend terminals {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $terminals]
}

proc net_table {} {
  set table [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set table [$net getName] [net_terminals $net]
    }
  }
  return $table
}

proc place_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $table
}

# every cell of the given table and every net that no patch cell touches is
# held, so that sizing and buffering act on the patch alone
proc repair_patch {frozen_places setup_margin hold_margin} {
  set block [ord::get_db_block]
  set held_insts {}
  set patch_nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_places [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set patch_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# legalization with every cell of the table locked; none of them may move
proc legalize_patch {frozen_places} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_places $name] && [dict get $frozen_places $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      puts "eco: cell $name moved or changed"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved locked cells moved or changed in legalization"
  }
}

# wires of every net whose pins changed are taken up and routed again
proc route_patch {routed_nets routed_places stage} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_places $name] && [dict get $routed_places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_terminals $net])} {
      dict set touched $name $net
    }
  }
  keep_trunk_layers
  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets routed again"
  set file [open $::layout_dir/${stage}_nets.txt w]
  puts $file [join [lsort [dict keys $touched]] \n]
  close $file

  detailed_route -output_drc $::layout_dir/${stage}_drc.rpt -verbose 1
  for {set round 0} {$round < $::antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas $::diode_cell -ratio_margin $::antenna_margin
    detailed_route -output_drc $::layout_dir/${stage}_drc.rpt -verbose 1
  }

  filler_placement $::fill_cells
  global_connect
  check_placement

  set antenna_count [check_antennas -report_file $::layout_dir/${stage}_antenna.rpt]
  puts "eco: $antenna_count antenna violations, [drc_markers $::layout_dir/${stage}_drc.rpt] DRC markers"
}

proc report_stage {stage} {
  extract_corners $stage
  report_clock_tree $stage
  report_corners $stage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
