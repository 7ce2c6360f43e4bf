# Hand-off views of the routed chip in build/views, and the pin order

VIEWS_DIR  = $(BUILD)/views
FINAL_ODB ?= $(FLOW_RESULTS)/final/final.odb
VIEWS_ENV  = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_SDC=$(abspath constraints/func.sdc) \
             VIEWS_DIR=$(abspath $(VIEWS_DIR))

# Corners come from the settings, so that a new corner needs no change here
settings_keys = $(shell printf 'source flow/settings.tcl\nputs [dict keys $$%s]\n' $(1) | tclsh 2>/dev/null)
VIEW_CORNERS := $(call settings_keys,view_corners)
VIEW_RC      := $(call settings_keys,extraction_spread)
VIEW_MODES    = $(MODES)

VIEW_SESSION = $(TOP).v $(TOP)_pg.v $(TOP).lef $(addsuffix .sdc,$(VIEW_MODES))
VIEW_SPEFS   = $(foreach rc,$(VIEW_RC),$(TOP)_$(rc).spef)
VIEW_MODELS  = $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
VIEW_FILES   = $(TOP).gds $(VIEW_SESSION) $(VIEW_SPEFS) $(VIEW_MODELS) pin_order.csv
VIEW_CHECK   = $(if $(and $(VIEW_CORNERS),$(VIEW_RC)),,$(error flow/settings.tcl gave no view corners))\
               python3 scripts/check_views.py $(VIEWS_DIR) $(VIEW_FILES) --top $(TOP)

.PHONY: views check-views pin-order pin-order-doc

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	$(VIEW_CHECK)

check-views:
	$(VIEW_CHECK)

# Merged GDS with seal ring and fill, linked where the file system allows
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

# Netlists, abstract, extraction and the constraints of every mode, in one session
$(addprefix $(VIEWS_DIR)/,$(VIEW_SESSION)) $(VIEWS_DIR)/work/extracted.spef &: \
        $(FINAL_ODB) $(call stamp,flow/views.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc))
	mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) VIEW_MODES='$(VIEW_MODES)' /usr/bin/time -f 'views %e s' -o $(VIEWS_DIR)/logs/views_time.txt \
	    $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/logs/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/views.log; false; }
	cat $(VIEWS_DIR)/logs/views_time.txt

# Parasitics of each extraction corner
$(addprefix $(VIEWS_DIR)/,$(VIEW_SPEFS)): $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/work/extracted.spef \
        $(call stamp,scripts/scale_spef.py)
	python3 scripts/scale_spef.py $< $@ --rc $*

# Liberty model of each corner, in a session of its own, because a session
# with several corners loaded gives every model the slow clock-to-output
$(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS)): $(VIEWS_DIR)/$(TOP)_%.lib: $(addprefix $(VIEWS_DIR)/,$(VIEW_SPEFS)) \
        $(addprefix $(VIEWS_DIR)/,$(addsuffix .sdc,$(VIEW_MODES))) $(call stamp,flow/timing_model.tcl)
	$(VIEWS_ENV) VIEW_CORNER=$* /usr/bin/time -f 'model $* %e s' -o $(VIEWS_DIR)/logs/model_$*_time.txt \
	    $(PNR_RUN) flow/timing_model.tcl > $(VIEWS_DIR)/logs/model_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/model_$*.log; false; }
	cat $(VIEWS_DIR)/logs/model_$*_time.txt

# Pin order of the routed die against the pad table of the settings
$(VIEWS_DIR)/pin_order.csv: $(FINAL_DEF) $(call stamp,scripts/pin_order.py flow/settings.tcl)
	mkdir -p $(@D)
	python3 scripts/pin_order.py $(FINAL_DEF) --csv $@.new && mv $@.new $@

pin-order: $(FINAL_DEF)
	mkdir -p $(VIEWS_DIR)
	python3 scripts/pin_order.py $(FINAL_DEF) --csv $(VIEWS_DIR)/pin_order.csv

pin-order-doc: $(FINAL_DEF)
	python3 scripts/pin_order.py $(FINAL_DEF) --doc doc/integration.rst
