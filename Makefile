# KANUN-FDE: synthesis, layout, hand-off views and sign-off

include tools/flow.mk

FLOW_THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/fde_1_5.toml
BUILD        ?= build/flow
# The ECOs' build folders, and the layout that views, pictures and checks take
ECO          ?= build/eco
SCAN         ?= build/scan
METAL        ?= build/metal
METAL2       ?= build/metal2
LAYOUT       ?= $(METAL2)
LAYOUT_RTL_LIST ?= $(METAL2)/files.f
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
export NETLIST  := $(BUILD)/1_synth.v
export PNR_HOOKS ?= $(PNR_HOOKS_FILE)

# Inputs of every layout stage, and each stage's own scripts
LAYOUT_INPUTS := $(FLOW_SDC) $(SHIFT_SDC) flow/setup.tcl flow/settings.tcl tools/flow.mk tools/hooks.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
PLACE_SCRIPTS     := flow/place.tcl flow/scan.tcl flow/checks.tcl
CTS_SCRIPTS       := flow/cts.tcl flow/scan_clock.tcl flow/clocks.tcl
ROUTE_SCRIPTS     := flow/route.tcl
FLOW_ECO          ?= flow/eco_timing.tcl
ECO_SCRIPTS       := flow/extract.tcl flow/eco.tcl flow/clocks.tcl $(FLOW_ECO) flow/eco_shift.tcl
FINISH_SCRIPTS    := flow/finish.tcl flow/merge_gds.py
STAGE_LOG     = $(BUILD)/logs/$@.log

.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route finish views picture signoff checks eco ci-flow equivalence early check-floorplan clean FORCE
all: finish views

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
	ECO_FROM=5_1_eco ECO_TO=5_eco ECO_SDC=$(SHIFT_SDC) FLOW_ECO=flow/eco_shift.tcl \
	    $(PNR_RUN) flow/eco.tcl > $(BUILD)/logs/eco_shift.log 2>&1 || (tail -30 $(BUILD)/logs/eco_shift.log; exit 1)
	@grep -hE '^eco' $(BUILD)/logs/eco_func.log $(BUILD)/logs/eco_shift.log

finish: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/finish.sum
	$(PNR_RUN) flow/finish.tcl > $(BUILD)/logs/finish.log 2>&1 || (tail -30 $(BUILD)/logs/finish.log; exit 1)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/6_final.def $@ $(CELL_GDS) $(MACRO_GDS)

# Release 1.2: a functional ECO on release 1.1's routed layout
#
# Release 1.1's RTL, testbench and layout scripts stay as they are, so that
# the stages above rebuild its layout, which must come out byte for byte as
# released at the base commit. Release 1.2's changes to the RTL and the
# testbenches are one patch, applied to a copy of the sources. The ECO
# synthesizes that copy, takes the logic that changed into the finished
# database with every other cell held, adds spare cells, routes what it
# touched, repairs timing on the extracted wires and finishes as the flow
# does. The views, pictures and checks below take the ECO's layout; give
# LAYOUT=$(BUILD) and LAYOUT_RTL_LIST=$(RTL_LIST) for those of the base.
ECO_BASE_COMMIT  := 46cdba8
ECO_BASE_DEF_MD5 := 1daf7ca570a3636c1942c629628a11d7
ECO_PATCH_FILE   := eco/fde_1_2.patch
ECO_SOURCES      := rtl tb scripts tools model tests design.json
ECO_SRC          := $(ECO)/src
ECO_RUN           = FLOW_BUILD=$(ECO) $(PNR_RUN)
ECO_ROUND_INPUTS := $(LAYOUT_INPUTS) flow/eco.tcl flow/extract.tcl flow/clocks.tcl \
                    eco/functional.tcl eco/timing.tcl eco/spares.tcl eco/release.tcl
ECO_LOG           = $(ECO)/logs/$(1).log

define eco_stamp
$(ECO)/$(1).sum: FORCE $(3) | $(ECO)/logs
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(ECO)/logs:
	mkdir -p $@

# Sources of release 1.2: the copy with the patch, and lists that name its files
.PHONY: eco-source eco eco-equivalence
eco-source: $(ECO)/design.json
$(ECO)/source.sum: FORCE | $(ECO)/logs
	@find $(ECO_SOURCES) $(ECO_PATCH_FILE) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO)/design.json: $(ECO)/source.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH_FILE)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO)/files.f
	python3 eco/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@
$(ECO)/files.f: $(ECO)/design.json

# Synthesis of the patched RTL: with the flow's constraints, the netlist that
# sign-off's equivalence compares with, and with margin for cells placed in
# the holes, the netlist whose changed cones the patch takes
$(ECO)/synth.sum: FORCE $(ECO)/design.json
	@sha256sum $(ECO)/files.f $$(cat $(ECO)/files.f) $(FLOW_SDC) eco/synth_margin.sdc $(SYNTH_SCRIPT) tools/flow.mk \
	    $(SLOW_LIB) $(MACRO_SLOW_LIBS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO)/1_synth.v: $(ECO)/synth.sum
	rm -rf $(ECO)/synth_stages $(ECO)/patch_stages
	$(SYNTH_RUN) $@ $(ECO)/synth_stages $(FLOW_SDC) $(ECO)/files.f > $(call ECO_LOG,synth) 2>&1 \
	    || (tail -20 $(call ECO_LOG,synth); exit 1)
	cat $(FLOW_SDC) eco/synth_margin.sdc > $(ECO)/synth_margin.sdc
	$(SYNTH_RUN) $(ECO)/patch_synth.v $(ECO)/patch_stages $(ECO)/synth_margin.sdc $(ECO)/files.f > $(call ECO_LOG,patch_synth) 2>&1 \
	    || (tail -20 $(call ECO_LOG,patch_synth); exit 1)
	@grep -hE '^ +[0-9]+ +[0-9.]+ cells' $(call ECO_LOG,synth) $(call ECO_LOG,patch_synth) || true

# The start layout: release 1.1's final database, checked against the released DEF
$(ECO)/base.odb: $(BUILD)/6_final.gds | $(ECO)/logs
	@echo "$(ECO_BASE_DEF_MD5)  $(BUILD)/6_final.def" | md5sum --check --quiet \
	    || { echo "eco: $(BUILD)/6_final.def is not the final DEF of commit $(ECO_BASE_COMMIT)"; exit 1; }
	cp $(BUILD)/6_final.spef $(ECO)/base.spef
	cp $(BUILD)/6_final.odb $@
	@echo "eco: start layout is the final DEF of commit $(ECO_BASE_COMMIT) (MD5 $(ECO_BASE_DEF_MD5))"

