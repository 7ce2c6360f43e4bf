# Repair on extracted wires, between the two detailed routes
# A round that has to take turns or change a few cells stops the run with
# LPN-0009 (tools/README.rst), so the extra kinds of -more_rounds stay off,
# and the repair stops after two rounds: once a round is undone (RCX-0912),
# the next would be one of few cells (RCX-0936).
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin -rounds 2 \
    -extract_args [list -ext_model_file $rules]
