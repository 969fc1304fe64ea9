include = "signoff/ipp.limits.toml"
design = "eco/design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco1/synth/ipp.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/final/ipp.gds"

[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # registers that the patch adds: the left neighbour's defect flag, on the leaf of u_correct.defect_stage[6]
  "u_correct.defect_stage[7]$_DFF_P_",
  # release gates of the old replacement cone of u_correct.cf7[*], left without loads (eco plan)
  "rebuffer1410",
  "rebuffer2844",
  "rebuffer2845",
  "remap11087",
  "remap11088",
  "remap11089",
  "remap11090",
  "remap6900",
  "remap6901",
  "remap6987",
  "remap6988",
  "u_correct._0357_",
  "u_correct._0358_",
  "u_correct._0359_",
  "u_correct._0361_",
  "u_correct._0362_",
  "u_correct._0364_",
  "u_correct._0365_",
  "u_correct._0366_",
  "u_correct._0367_",
  "u_correct._0368_",
  "u_correct._0369_",
  "u_correct._0370_",
  "u_correct._0371_",
  "u_correct._0372_",
  "u_correct._0373_",
  "u_correct._0374_",
  "u_correct._0375_",
  "u_correct._0376_",
  "u_correct._0377_",
  "u_correct._0378_",
  "u_correct._0379_",
  "u_correct._0380_",
  "u_correct._0381_",
  "u_correct._0382_",
  "u_correct._0383_",
  "u_correct._0384_",
  "u_correct._0385_",
  "u_correct._0386_",
  "u_correct._0387_",
  "u_correct._0388_",
  "u_correct._0389_",
  "u_correct._0390_",
  "u_correct._0391_",
  "u_correct._0392_",
  "u_correct._0393_",
  "u_correct._0394_",
  "u_correct._0395_",
  "u_correct._0396_",
  "u_correct._0397_",
  "u_correct._0398_",
  "u_correct._0399_",
  "u_correct._0400_",
  "u_correct._0401_",
  "u_correct._0402_",
  "u_correct._0403_",
  "u_correct._0404_",
  "u_correct._0405_",
  "u_correct._0406_",
  "u_correct._0407_",
  "u_correct._0408_",
  "u_correct._0409_",
  "u_correct._0410_",
  "u_correct._0411_",
  "u_correct._0412_",
  "u_correct._0413_",
  "u_correct._0414_",
  "u_correct._0415_",
  "u_correct._0416_",
  "u_correct._0417_",
  "u_correct._0418_",
  "u_correct._0419_",
  "u_correct._0420_",
  "u_correct._0421_",
  "u_correct._0422_",
  "u_correct._0423_",
  "u_correct._0424_",
  "u_correct._0425_",
  "u_correct._0426_",
  "u_correct._0427_",
  "u_correct._0428_",
  "u_correct._0429_",
  "u_correct._0430_",
  "u_correct._0431_",
  "u_correct._0432_",
  "u_correct._0433_",
  "u_correct._0434_",
  "u_correct._0435_",
  "u_correct._0436_",
  "u_correct._0437_",
  "u_correct._0438_",
  "u_correct._0439_",
  "u_correct._0440_",
  "u_correct._0441_",
  "u_correct._0442_",
  "u_correct._0443_",
  "u_correct._0444_",
  "u_correct._0445_",
  "u_correct._0446_",
  "u_correct._0447_",
  "u_correct._0450_",
  "u_correct._0451_",
  "u_correct._0452_",
  "u_correct._0453_",
  "u_correct._0454_",
  "u_correct._0455_",
  "u_correct._0456_",
  "u_correct._0457_",
  "u_correct._0458_",
  "u_correct._0459_",
  "u_correct._0460_",
  "u_correct._0461_",
]
reason = "ECO 1 changes the defect replacement inside u_correct only"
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

# the ECO's own targets, from its plan: 187 gates and one register of the
# patched cone with a few repair cells, the 112 gates of the old cone removed,
# no release cell moved or resized, and the nets whose pins change (273) with
# room for neighbours that the router takes up
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 112

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450

# mutations of the new replacement rule, each of which the defects run must catch
[[fault]]
name = "run_takes_uncorrected_left"
build = "sed -i 's/      cf = cf7;/      cf = c_left;/' build/eco1/src/rtl/ipp_correct.sv"
fails = "bench"

[[fault]]
name = "column_0_repeats_left"
build = "sed -i 's/end else if (first_col) begin/end else if (1'\\''b0) begin/' build/eco1/src/rtl/ipp_correct.sv"
fails = "bench"

[[fault]]
name = "takes_flagged_neighbour"
build = "sed -i 's/      cf = left;/      cf = right;/' build/eco1/src/rtl/ipp_correct.sv"
fails = "bench"

[[fault]]
name = "column_0_left_flag_unmirrored"
build = "sed -i 's/assign left_defect = first_col ? defect_stage\\[5\\] : defect_stage\\[7\\];/assign left_defect = defect_stage[7];/' build/eco1/src/rtl/ipp_correct.sv"
fails = "bench"

[[fault]]
name = "column_1535_right_flag_unmirrored"
build = "sed -i 's/assign right_defect = last_col ? defect_stage\\[7\\] : defect_stage\\[5\\];/assign right_defect = defect_stage[5];/' build/eco1/src/rtl/ipp_correct.sv"
fails = "bench"
