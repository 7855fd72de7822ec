set_effort high

# Estimates foretell the extraction that the routed layout will get.
set_extraction_rules_file $extraction_rules
