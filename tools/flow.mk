# Tools of the flow and their options. Everything outside tools/ speaks of
# synthesis, the router and the simulator through these variables.

SYNTH        ?= gatesyn
PNR          ?= laypnr
SIM          ?= poppy
EQUIV        ?= eqcheck
VIEWER       ?= openroad

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
REF_RUN       = $(SYNTH) ref --top fde --threads $(FLOW_THREADS)

PNR_RUN       = $(PNR) -no_init -threads $(FLOW_THREADS) -exit
PNR_HOOKS_FILE := tools/hooks.tcl

EQUIV_RUN     = $(EQUIV) --config

# Four-state simulation without cell delays; the bench's top module follows
SIM_THREADS  ?= 2
SIM_RUN       = $(SIM) sim --threads $(SIM_THREADS) -nospecify --top

# Unit testbenches and the stop/restart run: build folder, top module, sources
export BENCH_SIM := $(CURDIR)/tools/bench_sim.sh
export BENCH_SIMULATOR = $(SIM)

# signoff's port-budget helper, which the SDC sources
SDC_HELPER_DIR ?= /opt/signoff

# Equivalence of the placed netlist with the RTL. The checker refuses paths
# through a link and inputs in its own folder, so it runs in the build
# folder's real path with its inputs one level down.
EQ_DIR        = $(realpath $(BUILD))/eq
EQ_CLOCKS     = clk_core, clk_axi, clk_chip, clk_sym, clk_scan
define EQUIV_PREPARE
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cp -r $(BUILD)/synth_stages $(EQ_DIR)/in/stages
	$(REF_RUN) $(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(BUILD)/logs/eq_ref.log 2>&1
	EQ_NETLIST=$(EQ_DIR)/in/net.v $(PNR_RUN) tools/eqcheck_netlist.tcl > $(BUILD)/logs/eq_netlist.log 2>&1
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'fde'" \
	    "verilog_design2_top: 'fde'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(SLOW_LIB) $(MACRO_SLOW_LIBS))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [$(EQ_CLOCKS)]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 900" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
endef
comma := ,
EQUIV_RUN_ALL = cd $(EQ_DIR) && $(EQUIV) --config job.yaml

# Messages of the router's log that fail CI: a constraint that matches nothing
LOG_FAILURES := STA-036[0-9]|STA-0471|not found|does nothing|^Error
