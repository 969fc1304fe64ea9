# release 1.2: the compact outline, read after the release's settings

# floorplan
# derived from the patched netlist (301,604 um2 of cells) at 58.1%, so that
# the rounding to sites and rows keeps the start above 58%
set target_utilization 0.581
set utilization_floor 0.58
set die_area_limit 4545000
set frozen_core {2990.46 1482.40}

# macros
# the strips beside the macros keep no rows and carry only the wires to the
# side pins and between the band and the north band, so they are sized for
# routing, and the spare width goes to the north channels and the south gap
set north_spacing 72.6
set macro_spacing 40.0
set south_gap 137.5
set strip_row_min 100.0
# side pins are reached along their strip from the rows above or below it,
# at most half a macro height away
set macro_pin_reach 210.0

# clock tree
# routed, the aclk trunks of the smaller outline gain about 0.1 ns less on the
# clk trunks than in the release, so the tree stage leaves aclk less far ahead
set balance_tolerance 0.15
# routed, the leaves at the core's edges come 0.2 to 0.45 ns ahead of the
# dense centre, so a driver 0.25 ns early on estimated wires already gets its
# delay buffer; at 0.2 ns the 98 delay buffers of clk left six trunk pairs
# at 0.55 um where a buffer's input and output trunks meet at its pins
set clock_balance_step 0.25

# timing repair
# the weight paths from the register file into the layers end 0.1 ns inside
# the period at the release's margin, so repair aims further inside
set setup_margin 0.3
# the balancing adds a delay buffer beside many taps, and two trunks that
# leave neighbouring drivers ran 0.55 um apart, so trunk drivers keep four
# free sites on either side
set trunk_padding 4

# eco
# the sign-off extraction read 1.07 ns of slew at u_act1's addr0[4] pin,
# where the flow's own read 0.91 ns: a single clkbuf_1 drives 160 um down
# the strip west of the macro. Other nets differ by 5% at most. The ECO
# stage's design repair therefore aims 20% inside the limits
set eco_slew_margin 20
