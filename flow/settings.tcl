# Layout settings of altaya_wfd by stage, in microns and die coordinates

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_2048x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend cell_lefs $sram_dir/lef/$master.lef
}
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set typ_libs [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend typ_libs $sram_dir/lib/${master}_typ_1p20V_25C.lib
    lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set top_module altaya_wfd
set threads 4

# Floorplan
# The core is 7042 sites by 568 rows, with 111.24 um channels between the
# macro rows. Its lower edge is moved up to the next row boundary (96
# rows), so about 360 um of pad ring and seal ring space surround it.
set site CoreSite
set die_area {0 0 4100.16 2872.80}
set core_area {360 362.88 3740.16 2509.92}
set notch {360 362.88 1205.28 914.76}
set signal_layer_min Metal2
set signal_layer_max Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Pad ring
set io_length 180
set io_bondpad bondpad_70x70
set io_bondpad_size 70
set io_sealring_offset 70
set io_corner sg13g2_Corner
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set supply_pad_masters {
    VDD sg13g2_IOPadVdd
    VSS sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}

# Pad order, west to east on the south and north sides and south to north
# on the east and west sides. Each side gives the position of its first pad
# and the pitch. A signal pad is named by its port, a supply pad by its net.
# Positions are whole microns, because the pad rows have 1 um sites and the
# pad placer rounds down to them.
set pad_sides {
    south {start 1210 pitch 100 pads {
        IOVSS IOVDD
        rc_data[11] rc_data[10] rc_data[9] rc_data[8]
        rc_data[7] rc_data[6] rc_data[5] rc_data[4]
        rc_data[3] rc_data[2] rc_data[1] rc_data[0]
        rc_clk
        rc_wobble[7] rc_wobble[6] rc_wobble[5] rc_wobble[4]
        rc_wobble[3] rc_wobble[2] rc_wobble[1] rc_wobble[0]
        IOVDD IOVSS
    }}
    east {start 345 pitch 95 pads {
        VDD VSS IOVDD IOVSS VSS VDD
        out_kind out_erasure out_last out_first out_valid
        out_data[0] out_data[1] out_data[2] out_data[3]
        out_data[4] out_data[5] out_data[6] out_data[7]
        out_clk
        IOVSS IOVDD
    }}
    north {start 1190 pitch 100 pads {
        IOVDD IOVSS VDD VSS
        ring_din ring_dout ring_irq ring_frame
        core_clk
        ring_clk rst_n test_mode scan_en
        VSS VDD IOVSS IOVDD
    }}
    west {start 450 pitch 260 pads {
        IOVSS IOVDD VSS VDD VSS VDD IOVDD IOVSS
    }}
}

# Macros
# Each slot gives the end of its macro's hierarchical name, its lower-left
# corner and its orientation. LDC macros 0 to 4 are half 0 (row N and S2),
# 5 to 9 half 1 (row M and S3). S1 holds both BIS macros and the erasure
# macro.
set macro_halo 20
set row_min_length 10
set macro_slots {
    N1 {inst ldc_store[0]/ram/macro x 381.12 y 1858.76 orient R0}
    N2 {inst ldc_store[1]/ram/macro x 1205.60 y 1858.76 orient R0}
    N3 {inst ldc_store[2]/ram/macro x 2070.08 y 1858.76 orient R0}
    N4 {inst ldc_store[3]/ram/macro x 2934.56 y 1858.76 orient R0}
    M1 {inst ldc_store[5]/ram/macro x 381.12 y 1120.82 orient MX}
    M2 {inst ldc_store[6]/ram/macro x 1205.60 y 1120.82 orient MX}
    M3 {inst ldc_store[7]/ram/macro x 2070.08 y 1120.82 orient MX}
    M4 {inst ldc_store[8]/ram/macro x 2934.56 y 1120.82 orient MX}
    S1A {inst bis_store[0]/ram/macro x 1205.60 y 818.24 orient MX}
    S1E {inst erasure_store/macro x 1662.24 y 890.80 orient MX}
    S1B {inst bis_store[1]/ram/macro x 1205.60 y 546.90 orient MX}
    S2 {inst ldc_store[4]/ram/macro x 2070.08 y 382.88 orient MX}
    S3 {inst ldc_store[9]/ram/macro x 2934.56 y 382.88 orient MX}
}

# Corridors through rows N and M, west edge and width
set corridors {
    N2/N3 {x 1990.08 width 80 row N}
    M1/M2 {x 1165.60 width 40 row M}
    M2/M3 {x 1990.08 width 80 row M}
    M3/M4 {x 2854.56 width 80 row M}
}

# Power grid
set core_ring {width 10 spacing 3 offset 6}
set rail_width 0.44
set mesh {width 5 pitch 37.8 offset 13.6}
set rail_via_columns 4
set macro_stripes {width 4 pitch 50 offset 8}

# Scan
set scan_master_map {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8
set scan_in_ports {rc_data[0] rc_data[1] rc_data[2] rc_data[3] rc_data[4] rc_data[5] rc_data[6] rc_data[7]}
set scan_out_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]}
set scan_enable_port scan_en
set scan_band_height 60

