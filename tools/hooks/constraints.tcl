# laypnr: repairs price 1% of period at 10% of area, since the die is fixed by the outline and
# the default price (1.2%) stops setup repair far from the clock
set_opt_config -area_per_period 10
