# RELEASE 1.3: METAL-ONLY FIX OF A RE-ARM INSIDE A WINDOW
# The 1.2 database is built from the unchanged RTL and scripts above. The
# fix works on a copy of its final layout, and the RTL and bench changes
# are patches applied to a copy of the sources.
FIX := build/metal_fix
FIX_SRC := $(FIX)/src
FIX_EDIT := $(FIX)/edit
FIX_FINAL := $(FIX)/final
FIX_PATCHES := eco/rtl_rearm_fix.patch eco/bench_rearm.patch
FIX_COPIED := rtl tb tests tools constraints model
FIX_RUNS ?=
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: metal-fix-src metal-fix-synth metal-fix metal-fix-gds metal-fix-views metal-fix-signoff metal-fix-views-check \
    metal-fix-spare-map metal-fix-picture metal-fix-ir metal-fix-tm2 metal-fix-scan-shift \
    metal-fix-own-checks metal-fix-bench metal-fix-equiv metal-fix-four-state metal-fix-held-words \
    metal-fix-random-start check-metal-fix check-base metal-fix-faults metal-fix-equiv-selftest metal-fix-own-check

ifneq ($(FINAL),$(FIX_FINAL))
metal-fix-src: $(FIX_SRC)/rtl/files.f
metal-fix-synth: $(FIX)/synth/fwt.v
metal-fix: $(FIX_FINAL)/fwt.def
metal-fix-gds: $(FIX_FINAL)/fwt.gds

# BASE
# The rebuilt 1.2 layout must equal the one signed off in run 21.
check-base: $(FINAL)/fwt.def $(NETLIST)
	python3 eco/check_base.py eco/base_1p2.sha256

