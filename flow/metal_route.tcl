# metal-only change routing

source [file dirname [info script]]/corners.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $layout_dir/metal_patched.def
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

set file [open $layout_dir/metal_nets.txt]
set edited [split [string trim [read $file]] "\n"]
close $file

# the window around the edited nets' pins
set margin [dbu $metal_window]
set window {}
foreach name $edited {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name in the patched layout"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {$window eq {}} {
      set window $corners
    } else {
      lassign $window x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set window [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
}
lassign $window window_x0 window_y0 window_x1 window_y1
puts [format "metal: window (%.1f, %.1f) to (%.1f, %.1f) um" \
  [um $window_x0] [um $window_y0] [um $window_x1] [um $window_y1]]

# the cells of the pins that the change joins to a net; a net with wiring
# over one of them (within metal_access um) may shut in such a pin, so it
# is released and routed again with the edited nets
set file [open $layout_dir/metal_joined.txt]
set joined [split [string trim [read $file]] "\n"]
close $file
set access [dbu $metal_access]
set access_boxes {}
foreach name $joined {
  set box [[$block findInst $name] getBBox]
  lappend access_boxes [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
    [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
}
proc over_access {x0 y0 x1 y1} {
  foreach box $::access_boxes {
    lassign $box a0 b0 a1 b1
    if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
      return 1
    }
  }
  return 0
}
set released {}
set ::fixed_wires {}
set ::access_layers {li1 met1}

# held nets: special, with their wiring in the window as fixed shapes
set held 0
set fixed 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $edited} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set boxes {}
    set inside 0
    set over 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[$shape isVia]} {
        lappend boxes [list via [$shape getTechVia] [$shape getVia] {*}[$shape getViaXY]]
      } else {
        lappend boxes [list wire [$shape getTechLayer] $x0 $y0 $x1 $y1]
      }
      if {$x1 >= $window_x0 && $x0 <= $window_x1 && $y1 >= $window_y0 && $y0 <= $window_y1} {
        set inside 1
      }
      if {[$net getSigType] ne "CLOCK" && [lindex $boxes end 0] eq "wire" &&
          [[lindex $boxes end 1] getName] in $::access_layers && [over_access $x0 $y0 $x1 $y1]} {
        set over 1
      }
    }
    if {$over} {
      odb::dbWire_destroy $wire
      lappend released [$net getName]
      continue
    }
    odb::dbWire_destroy $wire
    if {$inside} {
      set swire [odb::dbSWire_create $net ROUTED]
      lappend ::fixed_wires $swire
      foreach box $boxes {
        if {[lindex $box 0] eq "wire"} {
          lassign $box kind layer x0 y0 x1 y1
          odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
        } else {
          lassign $box kind tech_via block_via x y
          odb::dbSBox_create $swire [expr {$tech_via ne "NULL" ? $tech_via : $block_via}] $x $y NONE
        }
      }
      incr fixed
    }
  }
  $net setSpecial
  incr held
}
puts "metal: $held nets held, $fixed of them with wiring in the window as fixed shapes"
puts "metal: [llength $released] nets over the edited pins' cells released: [lsort $released]"
set file [open $layout_dir/metal_released.txt w]
puts $file [join [lsort $released] "\n"]
close $file

global_route -verbose
detailed_route -output_drc $layout_dir/metal_drc.rpt -verbose 1
set markers [drc_markers $layout_dir/metal_drc.rpt]
set antenna_count [check_antennas -report_file $layout_dir/metal_antenna.rpt]
puts "metal: $antenna_count antenna violations, $markers DRC markers"

# a diode is a cell, so an antenna fault needs another route, not a repair
if {$antenna_count > 0 || $markers > 0} {
  error "metal: the change leaves $antenna_count antenna violations and $markers DRC markers"
}
# only the edited and released nets are taken from this layout, so the
# held nets' fixed shapes go before it is written
foreach swire $::fixed_wires {
  odb::dbSWire_destroy $swire
}
write_def $layout_dir/metal_routed.def
