source [file dirname [info script]]/common.tcl

set views_dir $::env(VIEWS_DIR)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $view_mode
if {[info exists ::env(VIEW_MODE)]} {
  set ::SIGNOFF_MODE $::env(VIEW_MODE)
}

# one corner a session, because with several loaded every view takes the slow corner's delays
proc read_view_corner {corner spef} {
  define_corners $corner
  read_liberty -corner $corner [dict get $::view_libs $corner]
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_db $::layout_dir/final.odb
  read_spef -corner $corner $spef
}

# the model counts a driving cell into every arc, so the SDC is read without one; the
# writer sets port loads aside, so they go too and the measured delays match its own
proc read_model_sdc {path} {
  set file [open $::env(SDC)]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(set_driving_cell|set_load) }]
  close $file
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
  read_sdc $path
  set_propagated_clock [all_clocks]

  # the aclk offset at the ports is the chip's, and the model leaves it out
  unset_clock_latency -source [all_clocks]
}

# {clock {min max}}: earliest and latest arrival of a clock edge at the register pins, in ns
proc clock_latencies {edge} {
  set found {}
  foreach clock [all_clocks] {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 6]
    set sections [regexp -all -inline -line "^$edge -> $edge\$" $text]
    set at [string first "$edge -> $edge" $text]
    if {[llength $sections] != 1 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} [string range $text $at end] -> early late]} {
      error "no $edge latency of [get_name $clock] in its report"
    }
    dict set found [get_name $clock] [list $early $late]
  }
  return $found
}

# {{port clock side edge} ns}: arrival of each output's edges after the clock edge that launches it
proc output_arrivals {} {
  set found {}
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      foreach side {max min} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
          if {[llength $ends]} {
            set arrival [expr {[[[lindex $ends 0] path] arrival] * 1e9}]
            dict set found [list [get_full_name $port] [get_name $clock] $side $edge] $arrival
          }
        }
      }
    }
  }
  return $found
}

proc delay_rows {kind derated plain} {
  set rows {}
  dict for {key value} $derated {
    if {![dict exists $plain $key]} {
      error "$kind $key has no delay without derates"
    }
    lappend rows [join [list $kind {*}$key [format %.6f $value] [format %.6f [dict get $plain $key]]] ,]
  }
  return $rows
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
    write_sdc $views_dir/ipp_$::SIGNOFF_MODE.sdc
  }

  extract {
    read_stage final
    define_process_corner -ext_model_index 0 nom
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
    write_spef $views_dir/ipp_$typical_corner.spef
  }

  model {
    set corner $::env(VIEW_CORNER)
    set work_dir $::env(VIEW_WORK_DIR)
    read_view_corner $corner $views_dir/ipp_$corner.spef
    read_model_sdc $work_dir/model_$corner.sdc

    # the writer puts the derates into the checks but not into the clock-to-output and
    # clock tree delays, so those are measured here with and without them and scaled after
    set means {}
    foreach clock [all_clocks] {
      dict set means [get_name $clock] [mean_clock_arrival $clock]
    }
    set derated_outputs [output_arrivals]
    set derated_rise [clock_latencies rise]
    set derated_fall [clock_latencies fall]
    write_timing_model -library_name ipp_$corner -cell_name $top_module $work_dir/ipp_${corner}_raw.lib

    unset_timing_derate
    set plain_outputs [output_arrivals]
    set plain_rise [clock_latencies rise]
    set plain_fall [clock_latencies fall]

    set rows [list "kind,pin,clock,side,edge,derated_ns,plain_ns"]
    lappend rows {*}[delay_rows output $derated_outputs $plain_outputs]
    foreach edge {rise fall} {
      dict for {clock times} [set derated_$edge] {
        foreach side {min max} derated $times plain [dict get [set plain_$edge] $clock] {
          lappend rows [join [list clock_tree $clock $clock $side $edge $derated $plain] ,]
        }
      }
    }
    set file [open $work_dir/ipp_${corner}_delays.csv w]
    puts $file [join $rows \n]
    close $file

    # the port budgets count from the mean arrival at the registers
    set file [open $views_dir/ipp_${corner}_clocks.csv w]
    puts $file "# generated by make views with the $corner model, derates included"
    puts $file "clock,mean_arrival_ns,early_latency_ns,late_latency_ns"
    dict for {clock mean} $means {
      lassign [dict get $derated_rise $clock] early late
      puts $file [format "%s,%.4f,%.4f,%.4f" $clock $mean $early $late]
    }
    close $file
    puts "ipp_$corner: [llength [dict keys $derated_outputs]] output delays and [dict size $means] clock trees measured"
  }

  plain {
    set corner $::env(VIEW_CORNER)
    set work_dir $::env(VIEW_WORK_DIR)
    read_view_corner $corner $views_dir/ipp_$corner.spef
    read_model_sdc $work_dir/model_$corner.sdc
    unset_timing_derate
    write_timing_model -library_name ipp_${corner}_plain -cell_name $top_module $work_dir/ipp_${corner}_plain.lib
  }

  check {
    set corner $::env(VIEW_CORNER)
    read_view_corner $corner $views_dir/ipp_$corner.spef
    set ports [signal_ports]
    set file [open $views_dir/ipp.lef]
    set pins [lef_pins [read $file]]
    close $file
    set missing [lmap name $ports { expr {[lsearch -exact -sorted $pins $name] < 0 ? $name : [continue]} }]
    puts "ipp.lef: [llength $pins] pins, [llength $missing] of [llength $ports] ports missing $missing"
    set failed [llength $missing]

    foreach mode {func shift} {
      read_sdc $views_dir/ipp_$mode.sdc
      puts "ipp_$mode.sdc: read back with [llength [all_clocks]] clocks"
    }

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
    error "VIEW_STEP must be abstract, sdc, extract, model, plain or check"
  }
}
