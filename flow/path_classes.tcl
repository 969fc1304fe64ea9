# setup endpoints within a slack threshold at the slow corner, grouped by
# the units that their worst paths join; a placed stage is timed on
# estimated wires with ideal clocks, a routed one from PATH_SPEF with the
# tree propagated
source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "place"}]
set threshold [expr {[info exists ::env(PATH_SLACK_MAX)] ? $::env(PATH_SLACK_MAX) : 1.0}]
read_stage $stage
if {[info exists ::env(PATH_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PATH_SPEF)]} {
  read_spef $::env(PATH_SPEF)
} else {
  estimate_parasitics -placement
}

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    return port
  }
  return $unit
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $threshold -sort_by_slack]
set pairs [dict create]
set lines {}
foreach end $ends {
  set slack [expr {[$end slack] * 1e9}]
  set from [unit_of [$end startpoint]]
  set to [unit_of [$end endpoint]]
  set pair "$from -> $to"
  set count 0
  set worst $slack
  set failing 0
  if {[dict exists $pairs $pair]} {
    lassign [dict get $pairs $pair] count worst failing
  }
  dict set pairs $pair [list [incr count] [expr {min($worst, $slack)}] [expr {$failing + ($slack < 0)}]]
  lappend lines [format "%-9.3f %-14s %-14s %s -> %s" $slack $from $to \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}

set report [open $::env(PATH_REPORT) w]
puts $report "stage $stage, constraints $::env(SDC), setup endpoints below $threshold ns: [llength $ends]"
puts $report "worst slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"
puts $report ""
puts $report [format "%-34s %9s %9s %10s" "start -> end unit" endpoints failing worst]
set rows {}
dict for {pair entry} $pairs {
  lappend rows [list $pair {*}$entry]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row pair count worst failing
  puts $report [format "%-34s %9d %9d %10.3f" $pair $count $failing $worst]
}
puts $report ""
puts $report [format "%-9s %-14s %-14s %s" slack start end path]
foreach line $lines {
  puts $report $line
}
close $report
puts "path classes: [llength $ends] endpoints below $threshold ns, report $::env(PATH_REPORT)"
