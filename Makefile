# Wildebeest-MEAS implementation flow

# Parts
# PART=base is release 3.1.1, the two-lane block at 832 ps, in build/. PART=l1 is derivative
# L1, one lane at 1.0 ns, in build/l1. The lane count follows from the part. Each part
# sets its own DIE_AREA, because a make of one part that starts the other hands its
# settings down in the environment. Only DIE_AREA on the command line overrides it.
PART ?= base
ifeq ($(origin LANES),command line)
$(error LANES follows from PART; give PART=base or PART=l1)
endif

ifeq ($(PART),base)
DESIGN_NAME := wildebeest_meas
# Release 3.0 is the 1.2 GHz speed grade, signed off under its own configuration.
CONFIG := $(DESIGN_NAME)_1200
LANES := 2
TOP_PARAMETERS := LANES=$(LANES)
DESIGN_FILE := design.json
BUILD := build
NORTH_PINS := flow/north_pins.csv
SOUTH_PINS := flow/south_pins.csv
BENCH_LIST ?= tb/bench.f
# The outline was fixed at RTL freeze from the 52% utilization of the frozen netlist
# and never grows. An empty DIE_AREA derives it from the synthesized area again.
ifneq ($(origin DIE_AREA),command line)
DIE_AREA := 222.75 148.50
endif
else ifeq ($(PART),l1)
DESIGN_NAME := wildebeest_meas_l1
CONFIG := $(DESIGN_NAME)
LANES := 1
# The top fixes the lane count of the core that it wraps, and the core's instance
# name prefixes every unit.
TOP_PARAMETERS :=
CORE_INSTANCE := u_core
DESIGN_FILE := designs/$(DESIGN_NAME).json
BUILD := build/l1
NORTH_PINS := flow/l1/north_pins.csv
SOUTH_PINS := flow/l1/south_pins.csv
BENCH_LIST ?= $(BUILD)/bench.f
# The outline was fixed at the derivative's RTL freeze from its frozen netlist by the
# 52% rule, and never grows.
ifneq ($(origin DIE_AREA),command line)
DIE_AREA := 214.65 143.10
endif
else
$(error PART must be base or l1, not '$(PART)')
endif

