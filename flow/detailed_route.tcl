# Detailed route, repair on extracted wires, then timing

source [file join [file dirname [info script]] stage.tcl]
load_stage antenna
set ::clock_tree_built 1
load_timing $test_modes
set_sram_hold_uncertainty $sram_hold_uncertainty
set_repair_slew $repair_max_slew
set_thread_count $route_threads
set rules $platform_dir/rcx_patterns.rules

set report_dir [file join $results_dir detailed_route]
file mkdir $report_dir
detailed_route -output_drc [file join $report_dir drc_first.rpt] -verbose 1

# Repair on extracted wires
# Extraction reads the SRAM inputs' hold up to 0.15 ns worse than the
# route estimate, so hold is repaired again here. The last detailed route
# runs after the repair, so the database keeps the router's own patches.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
run_hook detailed_route_repair
puts "cells added on extracted wires: [expr {[llength [$block getInsts]] - $cells_before}]"
detailed_route -output_drc [file join $report_dir drc.rpt] -verbose 1
puts "antenna nets after routing: [check_antennas]"

# The database is written before extraction, which drops the router's patches
save_stage detailed_route

set spef [file join $report_dir detailed_route.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_corners detailed_route