# The netlist patch: what the patched RTL's netlist has and the database lacks
$(eval $(call eco_stamp,patch,$(ECO)/1_synth.v $(ECO)/base.odb eco/eco_patch.py eco/dump_db.tcl,$(ECO)/1_synth.v $(ECO)/base.odb))
$(ECO)/patch.tcl: $(ECO)/patch.sum
	DUMP_DB=$(ECO)/base.odb DUMP_OUT=$(ECO)/base_db.tsv $(ECO_RUN) eco/dump_db.tcl > $(call ECO_LOG,dump) 2>&1 \
	    || (tail -20 $(call ECO_LOG,dump); exit 1)
	python3 eco/eco_patch.py --database $(ECO)/base_db.tsv --netlist $(ECO)/patch_synth.v \
	    --liberty $(SLOW_LIB) $(MACRO_SLOW_LIBS) --skip-ports 'scan_out*' \
	    --tcl $@ --report $(ECO)/patch.rpt > $(call ECO_LOG,patch) 2>&1 || (tail -20 $(call ECO_LOG,patch); exit 1)
	@cat $(call ECO_LOG,patch)

# ECO rounds: the patch and spare cells with every start cell held, then
# timing repair in each mode on the extraction of the round before
$(eval $(call eco_stamp,rounds,$(ECO)/patch.tcl $(ECO)/base.odb $(ECO_ROUND_INPUTS),$(ECO)/patch.tcl))
$(ECO)/5_eco.odb: $(ECO)/rounds.sum
	ECO_FROM=base ECO_TO=7_1_patch ECO_SDC=$(FLOW_SDC) FLOW_ECO=eco/functional.tcl ECO_PATCH=$(ECO)/patch.tcl \
	    ECO_SPARES=eco/spares.tcl $(ECO_RUN) flow/eco.tcl > $(call ECO_LOG,functional) 2>&1 || (tail -30 $(call ECO_LOG,functional); exit 1)
	ECO_FROM=7_1_patch $(ECO_RUN) flow/extract.tcl > $(call ECO_LOG,extract_patch) 2>&1 || (tail -30 $(call ECO_LOG,extract_patch); exit 1)
	ECO_FROM=7_1_patch ECO_TO=7_2_func ECO_SDC=$(FLOW_SDC) ECO_MODE=func FLOW_ECO=eco/timing.tcl \
	    $(ECO_RUN) flow/eco.tcl > $(call ECO_LOG,timing_func) 2>&1 || (tail -30 $(call ECO_LOG,timing_func); exit 1)
	ECO_FROM=7_2_func $(ECO_RUN) flow/extract.tcl > $(call ECO_LOG,extract_func) 2>&1 || (tail -30 $(call ECO_LOG,extract_func); exit 1)
	ECO_FROM=7_2_func ECO_TO=7_3_shift ECO_SDC=$(SHIFT_SDC) ECO_MODE=shift FLOW_ECO=eco/timing.tcl \
	    $(ECO_RUN) flow/eco.tcl > $(call ECO_LOG,timing_shift) 2>&1 || (tail -30 $(call ECO_LOG,timing_shift); exit 1)
	ECO_FROM=7_3_shift ECO_TO=5_eco $(ECO_RUN) eco/release.tcl > $(call ECO_LOG,release) 2>&1 || (tail -30 $(call ECO_LOG,release); exit 1)
	@grep -hE '^(eco|spares|eco_start):' $(ECO)/logs/functional.log $(ECO)/logs/timing_func.log $(ECO)/logs/timing_shift.log $(ECO)/logs/release.log

# Finish as the flow does, then the figures of the change
$(eval $(call eco_stamp,finish,$(ECO)/5_eco.odb $(LAYOUT_INPUTS) $(FINISH_SCRIPTS) eco/eco_report.py,$(ECO)/5_eco.odb))
$(ECO)/6_final.gds: $(ECO)/finish.sum
	$(ECO_RUN) flow/finish.tcl > $(call ECO_LOG,finish) 2>&1 || (tail -30 $(call ECO_LOG,finish); exit 1)
	$(PYTHON_EXE) flow/merge_gds.py $(ECO)/6_final.def $@ $(CELL_GDS) $(MACRO_GDS)
	python3 eco/eco_report.py $(BUILD)/6_final.def $(ECO)/6_final.def --added $(ECO)/added_cells.txt > $(call ECO_LOG,figures)
	@grep '^eco figures:' $(call ECO_LOG,figures)

eco: $(ECO)/6_final.gds

# Equivalence of the patched database with the patched RTL, as the proof of
# the placed netlist does for the full flow
eco-equivalence: $(ECO)/5_eco.odb
	EQ_STAGE=5_eco $(MAKE) --no-print-directory equivalence BUILD=$(ECO) RTL_LIST=$(ECO)/files.f -o $(ECO)/3_place.odb

# The long-stop run of release 1.2's testbench against release 1.1's RTL,
# which it was written to catch: it must fail, on the skip count after the stop
LONG_STOP_BASE := $(ECO)/long_stop_base
.PHONY: long-stop-base
long-stop-base: $(ECO)/design.json
	rm -rf $(LONG_STOP_BASE) && mkdir -p $(LONG_STOP_BASE)
	python3 eco/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) --base --runs +test=long_stop > $(LONG_STOP_BASE)/design.json
	sed -e 's|^design = .*|design = "$(LONG_STOP_BASE)/design.json"|' -e '/^\[\[extra_bench\]\]/,/^timescale/d' \
	    $(SIGNOFF_CONFIG) > $(LONG_STOP_BASE)/fde.toml
	signoff run $(LONG_STOP_BASE)/fde.toml --only bench --out $(LONG_STOP_BASE)/signoff > $(LONG_STOP_BASE)/signoff.log 2>&1; \
	    grep -h 'BENCH FAIL' $(LONG_STOP_BASE)/signoff/bench/run.*.log | head -8; \
	    grep -q 'WINDOWS_SKIPPED reads 0 after a stop of 1026 groups' $(LONG_STOP_BASE)/signoff/bench/run.*.log \
	    || { echo "long-stop-base: the run did not fail on release 1.1's skip count"; exit 1; }
	@echo "long-stop-base: the long-stop run fails on release 1.1's RTL, as it must"

# Unit testbenches of release 1.2, in the copy
.PHONY: eco-unit
eco-unit: $(ECO)/design.json
	cd $(ECO_SRC) && UNIT_BUILD=$(abspath $(ECO))/unit scripts/unit_tests.sh $(UNIT_FLAGS)

# Unit testbenches of release 1.3, in its copy; a listed miss is reported
# as such and must still fail as recorded
.PHONY: scan-unit
scan-unit: $(SCAN)/design.json
	cd $(SCAN_SRC) && UNIT_BUILD=$(abspath $(SCAN))/unit scripts/unit_tests.sh $(UNIT_FLAGS)