SIGNOFF_CONFIG := signoff/$(CONFIG).toml
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_DIR ?= rtl
# A part reads every RTL file but the top of another part, so that release 3.1's
# synthesis keeps exactly its inputs.
PART_TOPS := wildebeest_meas_l1
RTL_FILES = $(sort $(filter-out $(patsubst %,$(RTL_DIR)/%.sv,$(filter-out $(DESIGN_NAME),$(PART_TOPS))),$(wildcard $(RTL_DIR)/*.sv)))
MACROS := fakeram_256x64 fakeregfile_64x64 fakeram7_128x64

# The derivative's SDC sets its clk period and sources release 3.1's.
SDC_FUNC := constraints/$(DESIGN_NAME).func.sdc
SDC_BASE := constraints/wildebeest_meas.func.sdc

# Floorplan and placement settings
CORE_UTILIZATION := 52
PLACE_DENSITY := 0.45

SYNTH_DIR := $(BUILD)/synth
RESULTS_DIR := $(BUILD)
LOG_DIR := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
EQ_DIR := $(BUILD)/equivalence
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
stage_db = $(BUILD)/$(1)/$(DESIGN_NAME).odb

# Fields of the design file: the bench's runs, its defines and the clk period
design_field = $(shell python3 scripts/design_fields.py $(DESIGN_FILE) $(1))
BENCH_TESTS = $(call design_field,tests)
BENCH_DEFINES = $(call design_field,defines)
BENCH_TOP = $(call design_field,bench_top)
CLK_PERIOD_NS = $(call design_field,period_ns)
CLK_PERIOD_PS = $(call design_field,period_ps)

export DESIGN_NAME PLATFORM_DIR RESULTS_DIR NETLIST CORE_UTILIZATION PLACE_DENSITY DIE_AREA NORTH_PINS SOUTH_PINS
export SDC_FILE := $(SDC_FUNC)
export NUM_CORES := $(THREADS)

include tools/tools.mk
include tools/checks.mk

.PHONY: all synth floorplan pdn scan_swap gplace spares stitch place cts route_global route_detail eco fill final
.PHONY: gds picture routed-picture layout signoff signoff-timing project-checks power-sources power-sources-bad
.PHONY: flow-ci equivalence equivalence-final early check-floorplan check-floorplan-bad north-pins clean FORCE
.PHONY: model-check map-check sim-four-state signoff-function signoff-sources ci ci-signoff ci-checks channel-density
.PHONY: views views-lef views-lib views-spef views-netlist views-sdc views-commit lef-check lef-check-bad
.PHONY: lef-match lef-match-bad lef-edges lef-edges-bad spare-cells spare-check spare-check-bad cancel-worst-all
.PHONY: worst-paths worst-paths-bad south-pins south-pins-check south-pins-check-bad
.PHONY: power-breakdown power-breakdown-bad lib-arcs lib-arcs-bad
.PHONY: spare-near-units spare-uses-bad path-classes path-classes-bad gating-slack
.DELETE_ON_ERROR:

all: layout

layout: final gds picture routed-picture channel-density

# Content stamps
# Every stage depends on a stamp of the sums of its inputs and its settings. The stamp is
# rewritten only when that text changes, so a new date alone restarts nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

FLOW_COMMON := flow/common.tcl $(LAYOUT_HOOKS) $(SDC_FUNC) $(SDC_BASE) /opt/signoff/sdc.tcl

# Synthesis
$(STAMPS)/synth.sum: STAMP_SETTINGS = LANES=$(LANES) $(TOOL_VERSIONS)
$(STAMPS)/synth.sum: tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_FUNC) $(SDC_BASE) FORCE
	$(stamp)

# Synthesis and the equivalence check read one copy of the RTL, taken when the stage
# starts, so that edits made meanwhile cannot come between them.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

$(NETLIST): $(STAMPS)/synth.sum
	@if [ -z "$(RTL_FILES)" ]; then echo "no RTL in $(RTL_DIR)"; exit 1; fi
	@rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl $(LOG_DIR)
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|SLVT" $(LOG_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/unit_counts.rpt

synth: $(NETLIST)

# Layout stages, each from the database of the one before
STAGES := floorplan pdn scan_swap gplace spares stitch place cts route_global route_detail eco fill final
floorplan_INPUTS := $(NETLIST) $(NORTH_PINS) $(SOUTH_PINS)
floorplan_SETTINGS := CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_AREA=$(DIE_AREA)
pdn_INPUTS := $(call stage_db,floorplan)
scan_swap_INPUTS := $(call stage_db,pdn)
gplace_INPUTS := $(call stage_db,scan_swap)
gplace_SETTINGS := PLACE_DENSITY=$(PLACE_DENSITY)
spares_INPUTS := $(call stage_db,gplace)
stitch_INPUTS := $(call stage_db,spares)
place_INPUTS := $(call stage_db,stitch)
cts_INPUTS := $(call stage_db,place) flow/scan_order.tcl
route_global_INPUTS := $(call stage_db,cts)
route_detail_INPUTS := $(call stage_db,route_global)
eco_INPUTS := $(call stage_db,route_detail)
fill_INPUTS := $(call stage_db,eco)
final_INPUTS := $(call stage_db,fill)

# The routing stages, the ECO too, always run on 8 threads, so that their results repeat.
route_global_THREADS := 8
route_detail_THREADS := 8
eco_THREADS := 8
stage_threads = $(or $($(1)_THREADS),$(THREADS))

define layout_stage
$(STAMPS)/$(1).sum: STAMP_SETTINGS = $$($(1)_SETTINGS) THREADS=$(call stage_threads,$(1))
$(STAMPS)/$(1).sum: flow/$(1).tcl $(FLOW_COMMON) $$($(1)_INPUTS) FORCE
	$$(stamp)

$(call stage_db,$(1)): $(STAMPS)/$(1).sum
	@mkdir -p $(BUILD)/$(1) $(LOG_DIR)
	@start=$$$$(date +%s); \
	$$(call layout,$(call stage_threads,$(1))) -log $(LOG_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s"

$(1): $(call stage_db,$(1))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# GDS: the final DEF streamed by KLayout with the cells' layouts. The SRAM views ship no
# layout, so their cells stay empty and are judged as black boxes.
FINAL := $(BUILD)/final
GDS := $(FINAL)/$(DESIGN_NAME).gds
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(GDS): $(call stage_db,final) $(CELL_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(FINAL)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FINAL)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL)/$(DESIGN_NAME).def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -E "ERROR|WARNING" $(LOG_DIR)/gds.log || true

gds: $(GDS)

# Hand-off views
# flow/views.tcl writes each kind from the final database in a session of its own: the
# abstract, the netlists, and for each corner the timing model with its parasitics.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS FF
VIEWS_LEF := $(VIEWS)/$(DESIGN_NAME).lef
VIEWS_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib)
VIEWS_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).spef)
VIEWS_NETLISTS := $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).physical.v
VIEWS_SDCS := $(VIEWS)/$(DESIGN_NAME).func.sdc $(VIEWS)/$(DESIGN_NAME).shift.sdc
MODEL_SDC := $(VIEWS)/$(DESIGN_NAME).func.undriven.sdc

$(STAMPS)/views.sum: flow/views.tcl $(FLOW_COMMON) $(call stage_db,final) FORCE
	$(stamp)

view_session = VIEW=$(1) VIEWS_DIR=$(VIEWS) $(LAYOUT) -log $(LOG_DIR)/views.$(1).log flow/views.tcl > /dev/null 2>&1 || \
    { tail -20 $(LOG_DIR)/views.$(1).log; exit 1; }

# The writer's first line names the tool's build. The committed views carry a line of
# our own in its place, and the built ones get it too, so that both stay equal.
LEF_HEADER := \# Generated by make views-lef from flow/views.tcl. The SRAMs inside are abstract macros, and any timing that rests on them comes from typical-only views and is an estimate.
LIB_HEADER := /* Generated by make views-lib from flow/views.tcl. The SRAM timing inside rests on typical-only views and is an estimate. */
define view_header
	@sed -i '1{/generated-by/d}' $(2)
	@sed -i '1i $($(1))' $(2)
endef

$(VIEWS_LEF): $(STAMPS)/views.sum
	@mkdir -p $(@D) $(LOG_DIR)
	$(call view_session,abstract)
	$(call view_header,LEF_HEADER,$@)

$(VIEWS_NETLISTS) &: $(STAMPS)/views.sum
	@mkdir -p $(@D) $(LOG_DIR)
	$(call view_session,netlist)

# The models are timed without the inputs' driving cell, because the one on each clock
# port would count into every arc. The copy in the views drops the line, with the SDC
# that a derivative's file sources written out in its place.
$(MODEL_SDC): $(SDC_FUNC) $(SDC_BASE)
	@mkdir -p $(@D)
	awk '/^source \[file join \[file dirname \[info script\]\] [a-z0-9_.]*\]$$/ { \
	        file = "$(dir $(SDC_FUNC))" substr($$NF, 1, length($$NF) - 1); \
	        while ((getline line < file) > 0) print line; close(file); next } { print }' $< | \
	    grep -v '^set_driving_cell' > $@

$(VIEWS)/$(DESIGN_NAME)_%.lib $(VIEWS)/$(DESIGN_NAME)_%.spef: $(STAMPS)/views.sum $(MODEL_SDC)
	@mkdir -p $(@D) $(LOG_DIR)
	SDC_FILE=$(MODEL_SDC) $(call view_session,$*)
	$(call view_header,LIB_HEADER,$(VIEWS)/$(DESIGN_NAME)_$*.lib)
	@grep "^worst slack" $(LOG_DIR)/views.$*.log

# Constraints of both modes as plain SDC
# flow/views_sdc.tcl reads each mode's SDC on the final database and writes what the
# timer holds, so that each port delay names its reference pin and no line needs the
# sign-off command's procedures. The writing session loads the slow corner alone, as the
# sign-off run does when it fixes the port budgets, so both pick the same reference pin.
# Two more sessions time the slow corner with the project's SDC and with the written one,
# which must give every path group the same worst slack within 1 ps and read back into
# itself.
sdc_session = $(4) SDC_FILE=$(2) SDC_CORNERS="$(3)" $(LAYOUT) -log $(LOG_DIR)/views.sdc.$(1).log flow/views_sdc.tcl \
    > /dev/null 2>&1 || { tail -20 $(LOG_DIR)/views.sdc.$(1).log; exit 1; }

# The writer names the slow library in each driving cell, which a fast-corner session
# lacks, and repeats each SRAM derate for the second corner's copy of the view. The
# project's SDC does neither, so both go. Times stay in ps and capacitances in fF, the
# units of the kit's Liberty, and set_units warns a reader whose units differ.
define plain_sdc
	@sed -i -e '1{/generated-by/d}' -e 's/ -library [^ ]*//' $(1)
	@awk '!/^set_timing_derate/ || !seen[$$0]++' $(1) > $(1).tidy && mv $(1).tidy $(1)
	@sed -i -e '1i # Generated by make views-sdc from flow/views_sdc.tcl and $(2) on the final database.' \
	    -e '1i set_units -time ps -capacitance fF' $(1)
endef

$(VIEWS)/$(DESIGN_NAME).%.sdc: $(STAMPS)/views.sum flow/views_sdc.tcl $(dir $(SDC_FUNC))$(DESIGN_NAME).%.sdc
	@mkdir -p $(@D) $(LOG_DIR)
	$(call sdc_session,$*,$(lastword $^),slow,SDC_OUT=$@)
	$(call plain_sdc,$@,$(lastword $^))
	$(call sdc_session,$*.source,$(lastword $^),slow,SDC_SLACKS_WRITE=$(LOG_DIR)/views.sdc.$*.slacks)
	$(call sdc_session,$*.written,$@,slow,SDC_SLACKS_AGAINST=$(LOG_DIR)/views.sdc.$*.slacks \
	    SDC_OUT=$(LOG_DIR)/views.sdc.$*.reread.sdc)
	@grep "^slack m.. all" $(LOG_DIR)/views.sdc.$*.written.log
	$(call plain_sdc,$(LOG_DIR)/views.sdc.$*.reread.sdc,$(lastword $^))
	@grep -v '^#' $@ > $(LOG_DIR)/views.sdc.$*.written.body
	@grep -v '^#' $(LOG_DIR)/views.sdc.$*.reread.sdc > $(LOG_DIR)/views.sdc.$*.reread.body
	@cmp -s $(LOG_DIR)/views.sdc.$*.written.body $(LOG_DIR)/views.sdc.$*.reread.body || \
	    { diff $(LOG_DIR)/views.sdc.$*.written.body $(LOG_DIR)/views.sdc.$*.reread.body | head -20; \
	      echo "$@ does not read back into itself"; exit 1; }

views-lef: $(VIEWS_LEF)
views-lib: $(VIEWS_LIBS)
views-spef: $(VIEWS_SPEFS)
views-netlist: $(VIEWS_NETLISTS)
views-sdc: $(VIEWS_SDCS)
views: views-lef views-lib views-spef views-netlist views-sdc gds

# views/ holds the LEF and the Liberty models of the two-lane block, as built.
views-commit: $(VIEWS_LEF) $(VIEWS_LIBS)
	@[ "$(PART)" = base ] || { echo "views/ holds the views of release 3.1.1 only"; exit 1; }
	@mkdir -p views
	cp $^ views/

# North pins of the LEF against the pin table and the final DEF
LEF_CHECK_LEF ?= $(VIEWS_LEF)
lef-check:
	python3 scripts/lef_pins.py $(LEF_CHECK_LEF) --table $(NORTH_PINS) --def $(FINAL)/$(DESIGN_NAME).def

# A copy of the LEF with tone_data[0] and tone_data[32] swapped must fail (exit 1), and a
# missing LEF too (exit 2). The copy must differ, so that a failure is the check's own.
LEF_CHECK_BAD := $(VIEWS)/lef_check_bad
lef-check-bad:
	$(call need,$(VIEWS_LEF))
	@mkdir -p $(LEF_CHECK_BAD)
	@sed -e 's/ tone_data\[0\]$$/ tone_data[swap]/' -e 's/ tone_data\[32\]$$/ tone_data[0]/' \
	    -e 's/ tone_data\[swap\]$$/ tone_data[32]/' $(VIEWS_LEF) > $(LEF_CHECK_BAD)/swapped.lef
	@if cmp -s $(VIEWS_LEF) $(LEF_CHECK_BAD)/swapped.lef; then echo "the swap left the LEF unchanged"; exit 1; fi
	@python3 scripts/lef_pins.py $(LEF_CHECK_BAD)/swapped.lef --table $(NORTH_PINS) --def $(FINAL)/$(DESIGN_NAME).def \
	    > $(LEF_CHECK_BAD)/swapped.out 2>&1; status=$$?; cat $(LEF_CHECK_BAD)/swapped.out; \
	    if [ $$status -ne 1 ]; then echo "lef_pins.py ended $$status on two swapped north pins, not 1"; exit 1; fi
	@grep -q "^MISS north pin 17: .*tone_data\[32\]" $(LEF_CHECK_BAD)/swapped.out || \
	    { echo "lef_pins.py failed the swapped LEF for another reason"; exit 1; }
	@python3 scripts/lef_pins.py $(LEF_CHECK_BAD)/absent.lef --table $(NORTH_PINS) > $(LEF_CHECK_BAD)/absent.out 2>&1; \
	    status=$$?; cat $(LEF_CHECK_BAD)/absent.out; \
	    if [ $$status -ne 2 ]; then echo "lef_pins.py ended $$status without a LEF, not 2"; exit 1; fi
	@echo "lef_pins.py fails on two swapped north pins and on a missing LEF as it should"

# Pins and outline of the LEF against release 1.0's, which release 2.0 replaces in place
LEF_REFERENCE := views/wildebeest_meas_1.0.lef
LEF_MATCH_LEF ?= $(VIEWS_LEF)
lef-match:
	python3 scripts/lef_pins.py $(LEF_MATCH_LEF) --match $(LEF_REFERENCE)

# A copy of the reference with tone_data[0] one M5 track (48 nm) east must fail (exit 1),
# and a missing LEF too (exit 2). The copy must differ, so that a failure is the check's own.
LEF_MATCH_BAD = $(CHECKS)/lef_match_bad
lef-match-bad:
	$(call need,$(LEF_REFERENCE))
	@rm -rf $(LEF_MATCH_BAD) && mkdir -p $(LEF_MATCH_BAD)
	@awk '$$1 == "PIN" && $$2 == "tone_data[0]" { moving = 1 } \
	    moving && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048) } \
	    $$1 == "END" && $$2 == "tone_data[0]" { moving = 0 } { print }' $(LEF_REFERENCE) > $(LEF_MATCH_BAD)/moved.lef
	@if cmp -s $(LEF_REFERENCE) $(LEF_MATCH_BAD)/moved.lef; then echo "the move left the LEF unchanged"; exit 1; fi
	@python3 scripts/lef_pins.py $(LEF_MATCH_BAD)/moved.lef --match $(LEF_REFERENCE) > $(LEF_MATCH_BAD)/moved.out 2>&1; \
	    status=$$?; cat $(LEF_MATCH_BAD)/moved.out; \
	    if [ $$status -ne 1 ]; then echo "lef_pins.py --match ended $$status on a moved pin, not 1"; exit 1; fi
	@grep -q "^MISS pin tone_data\[0\]: M5 ([0-9.]* 148.416 .*) where the reference has M5" $(LEF_MATCH_BAD)/moved.out && \
	    [ $$(grep -c "^MISS" $(LEF_MATCH_BAD)/moved.out) -eq 1 ] || \
	    { echo "lef_pins.py --match failed the moved pin for another reason"; exit 1; }
	@python3 scripts/lef_pins.py $(LEF_MATCH_BAD)/absent.lef --match $(LEF_REFERENCE) > $(LEF_MATCH_BAD)/absent.out 2>&1; \
	    status=$$?; cat $(LEF_MATCH_BAD)/absent.out; \
	    if [ $$status -ne 2 ]; then echo "lef_pins.py --match ended $$status without a LEF, not 2"; exit 1; fi
	@grep -q "cannot read the LEF .*absent.lef" $(LEF_MATCH_BAD)/absent.out || \
	    { echo "lef_pins.py --match failed without a LEF for another reason"; exit 1; }
	@echo "lef_pins.py --match fails on a pin moved by one track and on a missing LEF as it should"

# Pins of another outline against release 1.0's: the same pins on the same edges in the
# same order, the tone group at release 1.0's places from the west edge, the report group
# as far from the east edge and the south pins at release 1.0's spacing. The derivative's
# LEF is judged once it is written, its final DEF until then (PIN_LAYOUT names another).
PIN_LAYOUT ?= $(firstword $(wildcard $(VIEWS_LEF)) $(FINAL)/$(DESIGN_NAME).def)
lef-edges:
	python3 scripts/lef_pins.py $(PIN_LAYOUT) --edges $(LEF_REFERENCE)

# A copy with tone_data[0] and tone_data[32], neighbours on the north edge, swapped must
# fail (exit 1), and a missing file too (exit 2). The copy must differ, so that a failure
# is the check's own.
LEF_EDGES_BAD = $(CHECKS)/lef_edges_bad
LEF_EDGES_COPY = $(LEF_EDGES_BAD)/swapped$(suffix $(PIN_LAYOUT))
lef-edges-bad:
	$(call need,$(PIN_LAYOUT))
	@rm -rf $(LEF_EDGES_BAD) && mkdir -p $(LEF_EDGES_BAD)
	@sed -E -e 's/(^| )tone_data\[0\]( |$$)/\1tone_data[swap]\2/g' -e 's/(^| )tone_data\[32\]( |$$)/\1tone_data[0]\2/g' \
	    -e 's/tone_data\[swap\]/tone_data[32]/g' $(PIN_LAYOUT) > $(LEF_EDGES_COPY)
	@if cmp -s $(PIN_LAYOUT) $(LEF_EDGES_COPY); then echo "the swap left $(PIN_LAYOUT) unchanged"; exit 1; fi
	@python3 scripts/lef_pins.py $(LEF_EDGES_COPY) --edges $(LEF_REFERENCE) > $(LEF_EDGES_BAD)/swapped.out 2>&1; \
	    status=$$?; cat $(LEF_EDGES_BAD)/swapped.out; \
	    if [ $$status -ne 1 ]; then echo "lef_pins.py --edges ended $$status on two swapped north pins, not 1"; exit 1; fi
	@grep -q "^MISS north pin 17: tone_data\[32\] at [0-9.]* um where the reference has tone_data\[0\]" $(LEF_EDGES_BAD)/swapped.out && \
	    [ $$(grep -c "^MISS" $(LEF_EDGES_BAD)/swapped.out) -eq 1 ] || \
	    { echo "lef_pins.py --edges failed the swapped pins for another reason"; exit 1; }
	@python3 scripts/lef_pins.py $(LEF_EDGES_BAD)/absent$(suffix $(PIN_LAYOUT)) --edges $(LEF_REFERENCE) > $(LEF_EDGES_BAD)/absent.out 2>&1; \
	    status=$$?; cat $(LEF_EDGES_BAD)/absent.out; \
	    if [ $$status -ne 2 ]; then echo "lef_pins.py --edges ended $$status without a layout, not 2"; exit 1; fi
	@echo "lef_pins.py --edges fails on two swapped north pins and on a missing layout as it should"

# Spare cells
# The spares stage lists the cells it placed. The final DEF and both netlists must hold
# each of them in its place, and make spare-cells writes the list of the final layout
# into views/ for the ECOs of the base layer.
SPARE_LIST := $(BUILD)/spares/spare_cells.rpt
SPARE_DEF ?= $(FINAL)/$(DESIGN_NAME).def
SPARE_NETLISTS := $(FINAL)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).v
spare_check_alone = python3 scripts/spare_cells.py --placed $(SPARE_LIST) --def $(1) $(addprefix --netlist ,$(SPARE_NETLISTS))
spare_check = $(call spare_check_alone,$(1)) $(spare_uses)

spare-check:
	$(call spare_check,$(SPARE_DEF))

spare-cells:
	$(call spare_check,$(SPARE_DEF)) --out views/spare_cells.csv

# A copy of the final DEF without the spare flop of group 1_4 must fail (exit 1), and a
# missing DEF too (exit 2).
SPARE_BAD = $(CHECKS)/spare_check_bad
spare-check-bad:
	$(call need,$(SPARE_DEF) $(SPARE_LIST))
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@sed '/^ *- spare_1_4_16_flop /d' $(SPARE_DEF) > $(SPARE_BAD)/removed.def
	@if cmp -s $(SPARE_DEF) $(SPARE_BAD)/removed.def; then echo "the removal left the DEF unchanged"; exit 1; fi
	@$(call spare_check,$(SPARE_BAD)/removed.def) > $(SPARE_BAD)/removed.out 2>&1; status=$$?; cat $(SPARE_BAD)/removed.out; \
	    if [ $$status -ne 1 ]; then echo "spare_cells.py ended $$status on a removed spare flop, not 1"; exit 1; fi
	@grep -q "^MISS spare_1_4_16_flop: the spares stage placed it, the DEF has no such component" $(SPARE_BAD)/removed.out && \
	    [ $$(grep -c "^MISS" $(SPARE_BAD)/removed.out) -eq 1 ] || \
	    { echo "spare_cells.py failed the DEF without the flop for another reason"; exit 1; }
	@$(call spare_check,$(SPARE_BAD)/absent.def) > $(SPARE_BAD)/absent.out 2>&1; status=$$?; cat $(SPARE_BAD)/absent.out; \
	    if [ $$status -ne 2 ]; then echo "spare_cells.py ended $$status without a DEF, not 2"; exit 1; fi
	@echo "spare_cells.py fails on a DEF without a spare flop and on a missing DEF as it should"

# Spare cells that an ECO wired in, with their uses (columns instance,use). With them the
# spare checks and the list in views/ take the used spares as in use.
SPARE_USES ?=
spare_uses = $(if $(SPARE_USES),--uses $(SPARE_USES))

# Free spare cells by unit, as a list-table for the integration notes
spare-near-units:
	@$(call spare_check,$(SPARE_DEF)) --near-units

# A copy of the final DEF with input A of a free spare NAND moved from its tie net onto a
# logic net. It must fail without uses (exit 1) and pass with a use for that cell, and uses
# that name a cell that is no spare or list a spare twice must fail (exit 1).
SPARE_USES_BAD = $(CHECKS)/spare_uses_bad
SPARE_USES_CELL := spare_0_3_4_nand
SPARE_USES_NET := u_fft_engine._20000_

spare-uses-bad:
	$(call need,$(SPARE_DEF) $(SPARE_LIST))
	@rm -rf $(SPARE_USES_BAD) && mkdir -p $(SPARE_USES_BAD)
	@sed -e 's/ ( $(SPARE_USES_CELL) A )//' \
	    -e 's/^\( *- $(SPARE_USES_NET) (\)/\1 $(SPARE_USES_CELL) A ) (/' $(SPARE_DEF) > $(SPARE_USES_BAD)/wired.def
	@[ $$(grep -c "( $(SPARE_USES_CELL) A )" $(SPARE_USES_BAD)/wired.def) -eq 1 ] && \
	    grep -q "^ *- $(SPARE_USES_NET) ( $(SPARE_USES_CELL) A )" $(SPARE_USES_BAD)/wired.def || \
	    { echo "spare-uses-bad: the input could not be moved onto $(SPARE_USES_NET)"; exit 2; }
	@{ if [ -n "$(SPARE_USES)" ]; then cat $(SPARE_USES); else echo 'instance,use'; fi; \
	    echo '$(SPARE_USES_CELL),"probe, not a use"'; } > $(SPARE_USES_BAD)/uses.csv
	@{ cat $(SPARE_USES_BAD)/uses.csv; echo 'spare_3_0_1_inv,select inversion'; } > $(SPARE_USES_BAD)/unknown.csv
	@{ cat $(SPARE_USES_BAD)/uses.csv; echo '$(SPARE_USES_CELL),coefficient select'; } > $(SPARE_USES_BAD)/twice.csv
	@{ if [ -n "$(SPARE_USES)" ]; then cat $(SPARE_USES); else echo 'instance,use'; fi; } > $(SPARE_USES_BAD)/none.csv
	@for case in none:1:"^MISS $(SPARE_USES_CELL): no longer tied off, A is on $(SPARE_USES_NET)" \
	    uses:0:"^ok: 408 spare cells" \
	    unknown:1:"^MISS .*unknown.csv line [0-9]*: spare_3_0_1_inv is no spare cell" \
	    twice:1:"^MISS .*twice.csv line [0-9]*: $(SPARE_USES_CELL) is listed a second time"; do \
	    name=$${case%%:*}; status=$$(echo "$$case" | cut -d: -f2); \
	    $(call spare_check_alone,$(SPARE_USES_BAD)/wired.def) --uses $(SPARE_USES_BAD)/$$name.csv \
	        > $(SPARE_USES_BAD)/$$name.out 2>&1; result=$$?; cat $(SPARE_USES_BAD)/$$name.out; \
	    if [ $$result -ne $$status ]; then echo "spare_cells.py ended $$result on the $$name case, not $$status"; exit 1; fi; \
	    grep -q "$$(echo "$$case" | cut -d: -f3-)" $(SPARE_USES_BAD)/$$name.out && \
	    [ $$(grep -c "^MISS" $(SPARE_USES_BAD)/$$name.out) -eq $$status ] || \
	        { echo "spare_cells.py answered the $$name case for another reason"; exit 1; }; \
	done
	@echo "spare_cells.py fails on a rewired spare without a use and on bad uses, and passes the listed use, as it should"

# Layout pictures after placement and after routing, drawn by OpenROAD
PICTURE := $(BUILD)/place/$(DESIGN_NAME).png
ROUTED_PICTURE := $(BUILD)/eco/$(DESIGN_NAME).png
$(BUILD)/%/$(DESIGN_NAME).png: $(BUILD)/%/$(DESIGN_NAME).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$*/$(DESIGN_NAME).def IMAGE_FILE=$@ \
	    openroad -no_init -no_splash -exit flow/image.tcl > $(LOG_DIR)/picture.$*.log 2>&1
	@test -s $@

picture: $(PICTURE)
routed-picture: $(ROUTED_PICTURE)

# CI: synthesis through global placement and stitching, then the checks that must
# stop it, in both modes: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies.
$(BUILD)/ci/flow_ci.%.rpt: $(call stage_db,stitch) flow/ci_checks.tcl $(FLOW_COMMON) constraints/$(DESIGN_NAME).%.sdc
	@mkdir -p $(@D) $(LOG_DIR)
	SDC_FILE=constraints/$(DESIGN_NAME).$*.sdc CI_MODE=$* \
	    $(LAYOUT) -log $(LOG_DIR)/ci_checks.$*.log flow/ci_checks.tcl > /dev/null 2>&1; status=$$?; \
	    if [ -s $@ ]; then cat $@; else tail -20 $(LOG_DIR)/ci_checks.$*.log; fi; exit $$status

flow-ci: $(BUILD)/ci/flow_ci.func.rpt $(BUILD)/ci/flow_ci.shift.rpt

equivalence: $(call stage_db,stitch)
	$(EQUIVALENCE)

# The same proof on the final netlist, which the routed repair has changed since
equivalence-final: EQ_DIR := $(BUILD)/equivalence_final
equivalence-final: $(call stage_db,final)
	$(subst $(BUILD)/stitch/,$(BUILD)/final/,$(EQUIVALENCE))

early: $(call stage_db,place)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN_NAME).def --out $(BUILD)/signoff/early

# Floorplan and scan targets on the placed design
# The derivative's limits set no die area, so its outline is held to the outline rule,
# from the figures that the floorplan stage reports.
CHECK_DEF ?= $(BUILD)/place/$(DESIGN_NAME).def
CHECK_LIMITS := signoff/$(CONFIG).limits.toml
CHECK_OUTLINE := $(BUILD)/floorplan/outline.rpt
OUTLINE_MISS := $(if $(filter base,$(PART)),um2 of die_area_um2,the outline of .* is not the)

check-floorplan: $(if $(filter $(BUILD)/place/%,$(CHECK_DEF)),$(call stage_db,place))
	@mkdir -p $(LOG_DIR)
	CHECK_DEF=$(CHECK_DEF) CHECK_LIMITS=$(CHECK_LIMITS) CHECK_OUTLINE=$(CHECK_OUTLINE) FLOW_DIR=flow \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(ok|OPEN|MISS|      chain|check_floorplan)" $(LOG_DIR)/check_floorplan.log; exit $$status

# The check must fail on a floorplan that breaks the targets. Its outline miss is judged
# against the floorplan stage's outline report, so that stage must have run.
check-floorplan-bad: $(call stage_db,floorplan)
	@mkdir -p $(LOG_DIR)
	@if $(MAKE) --no-print-directory check-floorplan CHECK_DEF=tests/cases/floorplan_bad/bad.def > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@for miss in "north pin order" "under 14 um" "pins must face" "is on the west edge" \
	    "is R0, not MY" "off the row" "from its first flop" "$(OUTLINE_MISS)"; do \
	    grep -q "$$miss" $(LOG_DIR)/check_floorplan_bad.log || { echo "check-floorplan missed: $$miss"; exit 1; }; done
	@echo "check-floorplan fails on tests/cases/floorplan_bad as it should"

# Cell density in the tone row's channels after placement and after routing
channel-density: $(call stage_db,place) $(call stage_db,route_detail)
	@mkdir -p $(BUILD)/checks
	@for stage in place route_detail; do \
	    echo "$$stage:"; \
	    DENSITY_DEF=$(BUILD)/$$stage/$(DESIGN_NAME).def openroad -no_init -no_splash -exit scripts/channel_density.tcl \
	        > $(BUILD)/checks/channel_density.$$stage.log 2>&1 || { tail -3 $(BUILD)/checks/channel_density.$$stage.log; exit 1; }; \
	    sed -n '/^channel /,$$p' $(BUILD)/checks/channel_density.$$stage.log; \
	done

north-pins:
	python3 scripts/north_pins.py -o $(NORTH_PINS)

# South pins at release 1.0's places, taken from its LEF. The derivative's table gives
# each pin from the middle of release 1.0's die, and the floorplan centres the group so.
SOUTH_REFERENCE := $(LEF_REFERENCE)
SOUTH_FLAGS := $(if $(filter l1,$(PART)),--centred)
# scan_en in a fresh table and in the copy of the table with scan_en moved below
SOUTH_SCAN_EN := $(if $(filter l1,$(PART)),48.717,160.092)
SOUTH_SCAN_EN_MOVED := $(if $(filter l1,$(PART)),48.765,160.140)

south-pins:
	python3 scripts/south_pins.py --lef $(SOUTH_REFERENCE) -o $(SOUTH_PINS) $(SOUTH_FLAGS)

south-pins-check:
	python3 scripts/south_pins.py --lef $(SOUTH_REFERENCE) -o $(SOUTH_PINS) $(SOUTH_FLAGS) --check

# A copy of the table with scan_en one M5 track (48 nm) east must fail (exit 1), and a
# missing table too (exit 2). The copy must differ, so that a failure is the check's own.
SOUTH_PINS_BAD = $(CHECKS)/south_pins_bad
south-pins-check-bad:
	@rm -rf $(SOUTH_PINS_BAD) && mkdir -p $(SOUTH_PINS_BAD)
	@awk -F, -v OFS=, '$$1 == "scan_en" { $$3 = sprintf("%.3f", $$3 + 0.048) } { print }' $(SOUTH_PINS) \
	    > $(SOUTH_PINS_BAD)/moved.csv
	@if cmp -s $(SOUTH_PINS) $(SOUTH_PINS_BAD)/moved.csv; then echo "the move left the table unchanged"; exit 1; fi
	@python3 scripts/south_pins.py --lef $(SOUTH_REFERENCE) -o $(SOUTH_PINS_BAD)/moved.csv $(SOUTH_FLAGS) --check \
	    > $(SOUTH_PINS_BAD)/moved.out 2>&1; status=$$?; cat $(SOUTH_PINS_BAD)/moved.out; \
	    if [ $$status -ne 1 ]; then echo "south_pins.py --check ended $$status on a moved pin, not 1"; exit 1; fi
	@grep -q "^MISS line [0-9]*: 'scan_en,M5,$(SOUTH_SCAN_EN_MOVED),0.000,south' where a fresh table has 'scan_en,M5,$(SOUTH_SCAN_EN)," \
	    $(SOUTH_PINS_BAD)/moved.out || { echo "south_pins.py --check failed the moved pin for another reason"; exit 1; }
	@python3 scripts/south_pins.py --lef $(SOUTH_REFERENCE) -o $(SOUTH_PINS_BAD)/absent.csv $(SOUTH_FLAGS) --check \
	    > $(SOUTH_PINS_BAD)/absent.out 2>&1; status=$$?; cat $(SOUTH_PINS_BAD)/absent.out; \
	    if [ $$status -ne 2 ]; then echo "south_pins.py --check ended $$status without a table, not 2"; exit 1; fi
	@echo "south_pins.py --check fails on a pin moved by one track and on a missing table as it should"

# Model, maps and bench
# The bench's runs, defines and clk period come from the part's design file, so the
# sign-off command and these targets always run the same list. The derivative's bench
# compiles the sources that its design file names.
$(BUILD)/bench.f: $(DESIGN_FILE) scripts/design_fields.py
	@mkdir -p $(@D)
	{ printf '%s\n' $(MACRO_MODELS); python3 scripts/design_fields.py $(DESIGN_FILE) sources; } > $@.new && mv $@.new $@

model-check:
	python3 model/selftest.py
	python3 model/make_cases.py --check
	@if python3 model/selftest.py --break tone > /dev/null 2>&1; then echo "selftest passed a planted fault"; exit 1; fi
	@if python3 model/selftest.py --break code > /dev/null 2>&1; then echo "selftest passed the KCOEF codes of release 2.1"; exit 1; fi
	@if python3 model/selftest.py --break sinr > /dev/null 2>&1; then echo "selftest passed the SINR field filtered with the RSRP code"; exit 1; fi
	@if python3 model/selftest.py --break mirror > /dev/null 2>&1; then echo "selftest passed a KCOEF write that leaves KCOEF_SINR alone"; exit 1; fi

map-check:
	python3 scripts/bank_map_check.py
	python3 scripts/wb_map_check.py --lanes 2
	python3 scripts/wb_map_check.py --lanes 1
	@if python3 scripts/bank_map_check.py --broken > /dev/null 2>&1; then echo "bank_map_check passed a broken map"; exit 1; fi
	@for lanes in 2 1; do for broken in map order; do \
	    if python3 scripts/wb_map_check.py --lanes $$lanes --broken $$broken > /dev/null 2>&1; then \
	        echo "wb_map_check passed a broken $$broken at $$lanes lanes"; exit 1; fi; done; done

# The simulator prints its own warnings after the bench's last line, so the verdict is the
# last BENCH line of the log, and the simulator must also end with status 0.
sim-four-state: $(BENCH_LIST)
	@mkdir -p $(LOG_DIR)
	@if [ -z "$(BENCH_TESTS)" ] || [ -z "$(CLK_PERIOD_NS)" ]; then echo "sim-four-state: no bench runs or clk period in $(DESIGN_FILE)"; exit 2; fi
	@for test in $(BENCH_TESTS); do \
	    $(FOUR_STATE_BENCH) +test=$$test +period_ns=$(CLK_PERIOD_NS) > $(LOG_DIR)/four_state.$$test.log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep '^BENCH ' $(LOG_DIR)/four_state.$$test.log | tail -1); \
	    echo "$$test: $${verdict:-no BENCH line}, status $$status"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then exit 1; fi; \
	done

