source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl

read_corner_stage route
set ::clock_tree_built 1
read_flow_sdc
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
set_placement_padding -masters $npc_padding_masters -left 1
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $layout_dir/route_$corner.spef
}
set block [ord::get_db_block]

report_corners routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# trunks that break their rule, found by the project's trunk report on a
# routed DEF: returns the failing trunks and the signal nets inside their
# rule, to be routed again (a clkinv_16's pins span its width, so mirroring
# it in place leaves its pin access where it was)
set ::flow_dir [file dirname [info script]]
proc trunk_faults {def_file} {
  set command [list python3 $::flow_dir/../scripts/grade_report.py --def $def_file \
    --tech-lef $::tech_lef --lef $::cell_lef --lef $::sram_lef]
  catch {exec {*}$command 2>@1} output
  if {![regexp -line {^trunk report: (PASS|FAIL)$} $output -> verdict]} {
    error "eco: the trunk report on $def_file gave no verdict:\n$output"
  }
  set block [ord::get_db_block]
  set nets [dict create]
  set ::trunk_fault_points {}
  foreach line [split $output "\n"] {
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+\S+\s+.*\sFAIL (.*)$} $line -> name problems]} {
      puts "eco: trunk $name fails: $problems"
      dict set nets $name 1
    } elseif {[regexp {^(\S+)\s+(met\d)\s+([\d.]+)\s+([\d.]+)\s+\(([-\d.]+), ([-\d.]+)\)\s+(.*)$} $line \
                 -> name layer gap rule x y neighbour]} {
      if {[$block findNet $name] eq "NULL"} {
        error "eco: the trunk report names net $name, which the layout lacks"
      }
      dict set nets $name 1
      lappend ::trunk_fault_points [list $name $x $y $neighbour]
      set other [$block findNet $neighbour]
      if {$other ne "NULL" && ![$other isSpecial]} {
        dict set nets $neighbour 1
      }
    }
  }
  puts "eco: trunk report $verdict on $def_file: [dict size $nets] nets to route again"
  return [dict keys $nets]
}

set reroute_nets $eco_reroute_nets
if {$eco_trunk_rounds > 0} {
  lappend reroute_nets {*}[trunk_faults $layout_dir/route.def]
}

proc net_terminals {net} {
  set terminals [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend terminals {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $terminals]
}

# cells and connections as routed
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connected [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connected [$net getName] [net_terminals $net]
  }
}

# drivers mirrored in place, so that their pins' way up to the trunk layers
# changes sides; their nets are routed again with eco_reroute_nets
foreach name $eco_flip_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to mirror"
  }
  set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  lassign [$inst getLocation] x y
  $inst setOrient $flipped
  $inst setLocation $x $y
}

# tree cells moved by the given offset in um, where a delay buffer abuts the
# cell that it drives and the router joins them on met1 alone, below the
# trunk layers; their nets are routed again with eco_reroute_nets
if {[info exists eco_move_cells]} {
  foreach {name dx dy} $eco_move_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name to move"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}]
    $inst setPlacementStatus PLACED
  }
}

