# Project checks on netlists, layouts and the bench, with their tool commands

.PHONY: checks checks-bad scan-shift scan-shift-bad four-state four-state-rtl four-state-netlist four-state-bad
.PHONY: layout-figures layout-figures-bad latency-check latency-check-bad bus-plan bus-plan-bad
.PHONY: sdc-check sdc-check-bad take-rule-bad bench-lanes-bad filter-codes-bad filter-sinr-bad

CHECKS := $(BUILD)/checks
MACRO_MODELS := tb/mem_log_pkg.sv $(addprefix tb/models/,$(addsuffix .sv,$(MACROS)))

# The checks read the databases and netlists as they stand and never start a flow
# stage, so that they can run beside a layout run. A missing input fails.
sub_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
need = @for file in $(1); do [ -f "$$file" ] || { echo "$@: $$file is missing"; exit 2; }; done

# Release 3.1 keeps release 1.0's LEF pin for pin. The derivative has its own outline and
# keeps release 1.0's pins, edges and order.
LEF_REFERENCE_CHECK := $(if $(filter base,$(PART)),lef-match,lef-edges)

checks: scan-shift four-state layout-figures latency-check bus-plan lef-check $(LEF_REFERENCE_CHECK) sdc-check spare-check
checks-bad: scan-shift-bad four-state-bad layout-figures-bad latency-check-bad bus-plan-bad lef-check-bad \
    $(LEF_REFERENCE_CHECK)-bad sdc-check-bad spare-check-bad

# Scan shift through every chain
# The netlist comes from the final database once there is one, else from the stitched
# one. The chain report is always the stitch stage's.
SCAN_STAGE ?= $(if $(wildcard $(call stage_db,final)),final,stitch)
SCAN_DB = $(call stage_db,$(SCAN_STAGE))
SCAN_CHAINS := $(BUILD)/stitch/scan_chains.rpt
SCAN_WORK ?= $(CHECKS)/scan_shift
SCAN_EDIT ?=

scan-shift:
	$(call need,$(SCAN_DB) $(SCAN_CHAINS))
	@rm -rf $(SCAN_WORK) && mkdir -p $(SCAN_WORK)
	@SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_WORK)/$(SCAN_STAGE).v \
	    $(LAYOUT) -log $(SCAN_WORK)/netlist.log scripts/scan_shift.tcl > /dev/null 2>&1 || \
	    { tail -5 $(SCAN_WORK)/netlist.log; echo "scan-shift: no netlist from $(SCAN_DB)"; exit 2; }
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_WORK)/$(SCAN_STAGE).v --chains $(SCAN_CHAINS) \
	    --platform $(PLATFORM_DIR) $(addprefix --model ,$(MACRO_MODELS)) --work $(SCAN_WORK) \
	    $(if $(SCAN_EDIT),--edit $(SCAN_EDIT))
	$(SIMULATE) -f $(SCAN_WORK)/files.f --top scan_shift_tb -nospecify --seed 1 --cache $(CHECKS)/poppy \
	    > $(SCAN_WORK)/sim.log 2>&1 || { tail -20 $(SCAN_WORK)/sim.log; exit 2; }
	python3 scripts/scan_shift.py check --work $(SCAN_WORK) --log $(SCAN_WORK)/sim.log

# One chain cut and one with two stages exchanged. The simulation alone must see both.
scan-shift-bad:
	@mkdir -p $(CHECKS)
	@if $(sub_make) scan-shift SCAN_WORK=$(CHECKS)/scan_shift_bad \
	    SCAN_EDIT=tests/cases/scan_shift_bad/edits.txt > $(CHECKS)/scan_shift_bad.log 2>&1; then \
	    echo "scan-shift passed a netlist with broken chains"; exit 1; fi
	@for miss in "MISS chain 3: .* unknown bits" "MISS chain 9: shifts through [0-9]* stages, the report has"; do \
	    grep -q "$$miss" $(CHECKS)/scan_shift_bad.log || { echo "scan-shift missed: $$miss"; exit 1; }; done
	@echo "scan-shift fails on tests/cases/scan_shift_bad as it should"

# Four-state reset from an all-X start, on the RTL and on the synthesized netlist
FOUR_STATE_RTL_DIR ?= rtl
FOUR_STATE_PLUSARGS ?=
FOUR_STATE_RTL = $(patsubst rtl/%,$(FOUR_STATE_RTL_DIR)/%,$(filter-out tb/wildebeest_meas_tb.sv,$(shell cat tb/bench.f)))
FOUR_STATE_WORK ?= $(CHECKS)/four_state

