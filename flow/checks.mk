# Static IR drop and supply current density

POWER_DIR      = $(FLOW_RESULTS)/power
POWER_DEF     ?= $(FINAL_DEF)
POWER_NETLIST ?= $(FLOW_RESULTS)/final/final.v
POWER_LEF      = $(PLATFORM_DIR)/lef/sg13g2_tech.lef

.PHONY: check-ir check-em power-activity

# Activity windows on the final netlist: a read-out beside a fill, and BIST.
# The BIST window counts from the status read that sees BIST busy and lies
# in March element 4 at addresses 246 down to 6, where all 13 macros access.
POWER_WINDOW_read = +workload=read +start_ns=1500000 +length_ns=40000
POWER_WINDOW_bist = +workload=bist +start_ns=201200 +length_ns=5500
POWER_SDC_read    = constraints/func.sdc
POWER_SDC_bist    = constraints/bist.sdc

$(POWER_DIR)/sim/%.vcd: $(POWER_NETLIST) tests/power/power_tb.sv flow/checks.mk
	mkdir -p $(@D)
	$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_THREADS) $(SIM_TOP) power_tb +incdir+tb \
	    $(CHECK_MODELS) $(POWER_NETLIST) tests/power/power_tb.sv \
	    $(POWER_WINDOW_$*) +vcd=$@ > $(@D)/$*.log 2>&1
	grep -q '^POWER PASS' $(@D)/$*.log

power-activity: $(POWER_DIR)/sim/read.vcd $(POWER_DIR)/sim/bist.vcd

# Power, voltage maps and segment currents of each workload
$(POWER_DIR)/%/summary.json: $(POWER_DIR)/sim/%.vcd $(POWER_DEF) scripts/power_grid.tcl scripts/power_grid.py
	mkdir -p $(@D)
	POWER_DEF=$(POWER_DEF) POWER_SDC=$(POWER_SDC_$*) POWER_VCD=$< POWER_SCOPE=power_tb/dut POWER_OUT=$(@D) \
	    $(PNR_RUN) scripts/power_grid.tcl > $(@D)/run.log 2>&1 || { tail -20 $(@D)/run.log; false; }
	grep -E 'grid load|Worstcase IR drop' $(@D)/run.log

check-ir: $(POWER_DIR)/read/summary.json $(POWER_DIR)/bist/summary.json
	status=0; for workload in read bist; do \
	    python3 scripts/power_grid.py check --dir $(POWER_DIR)/$$workload --summary $(POWER_DIR)/$$workload/summary.json \
	        --workload $$workload --out $(POWER_DIR)/$$workload/ir.json || status=1; \
	done; exit $$status

check-em: $(POWER_DIR)/read/summary.json $(POWER_DIR)/bist/summary.json
	status=0; for workload in read bist; do \
	    python3 scripts/current_density.py --dir $(POWER_DIR)/$$workload --lef $(POWER_LEF) --workload $$workload \
	        --out $(POWER_DIR)/$$workload/current_density.txt || status=1; \
	done; exit $$status
