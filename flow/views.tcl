source [file dirname [info script]]/common.tcl

set views_dir $::env(VIEWS_DIR)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $view_mode

# one corner a session, because with several loaded every view takes the slow corner's delays
proc read_view_corner {corner spef} {
  define_corners $corner
  read_liberty -corner $corner [dict get $::view_libs $corner]
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_db $::layout_dir/final.odb
  read_spef -corner $corner $spef
}

proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort $names]
}

# {layer {rect ...}} of the OBS section of a LEF macro
proc lef_obstructions {text} {
  set found {}
  set inside 0
  foreach line [split $text \n] {
    set words [string map {; ""} $line]
    switch -regexp -- $line {
      {^\s*OBS\s*$} { set inside 1 }
      {^\s*END\s*$} { set inside 0 }
      {^\s*LAYER } { if {$inside} { set layer [lindex $words 1] } }
      {^\s*RECT } { if {$inside} { dict lappend found $layer [lrange $words 1 4] } }
    }
  }
  return $found
}

proc lef_pins {text} {
  set pins {}
  foreach {line name} [regexp -all -inline -line {^  PIN (\S+)$} $text] {
    lappend pins $name
  }
  return [lsort $pins]
}

switch $::env(VIEW_STEP) {
  abstract {
    read_stage final
    set raw $views_dir/ipp_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set file [open $raw]
    set text [read $file]
    close $file
    file delete $raw

    # drop obstructions outside the kept layers
    set kept {}
    set skip 0
    set inside 0
    foreach line [split $text \n] {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
        set skip 0
      } elseif {$inside && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        set skip [expr {$layer ni $abstract_layers}]
      }
      if {!$skip} {
        lappend kept $line
      }
    }
    set text [join $kept \n]
    set file [open $views_dir/ipp.lef w]
    puts -nonewline $file $text
    close $file

    # every port and every layer over the macros
    set pins [lef_pins $text]
    foreach name [signal_ports] {
      if {[lsearch -exact -sorted $pins $name] < 0} {
        error "port $name has no pin in ipp.lef"
      }
    }
    set obstructions [lef_obstructions $text]
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }] x0 y0 x1 y1
      foreach layer $abstract_layers {
        set covered 0
        foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
          lassign $rect rx0 ry0 rx1 ry1
          if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "[$inst getName] is not covered on $layer in ipp.lef"
        }
      }
      incr macros
    }
    puts "ipp.lef: [llength $pins] pins, obstructions on [dict keys $obstructions] over all $macros macros"
  }

  sdc {
    read_view_corner $slow_corner $layout_dir/final_$slow_corner.spef
    read_sdc $::env(SDC)
    write_sdc $views_dir/ipp.sdc
  }

  extract {
    read_stage final
    define_process_corner -ext_model_index 0 nom
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
    write_spef $views_dir/ipp_$typical_corner.spef
  }

  model {
    set corner $::env(VIEW_CORNER)
    read_view_corner $corner $views_dir/ipp_$corner.spef

    # the model counts a driving cell into every arc, so the view reads the SDC without one
    set file [open $::env(SDC)]
    set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell }]
    close $file
    set model_sdc $views_dir/model_$corner.sdc
    set file [open $model_sdc w]
    puts $file [join $lines \n]
    close $file
    read_sdc $model_sdc
    write_timing_model -library_name ipp_$corner -cell_name $top_module $views_dir/ipp_$corner.lib
  }

  check {
    read_db $layout_dir/final.odb
    set ports [signal_ports]
    set file [open $views_dir/ipp.lef]
    set pins [lef_pins [read $file]]
    close $file
    set missing [lmap name $ports { expr {[lsearch -exact -sorted $pins $name] < 0 ? $name : [continue]} }]
    puts "ipp.lef: [llength $pins] pins, [llength $missing] of [llength $ports] ports missing $missing"
    set failed [llength $missing]

    set corner $::env(VIEW_CORNER)
    read_liberty $views_dir/ipp_$corner.lib
    set cell [get_lib_cells ipp_$corner/$top_module]
    set names [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
    set missing [lmap name $ports { expr {[lsearch -exact -sorted $names $name] < 0 ? $name : [continue]} }]
    puts "ipp_$corner.lib: [llength $names] pins, [llength $missing] ports missing $missing"
    incr failed [llength $missing]
    if {$failed} {
      error "views miss $failed ports"
    }
  }

  default {
    error "VIEW_STEP must be abstract, sdc, extract, model or check"
  }
}