# Sign-off
# The whole run judges the final layout in both modes at the slow and fast corners.
# signoff-timing is the quick look between layouts.
SIGNOFF_OUT := $(BUILD)/signoff/$(CONFIG)

# The project's checks run even when sign-off fails, and either failing fails the target.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
signoff: layout views power-sources equivalence-final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) || status=1; \
	exit $$status

# The IR-drop feed points in the configuration must be the final DEF's M9 pins, and the
# check must refuse a configuration with one point moved.
power-sources: final
	python3 flow/power_sources.py $(FINAL)/$(DESIGN_NAME).def --check $(SIGNOFF_CONFIG)

power-sources-bad: final
	@mkdir -p $(LOG_DIR)
	@sed '0,/\["M9", \([0-9.]*\),/s//["M9", 1.0,/' $(SIGNOFF_CONFIG) > $(LOG_DIR)/power_sources_bad.toml
	@if python3 flow/power_sources.py $(FINAL)/$(DESIGN_NAME).def --check $(LOG_DIR)/power_sources_bad.toml; then \
	    echo "power_sources.py passed a moved feed point"; exit 1; fi
	@echo "power_sources.py refuses a moved feed point as it should"

signoff-timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff/timing

# Worst setup and hold path of each mode and corner of a sign-off run, with where both
# ends sit on the floorplan. WORST_PATHS_FLAGS=--rst prints a table for a run record.
WORST_PATHS_RUN ?= $(SIGNOFF_OUT)
WORST_PATHS_DEF ?= $(FINAL)/$(DESIGN_NAME).def
worst_paths = python3 scripts/worst_paths.py $(1) --def $(WORST_PATHS_DEF) --lef $(GDS_LEFS)

