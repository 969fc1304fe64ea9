source [file dirname [info script]]/common.tcl

read_stage global_place
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock source of a register: a port, through buffers, inverters and clock gates
proc clock_source {net} {
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set input CLK
    } elseif {[regexp {__(clk)?(buf|inv)[a-z]*_} $master -> clock kind]} {
      set input A
      if {$kind eq "inv"} {
        set inverted [expr {!$inverted}]
      }
    } else {
      return {}
    }
    set net [[$inst findITerm $input] getNet]
  }
}

# the data source of a register, through buffers and inverters
proc data_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__conb_} $master]} {
      return constant
    }
    if {![regexp {__(clk)?(buf|inv)_} $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# scan flops by clock domain, with gated clocks under their master
set domain [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set source [clock_source [$clock_pin getNet]]
  if {$source eq {}} {
    error "scan: no clock port found for [$inst getName]"
  }
  set key [lindex $source 0]
  if {[lindex $source 1] != $falling} {
    append key /fall
  }
  dict set domain $inst $key
  dict lappend groups $key $inst
}

# chains shared out by register count, at least one a domain
set keys [lsort -command {apply {{a b} {
  expr {[llength [dict get $::groups $b]] - [llength [dict get $::groups $a]]}
}}} [dict keys $groups]]
if {[llength $keys] > $scan_chains} {
  error "scan: [llength $keys] clock domains for $scan_chains chains"
}
set chain_count [dict create]
foreach key $keys {
  dict set chain_count $key 1
}
for {set i [llength $keys]} {$i < $scan_chains} {incr i} {
  set longest [lindex $keys 0]
  foreach key $keys {
    if {[llength [dict get $groups $key]] / double([dict get $chain_count $key]) >
        [llength [dict get $groups $longest]] / double([dict get $chain_count $longest])} {
      set longest $key
    }
  }
  dict incr chain_count $longest
}

# a register whose data comes from a port, a constant or another domain may be a
# synchronizer's first stage, and a chain must not end on one
proc may_end_chain {inst} {
  set source [data_source [[$inst findITerm D] getNet]]
  if {$source in {port constant none}} {
    return 0
  }
  if {[dict exists $::domain $source] && [dict get $::domain $source] ne [dict get $::domain $inst]} {
    return 0
  }
  return 1
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# each domain is cut into strips west to east, one a chain, walked in rows that alternate
set chains {}
foreach key $keys {
  set flops [lsort -real -index 1 [lmap inst [dict get $groups $key] {list $inst {*}[location $inst]}]]
  set count [dict get $chain_count $key]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $flops [expr {$c * $size}] [expr {($c + 1) * $size - 1}]]
    set rows [dict create]
    foreach entry $strip {
      dict lappend rows [expr {int([lindex $entry 2] / $scan_band)}] $entry
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set walked [lsort -real -index 1 [dict get $rows $row]]
      if {!$forward} {
        set walked [lreverse $walked]
      }
      lappend order {*}[lmap entry $walked {lindex $entry 0}]
      set forward [expr {!$forward}]
    }
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {[may_end_chain [lindex $order $last]]} {
        break
      }
    }
    if {$last < 0} {
      error "scan: chain $c of $key has no register that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $key $order]
  }
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc drop_if_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# stitch: scan_in[i] through the chain to scan_out[i], replacing the tie-off of the output
set index 0
foreach chain $chains {
  lassign $chain key order
  set previous [port_net "$scan_in\[$index\]"]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set out [$block findBTerm "$scan_out\[$index\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    drop_if_unused $old
  }
  $out connect $previous
  puts [format "scan: chain %d %-10s %5d registers, %s .. %s" $index $key [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}

save_stage scan_stitch
write_verilog $layout_dir/scan_stitch.v
