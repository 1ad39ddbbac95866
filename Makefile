ENGINES ?= 8
THREADS ?= 8
export THREADS

include tools/tools.mk

BUILD := build/fwt
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)

RTL := $(shell cat rtl/files.f 2>/dev/null)
NETLIST := $(BUILD)/synth/fwt.v
FLOORPLAN := $(BUILD)/floorplan
SCAN := $(BUILD)/scan
PLACE := $(BUILD)/place
LAYOUT_SCRIPTS := flow/setup.tcl flow/modes.tcl flow/layers.tcl $(wildcard constraints/*.sdc)

# FLOORPLAN TARGETS
# The core was sized at RTL freeze from the netlist at 64% and 1.4:1, and is
# fixed since.
UTILIZATION := 0.64
ASPECT := 1.4
CORE_SIZE := 3257.28 2328.48

.PHONY: synth floorplan scan place early check-floorplan check-scan scan-description picture clean

synth: $(NETLIST)
floorplan: $(FLOORPLAN)/fwt.def
scan: $(SCAN)/fwt.def
place: $(PLACE)/fwt.def

# SYNTHESIS
$(NETLIST): rtl/files.f $(RTL) constraints/fwt_func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(call SYNTH_RUN,$(@D)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "^cells\|^registers\|^area" $(@D)/reports/results.txt

# FLOORPLAN, PINS AND POWER GRID
$(FLOORPLAN)/fwt.def: $(NETLIST) flow/floorplan.py flow/pins.py flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
        $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	python3 flow/floorplan.py --netlist $(NETLIST) --lef $(LEFS) \
	    --utilization $(UTILIZATION) --aspect $(ASPECT) --core $(CORE_SIZE) --tcl $(@D)/outline.tcl --json $(@D)/floorplan.json
	python3 flow/pins.py --netlist $(NETLIST) --floorplan $(@D)/floorplan.json --tcl $(@D)/pins.tcl
	STAGE_DIR=$(@D) NETLIST=$(NETLIST) OUTLINE_TCL=$(@D)/outline.tcl PINS_TCL=$(@D)/pins.tcl \
	    $(call PNR_RUN,flow/floorplan.tcl) > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

# SCAN CHAINS
# SCAN_GROUP_ORDER=3,0,1,2 shows the stitcher refusing a forbidden crossing.
$(SCAN)/fwt.def: $(FLOORPLAN)/fwt.def flow/scan.tcl flow/scan_chains.py $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) FLOORPLAN_DB=$(FLOORPLAN)/fwt.odb \
	    $(call PNR_RUN,flow/scan.tcl) > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)
	grep "^scan:" $(@D)/scan.log

# PLACEMENT AND GLOBAL ROUTE CHECK
$(PLACE)/fwt.def: $(SCAN)/fwt.def flow/place.tcl flow/spares.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	STAGE_DIR=$(@D) SCAN_DB=$(SCAN)/fwt.odb \
	    $(call PNR_RUN,flow/place.tcl) > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	cat $(@D)/reports/slack.txt

# CHECKS
early: $(PLACE)/fwt.def
	signoff run signoff/fwt.toml --early $<

check-floorplan: $(PLACE)/fwt.def
	python3 scripts/check_floorplan.py --floorplan-def $(FLOORPLAN)/fwt.def --def $< --lef $(LEFS) \
	    --settings flow/floorplan.tcl

check-scan: $(PLACE)/fwt.def
	python3 scripts/check_scan.py --chains $(SCAN)/chains.json --def $<

# SCAN DESCRIPTION
# The chains and shift-clock groups as the stitcher wrote them, committed
# for the test program.
scan-description: $(SCAN)/fwt.def
	cp $(SCAN)/chains.json doc/scan_chains.json

# PICTURE
picture: $(PLACE)/fwt.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(PLACE)/fwt_placed.png openroad -exit flow/picture.tcl > $(PLACE)/picture.log 2>&1
	mkdir -p doc/images
	cp $(PLACE)/fwt_placed.png doc/images/fwt_placed.png

clean:
	rm -rf $(BUILD)

# HELD WORDS
# The words beside the register port's handshake have no reset.
.PHONY: check-held-words
check-held-words:
	python3 scripts/check_held_words.py

# SIMULATION CHECKS
.PHONY: four-state random-start reset-skew settle
four-state:
	SIM="$(FOUR_STATE_SIM)" tests/four_state.sh

# Two copies of the block, whose core resets fall just before and just after
# the register port's accepting edge, with the port's flops mixed between them.
reset-skew:
	SIM="$(FOUR_STATE_SIM)" tests/reset_skew.sh

# The closed-loop run, which sign-off holds as a bench of its own.
settle:
	BUILD_DIR=$(BUILD)/settle tests/run_bench.sh settle

random-start:
	tests/random_start.sh

# CLOCK GATE CENSUS
# Each gate's passed edges on the workload run, with the flops on its clock
# in the synthesized netlist.
CENSUS := $(BUILD)/census
EXISTING_GATES := u_refresh\.(g_engine\[\d\]\.u_gate|u_ms_gate)

.PHONY: census power-breakdown
census: $(NETLIST)
	tests/census.sh $(CENSUS)
	python3 scripts/census.py --log $(CENSUS)/workload.log --netlist $(NETLIST) --tsv $(CENSUS)/census.tsv \
	    --existing '$(EXISTING_GATES)'

# POWER BY UNIT AND KIND
# From sign-off's per-instance power of the workload run.
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/power/instances.tsv --netlist $(FINAL)/fwt.v \
	    --report $(SIGNOFF_OUT)/report.json --tsv $(SIGNOFF_OUT)/power/breakdown.tsv

# LATER STAGES
include flow/backend.mk
include flow/views.mk
include tools/equiv.mk

# SCAN SHIFT SIMULATION
# The self-test runs the same bench on chain descriptions with two flops
# swapped and with one flop short, and passes only if both fail.
SHIFT_RUN := $(BUILD)/scan_shift

.PHONY: scan-shift scan-shift-self-test
scan-shift: $(SHIFT_RUN)/activity.tsv

$(SHIFT_RUN)/activity.tsv: $(FINAL)/fwt.def $(SCAN)/fwt.def tests/scan_shift.sh tests/scan_shift_tb.sv scripts/scan_shift.py
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" tests/scan_shift.sh $(FINAL)/fwt.v $(SCAN)/chains.json $(SHIFT_RUN)

scan-shift-self-test: $(FINAL)/fwt.def $(SCAN)/fwt.def
	SCAN_SHIFT_SIM="$(SCAN_SHIFT_SIM)" tests/scan_shift.sh --self-test $(FINAL)/fwt.v $(SCAN)/chains.json \
	    $(BUILD)/scan_shift_self_test

# STATIC IR IN BOTH MODES
# Shift takes its activity from the scan shift simulation, func from the
# annotation that sign-off's power check writes from its simulation of the
# routed netlist on the workload run. Both scale the dynamic power by 1.25
# and are judged against 2% of the supply on each rail.
IR := $(BUILD)/ir
SIGNOFF_OUT := $(BUILD)/signoff
WORKLOAD_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl

.PHONY: ir check-tm2
ir: $(IR)/ir_shift.rpt $(IR)/ir_func.rpt
	python3 scripts/check_ir.py --shift $(IR)/ir_shift.rpt --func $(IR)/ir_func.rpt

$(IR)/ir_shift.rpt: $(SHIFT_RUN)/activity.tsv
$(IR)/ir_func.rpt: $(WORKLOAD_ACTIVITY)

$(WORKLOAD_ACTIVITY):
	@echo "ir: no workload activity at $@; sign-off's power check writes it" >&2; exit 1

# The IR runs use OpenROAD itself, whose power analysis is the one that
# sign-off's power check uses (see tools/README.rst).
$(IR)/ir_%.rpt: $(FINAL)/fwt.def flow/ir.tcl constraints/fwt_%.sdc constraints/fwt_scan.sdc
	mkdir -p $(@D)
	IR_MODE=$* STAGE_DIR=$(@D) FINAL_DEF=$(FINAL)/fwt.def TAPS=$(FLOORPLAN)/taps.txt POWER_SCALE=1.25 \
	    ACTIVITY_FILE=$(if $(filter shift,$*),$(SHIFT_RUN)/activity.tsv) \
	    WORKLOAD_ACTIVITY=$(if $(filter func,$*),$(WORKLOAD_ACTIVITY)) \
	    openroad -exit flow/ir.tcl > $(@D)/ir_$*.log 2>&1 || (tail -20 $(@D)/ir_$*.log; exit 1)

# TOPMETAL2 SPACING
check-tm2: $(FINAL)/fwt.gds
	$(or $(PYTHON_EXE),python3) scripts/check_tm2_spacing.py $<

# SIGN-OFF
# The sign-off command's run in every mode, then the project's own checks.
# make goes on past a miss, so that every report is written. The views are
# built first, since sign-off holds the committed ones to them.
# SIGNOFF_FLAGS="--record" renews runs/signoff.csv, "--release" applies the
# release bars. Sign-off takes one or the other in a run, never both.
OWN_CHECKS := check-floorplan check-scan check-scan-ports check-route check-clocks check-hold-buffers check-spares \
    check-tm2 check-held-words scan-shift ir four-state reset-skew settle equiv views-check
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks
signoff: $(FINAL)/fwt.gds views
	signoff run signoff/fwt.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k own-checks || status=1; exit $$status

own-checks: $(OWN_CHECKS)

# WORST PATHS
# Summaries of sign-off's timing reports: setup at slow in func and shift,
# hold at fast in every mode.
SLOW := slow_1p08V_125C
FAST := fast_1p32V_m40C

.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py $(foreach mode,func shift,$(SIGNOFF_OUT)/timing/$(mode)/$(SLOW)/setup.rpt) \
	    $(foreach mode,func shift capture,$(SIGNOFF_OUT)/timing/$(mode)/$(FAST)/hold.rpt)

# SCAN PORT CLOCKS
# The test modes' constraints, written back by the timer on the synthesized
# netlist, must budget each scan_in against the shift clock of its chain's
# first flop and each scan_out against that of its last, as the chain
# description gives them.
SCAN_PORTS := $(BUILD)/scan_ports
SCAN_PORTS_CONSTRAINTS ?= constraints
SCAN_PORTS_CHAINS ?= doc/scan_chains.json

.PHONY: check-scan-ports
check-scan-ports: $(NETLIST) scripts/scan_ports.tcl scripts/check_scan_ports.py
	mkdir -p $(SCAN_PORTS)
	for mode in shift capture; do \
	    NETLIST=$(NETLIST) OUT=$(SCAN_PORTS) CONSTRAINTS=$(SCAN_PORTS_CONSTRAINTS) MODE=$$mode \
	        sta -no_init -no_splash -exit scripts/scan_ports.tcl > $(SCAN_PORTS)/$$mode.log 2>&1 \
	        || { tail -20 $(SCAN_PORTS)/$$mode.log; exit 1; }; \
	done
	python3 scripts/check_scan_ports.py --chains $(SCAN_PORTS_CHAINS) \
	    --sdc $(SCAN_PORTS)/fwt_shift.sdc $(SCAN_PORTS)/fwt_capture.sdc
