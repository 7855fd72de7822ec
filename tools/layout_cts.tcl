# High effort lets setup repair try again after it has written new logic.
set_effort high

# Estimates foretell the extraction that the routed layout will get.
set_extraction_rules_file $extraction_rules

# Repairs leave alone the nets that switching neighbours could throw. No
# limit of this block asks for those buffers.
set_signoff_parts -noise_cures 0

# The tree may spend skew on timing unless it is bounded. Port registers
# must stay within 32 ps of the mean arrival, and the clock pins' slew
# within 60 ps at the typical corner.
set cts_options {-max_skew 25 -max_slew 45}
