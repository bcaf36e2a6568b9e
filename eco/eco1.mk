# Release 1.1: a functional ECO on the routed database of release 1.0
#
# The frozen RTL, bench and scripts stay as they are, so that the rest of the Makefile
# still rebuilds release 1.0. The changes of 1.1 are the patches in eco/, applied in
# name order to a copy of the sources in ECO1_SRC.

ECO1 ?= build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_SOURCES := rtl tb model tests constraints
ECO1_STAMPS := $(ECO1)/stamps

RELEASED_DB := build/final/$(DESIGN_NAME).odb
ECO1_SYNTH := $(ECO1)/synth/$(DESIGN_NAME).v
ECO1_ORDER := $(ECO1)/chains/released.order
ECO1_SCAN := $(ECO1)/netlist/$(DESIGN_NAME).v
ECO1_DB := $(ECO1)/eco/$(DESIGN_NAME).odb
ECO1_SIGNOFF := $(ECO1)/signoff/$(DESIGN_NAME)_eco1

# The released stages run again in the ECO's folder through a sub-make with BUILD set to
# it, which must see none of the rules below.
ifneq ($(BUILD),$(ECO1))

.PHONY: eco1-src eco1-synth eco1 eco1-layout eco1-views eco1-checks eco1-checks-bad eco1-equivalence
.PHONY: eco1-power-sources signoff-eco1 eco1-bench-released eco1-function eco1-views-commit eco1-formal

# Tests of release 1.1 that must fail on the released RTL
ECO1_NEW_TESTS := occasion_half capture_rearm stall_count ctrl_reset_edges abandon_enable

# Patched sources
# The copy is made again only when a patch or a source changes its content.
$(ECO1_STAMPS)/src.sum: $(ECO1_PATCHES) $(shell find $(ECO1_SOURCES) -type f 2> /dev/null) FORCE
	$(stamp)

$(ECO1_SRC)/applied: $(ECO1_STAMPS)/src.sum
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_SOURCES) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	    echo "applied $$patch"; done
	@sed 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/tb/bench.f > $(ECO1)/bench.f
	@touch $@

eco1-src: $(ECO1_SRC)/applied

# Synthesis of the patched RTL, by the released synthesis script and settings
$(ECO1_SYNTH): $(ECO1_SRC)/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1) RTL_DIR=$(ECO1_SRC)/rtl

eco1-synth: $(ECO1_SYNTH)

# Scan netlist of the patched RTL in the released chain order
$(ECO1_STAMPS)/chains.sum: STAMP_SETTINGS = THREADS=$(THREADS)
$(ECO1_STAMPS)/chains.sum: flow/eco1_chains.tcl flow/scan_trace.tcl $(FLOW_COMMON) $(RELEASED_DB) FORCE
	$(stamp)

$(ECO1_ORDER): $(ECO1_STAMPS)/chains.sum
	@mkdir -p $(@D) $(ECO1)/logs
	ECO_RELEASED_DB=$(RELEASED_DB) ECO_CHAIN_ORDER=$@ ECO_CHAIN_REPORT=$(@D)/released.rpt RESULTS_DIR=$(ECO1) \
	    $(LAYOUT) -log $(ECO1)/logs/eco1_chains.log flow/eco1_chains.tcl > /dev/null 2>&1 || \
	    { tail -20 $(ECO1)/logs/eco1_chains.log; exit 1; }

$(ECO1_STAMPS)/netlist.sum: STAMP_SETTINGS = THREADS=$(THREADS)
$(ECO1_STAMPS)/netlist.sum: flow/eco1_netlist.tcl flow/scan_trace.tcl $(FLOW_COMMON) $(ECO1_SYNTH) $(ECO1_ORDER) FORCE
	$(stamp)

$(ECO1_SCAN): $(ECO1_STAMPS)/netlist.sum
	@mkdir -p $(@D) $(ECO1)/logs
	ECO_SYNTH_NETLIST=$(ECO1_SYNTH) ECO_CHAIN_ORDER=$(ECO1_ORDER) ECO_SCAN_NETLIST=$@ RESULTS_DIR=$(ECO1) \
	    $(LAYOUT) -log $(ECO1)/logs/eco1_netlist.log flow/eco1_netlist.tcl > /dev/null 2>&1 || \
	    { tail -20 $(ECO1)/logs/eco1_netlist.log; exit 1; }
	@grep "^eco netlist:" $(ECO1)/logs/eco1_netlist.log | grep -v " flops$$"

# The ECO stage on the released routed database, on 8 threads like the released routing
$(ECO1_STAMPS)/eco.sum: STAMP_SETTINGS = THREADS=8
$(ECO1_STAMPS)/eco.sum: flow/eco1.tcl flow/scan_trace.tcl $(ECO_HOOKS) $(FLOW_COMMON) $(RELEASED_DB) $(ECO1_SCAN) FORCE
	$(stamp)

