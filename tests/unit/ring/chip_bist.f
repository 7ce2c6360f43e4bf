$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
../../../rtl/clock_mux.sv
../../../rtl/clock_gate.sv
../../../rtl/reset_mux.sv
../../../rtl/clock_reset.sv
../../../rtl/sram_2048x64.sv
../../../rtl/sram_512x32.sv
../../../rtl/sram_256x16.sv
../../../rtl/rc_fifo_bank.sv
../../../rtl/rc_fifo.sv
../../../rtl/wobble_loop.sv
../../../rtl/adip_demod.sv
../../../rtl/adip_assembler.sv
../../../rtl/sync_search.sv
../../../rtl/flywheel.sv
../../../rtl/decoder_17pp.sv
../../../rtl/row_splitter.sv
../../../rtl/cluster_write.sv
../../../rtl/cluster_read.sv
../../../rtl/cluster_buffer.sv
../../../rtl/output_port.sv
../../../rtl/mbist.sv
../../../rtl/entry_counters.sv
../../../rtl/ring_node.sv
../../../rtl/ring_registers.sv
../../../rtl/ring_crossing.sv
../../../rtl/wfd_core.sv
../../../rtl/altaya_wfd.sv
chip_bist_tb.sv