# The locked bench instantiates wildebeest_meas. On derivative L1 a configuration binds its
# dut to the L1 top, which has the same ports.
FOUR_STATE_TOP := $(if $(filter l1,$(PART)),four_state_l1,four_state_tb)
FOUR_STATE_BINDING := $(if $(filter l1,$(PART)),$(FOUR_STATE_RTL_DIR)/wildebeest_meas_l1.sv tb/four_state_l1.sv)

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@mkdir -p $(FOUR_STATE_WORK)
	$(SIMULATE) $(FOUR_STATE_RTL) $(FOUR_STATE_BINDING) $(ICG_MODEL) tb/four_state_tb.sv --top $(FOUR_STATE_TOP) --seed 1 \
	    --cache $(CHECKS)/poppy $(FOUR_STATE_PLUSARGS) > $(FOUR_STATE_WORK)/rtl.log 2>&1 || \
	    { tail -20 $(FOUR_STATE_WORK)/rtl.log; exit 2; }
	python3 scripts/four_state.py check --log $(FOUR_STATE_WORK)/rtl.log --label rtl

four-state-netlist:
	$(call need,$(NETLIST))
	@mkdir -p $(FOUR_STATE_WORK)
	python3 scripts/four_state.py files --netlist $(NETLIST) --platform $(PLATFORM_DIR) \
	    $(addprefix --model ,$(MACRO_MODELS)) --work $(FOUR_STATE_WORK)
	$(SIMULATE) -f $(FOUR_STATE_WORK)/files.f $(filter tb/%,$(FOUR_STATE_BINDING)) --top $(FOUR_STATE_TOP) -nospecify --seed 1 \
	    --cache $(CHECKS)/poppy $(FOUR_STATE_PLUSARGS) > $(FOUR_STATE_WORK)/netlist.log 2>&1 || \
	    { tail -20 $(FOUR_STATE_WORK)/netlist.log; exit 2; }
	python3 scripts/four_state.py check --log $(FOUR_STATE_WORK)/netlist.log --label netlist

# An RTL copy whose report port keeps rpt_valid out of reset, and the netlist run with
# both resets held off. The patch must apply, so that a failure is the check's own.
four-state-bad:
	@rm -rf $(CHECKS)/four_state_bad && mkdir -p $(CHECKS)/four_state_bad
	@cp -r rtl $(CHECKS)/four_state_bad/rtl
	@patch -s -d $(CHECKS)/four_state_bad -p1 < tests/cases/four_state_bad/report_if_unreset.patch
	@if $(sub_make) four-state-rtl FOUR_STATE_RTL_DIR=$(CHECKS)/four_state_bad/rtl \
	    FOUR_STATE_WORK=$(CHECKS)/four_state_bad > $(CHECKS)/four_state_bad/rtl.out 2>&1; then \
	    echo "four-state passed an RTL without the rpt_valid reset"; exit 1; fi
	@grep -q "MISS rtl: rpt_valid is unknown" $(CHECKS)/four_state_bad/rtl.out || \
	    { cat $(CHECKS)/four_state_bad/rtl.out; echo "four-state failed the unreset RTL for another reason"; exit 1; }
	@if $(sub_make) four-state-netlist FOUR_STATE_PLUSARGS=+skip_reset \
	    FOUR_STATE_WORK=$(CHECKS)/four_state_bad > $(CHECKS)/four_state_bad/netlist.out 2>&1; then \
	    echo "four-state passed a netlist run without reset"; exit 1; fi
	@grep -q "MISS netlist: rpt_valid is unknown" $(CHECKS)/four_state_bad/netlist.out || \
	    { cat $(CHECKS)/four_state_bad/netlist.out; echo "four-state failed the run without reset for another reason"; exit 1; }
	@echo "four-state fails on tests/cases/four_state_bad and without reset as it should"

# Utilization, threshold mix and clock trees of the newest database
FIGURES_STAGES := place cts route_global route_detail fill final
FIGURES_STAGE ?= $(lastword $(foreach stage,$(FIGURES_STAGES),$(if $(wildcard $(call stage_db,$(stage))),$(stage))))
FIGURES_DB ?= $(if $(FIGURES_STAGE),$(call stage_db,$(FIGURES_STAGE)))
FIGURES_LIMITS ?= scripts/layout_figures.limits
FIGURES_REPORT ?= $(CHECKS)/layout_figures.rpt

layout-figures:
	@mkdir -p $(CHECKS) $(dir $(FIGURES_REPORT))
	@rm -f $(FIGURES_REPORT)
	@FIGURES_DB=$(FIGURES_DB) FIGURES_LIMITS=$(FIGURES_LIMITS) FIGURES_REPORT=$(FIGURES_REPORT) \
	    FIGURES_TREE=$(if $(filter-out place,$(FIGURES_STAGE)),1,0) \
	    $(LAYOUT) -log $(basename $(FIGURES_REPORT)).log scripts/layout_figures.tcl > /dev/null 2>&1; status=$$?; \
	    if [ -s $(FIGURES_REPORT) ]; then cat $(FIGURES_REPORT); else tail -20 $(basename $(FIGURES_REPORT)).log; fi; \
	    if [ $$status -eq 0 ] && ! grep -q "^layout figures: within limits" $(FIGURES_REPORT); then status=2; fi; \
	    exit $$status