worst-paths:
	$(call worst_paths,$(WORST_PATHS_RUN)) $(WORST_PATHS_FLAGS)

# Copies of the run's path reports, one with the functional slow-corner setup report cut
# inside its first path and one without the shift fast-corner hold report. Each must fail
# for its own reason.
WORST_PATHS_BAD := $(CHECKS)/worst_paths_bad

worst-paths-bad:
	@rm -rf $(WORST_PATHS_BAD) && mkdir -p $(WORST_PATHS_BAD)
	@for case in cut:"func/SS/setup.rpt ends inside the path at line 1" missing:"shift/FF/hold.rpt is missing"; do \
	    name=$${case%%:*}; copy=$(WORST_PATHS_BAD)/$$name; mkdir -p $$copy; \
	    cp $(WORST_PATHS_RUN)/report.json $$copy/ && \
	    (cd $(WORST_PATHS_RUN) && cp --parents timing/*/*/setup.rpt timing/*/*/hold.rpt $(abspath $(WORST_PATHS_BAD))/$$name/) || exit 2; \
	    case $$name in \
	        cut) head -n 20 $(WORST_PATHS_RUN)/timing/func/SS/setup.rpt > $$copy/timing/func/SS/setup.rpt ;; \
	        missing) rm $$copy/timing/shift/FF/hold.rpt ;; \
	    esac; \
	    if $(call worst_paths,$$copy) > $(WORST_PATHS_BAD)/$$name.out 2>&1; then \
	        echo "worst_paths.py passed the $$name copy in $$copy"; exit 1; fi; \
	    cat $(WORST_PATHS_BAD)/$$name.out; \
	    grep -q "$${case#*:}" $(WORST_PATHS_BAD)/$$name.out || { echo "worst_paths.py failed the $$name copy for another reason"; exit 1; }; \
	done
	@echo "worst_paths.py fails on a cut and on a missing path report as it should"