# Release 1.3: full scan again, as a second ECO on release 1.2's layout
#
# Release 1.2's patch and ECO stages above stay as they are and rebuild its
# layout, which must come out as released at its commit. The scan ECO swaps
# every flip-flop that is in no chain for its scan twin and stitches it into
# a chain of its own clock, swaps the spare flip-flops with their scan pins
# tied, adds spare groups where the rows lie far from one, then routes and
# repairs as release 1.2's ECO does. It applies after any later functional
# ECO as well. No RTL changes; the test changes are a second patch.
SCAN_BASE_COMMIT  := e78138a
SCAN_BASE_DEF_MD5 := 12baf1069948335240393cce3fdceff3
SCAN_PATCH_FILE   := eco/fde_1_3.patch
SCAN_SRC          := $(SCAN)/src
SCAN_RUN           = FLOW_BUILD=$(SCAN) $(PNR_RUN)
SCAN_ROUND_INPUTS := $(LAYOUT_INPUTS) flow/eco.tcl flow/extract.tcl flow/clocks.tcl flow/scan.tcl scripts/scan_chains.tcl \
                     eco/scan_edit.tcl eco/scan_spares.tcl eco/timing.tcl eco/release.tcl
SCAN_LOG           = $(SCAN)/logs/$(1).log

define scan_stamp
$(SCAN)/$(1).sum: FORCE $(3) | $(SCAN)/logs
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(SCAN)/logs:
	mkdir -p $@

# Sources of release 1.3: release 1.2's copy with the test patch on top
.PHONY: scan-source scan-eco scan-equivalence
scan-source: $(SCAN)/design.json
$(SCAN)/source.sum: FORCE | $(SCAN)/logs
	@find $(ECO_SOURCES) $(ECO_PATCH_FILE) $(SCAN_PATCH_FILE) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SCAN)/design.json: $(SCAN)/source.sum
	rm -rf $(SCAN_SRC) && mkdir -p $(SCAN_SRC)
	cp -r $(ECO_SOURCES) $(SCAN_SRC)/
	patch -p1 -s -d $(SCAN_SRC) < $(ECO_PATCH_FILE)
	patch -p1 -s -d $(SCAN_SRC) < $(SCAN_PATCH_FILE)
	sed 's|^rtl/|$(SCAN_SRC)/rtl/|' $(SCAN_SRC)/rtl/files.f > $(SCAN)/files.f
	python3 eco/eco_design.py $(SCAN_SRC)/design.json $(SCAN_SRC) > $@
$(SCAN)/files.f: $(SCAN)/design.json

# The start layout: release 1.2's final database, checked against its DEF
$(SCAN)/base.odb: $(ECO)/6_final.gds | $(SCAN)/logs
	@echo "$(SCAN_BASE_DEF_MD5)  $(ECO)/6_final.def" | md5sum --check --quiet \
	    || { echo "scan eco: $(ECO)/6_final.def is not the final DEF of commit $(SCAN_BASE_COMMIT)"; exit 1; }
	cp $(ECO)/6_final.spef $(SCAN)/base.spef
	cp $(ECO)/6_final.odb $@
	@echo "scan eco: start layout is the final DEF of commit $(SCAN_BASE_COMMIT) (MD5 $(SCAN_BASE_DEF_MD5))"

# ECO rounds: swap, stitch and spares with every start cell held, then timing
# repair in each mode on the extraction of the round before
$(eval $(call scan_stamp,rounds,$(SCAN)/base.odb $(SCAN_ROUND_INPUTS),$(SCAN)/base.odb))
$(SCAN)/5_eco.odb: $(SCAN)/rounds.sum
	ECO_FROM=base ECO_TO=8_1_scan ECO_SDC=$(FLOW_SDC) FLOW_ECO=eco/scan_edit.tcl ECO_SPARES=eco/scan_spares.tcl \
	    $(SCAN_RUN) flow/eco.tcl > $(call SCAN_LOG,scan_edit) 2>&1 || (tail -30 $(call SCAN_LOG,scan_edit); exit 1)
	ECO_FROM=8_1_scan $(SCAN_RUN) flow/extract.tcl > $(call SCAN_LOG,extract_scan) 2>&1 || (tail -30 $(call SCAN_LOG,extract_scan); exit 1)
	ECO_FROM=8_1_scan ECO_TO=8_2_func ECO_SDC=$(FLOW_SDC) ECO_MODE=func FLOW_ECO=eco/timing.tcl \
	    $(SCAN_RUN) flow/eco.tcl > $(call SCAN_LOG,timing_func) 2>&1 || (tail -30 $(call SCAN_LOG,timing_func); exit 1)
	ECO_FROM=8_2_func $(SCAN_RUN) flow/extract.tcl > $(call SCAN_LOG,extract_func) 2>&1 || (tail -30 $(call SCAN_LOG,extract_func); exit 1)
	ECO_FROM=8_2_func ECO_TO=8_3_shift ECO_SDC=$(SHIFT_SDC) ECO_MODE=shift FLOW_ECO=eco/timing.tcl \
	    $(SCAN_RUN) flow/eco.tcl > $(call SCAN_LOG,timing_shift) 2>&1 || (tail -30 $(call SCAN_LOG,timing_shift); exit 1)
	ECO_FROM=8_3_shift ECO_TO=5_eco $(SCAN_RUN) eco/release.tcl > $(call SCAN_LOG,release) 2>&1 || (tail -30 $(call SCAN_LOG,release); exit 1)
	@grep -hE '^(eco|scan eco|spares|eco_start):' $(SCAN)/logs/scan_edit.log $(SCAN)/logs/timing_func.log $(SCAN)/logs/timing_shift.log $(SCAN)/logs/release.log

# Finish as the flow does, then the figures of the change
$(eval $(call scan_stamp,finish,$(SCAN)/5_eco.odb $(LAYOUT_INPUTS) $(FINISH_SCRIPTS) eco/eco_report.py,$(SCAN)/5_eco.odb))
$(SCAN)/6_final.gds: $(SCAN)/finish.sum
	$(SCAN_RUN) flow/finish.tcl > $(call SCAN_LOG,finish) 2>&1 || (tail -30 $(call SCAN_LOG,finish); exit 1)
	$(PYTHON_EXE) flow/merge_gds.py $(SCAN)/6_final.def $@ $(CELL_GDS) $(MACRO_GDS)
	python3 eco/eco_report.py $(ECO)/6_final.def $(SCAN)/6_final.def --added $(SCAN)/added_cells.txt > $(call SCAN_LOG,figures)
	sed -n 's/^eco resized: \([^ ]*\) .*/\1/p' $(call SCAN_LOG,figures) | grep -v '^spare_' > $(SCAN)/swapped_cells.txt
	@grep '^eco figures:' $(call SCAN_LOG,figures)

scan-eco: $(SCAN)/6_final.gds $(SCAN)/design.json

# Equivalence of the scan ECO's database with release 1.2's RTL, scan held off
scan-equivalence: $(SCAN)/5_eco.odb
	rm -rf $(SCAN)/synth_stages && cp -r $(ECO)/synth_stages $(SCAN)/
	EQ_STAGE=5_eco $(MAKE) --no-print-directory equivalence BUILD=$(SCAN) RTL_LIST=$(ECO)/files.f -o $(SCAN)/3_place.odb