# PATCHED SOURCES
# files_root.f lists the patched RTL from the project's root, for the
# checks that run there.
$(FIX_SRC)/rtl/files.f: $(FIX_PATCHES) rtl/files.f $(RTL) $(wildcard tb/*.sv tests/*.sh tests/*.sv tests/cases/* model/* \
        tests/faults/* tools/* constraints/*)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(FIX_COPIED) $(FIX_SRC)/
	for patch in $(FIX_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(FIX_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(FIX_SRC)/rtl/|' $(FIX_SRC)/rtl/files.f > $(FIX_SRC)/files_root.f
	touch $@

# Sign-off plants each fault of the design review in the 1.2 sources or in
# the fix's patch, then remakes the patched copy. Every fault must leave
# the fix's patches applicable without fuzz.
metal-fix-faults:
	rm -rf $(FIX)/fault_check
	mkdir -p $(FIX)/fault_check
	for fault in tests/faults/*.patch eco/faults/*.patch; do \
	    copy=$$(realpath $(FIX)/fault_check)/$$(basename $$fault .patch); \
	    mkdir -p $$copy && cp -r $(FIX_COPIED) eco $$copy/ || exit 1; \
	    patch -p1 -s -F 0 -d $$copy < $$fault || { echo "metal fix: $$fault does not apply"; exit 1; }; \
	    for patch in $(FIX_PATCHES); do \
	        patch -p1 -s -F 0 -d $$copy < $$copy/$$patch \
	            || { echo "metal fix: $$patch does not apply after $$fault"; exit 1; }; \
	    done; \
	done
	@echo "metal fix: every fault leaves the fix's patches applicable"

# SYNTHESIS OF THE PATCHED RTL
# Only the equivalence checks read it; the layout keeps the 1.2 netlist.
$(FIX)/synth/fwt.v: $(FIX_SRC)/rtl/files.f
	mkdir -p $(@D)
	cd $(FIX_SRC) && $(call SYNTH_RUN,$(abspath $(@D))) > $(abspath $(@D))/synth.log 2>&1 \
	    || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "^cells\|^registers\|^area" $(@D)/reports/results.txt

# NETLIST EDIT
# The spare cells are connected on a copy of the 1.2 database, and a
# scratch layout leaves only the changed nets to the router.
$(FIX_EDIT)/scratch.def: $(FINAL)/fwt.def eco/metal_fix.py
	mkdir -p $(@D)
	METAL_FIX_STEP=edit STAGE_DIR=$(@D) BASE_DEF=$(FINAL)/fwt.def LEFS="$(TECH_LEF) $(LEFS)" \
	    openroad -python -exit eco/metal_fix.py > $(@D)/edit.log 2>&1 || (tail -20 $(@D)/edit.log; exit 1)
	grep "^metal fix:" $(@D)/edit.log

$(FIX_EDIT)/scratch_routed.def: $(FIX_EDIT)/scratch.def eco/route.tcl flow/setup.tcl
	STAGE_DIR=$(@D) $(PINNED) $(call PNR_RUN,eco/route.tcl) > $(@D)/route.log 2>&1 \
	    || (tail -20 $(@D)/route.log; exit 1)

# SPLICE AND FINAL DATABASE
$(FIX_FINAL)/fwt.def: $(FIX_EDIT)/scratch_routed.def eco/metal_fix.py eco/final.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(@D)
	METAL_FIX_STEP=splice STAGE_DIR=$(FIX_EDIT) BASE_DEF=$(FINAL)/fwt.def FINAL_DEF=$@ python3 eco/metal_fix.py
	STAGE_DIR=$(@D) $(PINNED) $(call PNR_RUN,eco/final.tcl) > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)
	cat $(@D)/reports/slack.txt

$(FIX_FINAL)/fwt.v $(FIX_FINAL)/fwt.odb: $(FIX_FINAL)/fwt.def ;

# LATER STAGES
# The GDS, fill, views and own checks are the 1.2 flow's, run on the fixed
# layout. The fill is made again on every layer, from the same script, so
# the layers that the fix leaves alone get the same fill as in 1.2, which
# check-metal-fix confirms.
FIX_MAKE = $(MAKE) FINAL=$(FIX_FINAL) SIGNOFF_OUT=$(FIX)/signoff IR=$(FIX)/ir CLOCKS=$(FIX)/clocks \
    SHIFT_RUN=$(FIX)/scan_shift VIEWS=$(FIX)/views EQUIV_DIR=$(FIX)/equiv SPARES_USED=$(FIX_EDIT)/spares_used.json \
    -o $(FIX_FINAL)/fwt.def -o $(FIX_FINAL)/fwt.odb -o $(FIX_FINAL)/fwt.v

$(FIX_FINAL)/fwt.gds: $(FIX_FINAL)/fwt.def flow/gds.py flow/fill.py
	$(FIX_MAKE) gds

metal-fix-views: $(FIX_FINAL)/fwt.gds
	$(FIX_MAKE) views

metal-fix-views-check: metal-fix-views
	$(FIX_MAKE) views-check

metal-fix-spare-map: $(FIX_FINAL)/fwt.def
	$(FIX_MAKE) spare-map

metal-fix-picture: $(FIX_FINAL)/fwt.def
	$(FIX_MAKE) picture-routed

metal-fix-ir: $(FIX_FINAL)/fwt.def
	$(FIX_MAKE) ir

metal-fix-tm2: $(FIX_FINAL)/fwt.gds
	$(FIX_MAKE) check-tm2

metal-fix-scan-shift: $(FIX_FINAL)/fwt.def
	$(FIX_MAKE) scan-shift

endif

# FIX CHECKS
# Cells, masks and the router's report on the changed nets, against the
# 1.2 layout.
check-metal-fix: $(FIX_FINAL)/fwt.gds $(FINAL)/fwt.gds
	$(or $(PYTHON_EXE),python3) eco/check_fix.py --base-def $(FINAL)/fwt.def --def $(FIX_FINAL)/fwt.def \
	    --base-gds $(FINAL)/fwt.gds --gds $(FIX_FINAL)/fwt.gds --edit $(FIX_EDIT) --threads $(THREADS)

# RE-ARM RUNS ON 1.2
# The new runs on the 1.2 RTL, with the bench patch alone, must fail where
# a window read returns the new arm's samples.
FIX_REARM_RUNS := rearm rearm_end
FIX_1P2_PATCHES ?= eco/bench_rearm.patch
FIX_D1_SIGNATURE := expected sample [0-9]+ of every branch, branch [0-7] holds

.PHONY: metal-fix-rearm-runs metal-fix-rearm-on-1p2
metal-fix-rearm-runs:
	@echo $(FIX_REARM_RUNS)

metal-fix-rearm-on-1p2: $(FIX_1P2_PATCHES)
	rm -rf $(FIX)/src_1p2 $(FIX)/bench_1p2 && mkdir -p $(FIX)/src_1p2
	cp -r $(FIX_COPIED) $(FIX)/src_1p2/
	for patch in $(FIX_1P2_PATCHES); do patch -p1 --no-backup-if-mismatch -s -F 0 -d $(FIX)/src_1p2 < $$patch || exit 1; done
	cd $(FIX)/src_1p2 && BUILD_DIR=$(abspath $(FIX)/bench_1p2) tests/run_bench.sh $(FIX_REARM_RUNS) \
	    > $(abspath $(FIX)/bench_1p2.log) 2>&1; cat $(abspath $(FIX)/bench_1p2.log)
	for run in $(FIX_REARM_RUNS); do \
	    grep -q -E "^BENCH FAIL: .*$(FIX_D1_SIGNATURE).*\[run $$run," $(FIX)/bench_1p2/$$run.log \
	        || { echo "metal fix: $$run did not fail on 1.2 with a window holding the new arm's samples"; exit 1; }; \
	done
	@echo "metal fix: every re-arm run fails on the 1.2 RTL as expected"

# SIMULATION ON THE PATCHED SOURCES
metal-fix-bench: $(FIX_SRC)/rtl/files.f
	cd $(FIX_SRC) && BUILD_DIR=$(abspath $(FIX)/bench) tests/run_bench.sh $(FIX_RUNS)

metal-fix-random-start: $(FIX_SRC)/rtl/files.f
	cd $(FIX_SRC) && BUILD_DIR=$(abspath $(FIX)/random) tests/random_start.sh

metal-fix-four-state: $(FIX_SRC)/rtl/files.f
	SIM="$(FOUR_STATE_SIM)" RTL_LIST=$(FIX_SRC)/files_root.f BUILD_DIR=$(FIX)/four_state tests/four_state.sh

metal-fix-held-words: $(FIX_SRC)/rtl/files.f
	python3 scripts/check_held_words.py --files $(FIX_SRC)/files_root.f

metal-fix-equiv: $(FIX)/synth/fwt.v $(FIX_FINAL)/fwt.def
	$(FIX_SRC)/tools/equiv.sh $(FIX_FINAL)/fwt.v $(FIX)/synth/stages $(FIX)/equiv/proof $(ENGINES) $(EQUIV_THREADS)

metal-fix-equiv-selftest: $(FIX)/synth/fwt.v $(FIX_FINAL)/fwt.def
	$(FIX_SRC)/tools/equiv.sh --mutate $(FIX_FINAL)/fwt.v $(FIX)/synth/stages $(FIX)/equiv/selftest $(ENGINES) \
	    $(EQUIV_THREADS)

# One 1.2 check or report on the fixed layout: make metal-fix-own-check CHECK=NAME
metal-fix-own-check:
	$(FIX_MAKE) $(CHECK)

# SIGN-OFF OF THE FIX
# The 1.2 own checks run on the fixed layout, with the spares it used.
# Routing is judged by check-metal-fix, since the 1.2 route reports stand.
FIX_OWN_CHECKS := check-floorplan check-scan check-clocks check-hold-buffers check-spares check-tm2 scan-shift ir \
    views-check

metal-fix-own-checks:
	status=0; \
	$(FIX_MAKE) -k $(FIX_OWN_CHECKS) || status=1; \
	$(MAKE) -k check-metal-fix metal-fix-held-words metal-fix-four-state metal-fix-equiv || status=1; \
	exit $$status

metal-fix-signoff: $(FIX_FINAL)/fwt.gds metal-fix-views metal-fix-synth metal-fix-faults check-base
	signoff run signoff/fwt_metal_fix.toml -j $(SIGNOFF_JOBS) --out $(FIX)/signoff $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k metal-fix-own-checks || status=1; exit $$status
