# Clock trees, then setup repair against the port budgets of the tree

source [file join [file dirname [info script]] stage.tcl]
load_stage place
load_timing
estimate_parasitics -placement

# Trees for core_clk, rc_clk and ring_clk behind their test muxes, with the
# SRAM clock pins among the sinks of core_clk
run_hook cts_clock_tree

# Port budgets
set ::clock_tree_built 1
read_mode_sdc func
estimate_parasitics -placement
report_corners cts

# Setup repair
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners cts
report_clock_skew > [file join $results_dir cts skew.rpt]

save_stage cts
