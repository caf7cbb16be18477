# KANUN-FDE: synthesis, layout, hand-off views and sign-off

include tools/flow.mk

FLOW_THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/fde_2_1.toml
BUILD        ?= build/flow
# The layout that views, pictures and checks take
LAYOUT       ?= $(BUILD)
LAYOUT_RTL_LIST ?= $(RTL_LIST)
LAYOUT_RUN    = FLOW_BUILD=$(LAYOUT) $(PNR_RUN)
PDK_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# RTL; a list of other sources may be given for trials
RTL_LIST     ?= rtl/files.f
RTL_FILES     = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(RTL_LIST))

MACROS       := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

export FLOW_THREADS PLATFORM_DIR SDC_HELPER_DIR
export FLOW_BUILD := $(BUILD)
# Views as sign-off reads them: the platform's, else the kit's
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2) $(PDK_REF)/$(3)/$(1)/$(2)))
export TECH_LEF        := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
export CELL_LEF        := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export MACRO_LEFS      := $(foreach m,$(MACROS),$(call view,lef,$(m).lef,sg13g2_sram))
export SLOW_LIB        := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
export FAST_LIB        := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
export TYP_LIB         := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)
export MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(call view,lib,$(m)_slow_1p08V_125C.lib,sg13g2_sram))
export MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(call view,lib,$(m)_fast_1p32V_m55C.lib,sg13g2_sram))
export MACRO_TYP_LIBS  := $(foreach m,$(MACROS),$(call view,lib,$(m)_typ_1p20V_25C.lib,sg13g2_sram))
export CELL_GDS        := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
export MACRO_GDS       := $(foreach m,$(MACROS),$(call view,gds,$(m).gds,sg13g2_sram))

# Scan cells, lockup latches and the clock gates are placed by the flow or the
# RTL alone; a second drive of the reset flip-flop gains nothing here.
export DONT_USE := sg13g2_sdf* sg13g2_dllr* sg13g2_dlhr* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export FLOW_SDC := constraints/fde_func.sdc
export SHIFT_SDC := constraints/fde_shift.sdc
export CAPTURE_SDC := constraints/fde_capture.sdc
export NETLIST  := $(BUILD)/1_synth.v
export PNR_HOOKS ?= $(PNR_HOOKS_FILE)

# Inputs of every layout stage, and each stage's own scripts
LAYOUT_INPUTS := $(FLOW_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) flow/setup.tcl flow/settings.tcl tools/flow.mk tools/hooks.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_release_1_5.tsv flow/scan.tcl flow/pdn.tcl flow/spares.tcl
PLACE_SCRIPTS     := flow/place.tcl flow/scan.tcl flow/checks.tcl
CTS_SCRIPTS       := flow/cts.tcl flow/scan_clock.tcl flow/clocks.tcl
ROUTE_SCRIPTS     := flow/route.tcl
FLOW_ECO          ?= flow/eco_timing.tcl
ECO_SCRIPTS       := flow/extract.tcl flow/eco.tcl flow/clocks.tcl $(FLOW_ECO) flow/eco_shift.tcl flow/eco_capture.tcl
FINISH_SCRIPTS    := flow/finish.tcl flow/merge_gds.py
STAGE_LOG     = $(BUILD)/logs/$@.log

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route finish views picture signoff checks eco ci-flow equivalence early check-floorplan clean FORCE
all: finish

# Content stamps: a stage reruns when the content of its inputs changes, never
# on their dates alone
define stamp
$(BUILD)/$(1).sum: FORCE $(3) | $(BUILD)/logs
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(BUILD)/logs:
	mkdir -p $@

