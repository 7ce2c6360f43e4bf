$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
../../../rtl/clock_mux.sv
../../../rtl/reset_mux.sv
../../../rtl/clock_reset.sv
../../../rtl/ring_node.sv
../../../rtl/ring_registers.sv
../../../rtl/ring_crossing.sv
../../../rtl/entry_counters.sv
../../../rtl/mbist.sv
ring_tb.sv
