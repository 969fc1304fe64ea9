# release 1.3 settings

# clock tree
# each macro clock pin has a gate of its own, which drives the pin from
# beside it and stands in the tree where a tap and a leaf would;
set clock_direct_gates {clk}
# so does each gate of registers, with twins on the same enable for groups
# of more than 12 registers or 100 um, which keeps the register pins' slew
# within 150 ps at the typical corner (24 and 150 um gave 218 ps, run
# lp_m3); a gate with a light load that comes 0.25 ns ahead of the leaves
# gets a delay buffer in front
set clock_direct_gate_size 12
set clock_direct_gate_span 100
set clock_direct_gate_step 0.25

# floorplan
# the outline is release 1.2's (frozen_core); registers behind the new gates
# lose their enable multiplexers, so the same core starts below release
# 1.2's 58.15%, and the check holds the start to 57% only
set utilization_floor 0.57


# eco
# routed, the trunk report found the input and output trunks of
# ctree_clk_5_3 and ctree_clk_7_7 0.47 and 0.51 um apart on met3 beside
# those drivers, and two aclk trunks 0.59 um from grid via pads (run lp_n3);
# routing the six nets again alone kept them (lp_q1), with the two drivers
# mirrored as well every trunk keeps its spacing (lp_q2)
set eco_flip_cells {ctree_clk_5_3 ctree_clk_7_7}
set eco_reroute_nets {ctree_clk_4_1_27_clock ctree_clk_5_3_clock ctree_clk_6_3_clock ctree_clk_7_7_clock
  ctree_aclk_1_0_clock ctree_aclk_gate13_3_0_clock}
