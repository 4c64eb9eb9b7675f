# repair prices for the 1 GHz grade
# At 1.0 ns the long links and the port paths need strong repeaters, which the default
# price of period in area does not buy. The core has room (the cells take a third of it),
# so 1 % of the period is worth 20 % of a repair's area.
set_opt_config -area_per_period 20