$(ECO1_DB): $(ECO1_STAMPS)/eco.sum
	@mkdir -p $(@D) $(ECO1)/logs
	@start=$$(date +%s); \
	ECO_RELEASED_DB=$(RELEASED_DB) ECO_SCAN_NETLIST=$(ECO1_SCAN) ECO_HOOKS=$(ECO_HOOKS) RESULTS_DIR=$(ECO1) \
	    $(call layout,8) -log $(ECO1)/logs/eco.log flow/eco1.tcl > /dev/null 2>&1 || \
	    { tail -20 $(ECO1)/logs/eco.log; exit 1; }; \
	echo "eco1: $$(( $$(date +%s) - start )) s"
	@grep -E "^eco: " $(ECO1)/logs/eco.log

# Fill, final database, GDS and pictures by the released stages, in the ECO's folder.
# -o keeps the sub-make from looking behind the ECO's database for earlier stages.
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO1) -o $(ECO1_DB)

eco1-layout: $(ECO1_DB)
	@$(eco_make) final gds routed-picture

eco1: eco1-layout eco1-views

eco1-views: eco1-layout
	@$(eco_make) views

# views/eco1/ holds the timing models of release 1.1, as built. Its LEF equals release
# 1.0's, which views/ keeps.
eco1-views-commit: eco1-views
	@mkdir -p views/eco1
	cp $(ECO1)/views/$(DESIGN_NAME)_SS.lib $(ECO1)/views/$(DESIGN_NAME)_FF.lib views/eco1/
	cmp $(ECO1)/views/$(DESIGN_NAME).lef views/$(DESIGN_NAME).lef

# The project's checks on the ECO layout, with the patched copy's RTL and bench, the ECO's
# chain report and the ECO sign-off run's extraction
ECO1_CHECK_VARS = SCAN_CHAINS=$(ECO1)/eco/scan_chains.rpt FOUR_STATE_RTL_DIR=$(ECO1_SRC)/rtl \
    BENCH_LIST=$(ECO1)/bench.f BUS_SIGNOFF_SPEF=$(ECO1_SIGNOFF)/parasitics/SS.spef

eco1-checks:
	@$(eco_make) -k checks $(ECO1_CHECK_VARS)

eco1-checks-bad:
	@$(eco_make) -k checks-bad $(ECO1_CHECK_VARS)

eco1-equivalence: eco1-layout
	@$(eco_make) equivalence-final

eco1-power-sources: eco1-layout
	python3 flow/power_sources.py $(ECO1)/final/$(DESIGN_NAME).def --check signoff/$(DESIGN_NAME)_eco1.toml

# The mutant proofs of tests/formal on the patched RTL
eco1-formal: $(ECO1_SRC)/applied
	rm -rf $(ECO1)/formal
	FORMAL_RTL=$(ECO1_SRC)/rtl sh tests/formal/run.sh $$(realpath -m $(ECO1)/formal)

# The sign-off groups that CI runs on the patched sources
eco1-function: $(ECO1_SRC)/applied
	signoff run signoff/$(DESIGN_NAME)_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(ECO1)/signoff/function

# Release 1.0, then the ECO: sign-off of the ECO layout and the project's checks on it
signoff-eco1: eco1 eco1-power-sources eco1-equivalence
	@status=0; \
	signoff run signoff/$(DESIGN_NAME)_eco1.toml --out $(ECO1_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	exit $$status

# The patched bench on the released RTL: each new test must fail there.
ECO1_RELEASED_BENCH := $(ECO1)/bench_released

eco1-bench-released: $(ECO1_SRC)/applied
	@rm -rf $(ECO1_RELEASED_BENCH) && mkdir -p $(ECO1_RELEASED_BENCH)
	@cp -r rtl $(ECO1_RELEASED_BENCH)/ && cp -r $(ECO1_SRC)/tb $(ECO1_RELEASED_BENCH)/
	@sed 's|^|$(ECO1_RELEASED_BENCH)/|' tb/bench.f > $(ECO1_RELEASED_BENCH)/bench.f
	$(VERILATE) --binary --timing -Wno-fatal --top-module wildebeest_meas_tb -f $(ECO1_RELEASED_BENCH)/bench.f \
	    $(ICG_MODEL) -Mdir $(ECO1_RELEASED_BENCH)/obj -j $(THREADS) > $(ECO1_RELEASED_BENCH)/build.log 2>&1 || \
	    { tail -20 $(ECO1_RELEASED_BENCH)/build.log; exit 2; }
	@for test in $(ECO1_NEW_TESTS); do \
	    $(ECO1_RELEASED_BENCH)/obj/Vwildebeest_meas_tb +test=$$test +period_ns=1.0 > $(ECO1_RELEASED_BENCH)/$$test.log 2>&1; \
	    if grep -q "^BENCH PASS" $(ECO1_RELEASED_BENCH)/$$test.log; then echo "$$test passes on the released RTL"; exit 1; fi; \
	    echo "$$test fails on the released RTL:"; grep -m 3 -E "BENCH FAIL|ERROR|MISS|%Error" $(ECO1_RELEASED_BENCH)/$$test.log | sed 's/^/    /'; \
	done

endif
