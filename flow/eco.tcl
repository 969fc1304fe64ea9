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

keep_trunk_layers
global_route -start_incremental
if {$eco_slew_margin > 0} {
  repair_design -slew_margin $eco_slew_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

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
foreach name $eco_reroute_nets {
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
