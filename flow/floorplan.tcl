source [file dirname [info script]]/common.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $top_module

# area of the netlist as it enters
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die of the given aspect with the core inside it
set core_area [expr {($macro_area + $cell_area) / $target_utilization}]
set b [expr {2.0 * $core_margin * ($die_aspect + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]

set site [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width [expr {round(($die_aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

# the outline is frozen with the RTL, so a later netlist keeps it
if {[llength $frozen_core] == 2} {
  lassign $frozen_core core_width core_height
  set die_width [expr {$core_width + 2.0 * $margin_x}]
  set die_height [expr {$core_height + 2.0 * $margin_y}]
}

# the core corner is snapped to the site grid, so the margins are rounded up to it
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $track_file

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [um [$core dx]] [um [$core dy]]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage floorplan
