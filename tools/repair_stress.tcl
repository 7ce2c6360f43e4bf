# The flow's repair on extracted wires, driven into its later rounds on a copy of the detailed_route stage

source [file join [file dirname [info script]] .. flow stage.tcl]
load_stage detailed_route
set ::clock_tree_built 1
load_timing $test_modes
set_sram_hold_uncertainty $sram_hold_uncertainty

# A slew limit below the flow's leaves work that two rounds can't finish
set_repair_slew $::env(STRESS_SLEW)
set rules $platform_dir/rcx_patterns.rules
source [file join [file dirname [info script]] hooks detailed_route_repair.tcl]
puts "stress: the repair ended"
