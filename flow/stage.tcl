# Shared start of every layout stage

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set results_dir $::env(FLOW_RESULTS)

proc load_stage {name} {
    global results_dir
    read_db [file join $results_dir $name $name.odb]
}

proc save_stage {name} {
    global results_dir
    set folder [file join $results_dir $name]
    file mkdir $folder
    write_db [file join $folder $name.odb]
    write_def [file join $folder $name.def]
}

# A step that needs the layout tool's own commands, run at the top level so
# that it sees the stage's variables
proc run_hook {name} {
    uplevel #0 [list source [file join $::env(FLOW_HOOKS) $name.tcl]]
}

proc find_pad {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
            return [$iterm getInst]
        }
    }
    error "no pad cell on port $port"
}

# The register behind an output pad, found back through any buffers
proc pad_register {port} {
    set net [[[find_pad $port] findITerm c2p] getNet]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "no driver behind $port"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
}

# Timing in the given modes at both corners, one scene each (func_slow,
# func_fast, shift_slow and so on). Every mode reads its own SDC beside the
# flow's. Once the tree is built the clocks are propagated, because reading
# an SDC makes them ideal.
proc load_timing {{modes func}} {
    global slow_libs fast_libs platform_dir signal_layer_min signal_layer_max
    foreach lib [concat $slow_libs $fast_libs] {
        read_liberty $lib
    }
    set ::timing_modes $modes
    set ::timing_scenes {}
    foreach mode $modes {
        read_mode_sdc $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
        lappend ::timing_scenes ${mode}_slow ${mode}_fast
    }
    read_scaled_rc $platform_dir/setRC.tcl $::rc_scale
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
}

# The platform's wire and via RC, scaled to the slow corner's extraction
proc read_scaled_rc {file scale} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    foreach line $lines {
        if {![regexp {^set_(layer|wire)_rc\s} $line]} {
            continue
        }
        foreach key {resistance capacitance} {
            if {[regexp -- "-$key (\\S+)" $line -> value]} {
                set line [string map [list "-$key $value" "-$key [expr {$value * $scale}]"] $line]
            }
        }
        eval $line
    }
}

proc read_mode_sdc {mode} {
    read_sdc -mode $mode [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Hold uncertainty at the SRAM clock pins, which replaces the clock's own
# there, so that hold repair keeps a margin on every macro input
proc set_sram_hold_uncertainty {uncertainty} {
    global sram_masters
    set pins {}
    foreach master $sram_masters {
        set macros [get_cells -hierarchical -filter "ref_name == $master"]
        lappend pins {*}[get_pins -of_objects $macros -filter "name == A_CLK"]
        lappend pins {*}[get_pins -of_objects $macros -filter "name == A_BIST_CLK"]
    }
    puts "SRAM clock pins with hold uncertainty $uncertainty: [llength $pins]"
    foreach mode $::timing_modes {
        set_mode $mode
        set_clock_uncertainty -hold $uncertainty $pins
    }
}

# A slew limit below the kit's in every mode, so that the repair sizes or
# buffers weak cells on long wires
proc set_repair_slew {slew} {
    foreach mode $::timing_modes {
        set_mode $mode
        set_max_transition $slew [current_design]
    }
}

# Setup and hold in each scene, one line each, and the worst paths in a file
proc report_corners {stage} {
    global results_dir
    set file [file join $results_dir $stage timing.rpt]
    set stream [open $file w]
    foreach scene $::timing_scenes {
        foreach {check side} {setup max hold min} {
            set line [format "%s %s %s: worst %.3f ns, total %.3f ns" $stage $check $scene \
                [sta::worst_slack -corner $scene -$side] [sta::total_negative_slack -corner $scene -$side]]
            puts $line
            puts $stream $line
        }
    }
    close $stream
    foreach scene $::timing_scenes {
        report_checks -corner $scene -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $file
        report_checks -corner $scene -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $file
    }
}
