# release 1.6, read after flow/tapeout.tcl

# clock tree
# register clock pins aim at 140 ps at the typical corner, 10 ps inside the
# limit, so that a metal change can add a register to a leaf: the leaves keep
# 0.19 ns on estimated wires at the slow corner, and a gate that drives
# registers directly takes fewer of them over a shorter span
set clock_leaf_slew 0.19
set clock_direct_gate_size 10
set clock_direct_gate_span 90
# the aclk leaves take at most 24 registers: with 32, one leaf of 30 routed
# to 143 ps at the typical corner (run fast_run2)
set clock_levels(aclk) {
  {sky130_fd_sc_hd__clkbuf_16 24 200}
  {sky130_fd_sc_hd__clkbuf_16 8 900}
  {sky130_fd_sc_hd__clkbuf_16 4 1400}
  {sky130_fd_sc_hd__clkbuf_16 -2 Inf}
}

# eco
# the routed skew of run repair2_run2 was 0.567 ns by the final extraction:
# four leaves 0.57 to 0.59 ns ahead of the latest sink got no balance buffer,
# since at the ECO stage they lay inside the 0.5 ns window, and then came
# earlier once small balance buffers took the place of their siblings'
# clkinv_16 inputs on the nets that drive them. A second pass (run
# repair2_run3) balanced 23 more drivers, but the skew stayed at 0.569 ns, as
# the latest sink came 36 ps later and the earliest 33 ps earlier than the
# ECO stage had them, so the window is also narrowed to 0.45 ns
set eco_clock_passes 2
set eco_clock_window 0.45

# two hold buffers of the ECO stage drove 1.244 ns of slew at sign-off's
# extraction (run fast_run3), so the slews are repaired again after hold
set eco_repair_after_hold 1

# the trunk report of runs fast_run4 and fast_run6 found delay buffers of the
# tree whose trunks stayed 0.55 um from their driver's or load's through the
# stage's rounds, or joined an abutting load on met1 alone; in the rounds such
# a buffer moves 20 um off its load, and the rounds go on to five
set eco_trunk_move_um 20
set eco_trunk_rounds 5

# in the repair's layout the trunk of ctree_clk_3_0_33 left met3 for a 3.22 um
# met1 hop where a strap's via stack and a leaf net's met3 legs and met4 jog
# left no track at its rule, in every round and with its load moved 20 um;
# in the rounds such a trunk is routed again with the nets within 2 um
set eco_trunk_piece_reach_um 2.0

# in the second repair's layout the trunks of ctree_aclk_2_4 and
# ctree_aclk_gate20_3_0 met end to end on one met3 track at a clock gate's
# pin, 0.55 um apart, through every round, because the router spaced the
# second trunk's plain via pad from the first's line end at the default rule;
# moving the gate 20 um off the fault, on run repair2_run1's routed database,
# parted them
set eco_trunk_pin_move_um 20

# pins
# the grade keeps release 1.5's pin shapes, which fast/pins.csv holds
# (scripts/pin_plan.py on release 1.5's final DEF); placed anew for the new
# netlist, 248 of 275 pins moved along their edges (run fast_run5)
set pin_plan fast/pins.csv
