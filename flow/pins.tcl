source [file dirname [info script]]/common.tcl

read_stage macros
set block [ord::get_db_block]

proc macro_span {keys} {
  set left {}
  set right {}
  foreach key $keys {
    set box [[find_macro $key] getBBox]
    lappend left [um [$box xMin]]
    lappend right [um [$box xMax]]
  }
  return [list [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right]]
}

# pixel pins in the middle half of the band between the rows
set band_bottom [um [[[find_macro [lindex $south_row_west 0]] getBBox] yMax]]
set band_top [um [[[find_macro [lindex $north_row 0]] getBBox] yMin]]
set quarter [expr {($band_top - $band_bottom) / 4.0}]
set band_span [format "%.2f-%.2f" [expr {$band_bottom + $quarter}] [expr {$band_top - $quarter}]]
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:$band_span
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:$band_span

# north streams above the macros that hold them
set_io_pin_constraint -pin_names [ports_matching $cal_pins] -region top:[join [macro_span $cal_macros] -]
set_io_pin_constraint -pin_names [ports_matching $lag_pins] -region top:[join [macro_span $lag_macros] -]

# registers, clocks, resets and test in the gap of the south row
set gap_left [lindex [macro_span [lindex $south_row_west end]] 1]
set gap_right [lindex [macro_span [lindex $south_row_east 0]] 0]
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region bottom:${gap_left}-${gap_right}

# a release that drops into an earlier one's place takes its pin shapes
# from that release's plan in place of placing them anew
if {[info exists pin_plan] && $pin_plan ne ""} {
  set tech [ord::get_db_tech]
  set plan [open $pin_plan]
  set planned 0
  foreach line [split [read $plan] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
      continue
    }
    lassign [split $line ,] name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      error "pins: the plan's pin $name on $layer_name is not in the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr planned
  }
  close $plan
  puts "pins: $planned pins placed from $pin_plan"
} else {
  place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "pin [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins are not placed"
}

save_stage pins
