source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(MARKS_DB)
set block [ord::get_db_block]

proc free_spare {inst island} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${island}_lo")} {
      return 0
    }
  }
  return 1
}

set spares {}
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_.+_\d+$} [$inst getName] -> island] && ![string match *_tie [$inst getName]] &&
      [free_spare $inst $island] && [$inst isDoNotTouch]} {
    lappend spares [list [$inst getName] $island]
    lappend islands $island
  }
}
set spares [lsort -dictionary -index 0 $spares]
set islands [lsort -integer -unique $islands]
if {[llength $spares] < 4 || [llength $islands] < 3} {
  error "marks case: [llength $spares] marked free spares on [llength $islands] islands, too few for the case"
}
set lifted {}

# one spare register is claimed, its output driving a new net and its mark
# lifted, which the check must list and not fail on
set claimed [lsearch -inline -glob -index 0 $spares *_sdfrtp_*]
if {$claimed eq ""} {
  error "marks case: no free spare register to claim"
}
set spares [lsearch -all -inline -not -exact -index 0 $spares [lindex $claimed 0]]
set inst [$block findInst [lindex $claimed 0]]
$inst setDoNotTouch 0
[$inst findITerm Q] connect [odb::dbNet_create $block marks_case_claimed]
lappend lifted [list claimed [$inst getName]]

# three free spares, spread over the list
set count [llength $spares]
foreach index [list 0 [expr {$count / 3}] [expr {2 * $count / 3}]] {
  set inst [$block findInst [lindex $spares $index 0]]
  $inst setDoNotTouch 0
  lappend lifted [list spare [$inst getName]]
}

# the tie cell of the last island and the tie net of the middle one
set inst [$block findInst spare_[lindex $islands end]_tie]
$inst setDoNotTouch 0
lappend lifted [list tie [$inst getName]]
set net [$block findNet spare_[lindex $islands [expr {[llength $islands] / 2}]]_lo]
$net setDoNotTouch 0
lappend lifted [list net [$net getName]]

# the first of the revision field's tie cells
foreach inst [$block getInsts] {
  if {[string match $revision_cells [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted [list revision-tie [$inst getName]]
    break
  }
}

write_db $::env(MARKS_CASE_DB)
set file [open $::env(MARKS_CASE_LIST) w]
foreach item $lifted {
  puts $file [join $item " "]
  puts "marks case: [join $item { }] lifted"
}
close $file
