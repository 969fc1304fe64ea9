source [file dirname [info script]]/settings.tcl

read_db $::env(MARKS_DB)
set block [ord::get_db_block]
puts "marks: $::env(MARKS_DB)"

proc input_pin {iterm} {
  expr {[$iterm isInputSignal] || ([[$iterm getMTerm] getSigType] eq "CLOCK" && ![$iterm isOutputSignal])}
}

set failures 0
set unmarked 0
proc missing {kind name detail} {
  puts "FAIL $kind $name: no dont_touch mark ($detail)"
  incr ::failures
  incr ::unmarked
}

# islands
set spares {}
set ties [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_tie$} $name -> island]} {
    dict set ties $island $inst
  } elseif {[regexp {^spare_(\d+)_.+_\d+$} $name -> island]} {
    lappend spares [list $island $name $inst]
  }
}
set islands [lsort -integer -unique [concat [dict keys $ties] [lmap item $spares {lindex $item 0}]]]

set tie_nets [dict create]
foreach island $islands {
  if {![dict exists $ties $island]} {
    puts "FAIL island $island: no tie cell spare_${island}_tie"
    incr failures
  }
  set net [$block findNet spare_${island}_lo]
  if {$net eq "NULL"} {
    puts "FAIL island $island: no tie net spare_${island}_lo"
    incr failures
  } else {
    dict set tie_nets $island $net
  }
}

# free spares keep their marks, claimed ones are listed with theirs
set free 0
set free_marked 0
set claimed 0
foreach item [lsort -dictionary -index 1 $spares] {
  lassign $item island name inst
  set moved {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend moved "$pin drives [$net getName]"
    } elseif {[input_pin $iterm] && $net eq "NULL"} {
      lappend moved "$pin open"
    } elseif {[input_pin $iterm] && [$net getName] ne "spare_${island}_lo"} {
      lappend moved "$pin on [$net getName]"
    }
  }
  set master [[$inst getMaster] getName]
  if {[llength $moved] == 0} {
    incr free
    if {[$inst isDoNotTouch]} {
      incr free_marked
    } else {
      missing spare $name "free $master"
    }
  } else {
    incr claimed
    puts "claimed $name $master: dont_touch [$inst isDoNotTouch], [join $moved {, }]"
  }
}

set ties_marked 0
foreach island [lsort -integer [dict keys $ties]] {
  set inst [dict get $ties $island]
  if {[$inst isDoNotTouch]} {
    incr ties_marked
  } else {
    missing tie [$inst getName] "island $island"
  }
}
set nets_marked 0
foreach island [lsort -integer [dict keys $tie_nets]] {
  set net [dict get $tie_nets $island]
  if {[$net isDoNotTouch]} {
    incr nets_marked
  } else {
    missing net [$net getName] "island $island, [llength [$net getITerms]] pins"
  }
}

# the revision field's tie cells and the nets on their pins
set revision_ties 0
set revision_ties_marked 0
set revision_nets 0
set revision_nets_marked 0
if {$revision_bits > 0} {
  foreach inst [$block getInsts] {
    if {![string match $revision_cells [$inst getName]]} {
      continue
    }
    incr revision_ties
    if {[$inst isDoNotTouch]} {
      incr revision_ties_marked
    } else {
      missing revision-tie [$inst getName] [[$inst getMaster] getName]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      incr revision_nets
      if {[$net isDoNotTouch]} {
        incr revision_nets_marked
      } else {
        missing revision-net [$net getName] "on [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$revision_ties != $revision_bits} {
    puts "FAIL revision: $revision_ties tie cells match $revision_cells, $revision_bits expected"
    incr failures
  }
}

puts "marks: [llength $islands] islands, [llength $spares] spares ($free free, $claimed claimed),\
  [dict size $ties] tie cells, [dict size $tie_nets] tie nets, $revision_ties revision tie cells and\
  $revision_nets revision nets; $unmarked marks missing"
if {[llength $spares] == 0} {
  puts "FAIL spares: no spare cell in the database"
  incr failures
}
foreach {group marked count} [list "free spares" $free_marked $free "tie cells" $ties_marked [dict size $ties] \
    "tie nets" $nets_marked [dict size $tie_nets] "revision tie cells" $revision_ties_marked $revision_ties \
    "revision nets" $revision_nets_marked $revision_nets] {
  puts "[expr {$marked == $count ? "PASS" : "FAIL"}] $group: $marked of $count marked"
}
if {$revision_bits == 0} {
  puts "marks: the settings name no revision field, so its ties are not checked"
}

puts "marks check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
