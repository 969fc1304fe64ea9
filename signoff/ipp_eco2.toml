include = "signoff/ipp_low_power.limits.toml"
design = "eco2/design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco2/synth/ipp_paired.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/final/ipp.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/layout/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's typical view limits slew on its address and mask pins to 0.04 ns, which no cell of the kit can drive, so these pins are held to the SDC's 1.0 ns data limit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and function holds both test controls low"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in shift test_mode holds every synchronized reset inactive, and the synchronizer flops shift as members of their chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_rst_core"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "register file reset pin, released through u_rst_axi in aclk"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the two byte-offset bits select nothing"

[frozen]
start = "build/tapeout/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "ECO 2 is a metal-only change on release 1.4's routed layout: the same cells in the same places, spares claimed by wiring alone"

# the plan's own figures: no cell added, removed, moved or resized, and the
# nets that the change routes again with those that the router nudges to
# make way (219 in the plan's route)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 219

# mutations of release 1.5's CLIPPED rule, each of which the bench must catch
[[fault]]
name = "clipped_not_sticky"
build = "sed -i 's/sticky <= events | (sticky & ~clear_now);/sticky <= events | (sticky \\& ~clear_now \\& 11'\\''h3ff);/' build/eco2/src/rtl/ipp_frame.sv"
fails = "bench"

[[fault]]
name = "clipped_cleared_by_write_of_0"
build = "sed -i 's/status_clear <= write_data\\[18:0\\] & /status_clear <= (write_data[18:0] ^ 19'\\''h40000) \\& /' build/eco2/src/rtl/ipp_regs.sv"
fails = "bench"

[[fault]]
name = "clipped_bypass_ignored"
build = "sed -i 's/!abort && !bypass && (difference/!abort \\&\\& (difference/' build/eco2/src/rtl/ipp_output.sv"
fails = "bench"

[[fault]]
name = "clipped_abort_ignored"
build = "sed -i 's/= d_valid && !abort && !bypass/= d_valid \\&\\& !bypass/' build/eco2/src/rtl/ipp_output.sv"
fails = "bench"

[[fault]]
name = "clipped_low_only"
build = "sed -i 's/(difference < 0 || difference > 23'\\''sd65535);/(difference < 0);/' build/eco2/src/rtl/ipp_output.sv"
fails = "bench"

[[fault]]
name = "clipped_high_only"
build = "sed -i 's/(difference < 0 || difference > 23'\\''sd65535);/(difference > 23'\\''sd65535);/' build/eco2/src/rtl/ipp_output.sv"
fails = "bench"

[[fault]]
name = "clipped_zero_counts"
build = "sed -i 's/(difference < 0 || difference > 23/(difference <= 0 || difference > 23/' build/eco2/src/rtl/ipp_output.sv"
fails = "bench"

[[fault]]
name = "clipped_full_scale_counts"
build = "sed -i 's/|| difference > 23'\\''sd65535);/|| difference >= 23'\\''sd65535);/' build/eco2/src/rtl/ipp_output.sv"
fails = "bench"

[[fault]]
name = "clipped_clear_in_both_cycles"
build = "sed -i 's/assign clear_now = status_clear\\[18:8\\] & ~clear_seen;/assign clear_now = status_clear[18:8] \\& ~(clear_seen \\& 11'\\''h3ff);/' build/eco2/src/rtl/ipp_frame.sv"
fails = "bench"

[[fault]]
name = "clipped_event_loses_to_clear"
build = "sed -i 's/sticky <= events | (sticky & ~clear_now);/sticky <= (events | (sticky \\& ~clear_now)) \\& ~(clear_now \\& 11'\\''h400);/' build/eco2/src/rtl/ipp_frame.sv"
fails = "bench"

[[fault]]
name = "clipped_clear_mask_without_bit_18"
build = "sed -i 's/19'\\''h7FF00;/19'\\''h3FF00;/' build/eco2/src/rtl/ipp_regs.sv"
fails = "bench"

[[fault]]
name = "clipped_clear_ignores_strobe"
build = "sed -i 's/write_data\\[18:0\\] & strobe_mask\\[18:0\\]/write_data[18:0] \\& {1'\\''b1, strobe_mask[17:0]}/' build/eco2/src/rtl/ipp_regs.sv"
fails = "bench"

[[fault]]
name = "clipped_kept_by_rst_n"
build = "sed -i 's/      sticky <= '\\''0;/      sticky[17:8] <= '\\''0;/' build/eco2/src/rtl/ipp_frame.sv"
fails = "bench"

[[fault]]
name = "clipped_not_read"
build = "sed -i 's/STATUS: read_value = {13'\\''d0, status};/STATUS: read_value = {14'\\''d0, status[17:0]};/' build/eco2/src/rtl/ipp_regs.sv"
fails = "bench"

[[fault]]
name = "id_metal_not_stepped"
build = "sed -i 's/ID_METAL = 4'\\''h1;/ID_METAL = 4'\\''h0;/' build/eco2/src/rtl/ipp_regs.sv"
fails = "bench"
