# ECO 1 (ring_irq active low) on the routed database of release 1.0.1
#
# These targets run at commit fd35ea2, whose Makefile includes this file
# ('make eco', 'make signoff-eco'). Later layouts take the change from the
# RTL, so the Makefile no longer includes it, and the patch in eco/, the ECO
# script flow/eco.tcl, scripts/eco_cone.py, scripts/eco_design.py and the
# configuration signoff/altaya_wfd_eco1.toml are kept only for that commit.

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FLOW    = $(ECO_DIR)/flow
ECO_CONFIG  = signoff/$(TOP)_eco1.toml
ECO_NETLIST = $(ECO_DIR)/synth/$(TOP).v
ECO_DEF     = $(ECO_FLOW)/final/final.def
ECO_GDS     = $(ECO_FLOW)/final/final.gds
ECO_START   = $(FLOW_RESULTS)/final/final.odb

# The patched copy builds and checks itself with the project's own make
# files, into the ECO's build folder. Its final database is the ECO's, so
# make must never rebuild it there from the copy's flow stages (-o).
ECO_MAKE = $(MAKE) -C $(ECO_SRC) BUILD=$(abspath $(ECO_DIR)) FLOW_RESULTS=$(abspath $(ECO_FLOW)) \
           THREADS=$(THREADS) -o $(abspath $(ECO_FLOW))/final/final.odb -o $(abspath $(ECO_GDS))

.PHONY: eco eco-src eco-synth eco-equiv eco-checks eco-views

eco: $(ECO_DEF) $(ECO_GDS) $(ECO_DIR)/design.json eco-equiv

# Copy of the project with the ECO's RTL and testbench patches. It is
# patched in a staging folder and only files whose content changed are
# written to the copy, so that its own stages see no new dates.
eco-src:
	rm -rf $(ECO_DIR)/stage
	mkdir -p $(ECO_DIR)/stage $(ECO_SRC)
	tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_DIR)/stage
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_DIR)/stage -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -r --links --perms --checksum --delete $(ECO_DIR)/stage/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/stage

$(ECO_DIR)/design.json: eco-src scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC) --out $@

# Synthesis of the patched copy, and its proof against the patched RTL
$(ECO_NETLIST): eco-src
	$(ECO_MAKE) synth

eco-synth: $(ECO_NETLIST)

eco-equiv: $(ECO_NETLIST)
	$(ECO_MAKE) equiv

# Cells of every cone that the patch changed, as the ECO script reads them
$(ECO_DIR)/cone/plan.tcl: $(SYNTH_NETLIST) $(ECO_NETLIST) scripts/eco_cone.py
	mkdir -p $(@D)
	python3 scripts/eco_cone.py $(SYNTH_NETLIST) $(ECO_NETLIST) $(addprefix --lib ,$(LIBS_SLOW)) \
	    --plan $@ --report $(@D)/cone.txt
	cat $(@D)/cone.txt

# The change on the routed database, then fill, GDS merge and extraction
ECO_ENV = ECO_START=$(abspath $(ECO_START)) ECO_PLAN=$(abspath $(ECO_DIR)/cone/plan.tcl) \
          FLOW_RESULTS=$(abspath $(ECO_FLOW)) FLOW_SDC=$(abspath constraints/func.sdc)

$(ECO_FLOW)/final/final.odb: $(ECO_START) $(ECO_DIR)/cone/plan.tcl $(call stamp,flow/eco.tcl $(FLOW_COMMON))
	rm -rf $(ECO_FLOW)
	mkdir -p $(@D)
	$(ECO_ENV) /usr/bin/time -f 'eco %e s' -o $(@D)/time.txt $(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 \
	    || { tail -20 $(@D)/eco.log; false; }
	grep -E '^(eco|worst|cells|nets|antenna)' $(@D)/eco.log
	cat $(@D)/time.txt

$(ECO_DEF) $(ECO_FLOW)/final/final.v: $(ECO_FLOW)/final/final.odb ;

$(ECO_GDS): $(ECO_DEF) $(FLOW_RESULTS)/final/sealring.gds scripts/gds_merge.py
	python3 scripts/gds_merge.py $(ECO_DEF) $@ --seal $(FLOW_RESULTS)/final/sealring.gds \
	    --threads $(THREADS) 2>&1 | grep -v '^Warning' | tee $(ECO_FLOW)/final/gds.log

# The project's own checks on the ECO's routed netlist, in the patched copy
ECO_CHECK_VARS = SCAN_NETLIST=$(abspath $(ECO_FLOW))/final/final.v \
                 RESET_NETLIST=$(abspath $(ECO_FLOW))/final/final.v

eco-checks: $(ECO_DEF) $(ECO_FLOW)/final/final.v
	$(ECO_MAKE) $(ECO_CHECK_VARS) -k $(SIGNOFF_EXTRA)

# Hand-off views of the ECO's database, whose pin order must be the release's
eco-views: views $(ECO_DEF) $(ECO_GDS)
	$(ECO_MAKE) views
	cmp $(VIEWS_DIR)/pin_order.csv $(ECO_DIR)/views/pin_order.csv && echo "pin order of the ECO: unchanged"
