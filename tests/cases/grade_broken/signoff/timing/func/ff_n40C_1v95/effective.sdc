set_timing_derate -early 0.950000
set_timing_derate -cell_delay -late 1.110000
set_timing_derate -net_delay -late 1.050000
set_timing_derate -cell_delay -early 0.900000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -late 1.100000 [get_lib_cells {sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib/sky130_sram_2kbyte_1rw1r_32x512_8}]
