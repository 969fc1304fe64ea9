set top ipp
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)

# cells barred from logic: probes and power-domain cells, clock buffers and
# delay cells, latches, tri-states, and flops that have no scan twin
set_dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
    sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__edfxtp_1
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
}

# sources
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)

# registers
# keep every register of the source by name, constant and duplicate ones
# too, so that the sign-off comparison with the RTL pairs them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8

# units stay grouped for the reports, with logic optimised across them
set_keep_hierarchy -all -across

# a release may aim synthesis inside its period, where placement and the
# tree take more of it than the estimate of the layout foresees
if {[info exists ::env(SYNTH_AIM)]} {
    set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]
}

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# a changed release builds its operators as the release did, so that the
# comparison with the release's layout stays a proof
if {[info exists ::env(SYNTH_LIKE)]} {
    synthesize -stages $out/stages -like $::env(SYNTH_LIKE)
} else {
    synthesize -stages $out/stages
}
write_hints $out/hints
report_choices > $out/choices.txt

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -group_count 1000000 -format end > $out/endpoints.txt

write_netlist -flat -paths $out/mapped.v
set file [open $out/mapped.v]
set text [read $file]
close $file

# test enable
# inferred gates come out with SCE tied low; tie them to scan_en or
# test_mode instead, as the instantiated gates are, so that test_mode opens
# every gate and shift clocks every chain
set gate_pattern {(sky130_fd_sc_hd__sdlclkp_4 \\\S*clockgate\$_\d+ +\([^;]*\.SCE\()([^)]*)\)}
set tie_nets {}
foreach {match head net} [regexp -all -inline $gate_pattern $text] {
    lappend tie_nets [string trim $net]
}
set tie_nets [lsort -unique $tie_nets]
if {[llength $tie_nets]} {
    regsub -all $gate_pattern $text {\1clock_gate_test_enable)} text
    foreach net $tie_nets {
        if {[regexp -all "***=($net)" $text] == 1} {
            regsub "\n  sky130_fd_sc_hd__conb_1 \[^ \]+ +\\(\n +\\.LO\\($net\\)\n +\\);" $text "" text
            regsub "\n  wire $net;" $text "" text
        }
    }
    set header_end [expr {[string first ");\n" $text] + 3}]
    set body_end [string last "endmodule" $text]
    set test_or "  sky130_fd_sc_hd__or2_2 clock_gate_test_or (\n    .A(scan_en),\n    .B(test_mode),\n    .X(clock_gate_test_enable)\n  );\n"
    set head [string range $text 0 [expr {$header_end - 1}]]
    set body [string range $text $header_end [expr {$body_end - 1}]]
    set tail [string range $text $body_end end]
    set text "$head  wire clock_gate_test_enable;\n$body$test_or$tail"
}

set file [open $out/$top.v w]
puts -nonewline $file $text
close $file

# units
# cells, flops and area by top-level instance, macros apart, from the flat
# netlist's instance paths; glue logic of the top counts as ipp
set cells {}
set flops {}
set areas {}
set macros {}
foreach {match cell name} [regexp -all -inline -line {^  (sky130_\S+) +(\S+) +\($} $text] {
    set name [string trimleft $name \\]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $top}]
    foreach counts {cells flops macros} {
        dict incr $counts $unit 0
    }
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    if {[string match *sram* $cell]} {
        dict incr macros $unit
        continue
    }
    dict incr cells $unit
    if {[string match sky130_fd_sc_hd__df* $cell]} {
        dict incr flops $unit
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [get_property [get_lib_cells $cell] area]}]
}

set slacks {}
set file [open $out/endpoints.txt]
foreach line [split [read $file] \n] {
    if {![regexp {^Endpoint (\S+), slack ([-0-9.]+)} $line -> endpoint slack]} continue
    set parts [split $endpoint /]
    set unit [expr {[llength $parts] > 2 ? [lindex $parts 0] : $top}]
    if {![dict exists $slacks $unit] || double($slack) < double([dict get $slacks $unit])} {
        dict set slacks $unit $slack
    }
}
close $file

set file [open $out/units.txt w]
puts $file [format "%-14s %8s %8s %12s %7s %10s" unit cells flops area_um2 macros slack_ns]
foreach unit [lsort [dict keys $cells]] {
    set slack [expr {[dict exists $slacks $unit] ? [dict get $slacks $unit] : "-"}]
    puts $file [format "%-14s %8d %8d %12.1f %7d %10s" $unit [dict get $cells $unit] \
        [dict get $flops $unit] [dict get $areas $unit] [dict get $macros $unit] $slack]
}
set sum {}
foreach counts {cells flops areas macros} {
    dict set sum $counts [expr [join [dict values [set $counts]] +]]
}
puts $file [format "%-14s %8d %8d %12.1f %7d" total [dict get $sum cells] \
    [dict get $sum flops] [dict get $sum areas] [dict get $sum macros]]
close $file
