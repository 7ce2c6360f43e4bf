# Altaya-WFD build: checks, synthesis, layout and sign-off

TOP      = altaya_wfd
CONFIG   = signoff/$(TOP).toml
BUILD    = build

SHELL       = /bin/bash
.SHELLFLAGS = -o pipefail -c

# Sources, in the order that design.json gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCK_PORTS = core_clk rc_clk ring_clk

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_LARGE   = RM_IHPSG13_1P_2048x64_c2_bm_bist
SRAM_SMALL   = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

LIBS_SLOW = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(PLATFORM_DIR)/lib/$(SRAM_LARGE)_slow_1p08V_125C.lib \
            $(foreach sram,$(SRAM_SMALL),$(KIT_DIR)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
LEF_TECH  = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LEFS      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(PLATFORM_DIR)/lef/sg13g2_io.lef \
            $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
            $(PLATFORM_DIR)/lef/$(SRAM_LARGE).lef \
            $(foreach sram,$(SRAM_SMALL),$(KIT_DIR)/sg13g2_sram/lef/$(sram).lef)
KIT_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
             $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(foreach sram,$(SRAM_LARGE) $(SRAM_SMALL),$(KIT_DIR)/sg13g2_sram/verilog/$(sram).v)

# Constraints
MODES     = func bist shift capture
SDC_SYNTH = constraints/func.sdc

# Outputs
SYNTH_DIR      = $(BUILD)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v
FLOW_RESULTS  ?= $(BUILD)/flow
export FLOW_RESULTS
PLACED_DEF    ?= $(FLOW_RESULTS)/place/place.def
PLACED_NETLIST ?= $(FLOW_RESULTS)/place/place.v
FINAL_DEF     ?= $(FLOW_RESULTS)/final/final.def
FINAL_GDS     ?= $(FLOW_RESULTS)/final/final.gds

# Content stamps: a stage depends on the stamps of its inputs, and a stamp is rewritten only when its
# file's content changes, so a stage is redone when an input's content changes, not its date.
STAMPS = $(BUILD)/stamps
stamp  = $(patsubst %,$(STAMPS)/%.md5,$(1))
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cut -d' ' -f1 | cmp -s - $@ 2>/dev/null || md5sum $< | cut -d' ' -f1 > $@
.PHONY: FORCE
FORCE:
.PRECIOUS: $(STAMPS)/%.md5

# Own checks of a sign-off run, added by the make files that define them
SIGNOFF_EXTRA ?=

include tools/tools.mk
-include flow/flow.mk
-include flow/views.mk
-include tests/checks.mk
-include flow/checks.mk
SIGNOFF_EXTRA += check-ir check-em equiv-routed

.PHONY: rtl-lint cases synth equiv equiv-placed early early-synth check-floorplan check-placed bench mutants ci equiv-routed \
        signoff clean

# RTL lint, of the chip at 24 channel bits and of the core at 12. Only findings in our own files count. The pads' supply pins are waived, because the RTL
# leaves them to the layout's global connections. SYNCASYNCNET is off because STATUS reports the
# domain resets as data, and PINCONNECTEMPTY because unused outputs are left open by name.
rtl-lint:
	mkdir -p $(BUILD)/lint
	printf '%s\n' '`verilator_config' \
	    'lint_off -rule PINMISSING -file "*/$(TOP).sv" -match "*missing pin: '"'"'*v??'"'"'"' \
	    'lint_off -rule UNUSEDSIGNAL -file "*/$(TOP).sv" -match "*_pad*"' \
	    > $(BUILD)/lint/waivers.vlt
	verilator --lint-only --timing -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	    -Wno-SYNCASYNCNET -Wno-PINCONNECTEMPTY --top-module $(TOP) $(BUILD)/lint/waivers.vlt \
	    $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) 2>&1 | tee $(BUILD)/lint/lint.log
	verilator --lint-only --timing -Wall -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	    -Wno-SYNCASYNCNET -Wno-PINCONNECTEMPTY --top-module wfd_core -GCHANNEL_BITS=12 $(BUILD)/lint/waivers.vlt \
	    $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) 2>&1 | tee $(BUILD)/lint/lint_12.log
	! grep -h -E '^%Error|^%Warning-[A-Z0-9_]+: rtl/' $(BUILD)/lint/lint.log $(BUILD)/lint/lint_12.log

# Test inputs from the reference model
cases:
	if [ -f model/make_cases.py ]; then python3 model/make_cases.py; fi

# Synthesis at the slow corner
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT) design.json)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence of the synthesized, placed and routed netlists with the RTL
equiv: $(SYNTH_NETLIST)
	$(EQUIV_RUN) --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages --work $(BUILD)/equiv/synth

equiv-placed: $(PLACED_NETLIST)
	$(EQUIV_RUN) $(EQUIV_SCAN_OFF) --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --work $(BUILD)/equiv/placed

# The routed netlist, hold, repair and antenna cells included
equiv-routed: $(FLOW_RESULTS)/final/final.v
	$(EQUIV_RUN) $(EQUIV_SCAN_OFF) --netlist $< --stages $(SYNTH_DIR)/stages --work $(BUILD)/equiv/routed

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff_early

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) -j $(THREADS) --out $(BUILD)/signoff_early_synth

# Placed design against the floorplan, scan and layout rules
check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

check-placed: $(PLACED_DEF)
	$(CHECK_PLACED_RUN) --def $(PLACED_DEF) --modes '$(MODES)' --out $(BUILD)/check_placed

# Testbench on the RTL with its coverage, and the mutants that it must catch
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff_bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff_mutants

# Signal wires on Metal1 to Metal5, and ports above Metal5 only on bond pads
check-layers: $(FINAL_DEF)
	python3 scripts/check_signal_layers.py $(FINAL_DEF)

SIGNOFF_EXTRA += check-layers

# What CI runs on every landing, in this order
.NOTPARALLEL: ci
ci: rtl-lint bench units mutants synth equiv check-reset early-synth check-placed early check-floorplan check-scan equiv-placed

# Every level from a clean checkout to GDS, the sign-off run and our own checks
# A whole run writes its figures to runs/signoff.csv. The own checks run even when the sign-off run fails,
# and the target fails when either does. make signoff SIGNOFF_FLAGS=--release applies the release bars instead,
# since the sign-off command takes --release and --record only in separate runs.
SIGNOFF_FLAGS ?= --record
signoff: synth equiv $(FINAL_DEF) $(FINAL_GDS)
	rc=0; signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || rc=$$?; \
	$(if $(SIGNOFF_EXTRA),$(MAKE) -k $(SIGNOFF_EXTRA) || rc=1;) \
	echo "make signoff: sign-off run and own checks exit $$rc"; exit $$rc

clean:
	rm -rf $(BUILD)/lint $(SYNTH_DIR) $(BUILD)/equiv $(BUILD)/signoff_* $(BUILD)/check_placed
