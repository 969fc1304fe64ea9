kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000 cells as placed

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_slew_ns = 1.0              # data nets; clock nets 0.5 ns in the SDC
max_delay_ns = 12.5            # reset inputs into their synchronizers

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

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

[[goal]]
figure = "bench_throughput_mpix_s"
min = 80.0

[[goal]]
figure = "die_area_um2"
max = 4545000                  # the outline of the compact derivative

[[goal]]
figure = "power_mw"
max = 100.0                    # on the workload; release 1.2 draws 128.0 mW
