# Clock trees, then setup repair against the port budgets of the tree

source [file join [file dirname [info script]] stage.tcl]
load_stage place
load_timing
estimate_parasitics -placement

# Trees for core_clk, rc_clk and ring_clk behind their test muxes, with the
# SRAM clock pins among the sinks of core_clk, built early by their latency
set sram_clock_pins {}
foreach master $sram_masters {
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
        lappend sram_clock_pins {*}[get_pins -of_objects $macro -filter "name == A_CLK || name == A_BIST_CLK"]
    }
}
puts "SRAM clock pins advanced by $sram_clock_advance ns: [llength $sram_clock_pins]"
set_clock_latency -$sram_clock_advance $sram_clock_pins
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
