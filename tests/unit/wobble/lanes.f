rtl/wobble_loop.sv
rtl/adip_demod.sv
rtl/entry_counters.sv
tests/unit/wobble/lanes_tb.sv