layout-figures-bad:
	@mkdir -p $(CHECKS)
	@if $(sub_make) layout-figures FIGURES_LIMITS=tests/cases/layout_figures_bad/tight.limits \
	    FIGURES_REPORT=$(CHECKS)/layout_figures_bad/tight.rpt > $(CHECKS)/layout_figures_bad.log 2>&1; then \
	    echo "layout-figures passed limits that the layout breaks"; exit 1; fi
	@grep -q "MISS: SLVT cells are" $(CHECKS)/layout_figures_bad.log || \
	    { cat $(CHECKS)/layout_figures_bad.log; echo "layout-figures missed the SLVT share"; exit 1; }
	@if $(sub_make) layout-figures FIGURES_DB=tests/cases/layout_figures_bad/absent.odb \
	    FIGURES_REPORT=$(CHECKS)/layout_figures_bad/absent.rpt > $(CHECKS)/layout_figures_absent.log 2>&1; then \
	    echo "layout-figures passed without a database"; exit 1; fi
	@grep -q "MISS: FIGURES_DB is not set or names no file" $(CHECKS)/layout_figures_absent.log || \
	    { cat $(CHECKS)/layout_figures_absent.log; echo "layout-figures failed without a database for another reason"; exit 1; }
	@echo "layout-figures fails on tests/cases/layout_figures_bad and without a database as it should"

# Fixed latencies from the bench's workload test, built from the bench's own file list
# (the ECO's patched copy passes its own list)
LATENCY_WORK := $(CHECKS)/latency
BENCH_LIST ?= tb/bench.f

latency-check: $(BENCH_LIST)
	@rm -rf $(LATENCY_WORK) && mkdir -p $(LATENCY_WORK)
	$(VERILATE) --binary --timing -Wno-fatal --top-module wildebeest_meas_tb -f $(BENCH_LIST) $(ICG_MODEL) $(BENCH_DEFINES) \
	    -Mdir $(LATENCY_WORK)/obj -j $(THREADS) > $(LATENCY_WORK)/build.log 2>&1 || \
	    { tail -20 $(LATENCY_WORK)/build.log; exit 2; }
	$(LATENCY_WORK)/obj/Vwildebeest_meas_tb +test=workload +period_ns=$(CLK_PERIOD_NS) > $(LATENCY_WORK)/workload.log 2>&1; \
	    python3 scripts/latency_check.py --log $(LATENCY_WORK)/workload.log

latency-check-bad:
	@mkdir -p $(CHECKS)
	@for case in wrong_ingress:"ingress latency is 5 edges" failed_run:"the run did not pass"; do \
	    log=tests/cases/latency_bad/$${case%%:*}.log; \
	    if python3 scripts/latency_check.py --log $$log > $(CHECKS)/latency_bad.out 2>&1; then \
	        echo "latency-check passed $$log"; exit 1; fi; \
	    grep -q "$${case#*:}" $(CHECKS)/latency_bad.out || { cat $(CHECKS)/latency_bad.out; exit 1; }; done
	@echo "latency-check fails on tests/cases/latency_bad as it should"

# Bus plan on the routed design
# The sign-off run's slow-corner extraction is used only when it is newer than the DEF,
# because an older one belongs to another layout.
BUS_DEF ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN_NAME).def $(BUILD)/route_detail/$(DESIGN_NAME).def))
BUS_SIGNOFF_SPEF := $(BUILD)/signoff/$(CONFIG)/parasitics/SS.spef
BUS_SPEF = $(firstword $(wildcard $(basename $(BUS_DEF)).spef) \
    $(shell [ -n "$(BUS_DEF)" ] && [ $(BUS_SIGNOFF_SPEF) -nt "$(BUS_DEF)" ] && echo $(BUS_SIGNOFF_SPEF)))
BUS_CORE = $(if $(CORE_INSTANCE),--core $(CORE_INSTANCE))
bus_def_needed = @if [ -z "$(BUS_DEF)" ] || [ ! -f "$(BUS_DEF)" ]; then \
    echo "$@: no routed DEF in $(BUILD)/final or $(BUILD)/route_detail"; exit 2; fi

bus-plan:
	$(bus_def_needed)
	python3 scripts/bus_plan.py measure --def $(BUS_DEF) $(if $(BUS_SPEF),--spef $(BUS_SPEF)) --propagated \
	    --sdc $(SDC_FUNC) $(BUS_CORE) --work $(CHECKS)/busplan

