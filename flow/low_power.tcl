# release 1.3: the macro clocks gated by their port requests, and the
# wrappers' and queues' registers by their loads, on the compact outline;
# read after flow/compact.tcl

# clock tree
# each macro clock pin has a gate of its own, which drives the pin from
# beside it and stands in the tree where a tap and a leaf would
set clock_direct_gates {clk}
# a gate of registers is a sink of the level 4 drivers and drives a tap and
# leaves of its own, so that it stands where the level 5 and 6 inverters
# stand for free registers
set clock_gate_join(clk) 4

# without the macro leaves the clk registers came 0.03 ns earlier on average,
# and the aclk root took one more clkbuf_16 (0.24 ns ahead of clk on
# estimated wires before it, 0.04 after), so that its latest register stood
# 0.19 ns after the latest of clk and the skew over both clocks reached
# 0.69 ns routed (run lp_gate1); aclk keeps up to 0.25 ns of lead
set balance_tolerance 0.25

# floorplan
# the outline is release 1.2's (frozen_core); registers behind the new gates
# lose their enable multiplexers, so the same core starts below release
# 1.2's 58.15%, and the check holds the start to 57% only
set utilization_floor 0.57