$(eval $(call stamp,synth,$(RTL_LIST) $(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/flow.mk $(SLOW_LIB) $(MACRO_SLOW_LIBS)))
$(eval $(call stamp,floorplan,$(BUILD)/1_synth.v $(LAYOUT_INPUTS) $(FLOORPLAN_SCRIPTS),$(BUILD)/1_synth.v))
$(eval $(call stamp,place,$(BUILD)/2_floorplan.odb $(LAYOUT_INPUTS) $(PLACE_SCRIPTS),$(BUILD)/2_floorplan.odb))
$(eval $(call stamp,cts,$(BUILD)/3_place.odb $(LAYOUT_INPUTS) $(CTS_SCRIPTS),$(BUILD)/3_place.odb))
$(eval $(call stamp,route,$(BUILD)/4_cts.odb $(LAYOUT_INPUTS) $(ROUTE_SCRIPTS),$(BUILD)/4_cts.odb))
$(eval $(call stamp,eco,$(BUILD)/5_route.odb $(LAYOUT_INPUTS) $(ECO_SCRIPTS),$(BUILD)/5_route.odb))
$(eval $(call stamp,finish,$(BUILD)/5_eco.odb $(LAYOUT_INPUTS) $(FINISH_SCRIPTS),$(BUILD)/5_eco.odb))

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.sum
	rm -rf $(BUILD)/synth_stages
	$(SYNTH_RUN) $@ $(BUILD)/synth_stages $(FLOW_SDC) $(RTL_LIST) > $(BUILD)/logs/synth.log 2>&1 \
	    || (tail -20 $(BUILD)/logs/synth.log; exit 1)
	@grep -E '^ +[0-9]+ +[0-9.]+ cells' $(BUILD)/logs/synth.log || true

# Layout
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sum
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || (tail -30 $(BUILD)/logs/floorplan.log; exit 1)
	@grep '^floorplan:' $(BUILD)/logs/floorplan.log

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.sum
	$(PNR_RUN) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || (tail -30 $(BUILD)/logs/place.log; exit 1)
	@grep -E '^(scan|place|check):' $(BUILD)/logs/place.log

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/cts.sum
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || (tail -30 $(BUILD)/logs/cts.log; exit 1)
	$(PNR_RUN) flow/scan_clock.tcl > $(BUILD)/logs/scan_clock.log 2>&1 || (tail -30 $(BUILD)/logs/scan_clock.log; exit 1)
	@grep -E '^(cts|scan clock|scan_clock)' $(BUILD)/logs/cts.log $(BUILD)/logs/scan_clock.log

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/route.sum
	$(PNR_RUN) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || (tail -30 $(BUILD)/logs/route.log; exit 1)
	@grep -E '^route' $(BUILD)/logs/route.log

# ECO stage on the routed database: a round in each mode, each timed on the
# extraction of the round before
eco: $(BUILD)/5_eco.odb
$(BUILD)/5_eco.odb: $(BUILD)/eco.sum
	ECO_FROM=5_route $(PNR_RUN) flow/extract.tcl > $(BUILD)/logs/eco_extract.log 2>&1 || (tail -30 $(BUILD)/logs/eco_extract.log; exit 1)
	ECO_FROM=5_route ECO_TO=5_1_eco ECO_SDC=$(FLOW_SDC) FLOW_ECO=$(FLOW_ECO) \
	    $(PNR_RUN) flow/eco.tcl > $(BUILD)/logs/eco_func.log 2>&1 || (tail -30 $(BUILD)/logs/eco_func.log; exit 1)
	ECO_FROM=5_1_eco $(PNR_RUN) flow/extract.tcl > $(BUILD)/logs/eco_extract_shift.log 2>&1 || (tail -30 $(BUILD)/logs/eco_extract_shift.log; exit 1)
	ECO_FROM=5_1_eco ECO_TO=5_2_eco ECO_SDC=$(SHIFT_SDC) FLOW_ECO=flow/eco_shift.tcl \
	    $(PNR_RUN) flow/eco.tcl > $(BUILD)/logs/eco_shift.log 2>&1 || (tail -30 $(BUILD)/logs/eco_shift.log; exit 1)
	ECO_FROM=5_2_eco $(PNR_RUN) flow/extract.tcl > $(BUILD)/logs/eco_extract_capture.log 2>&1 || (tail -30 $(BUILD)/logs/eco_extract_capture.log; exit 1)
	ECO_FROM=5_2_eco ECO_TO=5_eco ECO_SDC=$(CAPTURE_SDC) FLOW_ECO=flow/eco_capture.tcl \
	    $(PNR_RUN) flow/eco.tcl > $(BUILD)/logs/eco_capture.log 2>&1 || (tail -30 $(BUILD)/logs/eco_capture.log; exit 1)
	@grep -hE '^eco' $(BUILD)/logs/eco_func.log $(BUILD)/logs/eco_shift.log $(BUILD)/logs/eco_capture.log

finish: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/finish.sum
	$(PNR_RUN) flow/finish.tcl > $(BUILD)/logs/finish.log 2>&1 || (tail -30 $(BUILD)/logs/finish.log; exit 1)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/6_final.def $@ $(CELL_GDS) $(MACRO_GDS)

# Releases 1.1 to 1.5, rebuilt at release 1.5's commit
#
# Release 1.5's commit holds release 1.1's RTL, testbench and layout scripts
# with the patches and ECO scripts of releases 1.2 to 1.5, and its own make
# rebuilds the five layouts in turn, each ECO starting from the final DEF of
# the release before it, checked against its MD5. The pins of releases 2.0
# and 2.1 are held to release 1.5's final DEF, and the runs that must fail on
# earlier releases take their RTL from the copies that this build leaves.
RELEASE_1_5_COMMIT := 9cb5ca7
RELEASE_1_5        := build/release-1.5
RELEASE_1_5_DEFS   := flow:1daf7ca570a3636c1942c629628a11d7:1.1 eco:12baf1069948335240393cce3fdceff3:1.2 \
                      scan:a313a0321d24d0b07b1f0e2169bf00a3:1.3 metal:81164129300256cb366743d60245dda6:1.4 \
                      metal2:5603b034f5e3278dde6af409ea0995cf:1.5
RELEASE_1_5_SRC    := $(RELEASE_1_5)/build/metal2/src

.PHONY: release-1.5
release-1.5:
	@if [ "$$(cat $(RELEASE_1_5)/commit 2>/dev/null)" != "$(RELEASE_1_5_COMMIT)" ]; then \
	    rm -rf $(RELEASE_1_5) && mkdir -p $(RELEASE_1_5) && git archive $(RELEASE_1_5_COMMIT) | tar -x -C $(RELEASE_1_5) \
	        && echo $(RELEASE_1_5_COMMIT) > $(RELEASE_1_5)/commit; fi
	$(MAKE) -C $(RELEASE_1_5) metal2-eco eco-source scan-source metal-source metal2-source FLOW_THREADS=8 > $(RELEASE_1_5)/make.log 2>&1 || { tail -30 $(RELEASE_1_5)/make.log; exit 1; }
	@for entry in $(RELEASE_1_5_DEFS); do \
	    folder=$${entry%%:*}; rest=$${entry#*:}; md5=$${rest%%:*}; release=$${rest#*:}; \
	    echo "$$md5  $(RELEASE_1_5)/build/$$folder/6_final.def" | md5sum --check --quiet \
	        || { echo "fail: release $$release's final DEF is not the released one (MD5 $$md5)"; exit 1; }; \
	    echo "release-1.5: release $$release's final DEF rebuilt, MD5 $$md5"; \
	done

# Release 2.0's RTL, which the latency, symbol-port and trace runs take as the
# release before this one
RELEASE_2_0_COMMIT := 341f631
RELEASE_2_0        := build/release-2.0

.PHONY: release-2.0
release-2.0:
	@if [ "$$(cat $(RELEASE_2_0)/commit 2>/dev/null)" != "$(RELEASE_2_0_COMMIT)" ]; then \
	    rm -rf $(RELEASE_2_0) && mkdir -p $(RELEASE_2_0) && git archive $(RELEASE_2_0_COMMIT) rtl design.json | tar -x -C $(RELEASE_2_0) \
	        && echo $(RELEASE_2_0_COMMIT) > $(RELEASE_2_0)/commit; fi

# Hand-off views
# The abstract gets its L after the writer, and each corner's timing model
# comes from a session of its own, so that no view takes another corner's
# delays. The parasitics are sign-off's extraction of the same layout, which
# its report names by the DEF's checksum.
SIGNOFF_OUT  ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
views: $(LAYOUT)/6_final.gds
	@python3 -c "import hashlib, json, sys; \
	    digest = hashlib.sha256(open('$(LAYOUT)/6_final.def', 'rb').read()).hexdigest(); \
	    inputs = json.load(open('$(SIGNOFF_OUT)/report.json'))['inputs']; \
	    sys.exit(0 if inputs.get('$(LAYOUT)/6_final.def') == digest else \
	        'fail: $(SIGNOFF_OUT) is not sign-off of $(LAYOUT)/6_final.def; run sign-off before the views')"
	rm -rf $(LAYOUT)/views
	$(LAYOUT_RUN) flow/abstract.tcl > $(LAYOUT)/logs/views_abstract.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/views_abstract.log; exit 1; }
	$(PYTHON_EXE) flow/abstract_outline.py $(LAYOUT)/abstract/fde_raw.lef $(LAYOUT)/abstract/outline.json $(LAYOUT)/views/fde.lef
	for entry in $(VIEW_CORNERS); do corner=$${entry%%:*}; library=$${entry#*:}; \
	    VIEW_CORNER=$$corner VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/$$library.spef $(LAYOUT_RUN) flow/views.tcl \
	        > $(LAYOUT)/logs/views_$$corner.log 2>&1 || { tail -20 $(LAYOUT)/logs/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/view_gds.py $(LAYOUT)/6_final.gds $(LAYOUT)/views/fde.gds
	cp constraints/fde_func.sdc constraints/fde_shift.sdc constraints/fde_capture.sdc $(LAYOUT)/views/

# Layout pictures of the final DEF, with macros and pin groups, and its
# placement density. PICTURE_SOURCE names the run in their captions, for
# example PICTURE_SOURCE="the final DEF of run real-7".
PICTURE_DEF    ?= $(LAYOUT)/6_final.def
PICTURE_SOURCE ?= $(PICTURE_DEF)
PICTURE_WIDTH  ?= 1800
# The spare cells and the clock gates that release 2.0 adds (every gate but
# the stop gate and the symbol FIFO's word gates), marked where they stand
PICTURE_MARKS  ?= {spare cells} \#00ffff spare_* {clock gates that release 2.0 adds} \#ffff00 @$(LAYOUT)/new_gates.txt
$(LAYOUT)/new_gates.txt: $(LAYOUT)/6_final.gds
	grep -o '^ *- [^ ]* sg13g2_slgcp_1' $(LAYOUT)/6_final.def | awk '{print $$2}' | grep -v -E '^(u_clkrst|u_sym_fifo)\.' > $@
picture: $(LAYOUT)/new_gates.txt | $(LAYOUT)/logs
	@test -f "$(PICTURE_DEF)" || { echo "picture: no DEF at '$(PICTURE_DEF)'"; exit 1; }
	rm -f $(LAYOUT)/layout.png $(LAYOUT)/layout_density.png
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_SOURCE="$(PICTURE_SOURCE)" PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_MARKS='$(PICTURE_MARKS)' \
	    PICTURE_PNG=$(LAYOUT)/layout.png PICTURE_DENSITY_PNG=$(LAYOUT)/layout_density.png QT_QPA_PLATFORM=offscreen \
	    timeout 300 $(VIEWER) -no_init -threads 2 -gui -exit scripts/layout_picture.tcl > $(LAYOUT)/logs/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/picture.log; exit 1; }
	cp $(LAYOUT)/layout.png $(LAYOUT)/layout_density.png doc/

# Sign-off, from a clean build: releases 1.1 to 1.5 at release 1.5's commit
# and release 2.0's RTL at its commit, then this release's layout from its
# RTL, the views, the sign-off command and our own checks of what it does not
# measure
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD) $(RELEASE_1_5) $(RELEASE_2_0)
	$(MAKE) release-1.5 release-2.0
	$(MAKE) finish
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) views && $(MAKE) checks || status=1; exit $$status

