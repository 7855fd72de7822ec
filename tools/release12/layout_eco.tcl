# Release 1.2's routed repair, read after the stock hook. Timing is priced
# high, since area counts for little at 65% of the core.
set_opt_config -area_per_power 0 -area_per_period 10
