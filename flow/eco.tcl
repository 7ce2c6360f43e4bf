# Functional ECO on the routed database: the plan's gates in, every other cell locked

source [file join [file dirname [info script]] stage.tcl]
read_db $::env(ECO_START)
source $::env(ECO_PLAN)
set ::clock_tree_built 1
load_timing {func bist shift capture}
set_thread_count $route_threads
set rules $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir [file join $results_dir final]
file mkdir $report_dir

# A start point's signal is taken from the copy of it, behind the clock
# tree's or the repair's buffers, that passes nearest to the new gate
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT"
                || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $copies} {
                lappend copies $output
            }
        }
    }
    return $copies
}

proc nearest_copy {net x y} {
    set best_net $net
    set best_distance inf
    foreach copy [buffered_copies $net] {
        foreach iterm [$copy getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} {
                continue
            }
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_net $copy
            }
        }
    }
    return $best_net
}

proc nearest_row_point {x y width} {
    set best {}
    set best_distance inf
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x [$box yMin]]
        }
    }
    return $best
}

proc find_iterm {inst_name term} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "the plan names $inst_name, which the routed database lacks"
    }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $term"
    }
    return $iterm
}

# Placement status of every cell, kept to restore after the legalizer
set statuses {}
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# New nets of the cones, named after the patched netlist's
set new_nets {}
foreach gate $eco_gates {
    foreach pin [lindex $gate 2] {
        lassign $pin term direction kind name
        if {$kind eq "net" && ![dict exists $new_nets $name]} {
            dict set new_nets $name [odb::dbNet_create $block eco1_net_[string trim $name _]]
        }
    }
}

# Each endpoint moves to its new cone, and the gates of that cone are put
# where the endpoint's pin lies
set touched_nets {}
set targets {}
foreach endpoint $eco_endpoints {
    lassign $endpoint inst_name term kind name
    set iterm [find_iterm $inst_name $term]
    lassign [$iterm getAvgXY] found x y
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        lappend touched_nets $old_net
    }
    $iterm disconnect
    if {$kind ne "net"} {
        error "endpoint $inst_name/$term takes $kind $name directly, which this script does not handle"
    }
    $iterm connect [dict get $new_nets $name]
    dict set targets $name [list $x $y]
    puts "eco endpoint $inst_name/$term: from [expr {$old_net eq "NULL" ? "open" : [$old_net getName]}] to [[dict get $new_nets $name] getName]"
}

set new_cells {}
foreach gate $eco_gates {
    lassign $gate gate_name master_name pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master eco1_[string trim $gate_name _]]
    lappend new_cells $inst

    # The gate sits at the endpoint that its output net reaches
    set location {}
    foreach pin $pins {
        lassign $pin term direction kind name
        if {$direction eq "output" && [dict exists $targets $name]} {
            set location [dict get $targets $name]
        }
    }
    if {$location eq {}} {
        error "gate $gate_name drives no endpoint of the plan; cones deeper than one gate need a location rule"
    }
    # Pads and macros lie outside the rows, so the gate goes to the nearest row
    lassign [nearest_row_point {*}$location [$master getWidth]] x y
    foreach pin $pins {
        lassign $pin term direction kind name
        switch $kind {
            net {
                set net [dict get $new_nets $name]
            }
            pin {
                set start_net [[find_iterm $name [lindex $pin 4]] getNet]
                set net [nearest_copy $start_net $x $y]
                lappend touched_nets $net
            }
            default {
                error "gate $gate_name pin $term: start point $kind $name is not handled"
            }
        }
        [$inst findITerm $term] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco gate [$inst getName] ($master_name) at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
dict for {name net} $new_nets {
    lappend touched_nets $net
}

# Fillers under and beside each new gate make room for it
set removed_fillers {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set margin [expr {[[$inst getMaster] getWidth] + [ord::microns_to_dbu 4]}]
    set height [[$inst getMaster] getHeight]
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ni $filler_masters} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMax] > $x - $margin && [$box xMin] < $x + $margin
            && [$box yMax] > $y - $height && [$box yMin] < $y + 2 * $height} {
            lappend removed_fillers [$other getName]
            odb::dbInst_destroy $other
        }
    }
}
puts "eco fillers removed: [llength $removed_fillers] ([join $removed_fillers { }])"

# Only the new gates may move
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts "eco gate [$inst getName] placed at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
filler_placement -prefix ECO1_FILLER_ $filler_masters
check_placement -verbose
global_connect

# Nets whose pins changed lose their wires, and are routed again
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco nets rerouted: [llength $touched_nets] ([join [lmap net $touched_nets {$net getName}] { }])"
puts "eco cells added: [llength $new_cells]"
global_route -end_incremental
detailed_route -output_drc [file join $report_dir drc.rpt] -verbose 1

# Antenna repair where a rerouted net needs it
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "antenna nets after routing, round $round: $violations"
    if {$violations == 0} {
        break
    }
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc [file join $report_dir drc.rpt] -verbose 1
}

save_stage final
write_verilog -remove_cells $filler_masters [file join $report_dir final.v]

# Paths through the new gates on extracted wires. Whole-chip slack in
# every mode and corner is the sign-off's, which loads one corner at a time.
extract_parasitics -ext_model_file $rules
set paths_file [file join $report_dir eco_paths.rpt]
file delete $paths_file
foreach scene $::timing_scenes {
    foreach inst $new_cells {
        foreach {check side} {setup max hold min} {
            set pins [get_pins [$inst getName]/*]
            report_checks -corner $scene -path_delay $side -through $pins -fields {slew cap} >> $paths_file
            set path [lindex [find_timing_paths -corner $scene -path_delay $side -through $pins] 0]
            if {$path eq ""} {
                puts "eco path $scene $check through [$inst getName]: unconstrained"
            } else {
                puts [format "eco path %s %s through %s: slack %.3f ns" $scene $check [$inst getName] [expr {[$path slack] * 1e9}]]
            }
        }
    }
}
