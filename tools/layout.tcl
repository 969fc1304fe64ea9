# laypnr options beyond OpenROAD's

# the default price of area leaves the last tens of picoseconds of setup unrepaired
set_opt_config -area_per_period 10