# Release 1.4: the long-stop fix as a metal-only ECO on release 1.3's layout
#
# The earlier patches and ECO stages stay as they are and rebuild release
# 1.3's layout, which must come out as released. The RTL and test changes are
# a third patch on the copy. The fix's gates go onto free spare cells by
# metal alone, and only the nets whose pins changed are routed again, on the
# layers below the ones that the ECO keeps.
METAL_BASE_COMMIT  := a86c417
METAL_BASE_DEF_MD5 := a313a0321d24d0b07b1f0e2169bf00a3
METAL_PATCH_FILE   := eco/fde_1_4.patch
METAL_GATES        := eco/fde_1_4_gates.txt
METAL_HOOKS        := tools/metal_hooks.tcl
METAL_SRC          := $(METAL)/src
METAL_RUN           = FLOW_BUILD=$(METAL) $(PNR_RUN)
METAL_ROUND_INPUTS := $(LAYOUT_INPUTS) flow/setup.tcl eco/metal_edit.tcl $(METAL_GATES) $(METAL_HOOKS)
METAL_LOG           = $(METAL)/logs/$(1).log

define metal_stamp
$(METAL)/$(1).sum: FORCE $(3) | $(METAL)/logs
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(METAL)/logs:
	mkdir -p $@

# Sources of release 1.4: release 1.3's copy with the fix on top
.PHONY: metal-source metal-diff metal-eco metal-equivalence metal-unit
metal-source: $(METAL)/design.json
$(METAL)/source.sum: FORCE | $(METAL)/logs
	@find $(ECO_SOURCES) $(ECO_PATCH_FILE) $(SCAN_PATCH_FILE) $(METAL_PATCH_FILE) -type f -not -path '*/__pycache__/*' \
	    | sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL)/design.json: $(METAL)/source.sum
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(ECO_SOURCES) $(METAL_SRC)/
	patch -p1 -s -d $(METAL_SRC) < $(ECO_PATCH_FILE)
	patch -p1 -s -d $(METAL_SRC) < $(SCAN_PATCH_FILE)
	patch -p1 -s -d $(METAL_SRC) < $(METAL_PATCH_FILE)
	sed 's|^rtl/|$(METAL_SRC)/rtl/|' $(METAL_SRC)/rtl/files.f > $(METAL)/files.f
	python3 eco/eco_design.py $(METAL_SRC)/design.json $(METAL_SRC) > $@
$(METAL)/files.f: $(METAL)/design.json

# Synthesis of the patched RTL with the flow's constraints: the netlist that
# sign-off's equivalence compares with, and the stages of the proofs
$(METAL)/synth.sum: FORCE $(METAL)/design.json
	@sha256sum $(METAL)/files.f $$(cat $(METAL)/files.f) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/flow.mk \
	    $(SLOW_LIB) $(MACRO_SLOW_LIBS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL)/1_synth.v: $(METAL)/synth.sum
	rm -rf $(METAL)/synth_stages
	$(SYNTH_RUN) $@ $(METAL)/synth_stages $(FLOW_SDC) $(METAL)/files.f > $(call METAL_LOG,synth) 2>&1 \
	    || (tail -20 $(call METAL_LOG,synth); exit 1)

# The start layout: release 1.3's final database, checked against its DEF
$(METAL)/base.odb: $(SCAN)/6_final.gds | $(METAL)/logs
	@echo "$(METAL_BASE_DEF_MD5)  $(SCAN)/6_final.def" | md5sum --check --quiet \
	    || { echo "metal eco: $(SCAN)/6_final.def is not the final DEF of commit $(METAL_BASE_COMMIT)"; exit 1; }
	cp $(SCAN)/6_final.spef $(METAL)/base.spef
	cp $(SCAN)/6_final.odb $@
	@echo "metal eco: start layout is the final DEF of commit $(METAL_BASE_COMMIT) (MD5 $(METAL_BASE_DEF_MD5))"

# The logic that differs, register by register: the inputs of registers and
# outputs that the patched RTL's netlist computes otherwise than the start
# database, and the cones that a full copy would take (not applied; the fix
# goes onto spare cells by the gate list)
metal-diff: $(METAL)/metal_diff.rpt
$(METAL)/metal_diff.rpt: $(METAL)/base.odb $(METAL)/1_synth.v eco/eco_patch.py eco/dump_db.tcl
	DUMP_DB=$(METAL)/base.odb DUMP_OUT=$(METAL)/base_db.tsv $(METAL_RUN) eco/dump_db.tcl > $(call METAL_LOG,dump) 2>&1 \
	    || (tail -20 $(call METAL_LOG,dump); exit 1)
	python3 eco/eco_patch.py --database $(METAL)/base_db.tsv --netlist $(METAL)/1_synth.v \
	    --liberty $(SLOW_LIB) $(MACRO_SLOW_LIBS) --skip-ports 'scan_out*' \
	    --tcl $(METAL)/diff_patch.tcl --report $@ > $(call METAL_LOG,diff) 2>&1 || (tail -20 $(call METAL_LOG,diff); exit 1)
	@grep -E '^(registers|pins|gates)' $@

# The metal edit and its routing, on the start database with its extraction
$(eval $(call metal_stamp,rounds,$(METAL)/base.odb $(METAL_ROUND_INPUTS),$(METAL)/base.odb))
$(METAL)/5_eco.odb: $(METAL)/rounds.sum $(METAL)/metal_diff.rpt
	ECO_FROM=base ECO_TO=9_1_metal METAL_GATES=$(METAL_GATES) PNR_HOOKS=$(METAL_HOOKS) \
	    $(METAL_RUN) eco/metal_edit.tcl > $(call METAL_LOG,metal_edit) 2>&1 || (tail -30 $(call METAL_LOG,metal_edit); exit 1)
	cp $(METAL)/9_1_metal.odb $@
	awk -F, 'NR > 1 && $$2 != "tie_lo" {print $$3}' $(METAL)/metal_cells.csv > $(METAL)/used_spares.txt
	@grep -hE '^metal eco:' $(call METAL_LOG,metal_edit)

# Finish as the flow does, then the figures of the change and the mask table
$(eval $(call metal_stamp,finish,$(METAL)/5_eco.odb $(LAYOUT_INPUTS) $(FINISH_SCRIPTS) eco/eco_report.py eco/mask_table.py scripts/spare_stock.tcl,$(METAL)/5_eco.odb))
$(METAL)/6_final.gds: $(METAL)/finish.sum
	$(METAL_RUN) flow/finish.tcl > $(call METAL_LOG,finish) 2>&1 || (tail -30 $(call METAL_LOG,finish); exit 1)
	$(PYTHON_EXE) flow/merge_gds.py $(METAL)/6_final.def $@ $(CELL_GDS) $(MACRO_GDS)
	python3 eco/eco_report.py $(SCAN)/6_final.def $(METAL)/6_final.def --added $(METAL)/added_cells.txt > $(call METAL_LOG,figures)
	@grep '^eco figures:' $(call METAL_LOG,figures)
	$(PYTHON_EXE) eco/mask_table.py $(SCAN)/6_final.gds $@ > $(METAL)/mask_table.rst
	@tail -1 $(METAL)/mask_table.rst
	$(METAL_RUN) scripts/spare_stock.tcl > $(call METAL_LOG,spare_stock) 2>&1 || (tail -20 $(call METAL_LOG,spare_stock); exit 1)
	@grep '^spare stock:' $(call METAL_LOG,spare_stock)

