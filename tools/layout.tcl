# laypnr options beyond OpenROAD's

# without a bound the tree builder spends skew on timing
dict set ::step_options clock_tree_synthesis [list -max_skew $::clock_max_skew -max_sink_slew $::clock_sink_slew]

# the default price of area leaves the last tens of picoseconds of setup unrepaired
set_opt_config -area_per_period 10
