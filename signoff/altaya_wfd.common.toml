# Views, modes, corners, memories and exceptions of every configuration of the chip

# The kit's density deck runs on one core. On this 4.1 x 2.8 mm die its
# Metal1 area step took 20 minutes and each 800 um metal window rule over
# 30, so it needs an estimated six hours in all, over the three hours that
# the decks get on a large die. Patience 3 triples every tool's time-out.
patience = 3

# Kit views with the pad ring
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# The extra rules run on one core and take over an hour on this die;
# a release over 10,000 cells leaves them out too
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Pad Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement and are only live with scan_en high in test mode"

# Power from a window in which one half fills while the other is read out
# (cluster 0 is read from about 1.22 ms to 2.10 ms while cluster 1 fills)
[power]
workload = "test=workload"
from_ns = 1300000
to_ns = 2000000

# Output pads against the board
[[timing.macro_pin]]
name = ["pad_out_*/pad", "pad_ring_dout/pad", "pad_ring_irq/pad"]
reason = "the board's 5 pF load lies above the output pad's Liberty limit of 2.1 pF but inside its delay tables, which reach 15 pF"

# Crossings between core_clk, rc_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["core.input_fifo.even_bank.wr_gray", "core.input_fifo.even_bank.rd_gray",
        "core.input_fifo.odd_bank.wr_gray", "core.input_fifo.odd_bank.rd_gray",
        "core.input_fifo.wr_state", "core.input_fifo.rd_state"]
reason = "FIFO Gray pointers of both banks and each side's ready flag, each through its own two-flop synchronizer into the other side"

[[crossing]]
scheme = "synchroniser"
from = ["core.assembler.adip_unit_sync", "core.bist.done", "core.bist.fail_any", "core.bist.refused", "core.bist.busy",
        "core.buffer.cluster_overrun", "core.clocks.datapath_hold", "core.clocks.rc_in_reset", "core.counters.adip_word_seen",
        "core.decoder.frame_locked", "core.decoder.illegal_run_seen", "core.input_fifo.overflow", "core.splitter.unit_known",
        "core.wobble.wobble_locked"]
reason = "status levels of the core and read-channel domains, each through a two-flop synchronizer into the ring's STATUS register"

[[crossing]]
scheme = "synchroniser"
from = ["core.registers.bist_request", "core.registers.config_update", "core.registers.snapshot_request",
        "core.crossing.bist_acknowledge", "core.crossing.snapshot_acknowledge"]
reason = "toggle handshakes between the ring and the core, one synchronizer each way"

[[crossing]]
scheme = "synchroniser"
from = ["core.registers.core_soft_reset", "core.registers.rc_soft_reset"]
reason = "the ring's soft-reset bits, synchronized into the core and read-channel domains"

[[crossing]]
scheme = "qualified"
from = ["core.input_fifo.even_bank.storage", "core.input_fifo.odd_bank.storage"]
reason = "FIFO words, written before the write pointer moves and read only once its synchronized copy shows them"

[[crossing]]
scheme = "qualified"
from = ["core.registers.config_coast", "core.registers.config_nco_inc", "core.registers.config_loop_gain"]
reason = "ring configuration, held while the synchronized update toggle loads the core's shadow registers"

[[crossing]]
scheme = "qualified"
from = ["core.crossing.hold_*"]
reason = "status snapshot, held in the core while the ring loads it on the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asserts every domain at once and releases through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode every domain reset is taken from rst_n directly, so that scan controls it, and rst_n is held inactive in shift"
