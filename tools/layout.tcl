# laypnr options beyond OpenROAD's

# the default price of area leaves the last tens of picoseconds of setup unrepaired
set_opt_config -area_per_period 10

# layer range for single nets, which the global and detailed router keep to
# apart from the way into pins
proc keep_net_layers {layers names} {
  set_net_routing -layers $layers [get_nets $names]
}

# the metal change's detailed routes bridge an antenna fault with a jump to
# another layer, so that no diode, which is a cell, is needed
dict set ::step_options metal_route -bridge_antennas
