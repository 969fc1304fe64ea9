set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $mode"
}

# clocks
if {$mode eq "shift"} {
    set clk_period 50.0
    set aclk_period 50.0
} else {
    set clk_period 10.0
    set aclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

# aclk reaches its port up to 0.25 ns before or after the clk edge it is
# divided from, so the offset is modelled as source latency on aclk alone
set_clock_latency -source -early -0.25 [get_clocks aclk]
set_clock_latency -source -late 0.25 [get_clocks aclk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
if {$mode eq "shift"} {
    # shift holds scan_en high so that every chain shifts
    set_case_analysis 1 [get_ports scan_en]
    # test_mode opens every clock gate and holds the synchronized resets off
    set_case_analysis 1 [get_ports test_mode]
} else {
    # function holds scan_en low so that every flop takes its functional data
    set_case_analysis 0 [get_ports scan_en]
    # test_mode low leaves clock gates and reset synchronizers in function
    set_case_analysis 0 [get_ports test_mode]
}

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# derates
# late cell delays carry 6% for aging on top of the 5% spread
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.11 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has only a typical view, so it takes 10% each way, and the same
# 6% aging on the late side as the cells
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.16 -cell_delay $sram

# design rules
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# port budgets
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

set pixel_in [get_ports pix_in_*]
set pixel_out [get_ports pix_out_*]
set north_in [get_ports {cal_in_data* cal_in_sof cal_in_valid lag_in_data* lag_in_sof lag_in_valid lag_out_ready}]
set north_out [get_ports {cal_in_ready lag_in_ready lag_out_data* lag_out_sof lag_out_valid}]
set axi_in [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set test_in [get_ports {test_mode scan_en}]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]

if {$mode eq "shift"} {
    foreach ports [list $pixel_in $north_in $test_in] {
        set_input_delay {*}$at_clk -max 10.0 $ports
        set_input_delay {*}$at_clk -min 0.0 $ports
    }
    foreach ports [list $pixel_out $north_out] {
        set_output_delay {*}$at_clk -max 10.0 $ports
        set_output_delay {*}$at_clk -min 0.0 $ports
    }
    set_input_delay {*}$at_aclk -max 10.0 $axi_in
    set_input_delay {*}$at_aclk -min 0.0 $axi_in
    set_output_delay {*}$at_aclk -max 10.0 $axi_out
    set_output_delay {*}$at_aclk -min 0.0 $axi_out
} else {
    set_input_delay {*}$at_clk -max 5.0 $pixel_in
    set_input_delay {*}$at_clk -min 0.0 $pixel_in
    set_output_delay {*}$at_clk -max 5.6 $pixel_out
    set_output_delay {*}$at_clk -min 0.0 $pixel_out
    set_input_delay {*}$at_clk -max 6.8 $north_in
    set_input_delay {*}$at_clk -min 0.0 $north_in
    set_output_delay {*}$at_clk -max 6.8 $north_out
    set_output_delay {*}$at_clk -min 0.0 $north_out
    set_input_delay {*}$at_aclk -max 12.5 $axi_in
    set_input_delay {*}$at_aclk -min 0.0 $axi_in
    set_output_delay {*}$at_aclk -max 12.5 $axi_out
    set_output_delay {*}$at_aclk -min 0.0 $axi_out
    # the test ports carry no data in function, so a quarter of the period
    # only keeps them constrained
    set_input_delay {*}$at_clk -max 2.5 $test_in
    set_input_delay {*}$at_clk -min 0.0 $test_in
}

# scan chains
# a chain runs on clk or on aclk, so each scan port is timed against both
set scan_budget [expr {$mode eq "shift" ? 10.0 : 2.5}]
set_input_delay {*}$at_clk -max $scan_budget $scan_in
set_input_delay {*}$at_clk -min 0.0 $scan_in
set_input_delay {*}$at_aclk -max $scan_budget -add_delay $scan_in
set_input_delay {*}$at_aclk -min 0.0 -add_delay $scan_in
set_output_delay {*}$at_clk -max $scan_budget $scan_out
set_output_delay {*}$at_clk -min 0.0 $scan_out
set_output_delay {*}$at_aclk -max $scan_budget -add_delay $scan_out
set_output_delay {*}$at_aclk -min 0.0 -add_delay $scan_out

# configuration words
# The network and correction words and RQ take writes only while ENABLE is
# clear and the core is idle, and aresetn clears them only while the core
# drops its frame, so no clk register uses a word within two clk cycles of
# its change. FRAME_LINES (word 0) keeps one cycle, since the north fill
# counters may run while the core is idle. Synthesis names the units'
# cells by hierarchy, the layout and sign-off flat.
if {$mode eq "func"} {
    set config_words {}
    foreach patterns {{u_regs.g_word*value* u_regs.cfg_rq*} {u_regs/g_word*value* u_regs/cfg_rq*}} {
        if {[llength $config_words] > 0} {
            break
        }
        foreach cell [get_cells -quiet $patterns] {
            if {![string match {u_regs[./]g_word\[0\].*} [get_full_name $cell]]} {
                lappend config_words $cell
            }
        }
    }
    # two clk cycles from a configuration word to its clk consumers
    set_multicycle_path -setup 2 -end -from $config_words -to [get_clocks clk]
    # with the hold check kept at the edge that launches the word
    set_multicycle_path -hold 1 -end -from $config_words -to [get_clocks clk]
}

# resets
# rst_n and aresetn assert asynchronously and reach only the clear pins of
# their synchronizers, so the path is bounded to one clk period instead
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# release is made synchronous by the synchronizers, so no hold check is needed
set_false_path -hold -from [get_ports {rst_n aresetn}]