metal-eco: $(METAL)/6_final.gds $(METAL)/design.json

# Equivalence of the metal ECO's database with release 1.4's RTL
metal-equivalence: $(METAL)/5_eco.odb $(METAL)/1_synth.v
	EQ_STAGE=5_eco $(MAKE) --no-print-directory equivalence BUILD=$(METAL) RTL_LIST=$(METAL)/files.f -o $(METAL)/3_place.odb

# The top-level runs of release 1.4 against release 1.3's RTL, which they
# were written to catch: each must fail, on its skip count (long_phase on a
# stop released as a group completes, withdraw on a withdrawn request)
METAL_BASE_RUNS := $(METAL)/base_runs
.PHONY: long-phase-base
long-phase-base: $(METAL)/design.json $(SCAN)/design.json
	rm -rf $(METAL_BASE_RUNS) && mkdir -p $(METAL_BASE_RUNS)
	python3 eco/eco_design.py $(METAL_SRC)/design.json $(METAL_SRC) --rtl $(SCAN_SRC) --runs +test=long_phase +test=withdraw \
	    > $(METAL_BASE_RUNS)/design.json
	sed -e 's|^design = .*|design = "$(METAL_BASE_RUNS)/design.json"|' -e '/^\[\[extra_bench\]\]/,/^timescale/d' \
	    $(SIGNOFF_CONFIG) > $(METAL_BASE_RUNS)/fde.toml
	signoff run $(METAL_BASE_RUNS)/fde.toml --only bench --out $(METAL_BASE_RUNS)/signoff > $(METAL_BASE_RUNS)/signoff.log 2>&1; \
	    grep -h 'BENCH FAIL' $(METAL_BASE_RUNS)/signoff/bench/run.*.log | head -8; \
	    grep -q 'stop 1 (1024 groups): WINDOWS_SKIPPED rose by 0' $(METAL_BASE_RUNS)/signoff/bench/run.*.log \
	    || { echo "long-phase-base: the long_phase run did not fail on release 1.3's skip count"; exit 1; }; \
	    grep -q 'withdrawal 11: WINDOWS_SKIPPED reads 1536' $(METAL_BASE_RUNS)/signoff/bench/run.*.log \
	    || { echo "long-phase-base: the withdraw run did not fail on release 1.3's skip count"; exit 1; }
	@echo "long-phase-base: the long_phase and withdraw runs fail on release 1.3's RTL, as they must"

# Worst paths through the spare cells that the metal ECO uses, and into the
# registers whose logic it changes, before (release 1.3's layout) and after,
# in both modes at both corners, on the flow's extraction or, with
# PATHS_SPEF_BEFORE and PATHS_SPEF, on sign-off's
PATHS_SPEF_BEFORE ?= $(SCAN)/6_final.spef
PATHS_SPEF        ?= $(METAL)/6_final.spef
.PHONY: metal-paths
metal-paths: $(METAL)/6_final.gds
	for corner in slow fast; do for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner PATHS_SPEF=$(PATHS_SPEF_BEFORE) FLOW_BUILD=$(SCAN) $(PNR_RUN) \
	        scripts/metal_paths.tcl > $(METAL)/logs/metal_paths_before_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(METAL)/logs/metal_paths_before_$${mode}_$$corner.log; exit 1; }; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner PATHS_SPEF=$(PATHS_SPEF) $(METAL_RUN) scripts/metal_paths.tcl \
	        > $(METAL)/logs/metal_paths_$${mode}_$$corner.log 2>&1 || { tail -20 $(METAL)/logs/metal_paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for file in $(METAL)/logs/metal_paths_before_*.log; do sed 's/^metal paths:/before:/' $$file | grep '^before:'; done
	@grep -h '^metal paths:' $(METAL)/logs/metal_paths_[fs]*.log

# Unit testbenches of release 1.4, in its copy
metal-unit: $(METAL)/design.json
	cd $(METAL_SRC) && UNIT_BUILD=$(abspath $(METAL))/unit scripts/unit_tests.sh $(UNIT_FLAGS)

# Release 1.5: the withdrawn-request and pilot-flag fixes as a second
# metal-only ECO, on release 1.4's layout
#
# Release 1.4's stages stay as they are and rebuild its layout, which must
# come out as released. The fix needs state, so besides gates it takes a
# spare flip-flop, whose clock, reset and scan chain are joined by metal.
METAL2_BASE_COMMIT  := e5c208e
METAL2_BASE_DEF_MD5 := 81164129300256cb366743d60245dda6
METAL2_PATCH_FILE   := eco/fde_1_5.patch
METAL2_GATES        := eco/fde_1_5_gates.txt
METAL2_SRC          := $(METAL2)/src
METAL2_RUN           = FLOW_BUILD=$(METAL2) $(PNR_RUN)
METAL2_ROUND_INPUTS := $(LAYOUT_INPUTS) flow/setup.tcl eco/metal_edit_flop.tcl $(METAL2_GATES) $(METAL_HOOKS)
METAL2_LOG           = $(METAL2)/logs/$(1).log

define metal2_stamp
$(METAL2)/$(1).sum: FORCE $(3) | $(METAL2)/logs
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(METAL2)/logs:
	mkdir -p $@

# Sources of release 1.5: release 1.4's copy with the fixes on top
.PHONY: metal2-source metal2-diff metal2-eco metal2-equivalence metal2-unit metal2-paths
metal2-source: $(METAL2)/design.json
$(METAL2)/source.sum: FORCE | $(METAL2)/logs
	@find $(ECO_SOURCES) $(ECO_PATCH_FILE) $(SCAN_PATCH_FILE) $(METAL_PATCH_FILE) $(METAL2_PATCH_FILE) -type f -not -path '*/__pycache__/*' \
	    | sort | xargs sha256sum | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL2)/design.json: $(METAL2)/source.sum
	rm -rf $(METAL2_SRC) && mkdir -p $(METAL2_SRC)
	cp -r $(ECO_SOURCES) $(METAL2_SRC)/
	patch -p1 -s -d $(METAL2_SRC) < $(ECO_PATCH_FILE)
	patch -p1 -s -d $(METAL2_SRC) < $(SCAN_PATCH_FILE)
	patch -p1 -s -d $(METAL2_SRC) < $(METAL_PATCH_FILE)
	patch -p1 -s -d $(METAL2_SRC) < $(METAL2_PATCH_FILE)
	sed 's|^rtl/|$(METAL2_SRC)/rtl/|' $(METAL2_SRC)/rtl/files.f > $(METAL2)/files.f
	python3 eco/eco_design.py $(METAL2_SRC)/design.json $(METAL2_SRC) > $@
$(METAL2)/files.f: $(METAL2)/design.json

