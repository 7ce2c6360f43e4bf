kind = "block"
kit = "ihp-sg13g2"
# Logic cells: a ceiling at twice the 32,000 of the first estimate. The
# planned size is the count that synthesis gives, in the specification.
cells = 64000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 2.0

# Routing layers
# The chip's ports are its bond pads on TopMetal2, and this check counts
# ports, so the signal limit sits at TopMetal2. Signal wires and vias are
# held to Metal1 to Metal5 by the project's own layer check.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Functional and BIST clocks
[[timing.clock]]
name = ["core_clk", "out_clk"]
modes = ["func", "bist"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name = ["rc_clk"]
modes = ["func", "bist"]
period_ns = 15.151
uncertainty_ns = [0.05, 0.455]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Test clock
[[timing.clock]]
name = ["core_clk", "out_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Read channel
[[timing.port]]
name = ["rc_data*", "rc_wobble*"]
modes = ["func", "bist"]
input_ns = [0.0, 6.5]
against = "pin"

# Output bus, against the forwarded clock
[[timing.port]]
name = ["out_data*", "out_valid", "out_first", "out_last", "out_erasure", "out_kind"]
modes = ["func", "bist"]
output_ns = [0.0, 5.0]
against = "pin"

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 20.0]
against = "pin"

# Tester budget at 25 MHz
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# Board driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

# Decode rate of the sustained workload
[[goal]]
figure = "bench_channel_mbps"
min = 1050

# Outline derived for 52% utilization of the area free of macros, halos
# and the notch at 24 channel bits (die 4100.16 x 2872.80 um)
[[goal]]
figure = "die_area_um2"
max = 11779000