# Own checks on the final layout: clock trees in every mode at both corners,
# Gray counts at both corners, scan chains (and release 1.2's layout failing
# them on its flip-flops outside the chains), utilization of the L-shaped
# core, the hand-off views read back, and the runs that must fail on earlier
# releases' RTL
GRAY_COUNTS ?= 4
CHECK_LOG    = $(LAYOUT)/checks
checks: $(LAYOUT)/6_final.gds xcheck scan-sim scan-capture check-views stop-runs-base long-stop-base long-phase-base repair-base sym-reset-timing trace-compare
	@rm -rf $(CHECK_LOG) && mkdir -p $(CHECK_LOG); status=0; \
	for corner in slow fast; do \
	    for mode in func shift capture; do \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner $(LAYOUT_RUN) scripts/check_clocks.tcl \
	            > $(CHECK_LOG)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	    GRAY_COUNTS=$(GRAY_COUNTS) CHECK_CORNER=$$corner $(LAYOUT_RUN) scripts/check_gray.tcl \
	        > $(CHECK_LOG)/gray_$$corner.log 2>&1 || status=1; \
	done; \
	$(LAYOUT_RUN) scripts/check_scan_chains.tcl > $(CHECK_LOG)/scan_chains.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory scan-chains-base > $(CHECK_LOG)/scan_chains_base.log 2>&1 || status=1; \
	$(LAYOUT_RUN) scripts/check_utilization.tcl > $(CHECK_LOG)/utilization.log 2>&1 || status=1; \
	$(LAYOUT_RUN) scripts/spare_stock.tcl > $(CHECK_LOG)/spare_stock.log 2>&1 || status=1; \
	grep -h -E '^(check|fail|miss|spare stock):|^Error' $(CHECK_LOG)/*.log; exit $$status

# The scan chain check on release 1.2's layout, which it was written to
# catch: it must fail, on the 133 flip-flops that release left out of the chains
SCAN_BASE_MISSING := 133
RELEASE_1_2_LAYOUT := $(RELEASE_1_5)/build/eco
.PHONY: scan-chains-base
scan-chains-base:
	@mkdir -p $(CHECK_LOG)
	@test -f $(RELEASE_1_2_LAYOUT)/6_final.odb || { echo "fail: no layout of release 1.2 at $(RELEASE_1_2_LAYOUT); make release-1.5 builds it"; exit 1; }
	CHECK_TABLE=$(CHECK_LOG)/scan_chains_base.csv FLOW_BUILD=$(RELEASE_1_2_LAYOUT) $(PNR_RUN) scripts/check_scan_chains.tcl \
	    > $(CHECK_LOG)/scan_chains_release_1_2.txt 2>&1; \
	    status=$$?; missing=$$(grep -c '^fail: flip-flop .* is in no scan chain' $(CHECK_LOG)/scan_chains_release_1_2.txt); \
	    grep -m3 "^fail: flip-flop" $(CHECK_LOG)/scan_chains_release_1_2.txt | sed "s/^fail: /release 1.2: /"; \
	    if [ $$status -eq 0 ] || [ $$missing -ne $(SCAN_BASE_MISSING) ]; then \
	        echo "fail: the scan chain check gave exit $$status and $$missing flip-flops in no chain on release 1.2's layout, not a failure on $(SCAN_BASE_MISSING)"; exit 1; fi
	@echo "check: the scan chain check fails on release 1.2's layout, on its $(SCAN_BASE_MISSING) flip-flops in no chain, as it must"

# Top-level runs of the bench that must fail on an earlier release's RTL,
# with that release's RTL from the copies that make release-1.5 leaves:
# long_stop on release 1.1's skip count, long_phase and withdraw on release
# 1.3's, and withdraw and pilot_stop, with the scheduler probe bound in, on
# release 1.4's. make stop-runs shows with the probe that the last two reach
# their cases on this tree's RTL.
define bench_runs
	rm -rf $(1) && mkdir -p $(1)
	$(if $(2),@test -d $(2)/rtl || { echo "fail: no RTL at $(2); make release-1.5 writes it"; exit 1; })
	python3 eco/eco_design.py design.json . $(if $(2),--rtl $(2)) --runs $(3) $(4) > $(1)/design.json
	sed -e 's|^design = .*|design = "$(1)/design.json"|' -e '/^\[\[extra_bench\]\]/,/^timescale/d' \
	    $(SIGNOFF_CONFIG) > $(1)/fde.toml
	signoff run $(1)/fde.toml --only bench --out $(1)/signoff > $(1)/signoff.log 2>&1; \
	    grep -h -E '^(withdrawal 11|probe:|BENCH FAIL)' $(1)/signoff/bench/run.*.log | head -12
endef
BASE_RUNS  := build/base-runs
STOP_RUNS  := build/stop-runs
PROBE_RUNS := +test=withdraw +test=pilot_stop --bench-file tb/fde_tb_probe.sv

.PHONY: long-stop-base long-phase-base stop-runs stop-runs-base
long-stop-base:
	$(call bench_runs,$(BASE_RUNS)/long_stop,$(RELEASE_1_5),+test=long_stop)
	@grep -q 'WINDOWS_SKIPPED reads 0 after a stop of 1026 groups' $(BASE_RUNS)/long_stop/signoff/bench/run.*.log \
	    || { echo "fail: the long_stop run did not fail on release 1.1's skip count"; exit 1; }
	@echo "check: the long_stop run fails on release 1.1's RTL, as it must"

long-phase-base:
	$(call bench_runs,$(BASE_RUNS)/long_phase,$(RELEASE_1_5)/build/scan/src,+test=long_phase +test=withdraw)
	@grep -q 'stop 1 (1024 groups): WINDOWS_SKIPPED rose by 0' $(BASE_RUNS)/long_phase/signoff/bench/run.*.log \
	    || { echo "fail: the long_phase run did not fail on release 1.3's skip count"; exit 1; }
	@grep -q 'withdrawal 11: WINDOWS_SKIPPED reads 1536' $(BASE_RUNS)/long_phase/signoff/bench/run.*.log \
	    || { echo "fail: the withdraw run did not fail on release 1.3's skip count"; exit 1; }
	@echo "check: the long_phase and withdraw runs fail on release 1.3's RTL, as they must"

stop-runs:
	$(call bench_runs,$(STOP_RUNS),,$(PROBE_RUNS))
	@test $$(grep -l '^BENCH PASS' $(STOP_RUNS)/signoff/bench/run.*.log | wc -l) -eq 2 \
	    || { echo "fail: withdraw or pilot_stop did not pass"; exit 1; }
	@grep -q '^probe: 1 halt unseen by the stop controller' $(STOP_RUNS)/signoff/bench/run.*.log \
	    || { echo "fail: withdraw did not meet the halt edge (review R11-1)"; exit 1; }
	@grep -q "^probe: 5 stops counted turns, 5 with the restart window's pilot pass held from before the stop, 0 restart windows without a pilot pass of their own" \
	    $(STOP_RUNS)/signoff/bench/run.*.log \
	    || { echo "fail: pilot_stop did not reach its five cases (review R11-6)"; exit 1; }
	@echo "check: withdraw and pilot_stop pass and reached their cases"

stop-runs-base:
	$(call bench_runs,$(BASE_RUNS)/stop_runs,$(RELEASE_1_5)/build/metal/src,$(PROBE_RUNS))
	@grep -q 'withdrawal 11: WINDOWS_SKIPPED reads 1536' $(BASE_RUNS)/stop_runs/signoff/bench/run.*.log \
	    || { echo "fail: withdraw did not fail on release 1.4's skip count"; exit 1; }
	@grep -q 'BENCH FAIL probe: 3 restart windows took a pilot pass made before the stop' $(BASE_RUNS)/stop_runs/signoff/bench/run.*.log \
	    || { echo "fail: pilot_stop did not fail on release 1.4's pilot flags"; exit 1; }
	@echo "check: withdraw and pilot_stop fail on release 1.4's RTL, as they must"

# The latency and symbol-port runs on this tree's RTL alone, as sign-off's
# faults run them; sign-off's own bench check runs only the locked bench
RUN_VERDICT = grep -v -e '^- ' -e '^poppy' $(1) | tail -1 | grep -qx 'BENCH PASS' && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1)
.PHONY: latency-runs sym-port-runs
# gap_edge:N gives gaps of N chip periods
LATENCY_RUNS := retune retune_next gap gap_edge:69 gap_edge:70 backlog
latency-runs:
	@rm -rf build/latency-runs && mkdir -p build/latency-runs
	@$(BENCH_SIM) build/latency-runs fde_tb_latency $(SIM_MODELS) $(RTL_FILES) $(LATENCY_BENCH) > /dev/null
	@status=0; for run in $(LATENCY_RUNS); do \
	    args="+test=$${run%%:*}"; case $$run in *:*) args="$$args +gap=$${run#*:}";; esac; \
	    log=build/latency-runs/$$(echo $$run | tr : _).log; \
	    build/latency-runs/sim $$args > $$log 2>&1; \
	    grep -h -m3 'BENCH FAIL' $$log; \
	    if $(call RUN_VERDICT,$$log); then echo "pass: latency run $$run"; \
	    else echo "fail: latency run $$run, see $$log"; status=1; fi; \
	done; exit $$status

sym-port-runs:
	@rm -rf build/sym-port-runs && mkdir -p build/sym-port-runs
	@$(BENCH_SIM) build/sym-port-runs fde_tb_sym_port $(SIM_MODELS) $(RTL_FILES) $(SYM_PORT_BENCH) > /dev/null
	@status=0; for seed in 1 2 3; do \
	    build/sym-port-runs/sim +seed=$$seed > build/sym-port-runs/seed$$seed.log 2>&1; \
	    grep -h -m3 'BENCH FAIL' build/sym-port-runs/seed$$seed.log; \
	    if $(call RUN_VERDICT,build/sym-port-runs/seed$$seed.log); then echo "pass: symbol port run, seed $$seed"; \
	    else echo "fail: symbol port run, seed $$seed, see build/sym-port-runs/seed$$seed.log"; status=1; fi; \
	done; exit $$status

# The symbol domain's reset assertion through the clear of each port
# flip-flop to the symbol port, against the port's output delay at both
# corners; CHECK_OUTPUT_DELAY replaces the constraints' 10.4 ns for a trial
.PHONY: sym-reset-timing
sym-reset-timing: $(LAYOUT)/6_final.gds
	@mkdir -p $(CHECK_LOG); status=0; \
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(LAYOUT_RUN) scripts/check_sym_reset.tcl > $(LAYOUT)/logs/sym_reset_$$corner.log 2>&1 || status=1; \
	    grep -h -E '^(check|fail)|^Error' $(LAYOUT)/logs/sym_reset_$$corner.log || { echo "fail: no result in $(LAYOUT)/logs/sym_reset_$$corner.log"; status=1; }; \
	done; exit $$status

# The latency and symbol-port runs on release 2.0's RTL, which they must fail:
# windows over 2,800 cycles behind a late pilot pass, a backlog interval over
# 2,000, and the symbol port changing off clk_sym
REPAIR_BASE    := build/repair-base
LATENCY_BENCH  := tb/fde_tb_axi.sv tb/fde_tb_line.sv tb/fde_tb_decoder.sv tb/fde_tb_bist.sv tb/fde_tb_latency.sv
SYM_PORT_BENCH := tb/fde_tb_axi.sv tb/fde_tb_line.sv tb/fde_tb_decoder.sv tb/fde_tb_sym_port.sv

.PHONY: repair-base
repair-base: release-2.0
	@rm -rf $(REPAIR_BASE) && mkdir -p $(REPAIR_BASE)
	@$(BENCH_SIM) $(REPAIR_BASE)/latency fde_tb_latency $(SIM_MODELS) $(addprefix $(RELEASE_2_0)/,$(RTL_FILES)) $(LATENCY_BENCH) > /dev/null
	@$(BENCH_SIM) $(REPAIR_BASE)/sym_port fde_tb_sym_port $(SIM_MODELS) $(addprefix $(RELEASE_2_0)/,$(RTL_FILES)) $(SYM_PORT_BENCH) > /dev/null
	@for run in retune gap backlog; do $(REPAIR_BASE)/latency/sim +test=$$run > $(REPAIR_BASE)/$$run.log 2>&1 || exit 1; done
	@$(REPAIR_BASE)/sym_port/sim +seed=1 > $(REPAIR_BASE)/sym_port.log 2>&1
	@grep -h -m2 -E 'allowed|off clk_sym' $(REPAIR_BASE)/retune.log $(REPAIR_BASE)/gap.log $(REPAIR_BASE)/backlog.log $(REPAIR_BASE)/sym_port.log
	@for run in retune gap; do grep -q 'cycles from its last chip to its last symbol, 2800 allowed' $(REPAIR_BASE)/$$run.log \
	    || { echo "fail: the $$run run did not fail on release 2.0's RTL"; exit 1; }; done
	@grep -q 'cycles after window [0-9]*, 2000 allowed' $(REPAIR_BASE)/backlog.log \
	    || { echo "fail: the backlog run did not fail on release 2.0's RTL"; exit 1; }
	@grep -q 'symbol port changes off clk_sym' $(REPAIR_BASE)/sym_port.log \
	    || { echo "fail: the symbol port run did not fail on release 2.0's RTL"; exit 1; }
	@echo "check: the latency and symbol port runs fail on release 2.0's RTL, as they must"

# The three worst register-to-register setup paths of each functional clock
# at the slow corner, and the worst shift-mode setup and hold paths at the
# slow and fast corners, for the run records
.PHONY: paths
paths: $(LAYOUT)/6_final.gds
	$(LAYOUT_RUN) scripts/register_paths.tcl > $(LAYOUT)/logs/paths.log 2>&1 || (tail -20 $(LAYOUT)/logs/paths.log; exit 1)
	for corner in slow fast; do \
	    CHECK_CORNER=$$corner $(LAYOUT_RUN) scripts/shift_paths.tcl > $(LAYOUT)/logs/paths_shift_$$corner.log 2>&1 \
	        || { tail -20 $(LAYOUT)/logs/paths_shift_$$corner.log; exit 1; }; \
	done
	@grep -hE '^(paths|fail):' $(LAYOUT)/logs/paths.log $(LAYOUT)/logs/paths_shift_*.log
	@! grep -q '^fail:' $(LAYOUT)/logs/paths.log $(LAYOUT)/logs/paths_shift_*.log

# Hand-off views read back as a top would: the abstract, GDS and netlist
# ports, then at each corner the block under a small top and the flat
# netlist with its parasitics in both modes
VIEWS_CHECK_LOG = $(LAYOUT)/views_check
.PHONY: check-views
check-views: $(LAYOUT)/6_final.gds
	@rm -rf $(VIEWS_CHECK_LOG) && mkdir -p $(VIEWS_CHECK_LOG); status=0; \
	$(PYTHON_EXE) scripts/check_views.py --lef $(LAYOUT)/views/fde.lef --gds $(LAYOUT)/views/fde.gds \
	    --netlist $(LAYOUT)/views/fde.v --map $(PLATFORM_DIR)/sg13g2.map --top $(VIEWS_CHECK_LOG)/fde_top.v \
	    > $(VIEWS_CHECK_LOG)/views.log 2>&1 || status=1; \
	for corner in slow typ fast; do \
	    CHECK_VIEW=block CHECK_CORNER=$$corner CHECK_TOP=$(VIEWS_CHECK_LOG)/fde_top.v $(LAYOUT_RUN) scripts/check_views.tcl \
	        > $(VIEWS_CHECK_LOG)/block_$$corner.log 2>&1 || status=1; \
	    for mode in func shift capture; do \
	        CHECK_VIEW=netlist CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	            $(LAYOUT_RUN) scripts/check_views.tcl \
	            > $(VIEWS_CHECK_LOG)/netlist_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	done; \
	grep -h -E '^(check|fail):|^Error|^Traceback' $(VIEWS_CHECK_LOG)/views.log $(VIEWS_CHECK_LOG)/block_*.log $(VIEWS_CHECK_LOG)/netlist_*.log; \
	if grep -E '$(LOG_FAILURES)' $(VIEWS_CHECK_LOG)/*.log; then status=1; fi; exit $$status

# DRC with the kit's extra rules on the final layout, which sign-off leaves
# out on a die of this size. The configuration is the block's own with the
# extra rules on, written into the build folder when the target runs.
DRC_EXTRA_OUT ?= $(dir $(LAYOUT))signoff-drc-extra
.PHONY: drc-extra
drc-extra: $(LAYOUT)/6_final.gds
	mkdir -p $(LAYOUT)/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '/^\(def\|gds\) = /s|"build/[a-z]*/|"$(LAYOUT)/|' $(SIGNOFF_CONFIG) > $(LAYOUT)/drc_extra/fde.toml
	grep -q '^extra_rules = true$$' $(LAYOUT)/drc_extra/fde.toml
	signoff run $(LAYOUT)/drc_extra/fde.toml --only drc -j $(FLOW_THREADS) --out $(DRC_EXTRA_OUT)

