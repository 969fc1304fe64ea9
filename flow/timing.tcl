source [file dirname [info script]]/corners.tcl

read_corner_stage final
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $layout_dir/final_$corner.spef
}

set mode $::env(SIGNOFF_MODE)
report_clock_tree "final $mode"
report_corners "final $mode"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner [list $slow_corner $fast_corner] {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count $worst_paths -endpoint_path_count 1 \
      -sort_by_slack -format end
    report_checks -path_delay $side -scenes $corner -format full_clock_expanded -fields {slew capacitance fanout}
  }
}
