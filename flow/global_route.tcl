# SRAM pin diodes and global route

source [file join [file dirname [info script]] stage.tcl]
load_stage hold
set ::clock_tree_built 1
load_timing $test_modes

# Diodes at the SRAM pins
# A diode goes next to each connected SRAM input and next to each gate
# input that an SRAM output drives. The detailed placer then moves it to
# the nearest free site in the band beside the pins.
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster $antenna_diode]
set protected {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend protected $iterm
            continue
        }
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst && [[$load getMTerm] getIoType] eq "INPUT"} {
                lappend protected $load
            }
        }
    }
}
set count 0
foreach iterm $protected {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set diode [odb::dbInst_create $block $diode_master sram_diode_$count]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
}
puts "SRAM pin diodes: $count"
detailed_placement
check_placement -verbose
global_connect

# Global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set report_dir [file join $results_dir global_route]
file mkdir $report_dir

# The router writes its congestion report only when a route overflows, so
# the report of an earlier run is removed first.
file delete [file join $report_dir congestion.rpt]
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose

# Repair on the routes
# Slew, capacitance and setup are repaired here with margin, so that the
# repair on extracted wires has little left to do. Route estimates also
# change the delay of some short paths, so hold is repaired once more, and
# the changed nets are routed again.
estimate_parasitics -global_routing
set_sram_hold_uncertainty $sram_hold_uncertainty
set_repair_slew $repair_max_slew
report_corners global_route
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "hold cells: [expr {[llength [$block getInsts]] - $cells_before}] added on the routes"
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file [file join $report_dir congestion.rpt] -verbose

estimate_parasitics -global_routing
report_corners global_route
save_stage global_route
write_guides [file join $report_dir route.guide]
