# worst paths through the nets that a metal change taps or adds

source [file dirname [info script]]/corners.tcl

read_corner_stage final
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $layout_dir/final_$corner.spef
}

set file [open $::env(METAL_PATH_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

set report [open $::env(METAL_PATH_REPORT) w]
puts $report "net,corner,check,slack_ns,startpoint,endpoint"
foreach name $names {
  set nets [get_nets -quiet $name]
  if {[llength $nets] == 0} {
    puts $report "$name,,,missing,,"
    continue
  }
  foreach corner [list $slow_corner $fast_corner] {
    foreach side {max min} {
      set paths [find_timing_paths -through $nets -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $report "$name,$corner,[expr {$side eq "max" ? "setup" : "hold"}],unconstrained,,"
        continue
      }
      set path [lindex $paths 0]
      puts $report [format "%s,%s,%s,%.3f,%s,%s" $name $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [expr {[$path slack] * 1e9}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
}
close $report
