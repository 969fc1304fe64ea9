kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000 cells as placed

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_slew_ns = 1.0              # data nets; clock nets 0.5 ns in the SDC
max_delay_ns = 10.0            # reset inputs into their synchronizers, one core period

# the 100 MHz grade: core clock 100 MHz, control clock 50 MHz divided from
# the same source, scan shift 20 MHz; uncertainty as at 80 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# external delays are the neighbours' own and do not shrink with the clock,
# so they stay as at 80 MHz
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["cal_in_*", "lag_in_*", "lag_out_*"]
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# the bench prints 80 times the east pixels per cycle, so the figure is
# scaled to the 10 ns clock
[[goal]]
figure = "throughput_mpix_s_at_100mhz"
value = "bench_throughput_mpix_s * 100.0 / 80.0"
min = 100.0

[[goal]]
figure = "die_area_um2"
max = 4545000                  # the outline of the compact derivative, so the grade drops into its place

# 48 mW of 6 mW per macro and 0.14 mW of leakage do not scale with the
# clock; the rest may take 6% more energy per pixel than release 1.5's
# 51.2 mW at 80 Mpixel/s, for the repair at 10 ns
[[goal]]
figure = "power_mw"
max = 116.0