# Synthesis of the patched RTL, for the register-by-register difference,
# sign-off's equivalence and the proof of the ECO's database
$(METAL2)/synth.sum: FORCE $(METAL2)/design.json
	@sha256sum $(METAL2)/files.f $$(cat $(METAL2)/files.f) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/flow.mk \
	    $(SLOW_LIB) $(MACRO_SLOW_LIBS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(METAL2)/1_synth.v: $(METAL2)/synth.sum
	rm -rf $(METAL2)/synth_stages
	$(SYNTH_RUN) $@ $(METAL2)/synth_stages $(FLOW_SDC) $(METAL2)/files.f > $(call METAL2_LOG,synth) 2>&1 \
	    || (tail -20 $(call METAL2_LOG,synth); exit 1)
	@grep -hE '^ +[0-9]+ +[0-9.]+ cells' $(call METAL2_LOG,synth) || true

# The start layout: release 1.4's final database, checked against its DEF
$(METAL2)/base.odb: $(METAL)/6_final.gds | $(METAL2)/logs
	@echo "$(METAL2_BASE_DEF_MD5)  $(METAL)/6_final.def" | md5sum --check --quiet \
	    || { echo "metal eco: $(METAL)/6_final.def is not the final DEF of commit $(METAL2_BASE_COMMIT)"; exit 1; }
	cp $(METAL)/6_final.spef $(METAL2)/base.spef
	cp $(METAL)/6_final.odb $@
	@echo "metal eco: start layout is the final DEF of commit $(METAL2_BASE_COMMIT) (MD5 $(METAL2_BASE_DEF_MD5))"

# The logic that differs, register by register
metal2-diff: $(METAL2)/metal_diff.rpt
$(METAL2)/metal_diff.rpt: $(METAL2)/base.odb $(METAL2)/1_synth.v eco/eco_patch.py eco/dump_db.tcl
	DUMP_DB=$(METAL2)/base.odb DUMP_OUT=$(METAL2)/base_db.tsv $(METAL2_RUN) eco/dump_db.tcl > $(call METAL2_LOG,dump) 2>&1 \
	    || (tail -20 $(call METAL2_LOG,dump); exit 1)
	python3 eco/eco_patch.py --database $(METAL2)/base_db.tsv --netlist $(METAL2)/1_synth.v \
	    --liberty $(SLOW_LIB) $(MACRO_SLOW_LIBS) --skip-ports 'scan_out*' \
	    --tcl $(METAL2)/diff_patch.tcl --report $@ > $(call METAL2_LOG,diff) 2>&1 || (tail -20 $(call METAL2_LOG,diff); exit 1)
	@grep -E '^(registers|pins|gates)' $@

# The metal edit and its routing, on the start database with its extraction
$(eval $(call metal2_stamp,rounds,$(METAL2)/base.odb $(METAL2_ROUND_INPUTS),$(METAL2)/base.odb))
$(METAL2)/5_eco.odb: $(METAL2)/rounds.sum $(METAL2)/metal_diff.rpt
	ECO_FROM=base ECO_TO=9_1_metal METAL_GATES=$(METAL2_GATES) PNR_HOOKS=$(METAL_HOOKS) METAL_REROUTE_NEIGHBOURS=1 \
	    $(METAL2_RUN) eco/metal_edit_flop.tcl > $(call METAL2_LOG,metal_edit) 2>&1 || (tail -30 $(call METAL2_LOG,metal_edit); exit 1)
	cp $(METAL2)/9_1_metal.odb $@
	awk -F, 'NR > 1 && $$2 != "tie_lo" && $$3 ~ /^spare_/ {print $$3}' $(METAL2)/metal_cells.csv | sort -u > $(METAL2)/used_spares.txt
	@grep -hE '^metal eco:' $(call METAL2_LOG,metal_edit)

# Finish as the flow does, the figures of the change and the masks that
# differ from release 1.4's and from release 1.3's
$(eval $(call metal2_stamp,finish,$(METAL2)/5_eco.odb $(LAYOUT_INPUTS) $(FINISH_SCRIPTS) eco/eco_report.py eco/mask_table.py scripts/spare_stock.tcl,$(METAL2)/5_eco.odb))
$(METAL2)/6_final.gds: $(METAL2)/finish.sum
	$(METAL2_RUN) flow/finish.tcl > $(call METAL2_LOG,finish) 2>&1 || (tail -30 $(call METAL2_LOG,finish); exit 1)
	$(PYTHON_EXE) flow/merge_gds.py $(METAL2)/6_final.def $@ $(CELL_GDS) $(MACRO_GDS)
	python3 eco/eco_report.py $(METAL)/6_final.def $(METAL2)/6_final.def --added $(METAL2)/added_cells.txt > $(call METAL2_LOG,figures)
	@grep '^eco figures:' $(call METAL2_LOG,figures)
	$(PYTHON_EXE) eco/mask_table.py $(METAL)/6_final.gds $@ > $(METAL2)/mask_table.rst
	@tail -1 $(METAL2)/mask_table.rst
	$(PYTHON_EXE) eco/mask_table.py $(SCAN)/6_final.gds $@ > $(METAL2)/mask_table_1_3.rst
	@tail -1 $(METAL2)/mask_table_1_3.rst
	$(METAL2_RUN) scripts/spare_stock.tcl > $(call METAL2_LOG,spare_stock) 2>&1 || (tail -20 $(call METAL2_LOG,spare_stock); exit 1)
	@grep '^spare stock:' $(call METAL2_LOG,spare_stock)

metal2-eco: $(METAL2)/6_final.gds $(METAL2)/design.json $(METAL2)/scan_report.log

# Chain lengths for the scan shift: release 1.3's stitch with the chain that
# took the spare flip-flop
$(METAL2)/scan_report.log: $(METAL2)/5_eco.odb eco/chain_report.py
	python3 eco/chain_report.py $(SCAN)/logs/scan_edit.log $(call METAL2_LOG,metal_edit) > $@

# Equivalence of the ECO's database with release 1.5's RTL; the spare
# flip-flop stands under the name of the register that it holds
metal2-equivalence: $(METAL2)/5_eco.odb $(METAL2)/1_synth.v
	EQ_STAGE=5_eco EQ_REGISTERS=$(METAL2)/metal_registers.txt $(MAKE) --no-print-directory equivalence \
	    BUILD=$(METAL2) RTL_LIST=$(METAL2)/files.f -o $(METAL2)/3_place.odb

# Worst paths through the spare cells of release 1.5 and into the registers
# whose logic it changes, before (release 1.4's layout) and after, on the
# flow's extraction or, with CORNER in the names, on sign-off's of each corner
# (PATHS2_SPEF=build/signoff/fde_1_5/parasitics/CORNER.spef)
PATHS2_SPEF_BEFORE ?= $(METAL)/6_final.spef
PATHS2_SPEF        ?= $(METAL2)/6_final.spef
PATHS2_REGISTERS   := windows_skipped u_sched.windows_skipped* settle_count u_sched.settle_count* \
                      restart_blank_owed {u_sched.restart_owed* u_sched.blank_owed*} \
                      pilot_jump_held {u_sched.pilot_held* u_sched.jump_held*} axi_rdata_4 u_regs.axi_rdata?4?*
metal2-paths: $(METAL2)/6_final.gds
	for corner in slow fast; do for mode in func shift; do \
	    case $$corner in slow) library=slow_1p08V_125C ;; fast) library=fast_1p32V_m40C ;; esac; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner PATHS_SPEF=$(subst CORNER,$$library,$(PATHS2_SPEF_BEFORE)) PATHS_REGISTERS='$(PATHS2_REGISTERS)' \
	        FLOW_BUILD=$(METAL) $(PNR_RUN) scripts/metal_paths.tcl > $(METAL2)/logs/metal_paths_before_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(METAL2)/logs/metal_paths_before_$${mode}_$$corner.log; exit 1; }; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner PATHS_SPEF=$(subst CORNER,$$library,$(PATHS2_SPEF)) PATHS_REGISTERS='$(PATHS2_REGISTERS)' \
	        $(METAL2_RUN) scripts/metal_paths.tcl > $(METAL2)/logs/metal_paths_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(METAL2)/logs/metal_paths_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for file in $(METAL2)/logs/metal_paths_before_*.log; do sed 's/^metal paths:/before:/' $$file | grep '^before:'; done
	@grep -h '^metal paths:' $(METAL2)/logs/metal_paths_[fs]*.log