# Failing setup and gating endpoints of a database at a clk period, by class and by
# floorplan region, or those under CLASSES_SLACK ps. CLASSES_DB defaults to the placed
# database.
CLASSES_DB ?= $(call stage_db,place)
CLASSES_PERIOD ?= $(CLK_PERIOD_PS)
CLASSES_SLACK ?= 0
CLASSES_WORK ?= $(CHECKS)/path_classes
CLASSES_FLAGS ?=

path-classes:
	$(call need,$(CLASSES_DB))
	@mkdir -p $(CLASSES_WORK)
	CLASSES_DB=$(CLASSES_DB) CLASSES_PERIOD=$(CLASSES_PERIOD) CLASSES_SLACK=$(CLASSES_SLACK) CLASSES_OUT=$(CLASSES_WORK)/endpoints.txt \
	    $(LAYOUT) -log $(CLASSES_WORK)/path_classes.log scripts/path_classes.tcl > /dev/null 2>&1 || \
	    { tail -20 $(CLASSES_WORK)/path_classes.log; exit 2; }
	python3 scripts/path_classes.py $(CLASSES_WORK)/endpoints.txt --def $(basename $(CLASSES_DB)).def \
	    --lef $(GDS_LEFS) $(if $(CORE_INSTANCE),--core $(CORE_INSTANCE)) $(CLASSES_FLAGS)

