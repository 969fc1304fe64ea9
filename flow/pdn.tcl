source [file dirname [info script]]/common.tcl

read_stage pins
set block [ord::get_db_block]

set strip_rows {}
if {$strip_row_min > 0} {
  set strip_rows [list -row_min_width $strip_row_min]
}
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo {*}$strip_rows

# supplies
foreach pin $cell_power_pins {
  add_global_connection -net $power_net -inst_pattern .* -pin_pattern ^${pin}$ -power
}
foreach pin $cell_ground_pins {
  add_global_connection -net $ground_net -inst_pattern .* -pin_pattern ^${pin}$ -ground
}
add_global_connection -net $power_net -inst_pattern .* -pin_pattern ^${macro_power_pin}$ -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern ^${macro_ground_pin}$ -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid with the chip straps on met5
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# the met5 straps run over the unrotated SRAMs and drop onto their met4 supply stripes
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage pdn