# The top-level runs of release 1.5 with the scheduler probe bound in, which
# shows that each reached its case: withdraw meets the halt edge once, and
# every stop of pilot_stop counts turns and takes a pilot pass of its own for
# the restart window. Sign-off's bench runs withdraw without the probe.
STOP_RUNS       := $(METAL2)/stop_runs
STOP_RUNS_BASE  := $(METAL2)/stop_runs_base
STOP_RUNS_FLAGS := --runs +test=withdraw +test=pilot_stop --bench-file tb/fde_tb_probe.sv
define stop_runs
	rm -rf $(1) && mkdir -p $(1)
	python3 eco/eco_design.py $(METAL2_SRC)/design.json $(METAL2_SRC) $(2) $(STOP_RUNS_FLAGS) > $(1)/design.json
	sed -e 's|^design = .*|design = "$(1)/design.json"|' -e '/^\[\[extra_bench\]\]/,/^timescale/d' \
	    $(SIGNOFF_CONFIG) > $(1)/fde.toml
	signoff run $(1)/fde.toml --only bench --out $(1)/signoff > $(1)/signoff.log 2>&1; \
	    grep -h -E '^(withdrawal 11|probe:|BENCH FAIL)' $(1)/signoff/bench/run.*.log | head -12
endef
.PHONY: stop-runs stop-runs-base
stop-runs: $(METAL2)/design.json
	$(call stop_runs,$(STOP_RUNS),)
	@test $$(grep -l '^BENCH PASS' $(STOP_RUNS)/signoff/bench/run.*.log | wc -l) -eq 2 \
	    || { echo "fail: withdraw or pilot_stop did not pass on release 1.5's RTL"; exit 1; }
	@grep -q '^probe: 1 halt unseen by the stop controller' $(STOP_RUNS)/signoff/bench/run.*.log \
	    || { echo "fail: withdraw did not meet the halt edge (review R11-1)"; exit 1; }
	@grep -q "^probe: 5 stops counted turns, 5 with the restart window's pilot pass held from before the stop, 0 restart windows without a pilot pass of their own" \
	    $(STOP_RUNS)/signoff/bench/run.*.log \
	    || { echo "fail: pilot_stop did not reach its five cases (review R11-6)"; exit 1; }
	@echo "check: withdraw and pilot_stop pass on release 1.5's RTL and reached their cases"

# The same runs on release 1.4's RTL, which they were written to catch
stop-runs-base: $(METAL2)/design.json $(METAL)/design.json
	$(call stop_runs,$(STOP_RUNS_BASE),--rtl $(METAL_SRC))
	@grep -q 'withdrawal 11: WINDOWS_SKIPPED reads 1536' $(STOP_RUNS_BASE)/signoff/bench/run.*.log \
	    || { echo "fail: withdraw did not fail on release 1.4's skip count"; exit 1; }
	@grep -q 'BENCH FAIL probe: 3 restart windows took a pilot pass made before the stop' $(STOP_RUNS_BASE)/signoff/bench/run.*.log \
	    || { echo "fail: pilot_stop did not fail on release 1.4's pilot flags"; exit 1; }
	@echo "check: withdraw and pilot_stop fail on release 1.4's RTL, as they must"

# Unit testbenches of release 1.5, in its copy
metal2-unit: $(METAL2)/design.json
	cd $(METAL2_SRC) && UNIT_BUILD=$(abspath $(METAL2))/unit scripts/unit_tests.sh $(UNIT_FLAGS)

# Hand-off views
# The abstract gets its L after the writer, and each corner's parasitics and
# timing model come from a session of their own, so that no view takes
# another corner's delays
views: $(LAYOUT)/6_final.gds
	rm -rf $(LAYOUT)/views
	$(LAYOUT_RUN) flow/abstract.tcl > $(LAYOUT)/logs/views_abstract.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/views_abstract.log; exit 1; }
	$(PYTHON_EXE) flow/abstract_outline.py $(LAYOUT)/abstract/fde_raw.lef $(LAYOUT)/abstract/outline.json $(LAYOUT)/views/fde.lef
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner $(LAYOUT_RUN) flow/views.tcl > $(LAYOUT)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(LAYOUT)/logs/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/view_gds.py $(LAYOUT)/6_final.gds $(LAYOUT)/views/fde.gds
	cp constraints/fde_func.sdc constraints/fde_shift.sdc $(LAYOUT)/views/

