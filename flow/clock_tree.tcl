# clock trees of fixed depth

proc point_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y] $iterm]
}

# groups of at most size points and at most span of half perimeter, cut
# along the longer side at the share that leaves every group nearly full
proc split_points {points size span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, round($count * double($parts / 2) / $parts))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_points [lrange $sorted $cut end] $size $span]]
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# a driver point outside every macro and its keep-out, inside the core, and
# for trunk drivers midway between two met4 straps, where the trunk can drop
# from met4 onto the pins
proc driver_site {x y trunk} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin $::clock_driver_keepout
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[um [$box xMin]] - $margin}]
    set right [expr {[um [$box xMax]] + $margin}]
    set bottom [expr {[um [$box yMin]] - $margin}]
    set top [expr {[um [$box yMax]] + $margin}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  set x [expr {min(max($x, [um [$core xMin]] + $margin), [um [$core xMax]] - $margin)}]
  set y [expr {min(max($y, [um [$core yMin]] + $margin), [um [$core yMax]] - $margin)}]
  if {$trunk} {
    set origin [expr {[um [$core xMin]] + $::met4_offset + $::met4_pitch / 2}]
    set x [expr {$origin + round(($x - $origin) / $::met4_pitch) * $::met4_pitch}]
  }
  return [list $x $y]
}

proc add_driver {name master x y trunk} {
  set block [ord::get_db_block]
  lassign [driver_site $x $y $trunk] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm [output_pin $inst]] connect $net
  return $inst
}

proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "tree: [$inst getName] has no output"
}

proc input_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return [$mterm getName]
    }
  }
  error "tree: [$inst getName] has no input"
}

# one driver for each group, its sinks moved onto the driver's net
proc drive_groups {clock level groups master trunk} {
  set drivers {}
  set index 0
  foreach group $groups {
    set inst [add_driver [format "ctree_%s_%d_%d" $clock $level $index] $master {*}[centroid $group] $trunk]
    set net [[$inst findITerm [output_pin $inst]] getNet]
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [point_of [$inst findITerm [input_pin $inst]]]
    incr index
  }
  return $drivers
}

# A direct gate drives its sinks itself, from their centroid, in place of a
# tap and a leaf, and is a sink of the level above the taps: in a tree of
# inverters its pins so keep the polarity of the clock, and its one stage
# stands for two. Each macro pin has a gate of its own beside it; registers
# are split into groups of at most clock_direct_gate_size within
# clock_direct_gate_span (half perimeter), and each group beyond the first
# gets a twin of the gate on the same enable. Returns the clock pins of the
# gate and its twins.
proc direct_gate {gate points} {
  set block [ord::get_db_block]
  set macros {}
  set registers {}
  foreach point $points {
    if {[[[[lindex $point 2] getInst] getMaster] isBlock]} {
      lappend macros [list $point]
    } else {
      lappend registers $point
    }
  }
  set groups $macros
  if {[llength $registers] > 0} {
    lappend groups {*}[split_points $registers $::clock_direct_gate_size $::clock_direct_gate_span]
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set clock_pins {}
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_twin$index]
      foreach pin {GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_twin$index]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [driver_site {*}[centroid $group] 0] x y
    $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] \
      [expr {[dbu $y] - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend clock_pins [point_of [$inst findITerm CLK]]
    incr index
  }
  return $clock_pins
}

