# Repair on extracted wires, routing again after each round. Rounds that
# gain too little are undone.
repair_routed_timing -setup_margin $setup_margin -hold_margin 0 -extract_args [list -ext_model_file $extraction_rules]
