# Clock arrival at the port registers, per clock and corner, after the tree

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(SKEW_CORNER)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(SKEW_DEF)

# One corner a session: with several loaded, a generated clock's latency mixes them
foreach lib [set [dict get $view_corners $corner libs]] {
    read_liberty $lib
}
set clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# Wires
# A routed DEF is extracted once with the nominal rules, and each corner reads
# them scaled to its extraction corner. A DEF from the tree stage is estimated.
if {$::env(SKEW_ROUTED)} {
    if {[info exists ::env(SKEW_EXTRACT)]} {
        define_process_corner -ext_model_index 0 nom
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $::env(SKEW_EXTRACT)
        exit
    }
    read_spef $::env(SKEW_SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Port registers
# The registers that capture the rc_ and ring_ inputs come from the paths
# out of those ports, with their clock's insertion delay. Those that drive
# out_ and ring_ outputs come from the paths into them. Their insertion
# delay is read at the clock pin, because the path's first point is the
# register's output, whose arrival adds the clock-to-output delay into the
# pad wire.
set inputs [get_ports {rc_data[*] rc_wobble[*] ring_frame ring_din}]
set outputs [get_ports {out_data[*] out_valid out_first out_last out_erasure out_kind ring_dout ring_irq}]
set stream [open $::env(SKEW_OUT) w]
puts $stream "corner,clock,side,register,latency_ns"
foreach port $inputs {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        # Scan data pins are off in the functional modes
        if {[get_property [$path pin] lib_pin_name] ne "D"} {
            continue
        }
        set register [get_name [get_cells -of_objects [$path pin]]]
        set clock [get_name [$path target_clk]]
        puts $stream [format "%s,%s,in,%s,%.4f" $corner $clock $register [expr {[$path target_clk_delay] * 1e9}]]
    }
}
foreach port $outputs {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
        set cell [get_cells -of_objects [[lindex [$path points] 0] pin]]
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
        if {[llength $clock_pin] != 1} {
            error "no clock pin on [get_name $cell]"
        }
        set register [get_name $cell]
        set clock [get_name [$path startpoint_clock]]
        puts $stream [format "%s,%s,out,%s,%.4f" $corner $clock $register [get_property $clock_pin arrival_max_rise]]
    }
}
close $stream