# A copy of the endpoint list with its second line cut short must fail, and so must a
# missing list.
CLASSES_BAD = $(CHECKS)/path_classes_bad

path-classes-bad:
	$(call need,$(CLASSES_WORK)/endpoints.txt)
	@rm -rf $(CLASSES_BAD) && mkdir -p $(CLASSES_BAD)
	@sed '2s/ [^ ]*$$//' $(CLASSES_WORK)/endpoints.txt > $(CLASSES_BAD)/cut.txt
	@if cmp -s $(CLASSES_WORK)/endpoints.txt $(CLASSES_BAD)/cut.txt; then echo "the cut left the list unchanged"; exit 1; fi
	@for case in cut:"cut.txt:2: line not parsed" absent:"absent.txt is missing"; do \
	    name=$${case%%:*}; \
	    if python3 scripts/path_classes.py $(CLASSES_BAD)/$$name.txt --def $(basename $(CLASSES_DB)).def --lef $(GDS_LEFS) \
	        > $(CLASSES_BAD)/$$name.out 2>&1; then echo "path_classes.py passed the $$name list"; exit 1; fi; \
	    cat $(CLASSES_BAD)/$$name.out; \
	    grep -q "$${case#*:}" $(CLASSES_BAD)/$$name.out || { echo "path_classes.py failed the $$name list for another reason"; exit 1; }; \
	done
	@echo "path_classes.py fails on a cut line and on a missing list as it should"

