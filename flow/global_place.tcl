# Global placement

source [file join [file dirname [info script]] stage.tcl]
load_stage pdn

set_routing_layers -signal $signal_layer_min-$signal_layer_max
global_placement -density $place_density

# Output bus registers
# The placer spreads the 13 registers behind the out_ pads over 1.8 mm,
# where the tree builder hangs them on branches whose arrivals differ by
# 0.2 ns. Gathered in channel A, they share neighbouring leaves and the bus
# leaves the chip on one clock arrival. Detailed placement legalizes them
# with the rest.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict with output_register_block {
    set index 0
    foreach port $output_register_ports {
        set inst [pad_register $port]
        set width [[$inst getMaster] getWidth]
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set x_dbu [expr {round(($x - $column * $pitch) * $dbu) - $width}]
        set y_dbu [expr {round($y * $dbu) + $row * $row_height}]
        $inst setLocation $x_dbu $y_dbu
        $inst setPlacementStatus PLACED
        incr index
    }
}

save_stage global_place
