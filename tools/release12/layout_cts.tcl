# Release 1.2's tree, read after the stock hook (power plan, clock tree).
# The stock limit of 25 ps of skew made the builder keep 48 ps back and
# balance every branch; it named about 58 ps as the limit that leaves room.
# The leaves may aim at a 55 ps slew, within the 60 ps at the typical corner.
set cts_options {-max_skew 50 -max_slew 55}
read_saif -scope $::env(R12_ACTIVITY_SCOPE) $::env(R12_ACTIVITY)
