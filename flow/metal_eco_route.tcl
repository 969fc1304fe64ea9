# metal-only change routed among the release's wires

set route_dir [file dirname [info script]]
source $route_dir/metal_eco.tcl

# the router may nudge other nets' wires to make way, but moves no cell,
# and it adds no diode;
# scripts/metal_diff.py bounds how far from the new wiring
global_route -allow_congestion -verbose
detailed_route -output_drc $layout_dir/metal_drc.rpt -verbose 1 {*}[step_options metal_route]

# antenna faults are bridged in metal (by the router's own option where the
# hooks give one, else by jumpers); a net that still fails is taken up and
# routed again, where the global router bridges it on its own route
proc antenna_nets {report} {
  set file [open $report]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  return [lmap {match name} $names {string map {\\ {}} $name}]
}
for {set round 0} {$round < 4 && [check_antennas -report_file $layout_dir/metal_antenna.rpt] > 0} {incr round} {
  if {$round % 2 == 1} {
    global_route -start_incremental -allow_congestion
    foreach name [antenna_nets $layout_dir/metal_antenna.rpt] {
      set net [[ord::get_db_block] findNet $name]
      puts "metal: $name routed again for its antenna ratio"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $layout_dir/metal_drc.rpt -verbose 1 {*}[step_options metal_route]
    if {[check_antennas] == 0} {
      break
    }
  }
  repair_antennas -jumper_only
  detailed_route -output_drc $layout_dir/metal_drc.rpt -verbose 1 {*}[step_options metal_route]
}
# the router keeps a nudged clock trunk to the layer's spacing, not to the
# trunk rule, so the trunk report runs on the result, and a failing trunk
# and the signal nets inside its rule are routed again
proc trunk_faults {def_file} {
  set command [list python3 $::route_dir/../scripts/grade_report.py --def $def_file \
    --tech-lef $::tech_lef --lef $::cell_lef --lef $::sram_lef]
  catch {exec {*}$command 2>@1} output
  if {![regexp -line {^trunk report: (PASS|FAIL)$} $output -> verdict]} {
    error "metal: the trunk report on $def_file gave no verdict:\n$output"
  }
  set block [ord::get_db_block]
  set trunks {}
  set nets {}
  foreach line [split $output "\n"] {
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+\S+\s+.*\sFAIL (.*)$} $line -> name problems]} {
      puts "metal: trunk $name fails: $problems"
      lappend trunks $name
      if {[regexp {to (\S+)$} $problems -> neighbour]} {
        set other [$block findNet $neighbour]
        if {$other ne "NULL" && ![$other isSpecial] && [$other getSigType] ne "CLOCK"} {
          lappend nets $neighbour
        }
      }
    }
  }
  puts "metal: trunk report $verdict on $def_file"
  return [list [lsort -unique $trunks] [lsort -unique $nets]]
}
for {set round 0} {$round < 3} {incr round} {
  write_def $layout_dir/metal_trunks.def
  lassign [trunk_faults $layout_dir/metal_trunks.def] trunks neighbours
  if {[llength $trunks] == 0} {
    break
  }
  keep_net_layers $clock_layers $trunks
  global_route -start_incremental -allow_congestion
  foreach name [concat $trunks $neighbours] {
    set wire [[ord::get_db_block] findNet $name]
    if {[$wire getWire] ne "NULL"} {
      odb::dbWire_destroy [$wire getWire]
    }
  }
  puts "metal: trunk round $round: [llength $trunks] trunks and [llength $neighbours] nets routed again"
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $layout_dir/metal_drc.rpt -verbose 1 {*}[step_options metal_route]
}
if {$round == 3} {
  error "metal: clock trunks still break their rule after three rounds"
}

set markers [drc_markers $layout_dir/metal_drc.rpt]
set antenna_count [check_antennas -report_file $layout_dir/metal_antenna.rpt]
puts "metal: $antenna_count antenna violations, $markers DRC markers"

# a diode is a cell, so an antenna fault needs another route, not a repair
if {$antenna_count > 0 || $markers > 0} {
  write_def $layout_dir/metal_failed.def
  error "metal: the change leaves $antenna_count antenna violations and $markers DRC markers"
}
write_def $layout_dir/metal_routed.def