# Stage budgets of the plan at the part's outline, as the floorplan stage reports it, and
# at its clk period. BUS_PLAN_FLAGS=--rst prints the list-tables.
.PHONY: bus-plan-budgets
BUS_PLAN_FLAGS ?=
bus-plan-budgets:
	$(call need,$(BUILD)/floorplan/outline.rpt)
	python3 scripts/bus_plan.py plan --die $$(awk '$$1 == "die_um" { print $$2 "x" $$3 }' $(BUILD)/floorplan/outline.rpt) \
	    --period $(CLK_PERIOD_PS) --pins $(NORTH_PINS) $(BUS_PLAN_FLAGS)

# An RC that no plan can meet (exit 1), one that the plan must refuse (exit 2), and a
# stage named after the retired station B, which the routed design must fail as unmatched
bus-plan-bad:
	@mkdir -p $(CHECKS)
	@for case in resistive_rc:1:"^MISS" negative_rc:2:"must be positive"; do \
	    rc=tests/cases/bus_plan_bad/$${case%%:*}.tcl; expected=$$(echo $$case | cut -d: -f2); \
	    python3 scripts/bus_plan.py plan --rc $$rc > $(CHECKS)/bus_plan_bad.out 2>&1; status=$$?; \
	    if [ $$status -ne $$expected ]; then \
	        echo "bus_plan.py plan ended $$status on $$rc, not $$expected"; exit 1; fi; \
	    grep -q "$$(echo $$case | cut -d: -f3)" $(CHECKS)/bus_plan_bad.out || \
	        { cat $(CHECKS)/bus_plan_bad.out; exit 1; }; done
	$(bus_def_needed)
	@python3 scripts/bus_plan.py measure --def $(BUS_DEF) --buses tests/cases/bus_plan_bad/retired_station.json $(BUS_CORE) \
	    --work $(CHECKS)/busplan_bad > $(CHECKS)/bus_plan_bad_measure.out 2>&1; status=$$?; \
	    if [ $$status -ne 1 ]; then cat $(CHECKS)/bus_plan_bad_measure.out; \
	        echo "bus_plan.py measure ended $$status on a retired register, not 1"; exit 1; fi
	@grep -q "^MISS tone input: station A to station B matches [0-9]* drivers and 0 receivers" \
	    $(CHECKS)/bus_plan_bad_measure.out || { cat $(CHECKS)/bus_plan_bad_measure.out; exit 1; }
	@echo "bus_plan.py fails on tests/cases/bus_plan_bad as it should"

# Hand-off SDC as an integrator reads it
# Each SDC of the views is read in a session of its own with the kit's LEF and Liberty and
# the hand-off netlist, and nothing else. A warning or error of the reader, a line that is
# not plain SDC (a source line among them) and an unconstrained endpoint each fail.
SDC_CHECK_NETLIST ?= $(VIEWS)/$(DESIGN_NAME).v
SDC_CHECK_FILES ?= $(VIEWS_SDCS)
SDC_CHECK_WORK ?= $(CHECKS)/sdc_check

sdc-check:
	$(call need,$(SDC_CHECK_NETLIST) $(SDC_CHECK_FILES))
	@mkdir -p $(SDC_CHECK_WORK)
	@status=0; for sdc in $(SDC_CHECK_FILES); do \
	    name=$$(basename $$sdc .sdc); rm -f $(SDC_CHECK_WORK)/$$name.rpt; \
	    SDC_CHECK_FILE=$$sdc SDC_CHECK_NETLIST=$(SDC_CHECK_NETLIST) SDC_CHECK_REPORT=$(SDC_CHECK_WORK)/$$name.rpt \
	        $(LAYOUT) -log $(SDC_CHECK_WORK)/$$name.log scripts/sdc_check.tcl > /dev/null 2>&1; result=$$?; \
	    if [ -s $(SDC_CHECK_WORK)/$$name.rpt ]; then cat $(SDC_CHECK_WORK)/$$name.rpt; else tail -20 $(SDC_CHECK_WORK)/$$name.log; fi; \
	    if [ $$result -eq 0 ] && ! grep -q "^ok $$name.sdc:" $(SDC_CHECK_WORK)/$$name.rpt 2>/dev/null; then result=2; fi; \
	    if [ $$result -ne 0 ]; then status=$$result; fi; \
	done; exit $$status

# Copies of the functional SDC, one naming a port that the block lacks and one that
# sources the sign-off command's procedures. Each copy must differ from the original, so
# that a failure is the check's own.
SDC_CHECK_BAD := $(CHECKS)/sdc_check_bad

