source [file dirname [info script]]/common.tcl

read_stage scan_stitch
read_sdc $::env(SDC)
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# spare cells and the revision field's tie cells (flow/spares.tcl); the
# ties are kept before any repair
source [file dirname [info script]]/spares.tcl
if {$revision_bits > 0} {
  keep_revision_ties
}

estimate_parasitics -placement
repair_design

# conb_1 next to some cells breaks npc.2, so it gets a site of room on either side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $tie_padding -right $tie_padding
detailed_placement

# spare islands over the legalized logic, where a release's settings ask
# for them
if {$spare_pitch > 0} {
  insert_spares
}

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {![regexp {^([^./]+)[./]} $name -> unit]} {
    return port
  }
  return $unit
}

# worst paths, and the unit pairs that they join
set ranked {}
foreach end [find_timing_paths -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack] {
  lappend ranked [list [expr {[$end slack] * 1e9}] $end]
}
set report [open $layout_dir/place_paths.rpt w]
puts $report [format "%-10s %-14s %-14s %s" slack start end path]
set pairs [dict create]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$worst_paths - 1}]] {
  lassign $entry slack end
  set from [unit_of [$end startpoint]]
  set to [unit_of [$end endpoint]]
  puts $report [format "%-10.3f %-14s %-14s %s -> %s" $slack $from $to \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  set pair "$from -> $to"
  set count 0
  if {[dict exists $pairs $pair]} {
    lassign [dict get $pairs $pair] count slack
  }
  dict set pairs $pair [list [incr count] $slack]
}
puts $report ""
puts $report [format "%-32s %6s %10s" "start -> end unit" paths worst]
dict for {pair entry} $pairs {
  puts $report [format "%-32s %6d %10.3f" $pair {*}$entry]
}
close $report
set report [open $layout_dir/place_paths.rpt]
puts [read $report]
close $report

save_stage place
write_verilog $layout_dir/place.v

# trial global route for congestion, after the stage is saved without routes
global_route -verbose -allow_congestion -congestion_report_file $layout_dir/place_congestion.rpt
