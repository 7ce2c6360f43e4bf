# Workload power and static IR drop of VDD and VSS, fed at the core supply pads

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_masters {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set out_dir $::env(POWER_OUT)
file mkdir $out_dir
set_thread_count 4

# Layout from the DEF
# The DEF is read against the technology LEF, so that the grid's
# resistances are the kit's. The flow's database carries the timing
# estimate's values from set_layer_rc instead, which are ten times too low
# on the vias.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $::env(POWER_DEF)

# Typical corner, as for the sign-off power figure
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Extracted wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/typical.spef
read_spef $out_dir/typical.spef

# Activity of the workload window
source [file join $::env(FLOW_HOOKS) power_grid_activity.tcl]

# BIST accesses
# The macros' Liberty conditions the access energy on A_MEN, A_WEN and
# A_REN alone, so an access through the BIST port would cost nothing. We
# give each functional enable the mix of its own activity and that of its
# BIST twin, weighted by the time that A_BIST_EN selects the BIST port.
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    set name [get_full_name $macro]
    set select [lindex [get_property [get_pins $name/A_BIST_EN] activity] 1]
    if {$select == 0} {
        continue
    }
    foreach enable {MEN WEN REN} {
        set own [get_property [get_pins $name/A_$enable] activity]
        set twin [get_property [get_pins $name/A_BIST_$enable] activity]
        set density [expr {((1 - $select) * [lindex $own 0] + $select * [lindex $twin 0]) * 1e-9}]
        set duty [expr {(1 - $select) * [lindex $own 1] + $select * [lindex $twin 1]}]
        set_power_activity -pins [get_pins $name/A_$enable] -density $density -duty $duty
    }
    puts [format "%s: BIST port selected %.3f of the window" $name $select]
}
report_power > $out_dir/power.rpt
report_power -format json > $out_dir/power.json
report_power -instances [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] > $out_dir/macros.rpt
report_power -highest_power_instances 20 > $out_dir/instances.rpt

# SRAM access energy
# The timer weighs each enable on its own, but a read and a write never
# share a cycle, which puts a BIST window about a fifth low. We count the
# accesses at every clock edge of the window and give each macro the
# difference between the exact and the independent figure on top.
set stream [open $out_dir/macro_nets.csv w]
puts $stream "instance,master,pin,net"
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    set name [get_full_name $macro]
    set master [get_property $macro ref_name]
    foreach pin {A_CLK A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN} {
        set net [get_full_name [get_nets -of_objects [get_pins $name/$pin]]]
        puts $stream "$name,$master,$pin,$net"
    }
}
close $stream
puts [exec python3 [file join [file dirname [info script]] power_grid.py] macros \
    --vcd $::env(POWER_VCD) --nets $out_dir/macro_nets.csv \
    --lib-dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --out $out_dir/macro_power.csv]

set supply 1.2

# Rail current
# Pads take their own current from the supply pads next to them, so they
# are left out of the grid's load, as in the sign-off figure.
set report [exec cat $out_dir/power.rpt]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> design_w
regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> pad_w
set total_w [expr {$design_w - $pad_w}]
foreach pad [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"] {
    set_pdnsim_inst_power -inst [get_full_name $pad] -power 0.0
}

set own_w [dict create]
foreach line [split [exec cat $out_dir/macros.rpt] \n] {
    if {[regexp {^\s*([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+([-+0-9.e]+)\s+(\S+)$} $line -> internal switching leakage total name]} {
        dict set own_w [string map {\\ {}} $name] $total
    }
}
set stream [open $out_dir/macro_power.csv]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line ,] name master edges accesses exact_mw independent_mw
    set correction_w [expr {($exact_mw - $independent_mw) * 1e-3}]
    set_pdnsim_inst_power -inst $name -power [expr {[dict get $own_w $name] + $correction_w}]
    set total_w [expr {$total_w + $correction_w}]
}
close $stream
set stream [open $out_dir/summary.json w]
puts $stream [format {{"power_mw": %.2f, "current_ma": {"VDD": %.2f, "VSS": %.2f}}} \
    [expr {$total_w * 1e3}] [expr {$total_w / $supply * 1e3}] [expr {$total_w / $supply * 1e3}]]
