# Workload activity for the power figures
# With -nets a pin that has no signal of its own in the dump takes that of its net.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
