source [file dirname [info script]]/corners.tcl

read_corner_stage eco1_repair

# the database, the DEF and the netlist are written before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $fill_cells $layout_dir/final.v

extract_corners final
