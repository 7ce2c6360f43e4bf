# Repair on extracted wires, between the two detailed routes
# The repair ends by itself once a round mends nothing more (RCX-0970), well
# before the cap of 20 rounds.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -rounds 20 -more_rounds \
    -extract_args [list -ext_model_file $rules]
