source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# spare islands, where asked, as squares of 40 um on met5 drawn as an
# analog net, which the picture shows beside the signal wiring
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
  set block [ord::get_db_block]
  set marks [odb::dbNet_create $block spare_island_marks]
  $marks setSpecial
  $marks setSigType ANALOG
  set swire [odb::dbSWire_create $marks ROUTED]
  set layer [[[ord::get_db] getTech] findLayer met5]
  set half [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
      lassign [$inst getLocation] x y
      odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] NONE
    }
  }
}

# claimed spares and the change's new nets, where asked, on met5 as well:
# a square of 16 um on each claimed cell, and each new net's wiring widened
if {[info exists ::env(PICTURE_CLAIMED)] && $::env(PICTURE_CLAIMED) ne ""} {
  set block [ord::get_db_block]
  set marks [odb::dbNet_create $block change_marks]
  $marks setSpecial
  $marks setSigType ANALOG
  set swire [odb::dbSWire_create $marks ROUTED]
  set layer [[[ord::get_db] getTech] findLayer met5]
  set units [$block getDbUnitsPerMicron]
  set file [open $::env(PICTURE_CLAIMED)]
  set claimed 0
  foreach name [split [string trim [read $file]] "\n"] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {8 * $units}]
    odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] NONE
    incr claimed
  }
  close $file
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set grow [expr {2 * $units}]
  set drawn 0
  foreach net [$block getNets] {
    if {![string match eco2_* [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {![$shape isVia]} {
          odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
            [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
          incr drawn
        }
      }
    }
  }
  if {$drawn == 0} {
    error "picture: no wiring of a new net (eco2_*) to mark"
  }
  puts "picture: $claimed claimed spares and $drawn pieces of new wiring marked"
}

set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