sdc-check-bad:
	$(call need,$(VIEWS)/$(DESIGN_NAME).func.sdc)
	@rm -rf $(SDC_CHECK_BAD) && mkdir -p $(SDC_CHECK_BAD)
	@for case in absent_port:"MISS $(DESIGN_NAME).absent_port.sdc: reader: .*port 'rpt_ready_n' not found" \
	    sources:"MISS $(DESIGN_NAME).sources.sdc: line [0-9]* sources a file"; do \
	    name=$${case%%:*}; copy=$(SDC_CHECK_BAD)/$(DESIGN_NAME).$$name.sdc; \
	    sed -f tests/cases/sdc_check_bad/$$name.sed $(VIEWS)/$(DESIGN_NAME).func.sdc > $$copy; \
	    if cmp -s $(VIEWS)/$(DESIGN_NAME).func.sdc $$copy; then echo "tests/cases/sdc_check_bad/$$name.sed left the SDC unchanged"; exit 1; fi; \
	    $(sub_make) sdc-check SDC_CHECK_FILES=$$copy SDC_CHECK_WORK=$(SDC_CHECK_BAD) > $(SDC_CHECK_BAD)/$$name.out 2>&1; \
	    status=$$?; cat $(SDC_CHECK_BAD)/$$name.out; \
	    if [ $$status -eq 0 ]; then echo "sdc-check passed $$copy"; exit 1; fi; \
	    grep -q "$${case#*:}" $(SDC_CHECK_BAD)/$$name.out || { echo "sdc-check failed $$copy for another reason"; exit 1; }; \
	done
	@echo "sdc-check fails on tests/cases/sdc_check_bad as it should"

# Every probe of cancel_worst, of which the sign-off run drives a named subset (about two minutes)
CANCEL_WORST_WORK := $(CHECKS)/cancel_worst
CANCEL_WORST_BENCH ?= $(BENCH_LIST)
CANCEL_WORST_ARGS ?=

cancel-worst-all: $(CANCEL_WORST_BENCH)
	@rm -rf $(CANCEL_WORST_WORK) && mkdir -p $(CANCEL_WORST_WORK)
	$(VERILATE) --binary --timing -Wno-fatal --top-module wildebeest_meas_tb -f $(CANCEL_WORST_BENCH) $(ICG_MODEL) $(BENCH_DEFINES) \
	    -Mdir $(CANCEL_WORST_WORK)/obj -j $(THREADS) > $(CANCEL_WORST_WORK)/build.log 2>&1 || \
	    { tail -20 $(CANCEL_WORST_WORK)/build.log; exit 2; }
	$(CANCEL_WORST_WORK)/obj/Vwildebeest_meas_tb +test=cancel_worst +cancel_worst=all +period_ns=$(CLK_PERIOD_NS) $(CANCEL_WORST_ARGS) \
	    > $(CANCEL_WORST_WORK)/cancel_worst.log 2>&1; \
	    grep -E "^cancel_worst|FIGURE|ERROR" $(CANCEL_WORST_WORK)/cancel_worst.log; \
	    grep -q "^BENCH PASS" $(CANCEL_WORST_WORK)/cancel_worst.log

# The bench against a copy of the RTL in which a write-back half also waits for the bank that it
# does not need (mutant 97 of the sign-off run, in every channel). The take-rule check of the bench
# must fail the stall_count run on it (about five minutes, most of it the build).
TAKE_RULE_BAD := $(CHECKS)/take_rule_bad

