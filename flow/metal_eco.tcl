# metal-only change edits

source [file dirname [info script]]/corners.tcl

define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_lib
read_liberty -corner $slow_corner $::env(SRAM_LIB)
read_liberty -corner $fast_corner $fast_lib
read_liberty -corner $fast_corner $::env(SRAM_LIB)
read_db $::env(METAL_START_DB)
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set ::clock_tree_built 1
read_flow_sdc
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# edits
set ::touched [dict create]
set ::removed {}
set ::joined {}
set ::claimed {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc find_one_inst {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} {
    error "metal: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

# the database refuses edits of dont_touch cells and nets, so an edit lifts
# the mark of the cell and the net that it changes and sets it again
proc held_edit {inst net script} {
  set objects [list $inst]
  if {$net ne "NULL"} {
    lappend objects $net
  }
  set marks [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

proc cut_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is on no net"
  }
  held_edit $inst $net {$iterm disconnect}
  touch $net
  puts "metal: [$inst getName]/$pin leaves [$net getName]"
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal: [$inst getName]/$pin is still on [[$iterm getNet] getName]"
  }
  held_edit $inst $net {$iterm connect $net}
  touch $net
  lappend ::joined [$inst getName]
  puts "metal: [$inst getName]/$pin joins [$net getName]"
}

# the revision field: bit i's net moves to the pin of the level asked for,
# on its own tie cell
proc revision_bit {bit level} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::revision_cells [$inst getName]] &&
        [regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index == $bit} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: revision bit $bit has [llength $found] tie cells"
  }
  set tie [lindex $found 0]
  set to [expr {$level ? "HI" : "LO"}]
  set from [expr {$level ? "LO" : "HI"}]
  set stale [[$tie findITerm $to] getNet]
  if {$stale ne "NULL"} {
    if {[llength [$stale getITerms]] > 1 || [llength [$stale getBTerms]] > 0} {
      error "metal: revision bit $bit already reads $level"
    }
    held_edit $tie $stale {[$tie findITerm $to] disconnect}
    $stale setDoNotTouch 0
    lappend ::removed [$stale getName]
    odb::dbNet_destroy $stale
  }
  set net [cut_pin $tie $from]
  join_pin $tie $to $net
}

# the nearest free spare of a master to the centre of the given pins: free
# means every input still on its island's tie net and no output on a net
proc claim_spare {master pins} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [split $pin /] name term
    set box [[$block findInst $name] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo [$net getName]])} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq {}} {
    error "metal: no free spare of $master"
  }
  set inst [lindex $best 0]
  puts [format "metal: %s claimed for %s, %.1f um from its cone" [$inst getName] $master [um [lindex $best 1]]]
  return $inst
}

# edits by name, for a plan that has chosen its spares: a claimed spare
# leaves its island's tie net on every input, and takes its nets pin by pin
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc claim_spare_cell {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "metal: spare $name drives [$net getName]"
    }
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
        error "metal: spare $name is not free"
      }
      cut_pin $inst [[$iterm getMTerm] getName]
    }
  }
  lappend ::claimed $name
}

proc create_patch_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "metal: net $name exists"
  }
  touch [odb::dbNet_create $block $name]
}

proc connect_pin {name pin net_name} {
  join_pin [find_inst $name] $pin [find_net $net_name]
}

proc move_pin {name pin net_name} {
  set inst [find_inst $name]
  cut_pin $inst $pin
  join_pin $inst $pin [find_net $net_name]
}

# cells as they stand
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(METAL_CHANGES)
if {[dict size $touched] == 0} {
  error "metal: the change file changed no net"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

# every cell where it stood, with its master and orientation
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] ||
      [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "metal: cell $name differs from the start"
    incr moved
  }
}
if {$moved > 0 || [llength [dict keys $cells]] != [llength [$block getInsts]]} {
  error "metal: $moved cells differ from the start"
}

# the edited nets are routed in a session of their own, with every other
# net held as fixed wiring (flow/metal_route.tcl)
write_def $layout_dir/metal_patched.def
set file [open $layout_dir/metal_nets.txt w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
set file [open $layout_dir/metal_joined.txt w]
puts $file [join [lsort -unique $::joined] "\n"]
close $file
set file [open $layout_dir/metal_removed.txt w]
puts $file [join [lsort $::removed] "\n"]
close $file
set file [open $layout_dir/metal_claimed.txt w]
puts $file [join [lsort -unique $::claimed] "\n"]
close $file

# dont_touch marks as the change leaves them; the DEF does not carry them,
# so the final stage sets them again from this list
set marks {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marks [list cell [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend marks [list net [$net getName]]
  }
}
set file [open $layout_dir/metal_marks.txt w]
puts $file [join $marks "\n"]
close $file
puts "metal: [llength $marks] dont_touch marks"