# Worst clock gating setup at SS and hold at FF of the final layout, over every gate and
# over the SRAM gates, with a sign-off run's extraction
GATING_RUN ?= $(SIGNOFF_OUT)

gating-slack:
	$(call need,$(FINAL)/$(DESIGN_NAME).def $(GATING_RUN)/parasitics/SS.spef $(GATING_RUN)/parasitics/FF.spef)
	@mkdir -p $(CHECKS)
	@for corner in SS FF; do \
	    GATING_DEF=$(FINAL)/$(DESIGN_NAME).def GATING_SPEF=$(GATING_RUN)/parasitics/$$corner.spef GATING_CORNER=$$corner \
	    GATING_SDC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/gating_slack.tcl \
	        > $(CHECKS)/gating_slack.$$corner.log 2>&1; status=$$?; \
	    grep -E "^(gating|MISS)" $(CHECKS)/gating_slack.$$corner.log; \
	    if [ $$status -ne 0 ] || [ $$(grep -c "^gating" $(CHECKS)/gating_slack.$$corner.log) -ne 2 ]; then \
	        tail -5 $(CHECKS)/gating_slack.$$corner.log; exit 2; fi; \
	done

# Workload power of a sign-off run by unit and by kind of cell, with the fixed macro
# power of the limits added. POWER_FLAGS=--rst prints tables for a run record.
POWER_RUN ?= $(SIGNOFF_OUT)
POWER_LIMITS ?= signoff/$(CONFIG).limits.toml
power_breakdown = python3 scripts/power_breakdown.py $(1) --limits $(POWER_LIMITS)

power-breakdown:
	$(call power_breakdown,$(POWER_RUN)) $(POWER_FLAGS)

# Copies of the run's power table, one with a power field that is not a number and one
# without the first tone bank, which puts the sum 5.2% under power_mw, and a folder that
# does not exist. Each must fail with its own status and reason.
POWER_BAD := $(CHECKS)/power_breakdown_bad

