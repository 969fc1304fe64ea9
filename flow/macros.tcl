source [file dirname [info script]]/common.tcl

read_stage floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_centre [expr {($core_left + $core_right) / 2.0}]

set master [[ord::get_db] findMaster $sram_master]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# which edge each port faces, from the read data pins
proc port_on_top {master port} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[string match "dout${port}\\\[*" [$mterm getName]]} {
      set box [$mterm getBBox]
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count > [$master getHeight] / 2.0}]
}

# the band lies south of the north row and north of the south row
set north_orient [expr {[port_on_top $master $north_port] ? "MX" : "R0"}]
set south_orient [expr {[port_on_top $master $south_port] ? "R0" : "MX"}]

proc snap_x {x} {
  return [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
}

# top edges sit just above a multiple of the pitch so that the router finds the pins on track
set north_top [expr {floor(($core_top - $north_band - $macro_top_offset) / $macro_pitch_y) * $macro_pitch_y + $macro_top_offset}]
set north_y [expr {$north_top - $macro_height}]
set south_top [expr {ceil(($core_bottom + $south_band + $macro_height - $macro_top_offset) / $macro_pitch_y) * $macro_pitch_y + $macro_top_offset}]
set south_y [expr {$south_top - $macro_height}]

set step [expr {$macro_width + ceil($north_spacing / $site_width) * $site_width}]
set row_width [expr {4 * $macro_width + 3 * $north_spacing}]
set x [snap_x [expr {$core_centre - $row_width / 2.0}]]
foreach key $north_row {
  place_macro -macro_name [[find_macro $key] getName] -location [list $x $north_y] -orientation $north_orient -exact
  set x [expr {$x + $step}]
}

set step [expr {$macro_width + ceil($macro_spacing / $site_width) * $site_width}]

set gap_left [snap_x [expr {$core_centre - $south_gap / 2.0}]]
set gap_right [snap_x [expr {$core_centre + $south_gap / 2.0}]]
set x [expr {$gap_left - $macro_width - $step}]
foreach key $south_row_west {
  place_macro -macro_name [[find_macro $key] getName] -location [list $x $south_y] -orientation $south_orient -exact
  set x [expr {$x + $step}]
}
set x $gap_right
foreach key $south_row_east {
  place_macro -macro_name [[find_macro $key] getName] -location [list $x $south_y] -orientation $south_orient -exact
  set x [expr {$x + $step}]
}

# soft blockages in the channels between neighbours keep the global placer out of their mouths
foreach row [list $north_row $south_row_west $south_row_east] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set west_box [[find_macro $west] getBBox]
    set east_box [[find_macro $east] getBBox]
    set channel [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $channel setSoft
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-32s %-3s x %8.2f .. %8.2f  y %8.2f .. %8.2f" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}

save_stage macros
