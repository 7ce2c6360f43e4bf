# Repair on extracted wires, between the two detailed routes
# Rounds run until one mends nothing more (RCX-0970), far below the cap of
# 20. A round that has to take turns or change a few cells stops the run with
# LPN-0009 (tools/README.rst), so the extra kinds of -more_rounds stay off.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -rounds 20 \
    -extract_args [list -ext_model_file $rules]
