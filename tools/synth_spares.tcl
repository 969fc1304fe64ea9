# the ECO's patch cone, mapped onto the masters of the spare islands alone
set out $::env(SPARE_SYNTH_DIR)
file mkdir $out

read_liberty $::env(SLOW_LIB)
set_dont_use {*}
unset_dont_use $::env(SPARE_MASTERS)
set_port_buffer -none

read_rtl -top eco2_patch $::env(PATCH_RTL)
synthesize -goal area
report_cell_usage > $out/cells.txt
write_netlist -flat -noattr $out/patch_mapped.v