# levels: {master size span} for each driver level from the leaves up; a
# clock gate stands in front of level gate_level (counted from the leaves, 0
# for the leaves), so its registers see one stage more than free registers,
# which the balancing evens out
proc build_clock_tree {clock levels root_master gate_level} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set depth [llength $levels]
  set sinks {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp $::clock_gate_masters [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend sinks [point_of $iterm]
    }
  }
  puts "tree: $clock has [llength $sinks] sinks and [llength $gates] clock gates"

  # below each gate, the levels under the gate's own
  set joining [dict create]
  set gate_index 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set points [lmap iterm [$gated_net getITerms] {
      expr {[$iterm isInputSignal] ? [point_of $iterm] : [continue]}
    }]
    set macro_only 1
    foreach point $points {
      if {![[[[lindex $point 2] getInst] getMaster] isBlock]} {
        set macro_only 0
      }
    }
    if {$clock in $::clock_direct_gates && ($macro_only || ![info exists ::clock_gate_join($clock)])} {
      foreach point [direct_gate $gate $points] {
        dict lappend joining 2 $point
      }
      incr gate_index
      continue
    }
    for {set step 0} {$step < $gate_level} {incr step} {
      lassign [lindex $levels $step] master size span
      set level [expr {$depth - $step}]
      set points [drive_groups ${clock}_gate$gate_index $level [split_points $points $size $span] $master 0]
    }

    # a gate drives only one buffer of the next level, at the centroid of its
    # leaves, and moves beside it
    set master [lindex $levels $gate_level 0]
    set points [drive_groups ${clock}_gate$gate_index [expr {$depth - $gate_level}] [list $points] $master 1]
    set buffer [[lindex $points 0 2] getInst]
    lassign [$buffer getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    foreach point $points {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $gated_net
    }
    if {[info exists ::clock_gate_join($clock)]} {
      dict lappend joining $::clock_gate_join($clock) [point_of [$gate findITerm CLK]]
    } else {
      dict lappend joining [expr {$gate_level + 1}] [point_of [$gate findITerm CLK]]
    }
    incr gate_index
  }

  # levels from the leaves up; the macro pins each get a leaf of their own
  set points $sinks
  for {set step 0} {$step < $depth} {incr step} {
    lassign [lindex $levels $step] master size span
    set level [expr {$depth - $step}]
    if {[dict exists $joining $step]} {
      lappend points {*}[dict get $joining $step]
    }
    set groups {}
    if {$step == 0} {
      set registers {}
      foreach point $points {
        if {[[[[lindex $point 2] getInst] getMaster] isBlock]} {
          lappend groups [list $point]
        } else {
          lappend registers $point
        }
      }
      set points $registers
    }
    # a negative size asks for that many groups
    if {$size < 0} {
      set size [expr {([llength $points] - $size - 1) / -$size}]
    }
    lappend groups {*}[split_points $points $size $span]
    set points [drive_groups $clock $level $groups $master [expr {$step > 0}]]
    puts "tree: $clock level $level has [llength $points] $master"
  }

  if {[dict exists $joining $depth]} {
    lappend points {*}[dict get $joining $depth]
  }

  # root at the port, on the port's side of the core
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set root [lindex [drive_groups $clock 0 [list $points] $root_master 1] 0]
  set inst [[lindex $root 2] getInst]
  lassign [driver_site $x $y 0] x y
  $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] [expr {[dbu $y] - [[$inst getMaster] getHeight] / 2}]
  [lindex $root 2] connect $port_net
  return $inst
}

# a tree driver whose output slew is above the limit hands half of its loads,
# split along the longer side, to a twin beside it on the same input net;
# the tree keeps its depth and the twin adds only a pin to the net above;
# the root stays single, since its input is the port's load
proc split_slow_drivers {clock depth slew_limit rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set slow {}
    foreach inst [$block getInsts] {
      if {![string match ctree_${clock}_* [$inst getName]]} {
        continue
      }
      if {[$inst getName] eq "ctree_${clock}_0_0"} {
        continue
      }
      set limit $slew_limit
      if {[regexp "^ctree_${clock}(_gate\\d+)?_${depth}_" [$inst getName]]} {
        set limit [expr {min($slew_limit, $::clock_leaf_slew)}]
      }
      if {[output_slew $inst] > $limit} {
        lappend slow $inst
      }
    }
    puts "tree: $clock round $round splits [llength $slow] drivers"
    if {[llength $slow] == 0} {
      return
    }
    foreach inst $slow {
      set net [[$inst findITerm [output_pin $inst]] getNet]
      set loads [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? [point_of $iterm] : [continue]}
      }]
      if {[llength $loads] < 2} {
        continue
      }
      lassign [split_points $loads [expr {([llength $loads] + 1) / 2}] 1e9] kept handed
      lassign [$inst getLocation] x y
      set twin [add_driver [$inst getName]_[incr ::clock_twins] [[$inst getMaster] getName] 0 0 0]
      $twin setLocation $x $y
      set twin_net [[$twin findITerm [output_pin $twin]] getNet]
      foreach point $handed {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $twin_net
      }
      [$twin findITerm [input_pin $twin]] connect [[$inst findITerm [input_pin $inst]] getNet]
    }
  }
}
set ::clock_twins 0

