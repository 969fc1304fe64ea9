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
# two hold buffers of the ECO stage drove 1.244 ns of slew at sign-off's
# extraction (run fast_run3), so the slews are repaired again after hold
set eco_repair_after_hold 1

# the trunk report of run fast_run4 found ctree_clk_delay_52 abutting the
# inverter that it drives, joined on met1 alone (a 3.24 um piece), and the
# trunks of ctree_clk_6_20 and of the delay buffer beside it at the top edge
# 0.55 um apart after two rounds; the buffer moves 20 um off its load, the
# other is mirrored, and the rounds go on to five
set eco_move_cells {ctree_clk_delay_52 -20 0}
set eco_flip_cells {ctree_clk_gatedelay_133}
set eco_reroute_nets {ctree_clk_6_20_clock ctree_clk_gatedelay_133_clock}
set eco_trunk_rounds 5
