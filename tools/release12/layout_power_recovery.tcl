# Power recovery after routing resizes nothing under the power prices that
# placement stored, or under a high price of timing, so it goes by the stock
# prices.
set_opt_config -area_per_power 0 -area_per_period 1.2
