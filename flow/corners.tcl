source [file dirname [info script]]/common.tcl

# both corners share the SRAM's typical view, which the SDC derates
proc read_corner_stage {name} {
  define_corners $::slow_corner $::fast_corner
  read_liberty -corner $::slow_corner $::slow_lib
  read_liberty -corner $::slow_corner $::env(SRAM_LIB)
  read_liberty -corner $::fast_corner $::fast_lib
  read_liberty -corner $::fast_corner $::env(SRAM_LIB)
  read_db $::layout_dir/$name.odb
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
}

# options that only the installed router takes, given by the hooks
set step_options [dict create]
proc step_options {command} {
  if {[dict exists $::step_options $command]} {
    return [dict get $::step_options $command]
  }
  return {}
}

# scan_en is left free in the flow so that the shift paths get hold repair
proc read_flow_sdc {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports $::scan_enable]

  # on outputs timed against a register pin the router credits the aclk source offset back
  # as reconvergence, and sign-off does not, so the flow asks for the whole offset as hold
  set axi_outputs [lmap port [all_outputs] {
    expr {[string match $::axi_ports [get_full_name $port]] ? $port : [continue]}
  }]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_output_delay {*}[at_mean_arrival aclk] -min [expr {-$::aclk_output_hold}] $axi_outputs
  }
}

proc worst_slack_at {corner side} {
  set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return NA
  }
  return [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]
}

proc report_corners {stage} {
  foreach corner [list $::slow_corner $::fast_corner] {
    puts [format "%s: %-14s setup %8s ns  hold %8s ns" $stage $corner \
      [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
  report_tns
  report_tns -min
}

proc report_clock_tree {stage} {
  foreach corner [list $::slow_corner $::fast_corner] {
    foreach clock $::clock_ports {
      puts [format "%s: %-14s %-5s mean latency %.3f ns" $stage $corner $clock [mean_clock_arrival $clock $corner]]
      report_clock_skew -clock $clock -scenes $corner -digits 3
      report_clock_latency -clock $clock -scenes $corner -digits 3
    }
  }
}

# slow timing on the kit's maximum RC rules, fast on its minimum rules
proc extract_corners {stage} {
  foreach corner [list $::slow_corner $::fast_corner] rules {max min} {
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $::rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::layout_dir/${stage}_$corner.spef
  }
  foreach corner [list $::slow_corner $::fast_corner] {
    read_spef -corner $corner $::layout_dir/${stage}_$corner.spef
  }
}

proc drc_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
