# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set track_file $platform_dir/make_tracks.tcl
set rc_file $platform_dir/setRC.tcl
set sram_lef $::env(SRAM_LAYOUT_LEF)
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set site_name unithd
set top_module ipp
set thread_count 4

# floorplan
set target_utilization 0.46
set die_aspect 2.0
set core_margin 10.0
# frozen at RTL freeze from the netlist of C1 = 5 (301,334 um2 of cells)
set frozen_core {3357.54 1667.36}

# macros
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set north_row {u_cal0 u_cal1 u_lag0 u_lag1}
set south_row_west {u_act0 u_act1}
set south_row_east {u_dly0 u_dly1}
set macro_spacing 60.0
set north_spacing 60.0
set south_gap 150.0
set north_band 40.0
set south_band 20.0
set north_port 1
set south_port 0
set macro_pitch_y 6.9
set macro_top_offset 0.8
set macro_halo 2.0
set macro_pin_reach 10.0
# row pieces beside macros narrower than this are removed, so that their strip carries wires only
set strip_row_min 0.0

# pins
set pin_layer_hor met3
set pin_layer_ver met2
set west_pins {pix_in_*}
set east_pins {pix_out_*}
set cal_pins {cal_in_*}
set cal_macros {u_cal0 u_cal1}
set lag_pins {lag_in_* lag_out_*}
set lag_macros {u_lag0 u_lag1}
set south_pins {clk aclk rst_n aresetn test_mode scan_en scan_in* scan_out* s_axi_*}

# power grid
set power_net VPWR
set ground_net VGND
set cell_power_pins {VPWR VPB}
set cell_ground_pins {VGND VNB}
set macro_power_pin vccd1
set macro_ground_pin vssd1
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set rail_width 0.48
set met4_width 1.6
set met4_pitch 55.2
set met4_offset 27.6
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 4.8

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_band 40.0

# placement
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.55
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set tie_padding 1
set worst_paths 20

# clock tree
# and2_0 abutting an o21ai on its left breaks npc.2, so it keeps a site free there
set npc_padding_masters {sky130_fd_sc_hd__and2_0}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set clock_ports {clk aclk}
set clock_gate_masters {__s?dlclkp_}
# driver levels from the leaves up: master, group size, group span (half perimeter, um);
# a negative size asks for that many groups
set clock_levels(clk) {
  {sky130_fd_sc_hd__clkinv_16 40 250}
  {sky130_fd_sc_hd__clkinv_16 4 500}
  {sky130_fd_sc_hd__clkinv_16 -24 Inf}
  {sky130_fd_sc_hd__clkinv_16 -8 Inf}
  {sky130_fd_sc_hd__clkinv_16 -4 Inf}
  {sky130_fd_sc_hd__clkinv_16 -2 Inf}
  {sky130_fd_sc_hd__clkinv_16 -1 Inf}
  {sky130_fd_sc_hd__clkinv_16 -1 Inf}
}
# both roots are single clkbuf_16 cells, so that the two clock ports carry the
# same load and the offset between the clocks holds at the pins as at the drivers
set clock_root(clk) sky130_fd_sc_hd__clkbuf_16
set clock_levels(aclk) {
  {sky130_fd_sc_hd__clkbuf_16 32 200}
  {sky130_fd_sc_hd__clkbuf_16 8 900}
  {sky130_fd_sc_hd__clkbuf_16 4 1400}
  {sky130_fd_sc_hd__clkbuf_16 -2 Inf}
}
set clock_root(aclk) sky130_fd_sc_hd__clkbuf_16
# a clock gate stands in front of the level above the leaves
set clock_gate_level 1
# clocks whose gates drive their sinks directly, in place of a tap and a
# leaf (none: every gate stands in front of clock_gate_level); such a gate
# takes at most clock_direct_gate_size registers within clock_direct_gate_span
# (half perimeter, um), and twins take the rest; one more than
# clock_direct_gate_step ahead of the leaves gets a delay buffer in front, at
# most clock_direct_gate_rounds of them
set clock_direct_gates {}
# clock_gate_join(CLOCK): the step (from the leaves, 0 for the register
# pins) at which the gates of that clock that drive registers become sinks
# of the tree, in place of one step above the level they stand in front of;
# with direct gates it leaves macro gates direct
array set clock_gate_join {}
set clock_direct_gate_size 16
set clock_direct_gate_span 120
set clock_direct_gate_step 0.15
set clock_direct_gate_rounds 1
set clock_driver_keepout 8.0
set clock_split_slew 0.25
set clock_split_rounds 8
set clock_balance_tolerance 0.08
set clock_balance_rank 0.9
set clock_balance_step 0.3
set clock_balance_slew 0.3
# register clock pins may see 150 ps at the typical corner, about 0.22 ns at the
# slow one once routed, so leaves keep 0.2 ns on estimated wires
set clock_leaf_slew 0.2
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_16
set balance_buffer sky130_fd_sc_hd__clkbuf_16
# the short aclk trunks gain about 0.2 ns more than the clk trunks once they
# are routed up to met3 and met4, so the tree stage leaves aclk that far ahead
set balance_tolerance 0.25
set balance_steps 20
# masters that the aclk root may take, one buffer at a time, each for the
# gap that it leaves against balance_target (within balance_fine_tolerance);
# empty: every root buffer is balance_buffer, until the gap is under
# balance_tolerance
set balance_fine_masters {}
set balance_target 0.0
set balance_fine_tolerance 0.02
set trunk_rule clock_trunk
set trunk_padding 2
set hold_margin 0.15
set axi_ports s_axi_*
set aclk_output_hold 0.5
set setup_margin 0.1