# Layout pictures of the final DEF, with macros and pin groups, and its
# placement density. PICTURE_SOURCE names the run in their captions, for
# example PICTURE_SOURCE="the final DEF of run real-7".
PICTURE_DEF    ?= $(LAYOUT)/6_final.def
PICTURE_SOURCE ?= $(PICTURE_DEF)
PICTURE_WIDTH  ?= 1800
# The spare cells that the metal ECO uses, the flip-flops that the scan ECO
# swapped, or cells that a functional ECO added, and the spare cells, marked
# where the layout has them
PICTURE_MARKS  ?= $(if $(filter $(METAL2),$(LAYOUT)),{spare cells} \#00ffff spare_* {spare cells that release 1.4 uses} \#ff40ff @$(METAL)/used_spares.txt {spare cells that release 1.5 uses} \#ffff00 @$(METAL2)/used_spares.txt,$(if $(wildcard $(LAYOUT)/used_spares.txt),{spare cells} \#00ffff spare_* {spare cells that release 1.4 uses} \#ff40ff @$(LAYOUT)/used_spares.txt,$(if $(wildcard $(LAYOUT)/swapped_cells.txt),{flip-flops swapped and stitched} \#ff40ff @$(LAYOUT)/swapped_cells.txt {spare cells} \#00ffff spare_*,$(if $(wildcard $(LAYOUT)/added_cells.txt),{cells added by the ECO} \#ff40ff @$(LAYOUT)/added_cells.txt {spare cells} \#00ffff spare_*))))
picture: | $(LAYOUT)/logs
	@test -f "$(PICTURE_DEF)" || { echo "picture: no DEF at '$(PICTURE_DEF)'"; exit 1; }
	rm -f $(LAYOUT)/layout.png $(LAYOUT)/layout_density.png
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_SOURCE="$(PICTURE_SOURCE)" PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_MARKS='$(PICTURE_MARKS)' \
	    PICTURE_PNG=$(LAYOUT)/layout.png PICTURE_DENSITY_PNG=$(LAYOUT)/layout_density.png QT_QPA_PLATFORM=offscreen \
	    timeout 300 $(VIEWER) -no_init -threads 2 -gui -exit scripts/layout_picture.tcl > $(LAYOUT)/logs/picture.log 2>&1 \
	    || { tail -20 $(LAYOUT)/logs/picture.log; exit 1; }
	cp $(LAYOUT)/layout.png $(LAYOUT)/layout_density.png doc/

# Sign-off, from a clean build: release 1.1's layout, the ECO of release 1.2
# on it, the scan ECO of release 1.3 on that, the metal ECO of release 1.4 on
# that, the views, the sign-off command, then our own checks of what it does
# not measure
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD) $(ECO) $(SCAN) $(METAL) $(METAL2)
	$(MAKE) metal2-eco
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; $(MAKE) checks || status=1; exit $$status

# Own checks on the final layout: clock trees in both modes at both corners,
# Gray counts at both corners, scan chains (and release 1.2's layout failing
# them on its flip-flops outside the chains), utilization of the L-shaped core (held to the
# target on the layout that fixed the outline, reported on an ECO's), and the
# hand-off views read back
GRAY_COUNTS ?= 4
CHECK_LOG    = $(LAYOUT)/checks
checks: $(LAYOUT)/6_final.gds $(ECO)/6_final.gds xcheck scan-sim check-views metal2-equivalence stop-runs-base
	@rm -rf $(CHECK_LOG) && mkdir -p $(CHECK_LOG); status=0; \
	for corner in slow fast; do \
	    for mode in func shift; do \
	        CHECK_MODE=$$mode CHECK_CORNER=$$corner $(LAYOUT_RUN) scripts/check_clocks.tcl \
	            > $(CHECK_LOG)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	    GRAY_COUNTS=$(GRAY_COUNTS) CHECK_CORNER=$$corner $(LAYOUT_RUN) scripts/check_gray.tcl \
	        > $(CHECK_LOG)/gray_$$corner.log 2>&1 || status=1; \
	done; \
	$(LAYOUT_RUN) scripts/check_scan_chains.tcl > $(CHECK_LOG)/scan_chains.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory scan-chains-base > $(CHECK_LOG)/scan_chains_base.log 2>&1 || status=1; \
	CHECK_DB=$(BUILD)/6_final.odb $(LAYOUT_RUN) scripts/check_utilization.tcl > $(CHECK_LOG)/utilization.log 2>&1 || status=1; \
	if [ "$(LAYOUT)" != "$(BUILD)" ]; then \
	    CHECK_REPORT_ONLY=1 $(LAYOUT_RUN) scripts/check_utilization.tcl > $(CHECK_LOG)/utilization_eco.log 2>&1 || status=1; \
	fi; \
	grep -h -E '^(check|fail):|^Error' $(CHECK_LOG)/*.log; exit $$status

# The scan chain check on release 1.2's layout, which it was written to
# catch: it must fail, on the 133 flip-flops that release left out of the chains
SCAN_BASE_MISSING := 133
.PHONY: scan-chains-base
scan-chains-base: $(ECO)/6_final.gds
	@mkdir -p $(CHECK_LOG)
	CHECK_TABLE=$(CHECK_LOG)/scan_chains_base.csv FLOW_BUILD=$(ECO) $(PNR_RUN) scripts/check_scan_chains.tcl \
	    > $(CHECK_LOG)/scan_chains_release_1_2.txt 2>&1; \
	    status=$$?; missing=$$(grep -c '^fail: flip-flop .* is in no scan chain' $(CHECK_LOG)/scan_chains_release_1_2.txt); \
	    grep -m3 "^fail: flip-flop" $(CHECK_LOG)/scan_chains_release_1_2.txt | sed "s/^fail: /release 1.2: /"; \
	    if [ $$status -eq 0 ] || [ $$missing -ne $(SCAN_BASE_MISSING) ]; then \
	        echo "fail: the scan chain check gave exit $$status and $$missing flip-flops in no chain on release 1.2's layout, not a failure on $(SCAN_BASE_MISSING)"; exit 1; fi
	@echo "check: the scan chain check fails on release 1.2's layout, on its $(SCAN_BASE_MISSING) flip-flops in no chain, as it must"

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
	    for mode in func shift; do \
	        CHECK_VIEW=netlist CHECK_CORNER=$$corner CHECK_MODE=$$mode $(LAYOUT_RUN) scripts/check_views.tcl \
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

# Own simulations: the RTL in four states from power-up, and a shift through
# every scan chain of the final netlist with the lengths that the stitch reported
SIMCHK       := build/simchk
SCAN_NETLIST ?= $(LAYOUT)/6_final.v
SCAN_REPORT  ?= $(if $(filter $(METAL2),$(LAYOUT)),$(METAL2)/scan_report.log,$(if $(filter $(SCAN) $(METAL),$(LAYOUT)),$(SCAN)/logs/scan_edit.log,$(BUILD)/logs/place.log))
SIM_MODELS    = $(addprefix $(PDK_REF)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
                $(addprefix $(PDK_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(MACROS)))

.PHONY: xcheck scan-sim
xcheck: $(LAYOUT_RTL_LIST)
	SIM_RUN="$(SIM_RUN)" SIM_MODELS="$(SIM_MODELS)" scripts/xcheck.sh $(LAYOUT_RTL_LIST) $(SIMCHK)/xcheck

scan-sim: $(LAYOUT)/6_final.gds $(if $(filter $(METAL2),$(LAYOUT)),$(METAL2)/scan_report.log)
	SIM_RUN="$(SIM_RUN)" SIM_MODELS="$(SIM_MODELS)" scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(SIMCHK)/scan_shift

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

# Continuous integration: model self-check, sign-off of release 1.2's RTL and
# bench, its unit benches, the long-stop run failing on release 1.1's RTL,
# the flow of release 1.1 through global placement with its gates,
# equivalence and early sign-off, and the floorplan check
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci model-check function
CI_TARGETS := model-check function metal2-unit long-stop-base long-phase-base stop-runs ci-flow
ci:
	$(MAKE) --no-print-directory -j4 $(CI_TARGETS)

model-check:
	python3 model/check_model.py

function: $(METAL2)/design.json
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
	    grep -E '^(check|fail)' $(BUILD)/logs/check_floorplan.log; exit $$status

clean:
	rm -rf $(BUILD)