power-breakdown-bad:
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	@for case in corrupt:1:"instances.tsv:1000: a power is not a number" \
	    dropped:1:"more than 0.5% apart" absent:2:"absent/report.json is missing"; do \
	    name=$${case%%:*}; status=$$(echo $$case | cut -d: -f2); copy=$(POWER_BAD)/$$name; \
	    if [ $$name != absent ]; then \
	        mkdir -p $$copy/power && cp $(POWER_RUN)/report.json $$copy/ || exit 2; \
	        case $$name in \
	            corrupt) sed '1000s/\t[^\t]*$$/\tn\/a/' $(POWER_RUN)/power/instances.tsv > $$copy/power/instances.tsv ;; \
	            dropped) grep -v '^u_tone_buffer\.g_channel\[0\]\.u_channel\.g_bank\[0\]\.u_sram\.u_macro\s' \
	                $(POWER_RUN)/power/instances.tsv > $$copy/power/instances.tsv ;; \
	        esac; \
	        if cmp -s $(POWER_RUN)/power/instances.tsv $$copy/power/instances.tsv; then \
	            echo "power-breakdown-bad: the $$name copy equals the run's table"; exit 2; fi; \
	    fi; \
	    $(call power_breakdown,$$copy) > $(POWER_BAD)/$$name.out 2>&1; result=$$?; \
	    cat $(POWER_BAD)/$$name.out; \
	    if [ $$result -ne $$status ]; then echo "power_breakdown.py ended $$result on the $$name copy, not $$status"; exit 1; fi; \
	    grep -q "$$(echo $$case | cut -d: -f3-)" $(POWER_BAD)/$$name.out || \
	        { echo "power_breakdown.py failed the $$name copy for another reason"; exit 1; }; \
	done
	@echo "power_breakdown.py fails on a corrupt line, a missing line and a missing run as it should"

# Port arcs of the committed timing models at 20 ps and 10 fF, the worst bit of each
# bus. LIB_ARCS_BASE=COMMIT puts the models of an earlier release beside them, from
# LIB_ARCS_BASE_DIR at that commit. Release 2.2's are in views/eco2 at 2017388.
LIB_ARCS := $(CHECKS)/lib_arcs
LIB_ARCS_BASE ?=
LIB_ARCS_BASE_DIR ?= views
LIB_ARCS_VIEWS ?= views
lib_arcs = python3 scripts/lib_arcs.py

lib-arcs:
	@rm -rf $(LIB_ARCS) && mkdir -p $(LIB_ARCS)
	@files=""; for corner in SS FF; do \
	    if [ -n "$(LIB_ARCS_BASE)" ]; then \
	        git show $(LIB_ARCS_BASE):$(LIB_ARCS_BASE_DIR)/$(DESIGN_NAME)_$$corner.lib > $(LIB_ARCS)/base_$$corner.lib || exit 2; \
	        files="$$files $(LIB_ARCS_BASE)_$$corner=$(LIB_ARCS)/base_$$corner.lib"; fi; \
	    files="$$files $$corner=$(LIB_ARCS_VIEWS)/$(DESIGN_NAME)_$$corner.lib"; \
	done; $(lib_arcs) $$files

# Copies of the slow model, one with an attribute that lost its semicolon and one with a
# value missing from its first table, and a file that does not exist. Each must fail
# with its own status and reason.
LIB_ARCS_BAD := $(CHECKS)/lib_arcs_bad

lib-arcs-bad:
	@rm -rf $(LIB_ARCS_BAD) && mkdir -p $(LIB_ARCS_BAD)
	@for case in unparsed:1:"line not parsed: timing_type : setup_rising" \
	    short:1:"values for indices of" absent:2:"absent.lib is missing"; do \
	    name=$${case%%:*}; status=$$(echo $$case | cut -d: -f2); copy=$(LIB_ARCS_BAD)/$$name.lib; \
	    case $$name in \
	        unparsed) sed '0,/timing_type : setup_rising;/s//timing_type : setup_rising/' \
	            views/$(DESIGN_NAME)_SS.lib > $$copy ;; \
	        short) sed '0,/values("[-0-9.]*,/s//values("/' views/$(DESIGN_NAME)_SS.lib > $$copy ;; \
	    esac; \
	    if [ $$name != absent ] && cmp -s views/$(DESIGN_NAME)_SS.lib $$copy; then \
	        echo "lib-arcs-bad: the $$name copy equals the model"; exit 2; fi; \
	    $(lib_arcs) $$name=$$copy > $(LIB_ARCS_BAD)/$$name.out 2>&1; result=$$?; \
	    cat $(LIB_ARCS_BAD)/$$name.out; \
	    if [ $$result -ne $$status ]; then echo "lib_arcs.py ended $$result on the $$name copy, not $$status"; exit 1; fi; \
	    grep -q "$$(echo $$case | cut -d: -f3-)" $(LIB_ARCS_BAD)/$$name.out || \
	        { echo "lib_arcs.py failed the $$name copy for another reason"; exit 1; }; \
	done
	@echo "lib_arcs.py fails on an unparsed line, a short table and a missing model as it should"

# The project's own checks (tools/checks.mk) on the finished layout. They never start a
# flow stage themselves, so they are run only once the layout stands.
PROJECT_CHECKS := checks
project-checks: layout
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS)

# Sign-off groups that CI runs on the sources alone
SIGNOFF_JOBS ?= 8
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/sources

# Everything CI runs, in two streams side by side. One runs the sign-off command's groups
# on the sources of both parts, with the derivative's coverage and mutants (those of
# release 3.1.1 too with CI_BASE_GROUPS=signoff-function). The other runs the model, the
# tables, the four-state bench, the two-lane netlist against release 3.1.1, and each
# part's flow through placement with its checks and its early sign-off.
CI_BASE_GROUPS ?= signoff-sources
CI_BASE_CHECKS := model-check map-check south-pins-check south-pins-check-bad sim-four-state release-equal \
    flow-ci equivalence check-floorplan check-floorplan-bad early
CI_L1_CHECKS := south-pins-check south-pins-check-bad sim-four-state flow-ci equivalence \
    check-floorplan check-floorplan-bad lef-edges lef-edges-bad early
ci_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

ci:
	$(ci_make) -j 2 --output-sync=line ci-signoff ci-checks

ci-signoff:
	$(ci_make) PART=l1 signoff-function
	$(ci_make) PART=base $(CI_BASE_GROUPS)

# The checks of a part run one after another in the listed order, because several read
# what an earlier one built (the placed DEF, the floorplan's outline report).
ci-checks:
	$(ci_make) -j 1 PART=base $(CI_BASE_CHECKS)
	$(ci_make) -j 1 PART=l1 $(CI_L1_CHECKS) PIN_LAYOUT=build/l1/place/wildebeest_meas_l1.def

clean:
	rm -rf $(addprefix $(BUILD)/,synth $(STAGES) ci equivalence equivalence_final logs stamps)

FORCE:
