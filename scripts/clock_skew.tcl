# Clock arrival at the port registers, per clock and corner, after the tree

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_masters {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set_thread_count 4

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(SKEW_DEF)

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# Wires
# A routed DEF is extracted, a DEF from the tree stage is estimated.
if {$::env(SKEW_ROUTED)} {
    set spef [file rootname $::env(SKEW_OUT)].spef
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Port registers
# The registers that capture the rc_ and ring_ inputs come from the paths
# out of those ports, with their clock's insertion delay. Those that drive
# out_ and ring_ outputs come from the paths into them, where the first
# point's arrival is the launch clock's insertion delay.
set inputs [get_ports {rc_data[*] rc_wobble[*] ring_frame ring_din}]
set outputs [get_ports {out_data[*] out_valid out_first out_last out_erasure out_kind ring_dout ring_irq}]
set stream [open $::env(SKEW_OUT) w]
puts $stream "corner,clock,side,register,latency_ns"
foreach corner {slow fast} {
    foreach port $inputs {
        foreach path [find_timing_paths -from $port -path_delay max -corner $corner -group_path_count 100 -endpoint_path_count 1] {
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
        foreach path [find_timing_paths -to $port -path_delay max -corner $corner -group_path_count 100 -endpoint_path_count 100] {
            set start [lindex [$path points] 0]
            set register [get_name [get_cells -of_objects [$start pin]]]
            set clock [get_name [$path startpoint_clock]]
            puts $stream [format "%s,%s,out,%s,%.4f" $corner $clock $register [expr {[$start arrival] * 1e9}]]
        }
    }
}
close $stream
