# Layout stages from floorplan to detailed placement, and their reports

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC     ?= constraints/func.sdc
FLOW_COMMON   = flow/stage.tcl flow/settings.tcl
FLOW_ENV      = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
                FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
                FLOW_SDC=$(abspath $(FLOW_SDC))

.PHONY: floorplan place flow-report flow-picture

floorplan: $(FLOW_RESULTS)/pdn/pdn.odb
place: $(FLOW_RESULTS)/place/place.odb

# One stage: its script, its hooks, the stage before and the settings, by content
define flow_stage
$(FLOW_RESULTS)/$(1)/$(1).odb: $(call stamp,flow/$(1).tcl $(FLOW_COMMON) $(call pnr_hooks,$(1)) $(2))
	mkdir -p $$(@D)
	$(FLOW_ENV) /usr/bin/time -f '$(1) %e s' -o $$(@D)/time.txt $(PNR_RUN) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	    || { tail -20 $$(@D)/$(1).log; false; }
	cat $$(@D)/time.txt
endef
$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,io,$(FLOW_RESULTS)/floorplan/floorplan.odb))
$(eval $(call flow_stage,macros,$(FLOW_RESULTS)/io/io.odb))
$(eval $(call flow_stage,scan_swap,$(FLOW_RESULTS)/macros/macros.odb))
$(eval $(call flow_stage,pdn,$(FLOW_RESULTS)/scan_swap/scan_swap.odb))
$(eval $(call flow_stage,global_place,$(FLOW_RESULTS)/pdn/pdn.odb))
$(eval $(call flow_stage,scan_stitch,$(FLOW_RESULTS)/global_place/global_place.odb))
$(eval $(call flow_stage,place,$(FLOW_RESULTS)/scan_stitch/scan_stitch.odb $(FLOW_SDC)))

$(FLOW_RESULTS)/place/place.def $(FLOW_RESULTS)/place/place.v: $(FLOW_RESULTS)/place/place.odb ;

# Placed timing, SRAM input hold, row crossings and utilization
flow-report: $(FLOW_RESULTS)/place/place.odb
	mkdir -p $(FLOW_RESULTS)/report
	$(FLOW_ENV) $(PNR_RUN) flow/report.tcl > $(FLOW_RESULTS)/report/report.log 2>&1 \
	    || { tail -20 $(FLOW_RESULTS)/report/report.log; false; }
	grep -E '^(worst|tns|SRAM|row)' $(FLOW_RESULTS)/report/report.log
	cat $(FLOW_RESULTS)/report/corridors.rpt
	python3 scripts/utilization.py $(FLOW_RESULTS)/place/place.def --json $(FLOW_RESULTS)/report/utilization.json

# Pictures of the floorplan and of the placed design
flow-picture: $(FLOW_RESULTS)/pdn/pdn.odb $(FLOW_RESULTS)/place/place.odb
	python3 scripts/picture.py $(FLOW_RESULTS)/pdn/pdn.def $(FLOW_RESULTS)/pdn/floorplan.png
	python3 scripts/picture.py $(FLOW_RESULTS)/place/place.def $(FLOW_RESULTS)/place/place.png

# Clock trees, hold repair and routing
.PHONY: cts hold route final gds

$(eval $(call flow_stage,cts,$(FLOW_RESULTS)/place/place.odb $(wildcard constraints/*.sdc)))
$(eval $(call flow_stage,hold,$(FLOW_RESULTS)/cts/cts.odb))
$(eval $(call flow_stage,global_route,$(FLOW_RESULTS)/hold/hold.odb))
$(eval $(call flow_stage,antenna,$(FLOW_RESULTS)/global_route/global_route.odb))
$(eval $(call flow_stage,detailed_route,$(FLOW_RESULTS)/antenna/antenna.odb))
$(eval $(call flow_stage,fill,$(FLOW_RESULTS)/detailed_route/detailed_route.odb))
$(eval $(call flow_stage,final,$(FLOW_RESULTS)/fill/fill.odb))
$(FINAL_DEF) $(FLOW_RESULTS)/final/final.v: $(FLOW_RESULTS)/final/final.odb ;

cts: $(FLOW_RESULTS)/cts/cts.odb
hold: $(FLOW_RESULTS)/hold/hold.odb
route: $(FLOW_RESULTS)/detailed_route/detailed_route.odb
final: $(FLOW_RESULTS)/final/final.odb
gds: $(FINAL_GDS)

# Final GDS: the kit's seal ring, then the cells' layouts and metal fill
SEAL_SCRIPT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
DIE_SIZE   := $(shell sed -n 's/^set die_area {0 0 \(.*\)}/\1/p' flow/settings.tcl)

# The kit's seal ring script draws its width along y, so the die's height goes in as the width
$(FLOW_RESULTS)/final/sealring.gds: $(call stamp,flow/settings.tcl)
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(SEAL_SCRIPT) \
	    -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) -rd output=$@ > $(@D)/sealring.log 2>&1

$(FINAL_GDS): $(call stamp,$(FINAL_DEF) $(FLOW_RESULTS)/final/sealring.gds scripts/gds_merge.py scripts/utilization.py)
	python3 scripts/gds_merge.py $(FINAL_DEF) $@ --seal $(FLOW_RESULTS)/final/sealring.gds \
	    --threads $(THREADS) 2>&1 | grep -v '^Warning' | tee $(FLOW_RESULTS)/final/gds.log

# Picture of the routed design
$(FLOW_RESULTS)/final/final.png: $(FINAL_DEF)
	python3 scripts/picture.py $(FINAL_DEF) $@