# routing
set layer_adjustments {met1 0.2 met2 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set route_setup_floor -0.6

# eco
set eco_hold_margin 0.05
set antenna_rounds 3
# design repair of the ECO stage aims this many percent inside the slew
# limits (0: at the limits)
set eco_slew_margin 0
# nets whose wires the ECO stage takes up and routes again, as found by the
# trunk report on a routed layout
set eco_reroute_nets {}
# trunk drivers that the ECO stage mirrors in place
set eco_flip_cells {}
# rounds in which the ECO stage runs the trunk report on the routed layout
# and routes the failing trunks and the signal nets inside their rule again
# (0: none, and only the two lists above are used)
set eco_trunk_rounds 0
# clock balance of the ECO stage on routed arrivals (0: none): drivers
# whose earliest sink comes more than eco_clock_window ahead of the latest
# sink get a buffer that brings it nearest eco_clock_aim ahead, keeping
# their own sinks eco_clock_guard inside the latest
set eco_clock_window 0
set eco_clock_aim 0.3
set eco_clock_guard 0.02
set eco_clock_masters {}

# spare cells and the revision field's tie cells (flow/spares.tcl), added
# and kept after the scan chains are stitched; off unless a release's
# settings ask for them: spare_pitch 0 places no island, revision_bits 0
# keeps no tie cell
set spare_pitch 0
set spare_min_cells 1
set spare_cover 0
set spare_mix {}
set spare_tie sky130_fd_sc_hd__conb_1
set revision_cells {}
set revision_bits 0

# metal-only changes (flow/metal_route.tcl): the edited nets route within
# this many um of their cells, where the other nets' wires are held as
# fixed shapes
set metal_window 400
# nets with wiring on li1 or met1 within this many um of a cell whose pin a
# change joins to a net are routed again with the edited nets, since they
# may shut in that pin (clock nets stay held)
set metal_access 1.0

# views
set view_mode func
set typical_corner tt_025C_1v80
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set view_libs [dict create $slow_corner $slow_lib $typical_corner $typical_lib $fast_corner $fast_lib]
# the power pins stand on met5, so the abstract obstructs only the layers below it
set abstract_layers {li1 met1 met2 met3 met4}

# a derivative's own settings, read last and in their order, take the place
# of these
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}
