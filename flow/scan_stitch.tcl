# Scan chains stitched by placement, and the scan enable tree

source [file join [file dirname [info script]] stage.tcl]
load_stage global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set band [expr {round($scan_band_height * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]

# Serpentine order over bands of the core, south first
proc serpentine {items} {
    global band core_bottom
    set keyed {}
    foreach {item x y} $items {
        set row [expr {($y - $core_bottom) / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Scan flops
set scan_masters [dict values $scan_master_map]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
    }
}

# Chain ends
# Each chain ends at the output register of its out_data bit, found back
# from the pad through any buffers.
set chain_ends {}
foreach port $scan_out_ports {
    set inst [pad_register $port]
    if {[[$inst getMaster] getName] ni $scan_masters} {
        error "$port is driven by [$inst getName] ([[$inst getMaster] getName]), not by a scan flop"
    }
    lappend chain_ends $inst
}

# Chain heads
# Each chain starts at the read-channel input register that its scan input
# already feeds, so the scan-in path stays inside rc_clk in the functional
# modes and never crosses into core_clk.
set chain_heads {}
foreach port $scan_in_ports {
    set head NULL
    foreach iterm [[[[find_pad $port] findITerm p2c] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] getName] in $scan_masters} {
            set head $inst
        }
    }
    if {$head eq "NULL"} {
        error "no input register behind $port"
    }
    lappend chain_heads $head
}

# Functional clock of a flop
# Its clock pin is traced back through buffers, clock gates and the test
# clock muxes (their A0 input, taken with test_mode low) to a clock port.
proc functional_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "no clock driver behind [$inst getName]"
        }
        set cell [$driver getInst]
        set master_name [[$cell getMaster] getName]
        switch -glob $master_name {
            sg13g2_buf_* - sg13g2_slgcp_* - sg13g2_lgcp_* {
                set input [expr {[string match *gcp* $master_name] ? "CLK" : "A"}]
                set net [[$cell findITerm $input] getNet]
            }
            sg13g2_mux2_* {
                set net [[$cell findITerm A0] getNet]
            }
            default {
                set pad [$cell findITerm pad]
                if {$pad eq "NULL" || [llength [[$pad getNet] getBTerms]] != 1} {
                    error "clock of [$inst getName] comes from [$cell getName] ($master_name)"
                }
                return [[lindex [[$pad getNet] getBTerms] 0] getName]
            }
        }
    }
}

# Balanced segments of one order
# Flops are taken clock by clock (rc_clk, ring_clk, core_clk), each clock
# in serpentine order. In the functional modes every link between two
# clocks is a timing path through the crossing exceptions, so the clocks
# are kept apart and only the chain ends and the two clock boundaries cross.
set by_clock [dict create rc_clk {} ring_clk {} core_clk {}]
foreach inst $flops {
    if {$inst in $chain_ends || $inst in $chain_heads} {
        continue
    }
    set clock [functional_clock $inst]
    if {![dict exists $by_clock $clock]} {
        error "[$inst getName] is clocked by $clock"
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock $clock $inst $x $y
}
set ordered {}
dict for {clock placed} $by_clock {
    puts "scan flops of $clock: [expr {[llength $placed] / 3}]"
    set ordered [concat $ordered [serpentine $placed]]
}
set total [expr {[llength $ordered] + 2 * $scan_chains}]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    set end [expr {$start + $length - 3}]
    lappend chains [concat [list [lindex $chain_heads $chain]] [lrange $ordered $start $end] [list [lindex $chain_ends $chain]]]
    set start [expr {$end + 1}]
}

# Stitch
foreach chain $chains port $scan_in_ports {
    set net [[[find_pad $port] findITerm p2c] getNet]
    set wire 0
    set crossings 0
    set previous_clock rc_clk
    set previous [find_pad $port]
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_[string map {/ _ \\ {}} [$inst getName]]_q]
            $q connect $net
        }
        lassign [$inst getLocation] x y
        lassign [$previous getLocation] previous_x previous_y
        incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous $inst
        set clock [functional_clock $inst]
        if {$clock ne $previous_clock} {
            incr crossings
        }
        set previous_clock $clock
    }
    puts [format "chain %s: %d flops, %.0f um, %d links between clocks, ends at %s" $port [llength $chain] \
        [expr {double($wire) / $dbu}] $crossings [[lindex $chain end] getName]]
}

# Scan enable tree
# Every load of scan_en gets a buffer tree of fanout 8 at most, grouped by
# placement, so that shift and capture see one slew at every enable.
set enable [[[find_pad $scan_enable_port] findITerm p2c] getNet]
set buffer_master [$db findMaster sg13g2_buf_4]
set sinks {}
foreach iterm [$enable getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks $iterm $x $y
    }
}
set level 0
while {[llength $sinks] / 3 > 8} {
    set next {}
    set group 0
    set ordered [serpentine $sinks]
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
        set members [lrange $ordered $first [expr {$first + 7}]]
        set name scan_enable_buffer_${level}_$group
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable
        lappend next [$buffer findITerm A] $x $y
        incr group
    }
    set sinks $next
    incr level
}
puts "scan enable tree: $level levels, [llength [$enable getITerms]] loads at the root"

save_stage scan_stitch
