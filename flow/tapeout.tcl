# release 1.4: the tape-out base, read after flow/low_power.tcl
# (specification, Tape-out base)

# spare islands, one on each square of 200 um that holds 20 logic cells or
# more after global placement, at the centre of those cells: two inverters,
# a buffer, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, a MUX2 and a
# scan register with reset, and a tie cell whose LO holds all their inputs
set spare_pitch 200
set spare_min_cells 20
# and more islands until no logic cell lies farther than 270 um from one,
# which leaves 30 um of the reach for legalization
set spare_cover 270
# every logic cell has each spare master within this Manhattan distance
# (scripts/spares.py measures it on the layout)
set spare_reach 300
set spare_mix {
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__buf_4 1
  sky130_fd_sc_hd__nand2_2 2
  sky130_fd_sc_hd__nor2_2 2
  sky130_fd_sc_hd__a21oi_2 1
  sky130_fd_sc_hd__o21ai_2 1
  sky130_fd_sc_hd__xor2_2 1
  sky130_fd_sc_hd__mux2_2 1
  sky130_fd_sc_hd__sdfrtp_1 1
}

# the revision field's four tie cells, kept from the scan stitching on
set revision_cells {u_regs.u_revision.g_bit*u_tie}
set revision_bits 4

# clock tree
# the aclk root takes, buffer by buffer, the master whose delay leaves the
# mean arrival of aclk nearest 0.2 ns ahead of clk's on estimated wires:
# routed, the aclk registers of release 1.3 came 0.055 ns later against the
# clk registers than the 0.142 ns left at the tree stage foretold, so 0.2 ns
# centres aclk's arrivals within clk's
set balance_fine_masters {
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
}
set balance_target 0.2
set balance_fine_tolerance 0.02
# the 90 clkbuf_16 delay buffers of run to_b drew 1.54 mW of the tree's
# 10.84 mW; a clkbuf_4 gives about the same delay in front of a driver's
# input at a quarter of the power
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4

# eco
# no names of one layout: the trunk report finds the faults on the routed
# layout, and the stage mirrors the tree cells beside them and routes the
# nets again, for up to three rounds
set eco_flip_cells {}
set eco_reroute_nets {}
set eco_trunk_rounds 3

# routed, the clock gates and leaves spread by up to 0.55 ns more than the
# tree stage's estimate foretold (run to_b), so the ECO stage balances on the
# routed arrivals: a driver whose earliest sink comes more than 0.5 ns ahead
# of the latest sink of both clocks gets a buffer that brings it nearest
# 0.3 ns ahead
set eco_clock_window 0.5
set eco_clock_aim 0.3
set eco_clock_masters {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_4
}