# arrival of the event that the port's rising edge causes at a driver output,
# the earlier of its two edges since the tree stays within half a period
proc driver_arrival {inst} {
  set pin [get_pins [$inst getName]/[output_pin $inst]]
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc tree_drivers {clock level} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^ctree_${clock}(_gate\\d+)?_${level}_\\d+(_\\d+)*\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc output_slew {inst} {
  set pin [get_pins [$inst getName]/[output_pin $inst]]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# level by level from the root: a driver far ahead of the late drivers of
# its level (a rank, so that a few outliers don't set the target) gets a delay buffer in front of it, one a little ahead a weaker size;
# a driver takes one delay buffer at most, which keeps the trunk nets few;
# only leaves are weakened, because the smaller buffers' input and output
# pins stand too close for the double spacing of two trunks, and leaves stay
# sharp enough for the register pins' slew bound
proc balance_tree {clock depth tolerance step slew_limit delay_master} {
  set block [ord::get_db_block]
  for {set level 1} {$level <= $depth} {incr level} {
    for {set round 0} {$round < 3} {incr round} {
      estimate_parasitics -placement
      set drivers [tree_drivers $clock $level]
      set arrivals [lmap inst $drivers {driver_arrival $inst}]
      set ranked [lsort -real $arrivals]
      set target [lindex $ranked [expr {int($::clock_balance_rank * ([llength $ranked] - 1))}]]
      set delayed 0
      set weakened 0
      foreach inst $drivers arrival $arrivals {
        set gap [expr {$target - $arrival}]
        set input [$inst findITerm [input_pin $inst]]
        set net [$input getNet]
        if {$gap > $step && ![string match ctree_${clock}_delay_* [$net getName]]} {
          lassign [$inst getLocation] x y
          set delay [add_driver ctree_${clock}_delay_[incr ::clock_delays] $delay_master 0 0 0]
          $delay setLocation $x $y
          [$delay findITerm [input_pin $delay]] connect $net
          $input disconnect
          $input connect [[$delay findITerm [output_pin $delay]] getNet]
          incr delayed
        } elseif {$gap > $tolerance && $level == $depth && [regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size] && $size > 4} {
          set stronger [$inst getMaster]
          $inst swapMaster [[ord::get_db] findMaster $family[expr {$size / 2}]]
          lappend ::clock_weakened [list $inst $stronger]
          incr weakened
        }
      }
      estimate_parasitics -placement
      set limit [expr {$level == $depth ? min($slew_limit, $::clock_leaf_slew) : $slew_limit}]
      foreach entry $::clock_weakened {
        lassign $entry inst stronger
        if {[output_slew $inst] > $limit} {
          $inst swapMaster $stronger
        }
      }
      set ::clock_weakened {}
      puts [format "tree: %s level %d round %d latest %.3f ns, %d delayed, %d weakened" $clock $level $round $target $delayed $weakened]
    }
  }
}
set ::clock_delays 0
set ::clock_weakened {}

# a direct gate with a light load passes its edge sooner than a tap and a
# leaf would: while one comes more than clock_direct_gate_step ahead of the
# leaves' target (the same rank as above), a delay buffer stands in front of
# its clock pin, up to bound of them
proc balance_direct_gates {clock depth delay_master bound} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $bound} {incr round} {
    estimate_parasitics -placement
    set arrivals [lsort -real [lmap inst [tree_drivers $clock $depth] {driver_arrival $inst}]]
    set target [lindex $arrivals [expr {int($::clock_balance_rank * ([llength $arrivals] - 1))}]]
    set delayed 0
    set gates 0
    foreach inst [$block getInsts] {
      if {![regexp $::clock_gate_masters [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm CLK]
      set net [$input getNet]
      if {$net eq "NULL" || ![string match ctree_${clock}_* [$net getName]]} {
        continue
      }
      # a gate in front of tree drivers is balanced with them
      set drives_tree 0
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ctree_* [[$iterm getInst] getName]]} {
          set drives_tree 1
        }
      }
      if {$drives_tree} {
        continue
      }
      incr gates
      set gap [expr {$target - [get_property [get_pins [$inst getName]/GCLK] arrival_max_rise]}]
      if {$gap > $::clock_direct_gate_step} {
        lassign [$inst getLocation] x y
        set delay [add_driver ctree_${clock}_gatedelay_[incr ::clock_gate_delays] $delay_master 0 0 0]
        $delay setLocation $x $y
        [$delay findITerm [input_pin $delay]] connect $net
        $input disconnect
        $input connect [[$delay findITerm [output_pin $delay]] getNet]
        incr delayed
      }
    }
    puts [format "tree: %s direct gates round %d: %d gates, leaf target %.3f ns, %d delayed" \
      $clock $round $gates $target $delayed]
    if {$delayed == 0} {
      return
    }
  }
}
set ::clock_gate_delays 0

# trunks are the clock nets from the root to the last buffer level, so every
# clock net that drives a buffer, an inverter or a clock gate
proc clock_trunks {} {
  set trunks {}
  set queue [lmap port $::clock_ports {[$::block findBTerm $port] getNet}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {__(clk)?(buf|inv)[a-z]*_|__s?dlclkp_} [$master getName]]} {
        continue
      }
      set leaf 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}


# every net of both trees is a clock net, the clock gates' outputs too, so
# that neither repair nor the router takes them for data
proc mark_clock_nets {} {
  set queue [lmap port $::clock_ports {[[ord::get_db_block] findBTerm $port] getNet}]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] ||
          ![regexp {__(clk)?(buf|inv)[a-z]*_|__s?dlclkp_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# trunk nets kept on the trunk layers, where the router takes such a request
proc keep_trunk_layers {} {
  set names [lmap net [clock_trunks] {$net getName}]
  if {[llength [info procs keep_net_layers]]} {
    keep_net_layers $::clock_layers $names
    puts "route: [llength $names] trunk nets kept on $::clock_layers"
  } else {
    puts "route: no layer range for single nets, so the trunks route on the clock layer range alone"
  }
}