take-rule-bad:
	@rm -rf $(TAKE_RULE_BAD) && mkdir -p $(TAKE_RULE_BAD)/rtl
	@cp rtl/*.sv $(TAKE_RULE_BAD)/rtl/
	@sed -i 's/(~wb_mask\[0\] | rmw_free\[0\])/(wb_mask[0] \& ~wb_mask[0] | rmw_free[0])/' $(TAKE_RULE_BAD)/rtl/tone_channel.sv
	@grep -q 'wb_mask\[0\] & ~wb_mask\[0\] | rmw_free\[0\]' $(TAKE_RULE_BAD)/rtl/tone_channel.sv || \
	    { echo "take-rule-bad: the fault could not be planted in tone_channel.sv"; exit 2; }
	@sed 's|^rtl/|$(TAKE_RULE_BAD)/rtl/|' tb/bench.f > $(TAKE_RULE_BAD)/bench.f
	$(VERILATE) --binary --timing -Wno-fatal --top-module wildebeest_meas_tb -f $(TAKE_RULE_BAD)/bench.f $(ICG_MODEL) \
	    -Mdir $(TAKE_RULE_BAD)/obj -j $(THREADS) > $(TAKE_RULE_BAD)/build.log 2>&1 || \
	    { tail -20 $(TAKE_RULE_BAD)/build.log; exit 2; }
	@$(TAKE_RULE_BAD)/obj/Vwildebeest_meas_tb +test=backpressure,stall_count +period_ns=0.832 \
	    > $(TAKE_RULE_BAD)/stall_count.log 2>&1; \
	    grep -E "^ERROR|^BENCH" $(TAKE_RULE_BAD)/stall_count.log | head -4; \
	    grep -q "^BENCH PASS" $(TAKE_RULE_BAD)/stall_count.log && { echo "take-rule-bad: the bench passed the faulty copy"; exit 1; }; \
	    grep -q "took its half with beat" $(TAKE_RULE_BAD)/stall_count.log || \
	    { echo "take-rule-bad: the bench failed the faulty copy for another reason"; exit 1; }; \
	    echo "take-rule-bad: the take-rule check fails the faulty copy as it should"

# The bench built with the one-lane defines of designs/wildebeest_meas_l1.json, against the two-lane
# RTL. The REVISION compare, the stage cadence of the loop passes and the write-back span rule must
# each fail it, so that a bench whose defines do not match its design cannot pass.
LANES_BAD := $(CHECKS)/bench_lanes_bad
LANES_BAD_DEFINES = $(shell python3 -c "import json; d = json.load(open('designs/wildebeest_meas_l1.json'))['bench']['defines']; print(' '.join('-D%s=%s' % item for item in d.items() if item[0] != 'BENCH_DUT'))")

bench-lanes-bad:
	@rm -rf $(LANES_BAD) && mkdir -p $(LANES_BAD)
	@[ -n "$(LANES_BAD_DEFINES)" ] || { echo "bench-lanes-bad: designs/wildebeest_meas_l1.json gives no bench defines"; exit 2; }
	$(VERILATE) --binary --timing -Wno-fatal --top-module wildebeest_meas_tb -f tb/bench.f $(ICG_MODEL) $(LANES_BAD_DEFINES) \
	    -Mdir $(LANES_BAD)/obj -j $(THREADS) > $(LANES_BAD)/build.log 2>&1 || \
	    { tail -20 $(LANES_BAD)/build.log; exit 2; }
	@for test in registers stall_count; do \
	    $(LANES_BAD)/obj/Vwildebeest_meas_tb +test=$$test +period_ns=0.832 +errors=100000 > $(LANES_BAD)/$$test.log 2>&1; \
	    grep -q "^BENCH PASS" $(LANES_BAD)/$$test.log && { echo "bench-lanes-bad: $$test passed with the one-lane defines"; exit 1; }; \
	    grep -q "^BENCH FAIL" $(LANES_BAD)/$$test.log || { tail -5 $(LANES_BAD)/$$test.log; exit 2; }; \
	done
	@for miss in "REVISION reset value: read 0x00000301 from 0x004, expected 0x00010301" \
	    "began 64 cycles after pass [0-9]*, expected a stage of 128 cycles" \
	    "without ingress spans 67 cycles, expected 2(G - 1) + 4 = 130"; do \
	    grep -q "$$miss" $(LANES_BAD)/registers.log $(LANES_BAD)/stall_count.log || { echo "bench-lanes-bad: missed: $$miss"; exit 1; }; done
	@echo "bench-lanes-bad: the one-lane bench fails the two-lane RTL as it should"

# The bench against copies of the RTL, each with one fault of the KCOEF decode of the layer-3 filter
# (tests/cases/filter_codes_bad, one sed script a fault). The filter_codes test must fail every copy
# on its own check of F_rsrp. A script that leaves l3_filter.sv unchanged fails the target, because
# that fault was never planted.
FILTER_CODES_SRC ?= .
FILTER_CODES_BAD ?= $(CHECKS)/filter_codes_bad
FILTER_CODES_FAULTS = $(sort $(wildcard $(FILTER_CODES_SRC)/tests/cases/filter_codes_bad/*.sed))

filter-codes-bad:
	@if [ -z "$(FILTER_CODES_FAULTS)" ]; then echo "filter-codes-bad: no fault in $(FILTER_CODES_SRC)/tests/cases/filter_codes_bad"; exit 2; fi
	@rm -rf $(FILTER_CODES_BAD) && mkdir -p $(FILTER_CODES_BAD)
	@for script in $(FILTER_CODES_FAULTS); do \
	    fault=$$(basename $$script .sed); work=$(FILTER_CODES_BAD)/$$fault; \
	    mkdir -p $$work/rtl $$work/tb && cp $(FILTER_CODES_SRC)/rtl/*.sv $$work/rtl/ && cp -r $(FILTER_CODES_SRC)/tb/. $$work/tb/; \
	    sed -f $$script $(FILTER_CODES_SRC)/rtl/l3_filter.sv > $$work/rtl/l3_filter.sv; \
	    if cmp -s $(FILTER_CODES_SRC)/rtl/l3_filter.sv $$work/rtl/l3_filter.sv; then \
	        echo "filter-codes-bad: $$fault could not be planted in l3_filter.sv"; exit 2; fi; \
	    sed "s|^|$$work/|" $(FILTER_CODES_SRC)/tb/bench.f > $$work/bench.f; \
	    $(VERILATE) --binary --timing -Wno-fatal --top-module wildebeest_meas_tb -f $$work/bench.f $(ICG_MODEL) \
	        -Mdir $$work/obj -j $(THREADS) > $$work/build.log 2>&1 || \
	        { tail -20 $$work/build.log; echo "filter-codes-bad: $$fault does not build"; exit 2; }; \
	    binary=$$(realpath $$work/obj/Vwildebeest_meas_tb); (cd $(FILTER_CODES_SRC) && $$binary +test=filter_codes +period_ns=0.832) \
	        > $$work/filter_codes.log 2>&1; \
	    echo "$$fault: $$(grep -m1 '^ERROR' $$work/filter_codes.log)"; \
	    if grep -q "^BENCH PASS" $$work/filter_codes.log || ! grep -q "^BENCH FAIL" $$work/filter_codes.log; then \
	        echo "filter-codes-bad: the bench did not fail $$fault"; exit 1; fi; \
	    grep -q "with code [0-9]* (k = [0-9]*) holds F_rsrp" $$work/filter_codes.log || \
	        { echo "filter-codes-bad: the bench failed $$fault for another reason"; exit 1; }; \
	done
	@echo "filter-codes-bad: the filter_codes test fails all $(words $(FILTER_CODES_FAULTS)) faulty copies as it should"

# The bench against copies of the RTL, each with one fault of the separate RSRP and SINR codes
# (tests/cases/filter_sinr_bad, one sed script a fault). A script names the RTL file that it edits in
# its first line (# rtl/NAME.sv) and the message that the bench must give in its second
# (# expect: PATTERN). The filter_sinr test must fail every copy with that message. A script that
# names no file, or leaves its file unchanged, fails the target, because that fault was never planted.
FILTER_SINR_SRC ?= .
FILTER_SINR_BAD ?= $(CHECKS)/filter_sinr_bad
FILTER_SINR_FAULTS = $(sort $(wildcard $(FILTER_SINR_SRC)/tests/cases/filter_sinr_bad/*.sed))

filter-sinr-bad:
	@if [ -z "$(FILTER_SINR_FAULTS)" ]; then echo "filter-sinr-bad: no fault in $(FILTER_SINR_SRC)/tests/cases/filter_sinr_bad"; exit 2; fi
	@rm -rf $(FILTER_SINR_BAD) && mkdir -p $(FILTER_SINR_BAD)
	@for script in $(FILTER_SINR_FAULTS); do \
	    fault=$$(basename $$script .sed); work=$(FILTER_SINR_BAD)/$$fault; \
	    file=$$(sed -n '1s|^# \(rtl/[a-z0-9_]*\.sv\)$$|\1|p' $$script); \
	    expected=$$(sed -n '2s/^# expect: //p' $$script); \
	    if [ -z "$$file" ] || [ ! -f $(FILTER_SINR_SRC)/$$file ] || [ -z "$$expected" ]; then \
	        echo "filter-sinr-bad: $$script does not name an RTL file and an expected message in its first two lines"; exit 2; fi; \
	    mkdir -p $$work/rtl $$work/tb && cp $(FILTER_SINR_SRC)/rtl/*.sv $$work/rtl/ && cp -r $(FILTER_SINR_SRC)/tb/. $$work/tb/; \
	    sed -f $$script $(FILTER_SINR_SRC)/$$file > $$work/$$file; \
	    if cmp -s $(FILTER_SINR_SRC)/$$file $$work/$$file; then \
	        echo "filter-sinr-bad: $$fault could not be planted in $$file"; exit 2; fi; \
	    sed "s|^|$$work/|" $(FILTER_SINR_SRC)/tb/bench.f > $$work/bench.f; \
	    $(VERILATE) --binary --timing -Wno-fatal --top-module wildebeest_meas_tb -f $$work/bench.f $(ICG_MODEL) \
	        -Mdir $$work/obj -j $(THREADS) > $$work/build.log 2>&1 || \
	        { tail -20 $$work/build.log; echo "filter-sinr-bad: $$fault does not build"; exit 2; }; \
	    binary=$$(realpath $$work/obj/Vwildebeest_meas_tb); (cd $(FILTER_SINR_SRC) && $$binary +test=filter_sinr +period_ns=0.832) \
	        > $$work/filter_sinr.log 2>&1; \
	    echo "$$fault ($$file): $$(grep '^BENCH' $$work/filter_sinr.log | tail -1)"; \
	    if grep -q "^BENCH PASS" $$work/filter_sinr.log || ! grep -q "^BENCH FAIL" $$work/filter_sinr.log; then \
	        echo "filter-sinr-bad: the bench did not fail $$fault"; exit 1; fi; \
	    grep -m1 -- "$$expected" $$work/filter_sinr.log || \
	        { grep -m3 '^ERROR' $$work/filter_sinr.log; echo "filter-sinr-bad: the bench failed $$fault for another reason"; exit 1; }; \
	done
	@echo "filter-sinr-bad: the filter_sinr test fails all $(words $(FILTER_SINR_FAULTS)) faulty copies as it should"

# Two-lane netlist against release 3.1.1
# The current RTL at two lanes must still be release 3.1.1's logic. Release 3.1.1's RTL
# comes from git and goes through the same synthesis, and the two netlists must be equal
# byte for byte. Where they differ, the current netlist must be proved equal to release
# 3.1.1's RTL (RELEASE_PROVE=1 asks for the proof in any case). Unlike the checks above this
# starts synthesis of the current RTL.
.PHONY: release-equal release-equal-bad
RELEASE_COMMIT := cccaadb
RELEASE_RTL ?=
RELEASE_PROVE ?=
RELEASE_WORK ?= $(CHECKS)/release_equal

release-equal: $(NETLIST)
	@[ "$(PART)" = base ] || { echo "release-equal judges the two-lane block: run it with PART=base"; exit 2; }
	@rm -rf $(RELEASE_WORK) && mkdir -p $(RELEASE_WORK)/in $(RELEASE_WORK)/synth
	@if [ -n "$(RELEASE_RTL)" ]; then cp -r $(RELEASE_RTL) $(RELEASE_WORK)/rtl; \
	else git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_WORK); fi
	@files=$$(LC_ALL=C ls $(RELEASE_WORK)/rtl/*.sv 2> /dev/null); \
	if [ -z "$$files" ]; then echo "release-equal: no RTL of release 3.1.1"; exit 2; fi; \
	$(GATESYN) tools/synth.tcl top $(DESIGN_NAME) parameters "$(TOP_PARAMETERS)" threads $(THREADS) \
	    sdc $(SDC_FUNC) out $(RELEASE_WORK)/synth libdir $(PLATFORM_DIR)/lib/NLDM files "$$(echo $$files)" \
	    > $(RELEASE_WORK)/synth.log 2>&1 || { tail -20 $(RELEASE_WORK)/synth.log; exit 2; }; \
	if cmp -s $(NETLIST) $(RELEASE_WORK)/synth/$(DESIGN_NAME).v; then \
	    echo "release-equal: $(NETLIST) equals the netlist of release 3.1.1's RTL byte for byte"; \
	    if [ -z "$(RELEASE_PROVE)" ]; then touch $(RELEASE_WORK)/equal; exit 0; fi; \
	else echo "release-equal: the netlists differ, so $(NETLIST) must be proved equal to release 3.1.1's RTL"; fi; \
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix -G ,$(TOP_PARAMETERS)) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	    --findings $(RELEASE_WORK)/in/ref.findings -o $(RELEASE_WORK)/in/ref.v $$files \
	    > $(RELEASE_WORK)/ref.log 2>&1 || { tail -20 $(RELEASE_WORK)/ref.log; exit 2; }; \
	cp $(NETLIST) $(RELEASE_WORK)/in/net.v
	@if [ ! -f $(RELEASE_WORK)/equal ]; then $(sub_make) release-proof RELEASE_WORK=$(RELEASE_WORK); fi

# The proof alone, on the inputs that release-equal left in RELEASE_WORK/in
.PHONY: release-proof
release-proof:
	$(call need,$(RELEASE_WORK)/in/ref.v $(RELEASE_WORK)/in/net.v)
	$(call eq_job,$(RELEASE_WORK))

# A copy of release 3.1.1's RTL with REVISION at 0x0000_0300 must fail the proof
# (exit 1). The copy must differ, so that a failure is the check's own.
RELEASE_BAD := $(CHECKS)/release_equal_bad

release-equal-bad:
	@rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	@git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_BAD)
	@sed -i "s/32'h0000_0301;/32'h0000_0300;/" $(RELEASE_BAD)/rtl/reg_if.sv
	@if git show $(RELEASE_COMMIT):rtl/reg_if.sv | cmp -s - $(RELEASE_BAD)/rtl/reg_if.sv; then \
	    echo "release-equal-bad: the REVISION value could not be changed"; exit 2; fi
	@$(sub_make) release-equal RELEASE_RTL=$(RELEASE_BAD)/rtl RELEASE_WORK=$(RELEASE_BAD)/work \
	    > $(RELEASE_BAD)/run.log 2>&1; status=$$?; grep "^release-equal" $(RELEASE_BAD)/run.log; \
	    grep -h "Verdict\|Found difference" $(RELEASE_BAD)/work/eqcheck.log 2> /dev/null; \
	    if [ $$status -eq 0 ]; then echo "release-equal passed an RTL with another REVISION"; exit 1; fi; \
	    grep -q "the netlists differ" $(RELEASE_BAD)/run.log && grep -q '"verdict": *"NOT-EQUIVALENT"' $(RELEASE_BAD)/work/report.json && \
	    grep -q '"why": *"the designs differ at reg_rdata' $(RELEASE_BAD)/work/report.json || \
	    { echo "release-equal failed the changed RTL for another reason"; exit 1; }
	@echo "release-equal fails on release 3.1.1's RTL with another REVISION as it should"
