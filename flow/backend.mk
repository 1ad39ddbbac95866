CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
FINAL := $(BUILD)/final

# The layout stages run on a fixed set of cores, one a thread.
BACKEND_CPUS ?= 0-7
PINNED := taskset -c $(BACKEND_CPUS)

PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: cts route eco final gds check-clocks check-route check-hold-buffers picture-routed

cts: $(CTS)/fwt.def
route: $(ROUTE)/fwt.def
eco: $(ECO)/fwt.def
final: $(FINAL)/fwt.def
gds: $(FINAL)/fwt.gds

# CLOCK TREE
$(CTS)/fwt.def: $(PLACE)/fwt.def flow/cts.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) PLACE_DB=$(PLACE)/fwt.odb \
	    $(PINNED) $(call PNR_RUN,flow/cts.tcl) > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)
	cat $(@D)/reports/slack.txt

# ROUTING
$(ROUTE)/fwt.def: $(CTS)/fwt.def flow/route.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) CTS_DB=$(CTS)/fwt.odb \
	    $(PINNED) $(call PNR_RUN,flow/route.tcl) > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	cat $(@D)/reports/global_slack.txt $(@D)/reports/slack.txt

# CLOCK ECO
# Leaf buffers of the early clock leaves are made weaker on the routed
# layout, and their nets routed again.
$(ECO)/fwt.def: $(ROUTE)/fwt.def flow/eco.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) ROUTE_DB=$(ROUTE)/fwt.odb \
	    $(PINNED) $(call PNR_RUN,flow/eco.tcl) > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	grep "^eco:" $(@D)/eco.log

# FINAL DATABASE AND GDS
$(FINAL)/fwt.def: $(ECO)/fwt.def flow/final.tcl
	mkdir -p $(@D)
	STAGE_DIR=$(@D) ROUTE_DB=$(ECO)/fwt.odb \
	    $(call PNR_RUN,flow/final.tcl) > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)

$(FINAL)/fwt.v $(FINAL)/fwt.odb: $(FINAL)/fwt.def ;

$(FINAL)/fwt_unfilled.gds: $(FINAL)/fwt.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out_file=$@ -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd "lef_files=$(TECH_LEF) $(LEFS)" -rd "gds_files=$(CELL_GDS)" > $(@D)/gds.log 2>&1 \
	    || (tail -20 $(@D)/gds.log; exit 1)
	tail -1 $(@D)/gds.log

# DENSITY FILL
# The block's abstract keeps the chip from filling over it, so the block
# meets the kit's density rules with fill of its own.
$(FINAL)/fwt.gds: $(FINAL)/fwt_unfilled.gds flow/fill.py
	$(PINNED) klayout -zz -r flow/fill.py -rd in_file=$< -rd out_file=$@ -rd "macros=$(SRAMS)" \
	    -rd threads=$(THREADS) > $(@D)/fill.log 2>&1 || (tail -20 $(@D)/fill.log; exit 1)
	tail -1 $(@D)/fill.log

# The fill ends with a space and width check of its own shapes, merged as
# the kit's fill rules read them. Without the removal of close pairs it must
# fail on this layout.
.PHONY: fill-self-test
fill-self-test: $(FINAL)/fwt_unfilled.gds flow/fill.py
	mkdir -p $(BUILD)/fill_self_test && rm -f $(BUILD)/fill_self_test/fwt.gds
	$(PINNED) klayout -zz -r flow/fill.py -rd in_file=$< -rd out_file=$(BUILD)/fill_self_test/fwt.gds \
	    -rd "macros=$(SRAMS)" -rd threads=$(THREADS) -rd repair=0 > $(BUILD)/fill_self_test/fill.log 2>&1; \
	status=$$?; grep "FAIL" $(BUILD)/fill_self_test/fill.log; \
	if [ $$status -eq 1 ] && grep -q "^fill: FAIL" $(BUILD)/fill_self_test/fill.log \
	    && [ ! -e $(BUILD)/fill_self_test/fwt.gds ]; then \
	    echo "fill-self-test: the fill check failed with status 1 as expected, and wrote no GDS"; \
	else echo "fill-self-test: FAIL, status $$status"; tail -5 $(BUILD)/fill_self_test/fill.log; exit 1; fi

# CHECKS
# CLOCK REPORT
# Clock pins of the final layout at slow, typical and fast, extracted.
CLOCKS := $(BUILD)/clocks

$(CLOCKS)/clock_pins.tsv: $(FINAL)/fwt.def flow/clocks.tcl constraints/fwt_func.sdc
	mkdir -p $(@D)
	STAGE_DIR=$(@D) FINAL_DB=$(FINAL)/fwt.odb \
	    $(PINNED) $(call PNR_RUN,flow/clocks.tcl) > $(@D)/clocks.log 2>&1 || (tail -20 $(@D)/clocks.log; exit 1)

check-clocks: $(CLOCKS)/clock_pins.tsv
	python3 scripts/check_clocks.py $(CLOCKS)/clock_pins.tsv

check-route: $(ECO)/fwt.def
	python3 scripts/check_route.py --reports $(ROUTE)/reports --eco $(ECO)/reports --pending signoff/pending

check-hold-buffers: $(FINAL)/fwt.def
	python3 scripts/check_hold_buffers.py --def $(FINAL)/fwt.def --lef $(LEFS)

# SPARE CELLS
# Clusters complete, inputs tied, outputs open, none in a channel, and every
# logic cell within reach of a cluster. spare-map renews the committed map.
.PHONY: check-spares spare-map
# SPARES_USED lists the spares that a metal-only change connected.
check-spares: $(FINAL)/fwt.def
	python3 spares/spare_map.py --def $(FINAL)/fwt.def --lef $(LEFS) $(if $(SPARES_USED),--used $(SPARES_USED))

spare-map: $(FINAL)/fwt.def
	python3 spares/spare_map.py --def $(FINAL)/fwt.def --lef $(LEFS) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	    --map spares/spare_map.csv

# ROUTED PICTURE
picture-routed: $(FINAL)/fwt.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(FINAL)/fwt_routed.png openroad -exit flow/picture.tcl > $(FINAL)/picture.log 2>&1
	mkdir -p doc/images
	cp $(FINAL)/fwt_routed.png doc/images/fwt_routed.png
