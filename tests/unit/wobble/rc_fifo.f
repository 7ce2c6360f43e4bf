rtl/sync_2ff.sv
rtl/rc_fifo_bank.sv
rtl/rc_fifo.sv
tests/unit/wobble/rc_fifo_tb.sv
