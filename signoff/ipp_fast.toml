include = "signoff/ipp_fast.limits.toml"
design = "fast/design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/fast/synth/ipp.v"
def = "build/fast/layout/final.def"
gds = "build/fast/final/ipp.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipp_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipp_fast.sdc"]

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

# mutations of the fast grade's own changes, each of which the bench must catch
[[fault]]
name = "id_base_not_stepped"
build = "sed -i 's/ID_BASE = 4'\\''h2;/ID_BASE = 4'\\''h1;/' build/fast/src/rtl/ipp_regs.sv"
fails = "bench"