# Power of the layout by unit and kind, and of its clock tree by gate, from
# sign-off's power check of the same layout
.PHONY: power-table
power-table:
	python3 scripts/power_table.py $(SIGNOFF_OUT)/power $(LAYOUT)/6_final.v \
	    --title "Power of $(LAYOUT) at the workload" > $(LAYOUT)/power_table.rst
	@sed -n '1,/^Power by unit/p' $(LAYOUT)/power_table.rst | tail -4

# Port values at every clock edge of every bench run, the extra benches and
# pilot_stop, release 2.0's RTL against this tree's; a difference that the
# specification explains stands in tests/trace_differences.txt
TRACE_REFERENCE ?= $(RELEASE_2_0)/rtl
TRACE_THREADS   ?= 4

.PHONY: trace-compare
trace-compare: release-2.0
	@test -f $(TRACE_REFERENCE)/fde.sv || { echo "fail: no RTL at $(TRACE_REFERENCE); make release-2.0 writes it"; exit 1; }
	python3 scripts/trace_compare.py --reference $(TRACE_REFERENCE) --build build/trace --config $(SIGNOFF_CONFIG) \
	    --threads $(TRACE_THREADS) --add-run +test=pilot_stop --listed tests/trace_differences.txt \
	    --leave-out 'fde_tb_sym_port=its clock events and register reads follow what it reads from the design, so the two RTLs get different inputs'

