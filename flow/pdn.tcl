# Core ring, mesh, rails and SRAM stripes

source [file join [file dirname [info script]] stage.tcl]
load_stage scan_swap

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The ring sits in the 40 um between the core and the pads and takes the
# core supply pads' pins. Metal1 rails reach the mesh by via stacks, so no
# Metal5 is drawn over the channels.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths [dict get $core_ring width] -spacings [dict get $core_ring spacing] \
    -core_offsets [dict get $core_ring offset] -connect_to_pads

# The rails stop at the core edge. Joined to the ring they ran in parallel
# with the mesh, and in BIST the west rails carried the ring's current to
# the first mesh stripe 75 um in, above the Metal1 current limit.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width [dict get $mesh width] \
    -pitch [dict get $mesh pitch] -offset [dict get $mesh offset] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width [dict get $mesh width] \
    -pitch [dict get $mesh pitch] -offset [dict get $mesh offset] -extend_to_core_ring
# The rail vias are kept to four cuts across, not the stripe's 5 um. Full
# stacks every 18.9 um left a gcell with one of them 5 to 7 of its 23
# upright tracks on Metal2 and Metal4, and channel A overflowed there.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 stripes cross the upright Metal4 pins of VDD!, VDDARRAY! and VSS!.
# The short VDD! pins lie within 38.8 um of the pin edge. The offset counts
# from the lower edge in either orientation, and with VDD first it puts a
# VDD stripe over those pins in R0 and in MX for all three sizes.
define_pdn_grid -name sram_grid -macro -cells [join $sram_masters |] -voltage_domains CORE \
    -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width [dict get $macro_stripes width] \
    -pitch [dict get $macro_stripes pitch] -offset [dict get $macro_stripes offset]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
save_stage pdn