close $stream
puts [format "grid load: %.2f mW without pads, SRAM accesses counted exactly" [expr {$total_w * 1e3}]]

# Sources
# Each core supply pad feeds its net through its bus pin in the pad ring,
# which the ring's straps reach. We take that pin on its highest layer
# (TopMetal2 for VDD, TopMetal1 for VSS) and leave out the thin pin at the
# bond pad edge, which the grid has no wire to.
set block [ord::get_db_block]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set pad_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
set microns [$block getDbUnitsPerMicron]
foreach {net master} $pad_masters {
    set pin [string tolower $net]
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set stream [open $out_dir/$net.vsrc w]
    set sources 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set transform [$inst getTransform]
        set top_level 0
        set top_rects {}
        foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                if {min([$rect dx], [$rect dy]) < 5 * $microns} {
                    continue
                }
                if {[$layer getRoutingLevel] > $top_level} {
                    set top_level [$layer getRoutingLevel]
                    set top_rects {}
                }
                if {[$layer getRoutingLevel] == $top_level} {
                    lappend top_rects $rect
                }
            }
        }
        foreach rect $top_rects {
            set x [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $microns}]
            set y [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $microns}]
            set size [expr {min([$rect dx], [$rect dy]) / double($microns)}]
            puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
            incr sources
        }
    }
    close $stream
    puts "$net sources: $sources"
}

# Static solution of each rail
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc \
        -voltage_file $out_dir/$net.voltage.csv \
        -enable_em -em_outfile $out_dir/$net.current.csv \
        -error_file $out_dir/$net.errors.txt
}

# Grid shapes, for the current density check
set stream [open $out_dir/grid_shapes.csv w]
puts $stream "net,kind,layer,x1,y1,x2,y2,cuts"
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} {
                    set via [$wire getTechVia]
                }
                set layers {}
                set cuts 0
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                        incr cuts
                        set cut_layer [$layer getName]
                    }
                }
                puts $stream [format "%s,via,%s,%.3f,%.3f,%.3f,%.3f,%d" $net $cut_layer \
                    [expr {[$wire xMin] / double($microns)}] [expr {[$wire yMin] / double($microns)}] \
                    [expr {[$wire xMax] / double($microns)}] [expr {[$wire yMax] / double($microns)}] $cuts]

                # Metal of the via, which the solver also puts segments on
                lassign [$wire getViaXY] via_x via_y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    puts $stream [format "%s,viametal,%s,%.3f,%.3f,%.3f,%.3f,0" $net [$layer getName] \
                        [expr {([$box xMin] + $via_x) / double($microns)}] \
                        [expr {([$box yMin] + $via_y) / double($microns)}] \
                        [expr {([$box xMax] + $via_x) / double($microns)}] \
                        [expr {([$box yMax] + $via_y) / double($microns)}]]
                }
            } else {
                puts $stream [format "%s,wire,%s,%.3f,%.3f,%.3f,%.3f,0" $net [[$wire getTechLayer] getName] \
                    [expr {[$wire xMin] / double($microns)}] [expr {[$wire yMin] / double($microns)}] \
                    [expr {[$wire xMax] / double($microns)}] [expr {[$wire yMax] / double($microns)}]]
            }
        }
    }
}
close $stream

# Supply pins of the instances, which carry the rest of the segments
set stream [open $out_dir/pin_shapes.csv w]
puts $stream "net,instance,master,pin,layer,x1,y1,x2,y2"
foreach net {VDD VSS} {
    foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        set mterm [$iterm getMTerm]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                set rect [$box getBox]
                $transform apply $rect
                puts $stream [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $net [$inst getName] \
                    [[$inst getMaster] getName] [$mterm getName] [$layer getName] \
                    [expr {[$rect xMin] / double($microns)}] [expr {[$rect yMin] / double($microns)}] \
                    [expr {[$rect xMax] / double($microns)}] [expr {[$rect yMax] / double($microns)}]]
            }
        }
    }
}
close $stream
