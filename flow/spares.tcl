# spare cells and revision ties

proc spare_short_name {master} {
  regsub {^sky130_fd_sc_hd__} $master {} short
  return $short
}

# logic cells: every placed standard cell that is no tap, fill or spare
proc spare_logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match spare_* [$inst getName]] || [string match *tapvpwrvgnd* [$master getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc spare_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set pitch [dbu $::spare_pitch]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]

  # logic cells by square
  set squares [dict create]
  foreach inst [spare_logic_cells $block] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $pitch))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $pitch))}]
    dict lappend squares [list $column $row] [list $x $y]
  }

  set masters {}
  foreach {name count} $::spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $master $count
  }
  set tie_master [$db findMaster $::spare_tie]
  if {$tie_master eq "NULL"} {
    error "spares: no tie master $::spare_tie"
  }

  # a site for each square of enough logic cells, at their centre
  set sites {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    set points [dict get $squares $key]
    if {[llength $points] >= $::spare_min_cells} {
      lappend sites [list {*}[spare_centre $points] [llength $points]]
    }
  }
  # then, while a logic cell lies farther than spare_cover um from every
  # site, one more site at the centre of the farthest cells of the square
  # that holds most of them
  set reach [dbu $::spare_cover]
  for {set round 0} {$::spare_cover > 0 && $round < 100} {incr round} {
    set far [dict create]
    dict for {key points} $squares {
      foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach site $sites {
          set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest > $reach} {
          dict lappend far $key $point
        }
      }
    }
    if {[dict size $far] == 0} {
      break
    }
    set most {}
    dict for {key points} $far {
      if {[llength $points] > [llength $most]} {
        set most $points
      }
    }
    lappend sites [list {*}[spare_centre $most] [llength $most]]
    puts "spares: one more island for [llength $most] logic cells beyond [format %.0f $::spare_cover] um"
  }

  set island 0
  set created 0
  foreach site $sites {
    lassign $site x y count
    set points [lrepeat $count {}]

    set tie [odb::dbInst_create $block $tie_master spare_${island}_tie]
    set tie_net [odb::dbNet_create $block spare_${island}_lo]
    [$tie findITerm LO] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    foreach {master count} $masters {
      set short [spare_short_name [$master getName]]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master spare_${island}_${short}_${copy}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal])} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr created
      }
    }
    $tie_net setDoNotTouch 1
    puts [format "spares: island %d at (%.1f, %.1f) um over %d logic cells" $island [um $x] [um $y] [llength $points]]
    incr island
  }
  puts "spares: $island islands, $created spare cells and $island tie cells"
}

# the revision field's tie cells and the nets that leave them are kept as
# they stand, so that a metal change can move each bit
proc keep_revision_ties {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $::revision_cells [$inst getName]]} {
      if {![string match *__conb_* [[$inst getMaster] getName]]} {
        error "revision: [$inst getName] is no tie cell"
      }
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          $net setDoNotTouch 1
        }
      }
      incr count
    }
  }
  if {$count != $::revision_bits} {
    error "revision: $count tie cells match $::revision_cells, $::revision_bits expected"
  }
  puts "revision: $count tie cells kept"
}
