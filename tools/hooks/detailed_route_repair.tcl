# Repair on extracted wires, between the two detailed routes
# Held to two rounds, because the third stops with LPN-0009 (a row index one
# past the last row).
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -rounds 2 \
    -extract_args [list -ext_model_file $rules]