# Placement
# The corridor blockages take about a tenth of the free area, so the
# placer's target density sits well above the 52% utilization.
set place_density 0.70
set utilization_limit 52

# Output bus registers, gathered in channel A in rows of five, westward
# from x and upward from the bottom of the channel (um). The channel's other
# flops reach x 3300. Further east, by the out_data pads, the 13 registers
# made a cluster of their own, whose branch made the whole tree about
# 1.2 ns later.
set output_register_ports {
    out_kind out_erasure out_last out_first out_valid
    out_data[0] out_data[1] out_data[2] out_data[3]
    out_data[4] out_data[5] out_data[6] out_data[7]
}
set output_register_block {x 3300 y 1752 columns 5 pitch 30}

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take 8 sinks at most, and the root is buffered every 150 um on its way
# from the north pads through the N2/N3 corridor.
set cts_cluster_size 8
set cts_buffer_distance 150
set cts_max_skew 0.25

# The SRAM clock pins are built 0.3 ns ahead of the registers, so that the
# flops that drive the macro inputs need fewer hold cells and the read path
# gains as much. Write data, address and enables have several ns to spare.
set sram_clock_advance 0.3

# Repair
# Wire and via RC are scaled by 1.12 in every stage, as sign-off does for
# its slow corner. Setup is repaired to 0.1 ns after the tree, to 0.3 ns on
# the global routes and to 0.4 ns on extracted wires, and slew to 1 ns from
# global routing on. Sign-off read the buffer's read-side paths 0.5 to
# 0.9 ns worse than the flow's own extraction, where weak cells drove long
# wires with 1.5 to 2 ns of slew.
#
# Hold is repaired in the functional and both scan modes, because the scan
# inputs and the reset reach their first registers ahead of the tree in
# test mode. The SRAM clock pins get the SDC's 50 ps of hold uncertainty
# plus 0.1 ns, as the macros' hold needs margin beyond what the placed
# estimate shows.
set rc_scale 1.12
set setup_margin 0.1
set route_setup_margin 0.3
set routed_setup_margin 0.4
set repair_max_slew 1.0
set slew_margin 20
set cap_margin 20
set test_modes {func shift capture}
set sram_hold_uncertainty 0.15
set hold_margin 0.03

# Global route
# Capacity is cut most on Metal2 and Metal3, where pin access crowds. With
# 80 um channels a cut of 0.3 on Metal3 and 0.1 on Metal5 overflowed where
# the M2/M3 corridor opens into each channel, so those two layers keep a
# little more. The SRAM LEFs have no antenna values, so every SRAM input,
# and every gate that an SRAM drives, gets a diode next to it.
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.05}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# Detailed route
set route_threads 8

# Fill
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views
# Extraction uses the kit's nominal rules. The min and max parasitics are
# the nominal ones with every capacitance scaled by the spread of the kit's
# other rule sets, as sign-off does. Each Liberty model is written at one
# library corner with the parasitics that sign-off pairs with it.
set extraction_rules $platform_dir/IHP_rcx_patterns.rules
set extraction_spread {min 0.88 nom 1.0 max 1.12}
set view_corners {
    slow {libs slow_libs rc max}
    typ {libs typ_libs rc nom}
    fast {libs fast_libs rc min}
}
set model_mode func
