# Tool commands of the flow. The Makefile names no tool; it uses these variables.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>&1 | head -1); $(shell $(LAYPNR) -version 2>&1 | head -1); \
                $(shell $(EQCHECK) --version 2>&1 | head -1)

# Synthesis: tools/synth.tcl takes its settings as key and value words.
SYNTHESIZE = $(GATESYN) tools/synth.tcl top $(DESIGN_NAME) parameters "$(TOP_PARAMETERS)" threads $(THREADS) \
             sdc $(SDC_FUNC) out $(SYNTH_DIR) libdir $(PLATFORM_DIR)/lib/NLDM files "$(SYNTH_RTL)" \
             $(if $(CORE_INSTANCE),core $(CORE_INSTANCE))

# Layout stages: flow/STAGE.tcl, each in a session of its own, on the threads given
layout = NUM_CORES=$(1) $(LAYPNR) -exit -no_splash -threads $(1)
LAYOUT = $(call layout,$(THREADS))

# Commands of laypnr's own, which flow/common.tcl sources for every layout session
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Simulation (the simulation targets use these)
SIMULATE = $(POPPY) sim
VERILATE = $(POPPY) verilate

# The bench in the four-state simulator, with the kit's model of the clock-gate cell and
# the defines of the part's design file
ICG_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_BENCH = $(SIMULATE) -f $(BENCH_LIST) $(ICG_MODEL) $(BENCH_DEFINES) --top $(BENCH_TOP) --seed 1 --cache $(BUILD)/poppy

# Equivalence of the last netlist of flow-ci against the RTL
# The checker refuses paths through symbolic links and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below. Scan is held off
# (scan_en = 0) and the scan outputs are taken off both sides. With two clocks the
# control rule is off, so glitches and crossings are left to the CDC check. The hints
# ask for clock_gates: as_enables, but the proof closes with the inferred gates read as
# the library's cells, which claims more, so the key stays out.
EQ_BUDGET_S ?= 1800
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
          $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
          $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

define EQUIVALENCE
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix -G ,$(TOP_PARAMETERS)) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL)
	EQ_NETLIST_IN=$(BUILD)/stitch/$(DESIGN_NAME).odb EQ_NETLIST_OUT=$(EQ_DIR)/in/net.v \
	    $(LAYOUT) -log $(EQ_DIR)/netlist.log tools/eqcheck_netlist.tcl > /dev/null
	$(call eq_job,$(EQ_DIR))
endef

# The job of a proof in folder $(1) of in/net.v against in/ref.v, with the stages of the
# part's synthesis as hints
define eq_job
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_NAME)'" \
	    "verilog_design2_top: '$(DESIGN_NAME)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'ctrl_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_BUDGET_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml
endef

comma := ,
space := $(empty) $(empty)