# clock balance on the routed arrivals: every driver of clock sinks (a
# leaf, a gate or a macro's gate) whose earliest sink comes more than
# eco_clock_window ahead of the latest sink of both clocks at the slow
# corner gets one buffer in front of its clock input, of the master of
# eco_clock_masters that brings that sink nearest eco_clock_aim ahead of
# the latest without moving its own latest sink past it
proc balance_routed_clocks {} {
  set block [ord::get_db_block]
  # arrivals from the clock ports, without the source latency of aclk
  foreach clock [all_clocks] {
    set_clock_latency -source 0 $clock
  }
  set groups [dict create]
  set latest -Inf
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival in {INF -INF}} {
        continue
      }
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] != 1} {
        continue
      }
      dict lappend groups [get_full_name [get_cells -of_objects $drivers]] $arrival
      set latest [expr {max($latest, $arrival)}]
    }
  }
  set floor [expr {$latest - $::eco_clock_window}]
  set aim [expr {$latest - $::eco_clock_aim}]
  set added 0
  dict for {name arrivals} [lsort -stride 2 -index 0 $groups] {
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    if {$early >= $floor} {
      continue
    }
    set driver [$block findInst $name]
    set master_name [[$driver getMaster] getName]
    if {[regexp $::clock_gate_masters $master_name]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)[a-z]*_} $master_name]} {
      set input [$driver findITerm [input_pin $driver]]
    } else {
      continue
    }
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::eco_clock_masters 0]] \
      ctree_balance_[incr ::clock_balance_buffers]]
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$buffer getName]_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    set best {}
    foreach master $::eco_clock_masters {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      set edge [get_timing_edges -from [get_pins [$buffer getName]/A] -to [get_pins [$buffer getName]/X]]
      set delay [get_property $edge delay_max_rise]
      if {$late + $delay > $latest - $::eco_clock_guard} {
        continue
      }
      set miss [expr {abs($early + $delay - $aim)}]
      if {$best eq {} || $miss < [lindex $best 1]} {
        set best [list $master $miss $delay]
      }
    }
    if {$best eq {}} {
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      puts [format "eco: clock driver %s %.3f ns early, no buffer fits under its latest sink" $name [expr {$latest - $early}]]
      continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    assign_ndr -ndr $::trunk_rule -net [$net getName]
    puts [format "eco: clock driver %s %.3f ns early gets %s (%.3f ns)" $name [expr {$latest - $early}] \
      [lindex $best 0] [lindex $best 2]]
    incr added
  }
  puts [format "eco: latest clock sink %.3f ns, %d balance buffers" $latest $added]
  read_flow_sdc
}
set ::clock_balance_buffers 0

keep_trunk_layers
global_route -start_incremental
# a balance buffer loads its driver's net less than the sink that it
# drives, so the siblings of a balanced driver come earlier: eco_clock_passes
# times the arrivals are taken again and balanced
set clock_passes [expr {[info exists eco_clock_passes] ? $eco_clock_passes : 1}]
for {set pass 0} {$eco_clock_window > 0 && $pass < $clock_passes} {incr pass} {
  balance_routed_clocks
  keep_trunk_layers
}
if {$eco_slew_margin > 0} {
  repair_design -slew_margin $eco_slew_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# hold buffers come after the design repair, and a chain of them on a long
# net can pass the slew limit at sign-off's extraction
if {[info exists eco_repair_after_hold] && $eco_repair_after_hold} {
  repair_design -slew_margin $eco_slew_margin
}

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved are taken up and routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
  if {![$net isSpecial] && (![dict exists $connected $name] || [dict get $connected $name] ne [net_terminals $net])} {
    dict set touched $name $net
  }
}
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to route again"
  }
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
}

