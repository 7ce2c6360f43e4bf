# Tool commands and their options, included by the top Makefile

THREADS ?= 4

# Synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_ENV    = SYNTH_TOP='$(TOP)' \
               SYNTH_RTL='$(abspath $(RTL_FILES))' \
               SYNTH_LIBS='$(LIBS_SLOW)' \
               SYNTH_TECH_LEF='$(LEF_TECH)' \
               SYNTH_LEFS='$(LEFS)' \
               SYNTH_SDC='$(abspath $(SDC_SYNTH))' \
               SYNTH_OUT_DIR='$(abspath $(SYNTH_DIR))' \
               SYNTH_THREADS='$(THREADS)'
SYNTH_RUN    = $(SYNTH_ENV) $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT)

# Layout. A step that needs the layout tool's own commands or options is a hook in tools/hooks,
# which the scripts source from FLOW_HOOKS. A stage's hooks start with its name.
PNR          = laypnr
PNR_OPTIONS  = -exit -threads $(THREADS)
PNR_HOOK_DIR = $(abspath tools/hooks)
PNR_RUN      = env FLOW_HOOKS=$(PNR_HOOK_DIR) $(PNR) $(PNR_OPTIONS)
pnr_hooks    = $(wildcard tools/hooks/$(1)_*.tcl)

# Simulation, four-state; netlists run without the kit's specify blocks
SIM            = poppy sim
SIM_OPTIONS    = --timescale 1ns/1ps
SIM_GATE_FLAGS = -nospecify
SIM_RUN        = $(SIM) $(SIM_OPTIONS)
SIM_THREADS    = --threads $(THREADS)
SIM_TOP        = --top

# Equivalence. Bond pads are not in the RTL and have a pin on the port's net, which the checker will
# not ignore, so they are cut from its copy of the netlist. Corners and fillers have no pins and are
# ignored. Pads are compared at their pins, so a scan_en held at the port would not reach the scan
# cells behind its pad: the scan cells' enables are tied low in the copy instead (EQUIV_SCAN_OFF).
EQUIV          = eqcheck
EQUIV_WRITER   = python3 tools/eqcheck_job.py
EQUIV_DROPPED  = bondpad_70x70
EQUIV_PHYSICAL = sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 \
                 sg13g2_Filler4000 sg13g2_Filler10000 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
                 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp
EQUIV_SCAN_OFF = --hold 'scan_en=0' --tie "sg13g2_sdf*/SCE=1'b0"
EQUIV_RUN      = $(EQUIV_WRITER) --threads $(THREADS) --top $(TOP) \
                 --clocks '$(CLOCK_PORTS)' \
                 --rtl '$(abspath $(RTL_FILES))' \
                 --libs '$(LIBS_SLOW)' \
                 --drop '$(EQUIV_DROPPED)' \
                 --ignore '$(EQUIV_PHYSICAL)'

# Placed-design checks of the layout tool
CHECK_PLACED_RUN = CHECK_TECH_LEF='$(LEF_TECH)' CHECK_LEFS='$(LEFS)' CHECK_LIBS='$(LIBS_SLOW)' \
                   python3 tools/check_placed.py --threads $(THREADS)
