# Release 1.2's placement, read after the stock hook (power plan): power is
# priced by the workload's activity, and registers are drawn together by
# their clock. Timing is priced at twice that, so that power costs no period.
read_saif -scope $::env(R12_ACTIVITY_SCOPE) $::env(R12_ACTIVITY)
set_opt_config -area_per_power 2 -area_per_period 4