# further rounds while the trunk report finds faults on the routed result
for {set round 1} {$round < $eco_trunk_rounds} {incr round} {
  write_def $layout_dir/eco_trunks_$round.def
  set round_nets [trunk_faults $layout_dir/eco_trunks_$round.def]
  if {[llength $round_nets] == 0} {
    break
  }
  # a trunk that runs a long piece below its layers, where a strap's via
  # stack and other nets' wires leave no track at its width and spacing,
  # is routed again together with the nets whose met3 and met4 wires lie
  # within eco_trunk_piece_reach_um of that piece
  if {[info exists eco_trunk_piece_reach_um] && $eco_trunk_piece_reach_um > 0} {
    set command [list python3 $::flow_dir/../scripts/trunk_pieces.py --def $layout_dir/eco_trunks_$round.def \
      --reach-um $eco_trunk_piece_reach_um]
    foreach name $round_nets {
      lappend command --net $name
    }
    if {[catch {exec {*}$command 2>@1} output]} {
      error "eco: the piece report on eco_trunks_$round.def failed:\n$output"
    }
    foreach line [split $output "\n"] {
      if {[regexp {^piece (\S+) (met\d) ([\d.]+) \(([-\d.]+), ([-\d.]+)\): (.*)$} $line -> name layer length x y near]} {
        puts "eco: trunk round $round: $name runs $length um on $layer at ($x, $y) beside $near"
        foreach other $near {
          set net [$block findNet $other]
          if {$other ne "-" && $net ne "NULL" && ![$net isSpecial] && $other ni $round_nets} {
            lappend round_nets $other
          }
        }
      }
    }
  }
  global_route -start_incremental
  # a delay buffer of the tree whose trunk keeps failing beside its driver's
  # or its load's moves eco_trunk_move_um away from its load, so that the
  # two trunks leave the cells apart
  set moved {}
  set move_notes {}
  if {[info exists eco_trunk_move_um] && $eco_trunk_move_um > 0} {
    foreach name $round_nets {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match {ctree_*delay_*} [$inst getName]] || $inst in $moved} {
          continue
        }
        set load_x 0
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            incr load_x [lindex [[$other getInst] getLocation] 0]
            incr loads
          }
        }
        lassign [$inst getLocation] x y
        set step [dbu $eco_trunk_move_um]
        if {$loads > 0 && $load_x / $loads > $x} {
          set step [expr {-$step}]
        }
        $inst setLocation [expr {$x + $step}] $y
        lappend moved $inst
        lappend move_notes "[$inst getName] moved $eco_trunk_move_um um off its load"
      }
    }
  }
  # two trunks that stay inside each other's rule next to a cell pin, where
  # the router spaces one's plain via pad from the other's line end at the
  # default rule, are parted by moving the cell of the nearest pin
  # eco_trunk_pin_move_um away from the fault
  if {[info exists eco_trunk_pin_move_um] && $eco_trunk_pin_move_um > 0} {
    set reach [dbu 2.0]
    set parted {}
    foreach point $::trunk_fault_points {
      lassign $point name x y neighbour
      set other [$block findNet $neighbour]
      if {$other eq "NULL" || [$other getNonDefaultRule] eq "NULL" || [list $x $y] in $parted} {
        continue
      }
      lappend parted [list $x $y]
      set fault_x [dbu $x]
      set fault_y [dbu $y]
      set nearest ""
      set nearest_distance $reach
      foreach iterm [concat [[$block findNet $name] getITerms] [$other getITerms]] {
        set inst [$iterm getInst]
        if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} {
          continue
        }
        set box [$iterm getBBox]
        set dx [expr {max([$box xMin] - $fault_x, $fault_x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $fault_y, $fault_y - [$box yMax], 0)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance <= $nearest_distance} {
          set nearest $iterm
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        continue
      }
      set inst [$nearest getInst]
      set box [$nearest getBBox]
      lassign [$inst getLocation] inst_x inst_y
      set step [dbu $eco_trunk_pin_move_um]
      if {([$box xMin] + [$box xMax]) / 2 <= $fault_x} {
        set step [expr {-$step}]
      }
      $inst setLocation [expr {$inst_x + $step}] $inst_y
      lappend moved $inst
      lappend move_notes "[$inst getName] moved $eco_trunk_pin_move_um um from the fault at ($x, $y)"
    }
  }
  if {[llength $moved] > 0} {
    set held {}
    foreach inst [$block getInsts] {
      if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $round_nets} {
          lappend round_nets [$net getName]
        }
      }
    }
    foreach note $move_notes {
      puts "eco: trunk round $round: $note"
    }
  }
  foreach name $round_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: trunk round $round: [llength $round_nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement

set antenna_count [check_antennas -report_file $layout_dir/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations, [drc_markers $layout_dir/eco_drc.rpt] DRC markers"

save_stage eco

extract_corners eco
report_clock_tree eco
report_corners eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
