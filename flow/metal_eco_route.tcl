# metal-only change routed among the release's wires

source [file dirname [info script]]/metal_eco.tcl

# the router may nudge other nets' wires to make way, but moves no cell,
# and it adds no diode;
# scripts/metal_diff.py bounds how far from the new wiring
global_route -allow_congestion -verbose
detailed_route -output_drc $layout_dir/metal_drc.rpt -verbose 1 -bridge_antennas

# antenna faults are bridged in metal; a net that still fails is taken up
# and routed again, where the global router bridges it on its own route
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
    detailed_route -output_drc $layout_dir/metal_drc.rpt -verbose 1 -bridge_antennas
    if {[check_antennas] == 0} {
      break
    }
  }
  repair_antennas -jumper_only
  detailed_route -output_drc $layout_dir/metal_drc.rpt -verbose 1 -bridge_antennas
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
