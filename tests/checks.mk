# Scan shift and reset checks, included by the top Makefile

CHECKS_DIR   = $(BUILD)/checks
CHECK_MODELS = $(KIT_MODELS) tests/scan/bondpad_70x70.v

.PHONY: checks check-scan check-reset check-reset-rtl check-reset-netlist check-simulator units check-bist

checks: check-scan check-reset

SIGNOFF_EXTRA += check-scan check-reset check-bist

check-simulator:
	$(if $(and $(SIM_TOP),$(SIM_THREADS)),,$(error tools/tools.mk must define SIM_TOP and SIM_THREADS))

# Scan shift through every chain of the stitched netlist, then capture
# patterns whose expected response an RTL run with the same register state
# writes. The chain order normally comes from the simulated netlist itself.
# SCAN_ORDER_NETLIST can name another one, so that a damaged copy is judged
# against the good order.
SCAN_NETLIST       ?= $(PLACED_NETLIST)
SCAN_ORDER_NETLIST ?= $(SCAN_NETLIST)
SCAN_DIR            = $(CHECKS_DIR)/scan
SCAN_PATTERNS      ?= 4
SCAN_SEED          ?= 1

check-scan: check-simulator $(SCAN_NETLIST) $(SCAN_ORDER_NETLIST)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_ORDER_NETLIST) --out $(SCAN_DIR) | tee $(SCAN_DIR)/chains.log
	python3 scripts/scan_capture.py $(SCAN_DIR)/chains.txt --netlist $(SCAN_NETLIST) --out $(SCAN_DIR) \
	    --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED)
	$(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_THREADS) $(SIM_TOP) capture_rtl_tb \
	    $(KIT_MODELS) $(RTL_FILES) $(SCAN_DIR)/capture_rtl_tb.sv > $(SCAN_DIR)/capture_rtl.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/capture_rtl.log; false; }
	grep '^CAPTURE RTL' $(SCAN_DIR)/capture_rtl.log
	/usr/bin/time -f 'scan shift and capture %e s' -o $(SCAN_DIR)/time.txt \
	    $(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_THREADS) $(SIM_TOP) scan_tb +incdir+$(SCAN_DIR) +capture=$(SCAN_DIR) \
	    $(CHECK_MODELS) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains_pkg.sv tests/scan/scan_tb.sv \
	    > $(SCAN_DIR)/scan.log 2>&1; status=$$?; \
	grep -E '^(chain|capture|[0-9]+ shifts|SCAN|ERROR)' $(SCAN_DIR)/scan.log; \
	cat $(SCAN_DIR)/time.txt; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log

# Outputs known after reset, on the RTL and on the synthesized netlist when
# there is one. RESET_NETLIST can name another netlist.
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_DIR      = $(CHECKS_DIR)/reset

check-reset: check-reset-rtl $(if $(wildcard $(RESET_NETLIST)),check-reset-netlist)

check-reset-rtl: check-simulator
	mkdir -p $(RESET_DIR)
	/usr/bin/time -f 'reset rtl %e s' -o $(RESET_DIR)/rtl_time.txt \
	    $(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_THREADS) $(SIM_TOP) reset_tb \
	    $(KIT_MODELS) $(RTL_FILES) tests/reset/reset_tb.sv > $(RESET_DIR)/rtl.log 2>&1; status=$$?; \
	grep -E 'unknown|reads|ID |answered|checked|RESET|ERROR' $(RESET_DIR)/rtl.log; \
	cat $(RESET_DIR)/rtl_time.txt; \
	test $$status -eq 0 && grep -q '^RESET PASS' $(RESET_DIR)/rtl.log

check-reset-netlist: check-simulator $(RESET_NETLIST)
	mkdir -p $(RESET_DIR)
	/usr/bin/time -f 'reset netlist %e s' -o $(RESET_DIR)/netlist_time.txt \
	    $(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_THREADS) $(SIM_TOP) reset_tb \
	    $(CHECK_MODELS) $(RESET_NETLIST) tests/reset/reset_tb.sv > $(RESET_DIR)/netlist.log 2>&1; status=$$?; \
	grep -E 'unknown|reads|ID |answered|checked|RESET|ERROR' $(RESET_DIR)/netlist.log; \
	cat $(RESET_DIR)/netlist_time.txt; \
	test $$status -eq 0 && grep -q '^RESET PASS' $(RESET_DIR)/netlist.log

# Memory BIST on the routed netlist, started and read through the ring, with
# stuck read bits forced at two macros' pins in its second run
BIST_NETLIST ?= $(FLOW_RESULTS)/final/final.v
BIST_DIR      = $(CHECKS_DIR)/bist

check-bist: check-simulator $(BIST_NETLIST)
	mkdir -p $(BIST_DIR)
	/usr/bin/time -f 'bist netlist %e s' -o $(BIST_DIR)/time.txt \
	    $(SIM_RUN) $(SIM_GATE_FLAGS) $(SIM_THREADS) $(SIM_TOP) chip_bist_tb +define+NETLIST \
	    $(CHECK_MODELS) $(BIST_NETLIST) tests/unit/ring/chip_bist_tb.sv > $(BIST_DIR)/bist.log 2>&1; status=$$?; \
	grep -E '^(FAIL|BENCH)|run:|rror' $(BIST_DIR)/bist.log; \
	cat $(BIST_DIR)/time.txt; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(BIST_DIR)/bist.log

# Unit benches: each unit at one and two lanes on the same streams, the
# flywheel's pair proof, and the ring, reset and BIST benches
UNIT_SCRIPTS = tests/unit/wobble/run.sh \
               tests/unit/decoder_chain/run.sh \
               tests/unit/decoder_chain/lanes.sh \
               tests/unit/decoder_chain/proof.sh \
               tests/unit/decoder_chain/decoder_lanes.sh \
               tests/unit/cluster/run.sh \
               tests/unit/mutants/run.sh \
               tests/unit/ring/run.sh
UNITS_DIR = $(BUILD)/units

units:
	mkdir -p $(UNITS_DIR)
	status=0; for script in $(UNIT_SCRIPTS); do \
	    log=$(UNITS_DIR)/$$(echo $$script | tr / _).log; \
	    if sh $$script > $$log 2>&1; then echo "pass  $$script"; else echo "FAIL  $$script (see $$log)"; status=1; fi; \
	done; exit $$status
