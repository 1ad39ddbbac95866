# DEFAULTS
# These hold when the file runs alone, for example on a copy of the final
# database: make -f flow/views.mk views FINAL=build/snap VIEWS=build/views/out
ifndef PNR_RUN
include tools/tools.mk
endif
BUILD ?= build/fwt
FINAL ?= $(BUILD)/final
THREADS ?= 8
export THREADS
BACKEND_CPUS ?= 0-7
PINNED ?= taskset -c $(BACKEND_CPUS)

VIEWS ?= $(BUILD)/views
FLOORPLAN ?= $(BUILD)/floorplan
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_FILES := fwt.gds fwt.lef fwt.v fwt_pg.v \
    $(foreach corner,$(VIEW_CORNERS),fwt_$(corner).lib fwt_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),fwt_$(mode).sdc)
GENERATOR := make views (flow/views.tcl)

.PHONY: views views-check views-self-test
views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) scripts/check_views.py
	python3 scripts/check_views.py --views $(VIEWS) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

# GDS
$(VIEWS)/fwt.gds: $(FINAL)/fwt.gds
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS)/router/fwt.lef $(VIEWS)/fwt.v $(VIEWS)/fwt_pg.v &: $(FINAL)/fwt.odb flow/views.tcl
	mkdir -p $(VIEWS)
	VIEW=layout STAGE_DIR=$(VIEWS) FINAL_DB=$(FINAL)/fwt.odb \
	    $(PINNED) $(call PNR_RUN,flow/views.tcl) > $(VIEWS)/layout.log 2>&1 || (tail -20 $(VIEWS)/layout.log; exit 1)

# The chip grid joins the block at the taps alone, so they become the supply
# pins. The writer's first line gives way to the flow's.
$(VIEWS)/fwt.lef: $(VIEWS)/router/fwt.lef $(FLOORPLAN)/taps.txt flow/abstract.py
	python3 flow/abstract.py --abstract $< --taps $(FLOORPLAN)/taps.txt --lef $@

# TIMING MODELS AND PARASITICS
# The models read the func constraints without set_driving_cell, and the
# copy must have lost every such line.
$(VIEWS)/model/fwt_func.sdc: constraints/fwt_func.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS)/router/fwt_%.lib $(VIEWS)/fwt_%.spef: $(FINAL)/fwt.odb flow/views.tcl $(VIEWS)/model/fwt_func.sdc
	mkdir -p $(VIEWS)
	VIEW=$* STAGE_DIR=$(VIEWS) FINAL_DB=$(FINAL)/fwt.odb MODEL_SDC=$(VIEWS)/model/fwt_func.sdc \
	    $(PINNED) $(call PNR_RUN,flow/views.tcl) > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; exit 1)

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/router/fwt_$(corner).lib)

$(VIEWS)/fwt_%.lib: $(VIEWS)/router/fwt_%.lib
	sed '1s|^/\* generated-by:.*|/* $(GENERATOR) */|' $< > $@.part
	head -1 $@.part | grep -qxF '/* $(GENERATOR) */'
	mv $@.part $@

# CONSTRAINTS
$(VIEWS)/fwt_%.sdc: $(FINAL)/fwt.odb flow/views.tcl constraints/fwt_%.sdc constraints/fwt_scan.sdc
	mkdir -p $(@D)
	VIEW=$* STAGE_DIR=$(@D) FINAL_DB=$(FINAL)/fwt.odb \
	    $(PINNED) $(call PNR_RUN,flow/views.tcl) > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)
	sed -i '1s|^# generated-by:.*|# $(GENERATOR)|' $@
	head -1 $@ | grep -qxF '# $(GENERATOR)'

# READ-BACK AND MODEL TIMING
# Each view is read by a tool other than its writer, and the Liberty models
# are timed in a wrapper against flat timing of the routed netlist.
VIEW_CHECKS ?= $(VIEWS)/checks

views-check: views scripts/read_views.py scripts/read_views.tcl scripts/read_lef.tcl \
        scripts/model_timing.py scripts/model_timing.tcl
	$(PINNED) python3 scripts/read_views.py --views $(VIEWS) --pins $(FLOORPLAN)/pins.tcl \
	    --taps $(FLOORPLAN)/taps.txt --floorplan $(FLOORPLAN)/floorplan.json \
	    --work $(VIEW_CHECKS)/read --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --threads $(THREADS)
	$(PINNED) python3 scripts/model_timing.py --views $(VIEWS) --work $(VIEW_CHECKS)/timing \
	    --corners $(VIEW_CORNERS) --threads $(THREADS)
	python3 scripts/check_scan_ports.py --chains doc/scan_chains.json --sdc $(VIEWS)/fwt_shift.sdc $(VIEWS)/fwt_capture.sdc

views-self-test: views
	VIEWS=$(VIEWS) FLOORPLAN=$(FLOORPLAN) BUILD_DIR=$(VIEW_CHECKS)/self_test THREADS=$(THREADS) \
	    $(PINNED) tests/check_views_selftest.sh
