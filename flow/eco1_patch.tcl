source [file dirname [info script]]/eco1_common.tcl

# release database
read_eco_session $::env(ECO_START_DB)
source $::env(ECO_PATCH)
set block [ord::get_db_block]

# the database keeps the brackets of a flattened name escaped, as its netlist reader wrote them
proc db_name {name} {
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the release database"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# nets and cells of the release, as routed
set release_terms [net_table]
set release_places [place_table]
remove_fillers

# release logic that the change leaves without loads
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin
  set inst [$block findInst [db_name $name]]
  if {$inst ne "NULL"} {
    [pin_of $inst $pin] disconnect
  }
}
set eco_removed [lmap name $eco_removed {db_name $name}]
set removed 0
foreach name $eco_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [lsearch -exact $eco_removed [[$load getInst] getName]] < 0} {
          error "eco: $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $removed cells removed, $emptied nets left empty"

# patched cones
set new_nets [dict create]
proc patch_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    if {[[ord::get_db_block] findNet [db_name $name]] ne "NULL"} {
      error "eco: net $name already exists"
    }
    dict set new_nets $name [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  }
  return [dict get $new_nets $name]
}

proc resolve {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    net {
      return [patch_net [lindex $reference 1]]
    }
    source {
      set net [[pin_of [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
      if {$net eq "NULL"} {
        error "eco: [lindex $reference 1]/[lindex $reference 2] drives no net"
      }
      return $net
    }
    port {
      return [[[ord::get_db_block] findBTerm [lindex $reference 1]] getNet]
    }
    default {
      error "eco: no way to connect to $reference"
    }
  }
}

set db [ord::get_db]
set added {}
set registers {}
foreach entry $eco_cells {
  lassign $entry name master_name kind pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco: instance $name already exists"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend added $inst
  foreach pin $pins {
    set reference [lrange $pin 1 end]
    if {$kind eq "register" && [lindex $pin 0] eq "CLK"} {
      continue
    }
    [pin_of $inst [lindex $pin 0]] connect [resolve $reference]
  }
  if {$kind eq "register"} {
    lappend registers $inst
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin
  set iterm [pin_of [find_inst $name] $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [resolve [lrange $endpoint 2 end]]
  }
}

# new registers
# each takes the clock leaf, scan enable and chain position of the register
# that feeds it, and joins the chain right behind it
foreach inst $registers {
  set feeder [[[pin_of $inst D] getNet] getITerms]
  set feeder [lmap iterm $feeder {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $feeder] != 1 || ![regexp {__sdf} [[[lindex $feeder 0] getMaster] getName]]} {
    error "eco: [$inst getName] has no scan register in front of it"
  }
  set feeder [lindex $feeder 0]
  [pin_of $inst CLK] connect [[pin_of $feeder CLK] getNet]
  [pin_of $inst SCE] connect [[pin_of $feeder SCE] getNet]
  set chain_net [[pin_of $feeder Q] getNet]
  set successors [lmap iterm [$chain_net getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
  }]
  if {[llength $successors] != 1} {
    error "eco: [$feeder getName] feeds [llength $successors] scan inputs"
  }
  set successor [lindex $successors 0]
  $successor disconnect
  $successor connect [[pin_of $inst Q] getNet]
  [pin_of $inst SCD] connect $chain_net
  puts "eco: [$inst getName] joins the chain between [$feeder getName] and [[$successor getInst] getName]"
}
global_connect

# placement
# each new cell starts at the mean of the pins that it connects to, the new
# ones taken where the last round put them, and is legalized with every
# release cell locked
proc pin_position {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_new [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed_new [$neighbour getName]])} {
          continue
        }
        lassign [pin_position $other] x y
        if {[lsearch -exact $added $neighbour] >= 0} {
          lassign [dict get $placed_new [$neighbour getName]] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set placed_new [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $placed_new [$inst getName]]} {
    error "eco: no position for [$inst getName]"
  }
  lassign [dict get $placed_new [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

legalize_patch $release_places

# repair of the new logic
# the wires of the patch are estimated here and routed in the release, so the
# patch asks for more setup margin than the flow
set eco_setup_margin 0.4
estimate_parasitics -placement
repair_patch $release_places $eco_setup_margin $eco_hold_margin
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $release_places [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend repaired $inst
  }
}
puts "eco: repair added [llength $repaired] cells"
legalize_patch $release_places
set added [concat $added $repaired]

set displacement 0.0
foreach inst $added {
  if {![dict exists $placed_new [$inst getName]]} {
    continue
  }
  lassign [dict get $placed_new [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: %d cells added, %d registers, largest move in legalization %.1f um" \
  [llength $added] [llength $registers] [um $displacement]]

# routing
route_patch $release_terms $release_places eco1_patch

set file [open $layout_dir/eco1_cells.txt w]
puts $file [join [lsort [lmap inst $added {$inst getName}]] \n]
close $file
save_stage eco1_patch
report_stage eco1_patch