# Own simulations: the RTL in four states from power-up, and a shift through
# every scan chain of the final netlist with the lengths that the stitch reported
SIMCHK       := build/simchk
SCAN_NETLIST ?= $(LAYOUT)/6_final.v
SCAN_REPORT  ?= $(LAYOUT)/logs/place.log
SIM_MODELS    = $(addprefix $(PDK_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
                $(addprefix $(PDK_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(MACROS)))

.PHONY: xcheck scan-sim
xcheck: $(LAYOUT_RTL_LIST)
	SIM_RUN="$(SIM_RUN)" SIM_MODELS="$(SIM_MODELS)" scripts/xcheck.sh $(LAYOUT_RTL_LIST) $(SIMCHK)/xcheck

scan-sim: $(LAYOUT)/6_final.gds
	SIM_RUN="$(SIM_RUN)" SIM_MODELS="$(SIM_MODELS)" scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(SIMCHK)/scan_shift

# Scan capture of the final netlist against one clk_scan edge of the RTL,
# through the chain order that the chain check writes; that check's verdict
# belongs to checks, and a missing order fails the capture
.PHONY: scan-capture
scan-capture: $(LAYOUT)/6_final.gds
	rm -rf $(SIMCHK)/scan_order && mkdir -p $(SIMCHK)/scan_order
	CHECK_TABLE=$(SIMCHK)/scan_order/chains.csv $(LAYOUT_RUN) scripts/check_scan_chains.tcl \
	    > $(SIMCHK)/scan_order/check.log 2>&1 || true
	SIM_RUN="$(SIM_RUN)" SIM_MODELS="$(SIM_MODELS)" REF_RUN="$(REF_RUN)" \
	    scripts/scan_capture.sh $(SCAN_NETLIST) $(SIMCHK)/scan_order/chains_order.csv \
	    $(LAYOUT_RTL_LIST) $(SIMCHK)/scan_capture

# Stop/restart test of the hand-off in four states, from the sources and
# bench of the design description
SEED             ?= 7
STOP_RESTART_DIR ?= $(dir $(BUILD))stop_restart
.PHONY: stop-restart
stop-restart:
	SIM_THREADS=$(SIM_THREADS) scripts/stop_restart.sh $(SEED) $(STOP_RESTART_DIR)

# Unit testbenches; UNIT_FLAGS=--full adds the long runs and mutants
UNIT_FLAGS ?=
.PHONY: unit
unit:
	scripts/unit_tests.sh $(UNIT_FLAGS)

# Continuous integration: model self-check, sign-off's checks of the RTL and
# bench, the unit benches, withdraw and pilot_stop with the probe, and the
# flow through global placement with its gates, equivalence and early
# sign-off, and the floorplan check
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci model-check function
CI_TARGETS := model-check function unit stop-runs ci-flow
ci:
	$(MAKE) --no-print-directory -j4 $(CI_TARGETS)

model-check:
	python3 model/check_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff-ci/function

ci-flow:
	@$(MAKE) --no-print-directory place
	@! grep -E '$(LOG_FAILURES)' $(BUILD)/logs/synth.log $(BUILD)/logs/floorplan.log $(BUILD)/logs/place.log
	@$(MAKE) --no-print-directory equivalence
	@$(MAKE) --no-print-directory early
	@$(MAKE) --no-print-directory check-floorplan

equivalence: $(BUILD)/3_place.odb
	$(EQUIV_PREPARE)
	$(EQUIV_RUN_ALL)

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

$(BUILD)/3_place.def: $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(check|fail|miss)' $(BUILD)/logs/check_floorplan.log; exit $$status

clean:
	rm -rf $(BUILD)
