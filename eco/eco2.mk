# Release 2.2: a metal-only ECO on the final database of release 2.1
#
# The base's RTL, bench and scripts stay as they are, so that the rest of the Makefile
# rebuilds release 2.1. The changes of 2.2 are the patches in eco/, applied in name order
# to a copy of the sources in ECO2_SRC. The ECO stage rewires spare cells of the base and
# routes the changed nets again; no cell of the base changes.

ECO2 ?= build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_SOURCES := rtl tb model tests constraints
ECO2_STAMPS := $(ECO2)/stamps

BASE_DB := $(call stage_db,final)
BASE_FINAL := $(BUILD)/final
ECO2_SYNTH := $(ECO2)/synth/$(DESIGN_NAME).v
ECO2_PATCH_SOURCE := eco/coefficient_patch.sv
ECO2_PATCH_PORTS := eco/coefficient_patch.ports
ECO2_PATCH_NETLIST := $(ECO2)/patch/coefficient_patch.v
ECO2_PLAN := $(ECO2)/patch/plan.tcl
ECO2_USES := $(ECO2)/patch/spare_uses.csv
ECO2_DB := $(ECO2)/eco/$(DESIGN_NAME).odb
ECO2_SIGNOFF := $(ECO2)/signoff/$(DESIGN_NAME)_eco2
ECO2_VIEWS := views/eco2

# The used spares' entry in the spare list
ECO2_USE := filter coefficient select of KCOEF codes 12 and 14

# Cell functions for the plan's simulation, from the typical Liberty of every threshold
ECO2_FUNCTION_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# The base stages run again in the ECO's folder through a sub-make with BUILD set to it,
# which must see none of the rules below.
ifneq ($(BUILD),$(ECO2))

.PHONY: eco2-src eco2-synth eco2-plan eco2 eco2-layout eco2-views eco2-views-commit eco2-checks eco2-checks-bad
.PHONY: eco2-equivalence eco2-power-sources eco2-function eco2-model-check eco2-mask eco2-mask-bad
.PHONY: eco2-spare-cells eco2-filter-codes-bad eco2-picture eco2-plan-bad base-check signoff-eco2
.PHONY: eco2-cancel-worst-all eco2-formal

# Patched sources
# The copy is made again only when a patch or a source changes its content.
$(ECO2_STAMPS)/src.sum: $(ECO2_PATCHES) $(shell find $(ECO2_SOURCES) -type f 2> /dev/null) FORCE
	$(stamp)

$(ECO2_SRC)/applied: $(ECO2_STAMPS)/src.sum
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(ECO2_SOURCES) $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -s -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	    echo "applied $$patch"; done
	@sed 's|^|$(ECO2_SRC)/|' $(ECO2_SRC)/tb/bench.f > $(ECO2)/bench.f
	@touch $@

eco2-src: $(ECO2_SRC)/applied

# The model and its cases, in the patched copy
eco2-model-check: $(ECO2_SRC)/applied
	cd $(ECO2_SRC) && python3 model/selftest.py && python3 model/make_cases.py --check
	@cd $(ECO2_SRC) && if python3 model/selftest.py --break code > /dev/null 2>&1; then \
	    echo "selftest passed the KCOEF codes of release 2.1"; exit 1; fi

# Synthesis of the patched RTL, by the base's synthesis script and settings
$(ECO2_SYNTH): $(ECO2_SRC)/applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO2) RTL_DIR=$(ECO2_SRC)/rtl

eco2-synth: $(ECO2_SYNTH)

# The patch onto the spare cells' masters
$(ECO2_STAMPS)/patch.sum: STAMP_SETTINGS = $(TOOL_VERSIONS)
$(ECO2_STAMPS)/patch.sum: $(ECO2_PATCH_SOURCE) tools/eco2_patch.tcl FORCE
	$(stamp)

$(ECO2_PATCH_NETLIST): $(ECO2_STAMPS)/patch.sum
	@mkdir -p $(@D) $(ECO2)/logs
	$(call SYNTHESIZE_PATCH,$(ECO2_PATCH_SOURCE),$@) > $(ECO2)/logs/patch.log 2>&1 || { tail -20 $(ECO2)/logs/patch.log; exit 1; }
	@sed -n '/cells$$/,/^$$/p' $(ECO2)/logs/patch.log

# Released net, named spares and a check of the spliced netlist against the new synthesis
$(ECO2_PLAN): flow/eco2_plan.py $(ECO2_PATCH_PORTS) $(ECO2_PATCH_NETLIST) $(ECO2_SYNTH) $(BASE_DB) $(NETLIST)
	python3 flow/eco2_plan.py --base $(BASE_FINAL)/$(DESIGN_NAME).v --base-def $(BASE_FINAL)/$(DESIGN_NAME).def \
	    --base-synth $(NETLIST) --new-synth $(ECO2_SYNTH) --patch $(ECO2_PATCH_NETLIST) --ports $(ECO2_PATCH_PORTS) \
	    $(addprefix --liberty ,$(ECO2_FUNCTION_LIBS)) --use "$(ECO2_USE)" --plan $@ --uses $(ECO2_USES)

eco2-plan: $(ECO2_PLAN)

# A patch with bit 1 of the code-12 coefficient flipped (13779 for 13777) must fail the
# plan's check of the patch against the new synthesis (exit 2).
ECO2_PLAN_BAD := $(ECO2)/checks/plan_bad

eco2-plan-bad: $(ECO2_SYNTH) $(BASE_DB) $(NETLIST)
	@rm -rf $(ECO2_PLAN_BAD) && mkdir -p $(ECO2_PLAN_BAD)
	@sed "s/16'd13777/16'd13779/" $(ECO2_PATCH_SOURCE) > $(ECO2_PLAN_BAD)/coefficient_patch.sv
	@grep -q "16'd13779" $(ECO2_PLAN_BAD)/coefficient_patch.sv || { echo "eco2-plan-bad: the fault could not be planted"; exit 2; }
	@$(call SYNTHESIZE_PATCH,$(ECO2_PLAN_BAD)/coefficient_patch.sv,$(ECO2_PLAN_BAD)/coefficient_patch.v) \
	    > $(ECO2_PLAN_BAD)/patch.log 2>&1 || { tail -20 $(ECO2_PLAN_BAD)/patch.log; exit 2; }
	@python3 flow/eco2_plan.py --base $(BASE_FINAL)/$(DESIGN_NAME).v --base-def $(BASE_FINAL)/$(DESIGN_NAME).def \
	    --base-synth $(NETLIST) --new-synth $(ECO2_SYNTH) --patch $(ECO2_PLAN_BAD)/coefficient_patch.v \
	    --ports $(ECO2_PATCH_PORTS) $(addprefix --liberty ,$(ECO2_FUNCTION_LIBS)) --use "$(ECO2_USE)" \
	    --plan $(ECO2_PLAN_BAD)/plan.tcl --uses $(ECO2_PLAN_BAD)/uses.csv > $(ECO2_PLAN_BAD)/plan.out 2>&1; \
	    status=$$?; cat $(ECO2_PLAN_BAD)/plan.out; \
	    if [ $$status -ne 2 ]; then echo "eco2_plan.py ended $$status on a wrong patch, not 2"; exit 1; fi
	@grep -q "no net of the new synthesis has the patch's function" $(ECO2_PLAN_BAD)/plan.out || \
	    { echo "eco2_plan.py failed the wrong patch for another reason"; exit 1; }
	@echo "eco2_plan.py refuses a patch with one coefficient bit flipped as it should"

# The ECO stage on the base's final database, on 8 threads like the base's routing
$(ECO2_STAMPS)/eco.sum: STAMP_SETTINGS = THREADS=8
$(ECO2_STAMPS)/eco.sum: flow/eco2.tcl $(FLOW_COMMON) $(BASE_DB) $(ECO2_PLAN) FORCE
	$(stamp)

$(ECO2_DB): $(ECO2_STAMPS)/eco.sum
	@mkdir -p $(@D) $(ECO2)/logs
	@start=$$(date +%s); \
	ECO_BASE_DB=$(BASE_DB) ECO_PLAN=$(ECO2_PLAN) RESULTS_DIR=$(ECO2) \
	    $(call layout,8) -log $(ECO2)/logs/eco.log flow/eco2.tcl > /dev/null 2>&1 || \
	    { tail -20 $(ECO2)/logs/eco.log; exit 1; }; \
	echo "eco2: $$(( $$(date +%s) - start )) s"
	@grep -E "^eco: " $(ECO2)/logs/eco.log

# Fill (which finds no gap), final database, GDS and pictures by the base's stages, in
# the ECO's folder. -o keeps the sub-make from looking behind the ECO's database.
eco2_make = $(MAKE) --no-print-directory BUILD=$(ECO2) -o $(ECO2_DB)

eco2-layout: $(ECO2_DB)
	@$(eco2_make) final gds routed-picture

eco2: eco2-layout eco2-views

eco2-views: eco2-layout
	@$(eco2_make) views

# The layout picture with the used spares marked, for the run record
eco2-picture: eco2-layout
	python3 scripts/eco_picture.py --gds $(ECO2)/final/$(DESIGN_NAME).gds --def $(ECO2)/final/$(DESIGN_NAME).def \
	    --uses $(ECO2_USES) --out $(ECO2)/final/$(DESIGN_NAME)_marked.png

# views/eco2/ holds the timing models of release 2.2 and its mask change list, as built.
# Its LEF equals release 2.1's, which views/ keeps.
eco2-views-commit: eco2-views eco2-mask eco2-equivalence
	@mkdir -p $(ECO2_VIEWS)
	cp $(ECO2)/views/$(DESIGN_NAME)_SS.lib $(ECO2)/views/$(DESIGN_NAME)_FF.lib $(ECO2_VIEWS)/
	cp $(ECO2_MASK_LIST) $(ECO2_VIEWS)/mask_changes.txt
	cmp $(ECO2)/views/$(DESIGN_NAME).lef views/$(DESIGN_NAME).lef

# The base must be release 2.1: its LEF and timing models equal those committed with it.
base-check: views
	@for view in $(DESIGN_NAME).lef $(DESIGN_NAME)_SS.lib $(DESIGN_NAME)_FF.lib; do \
	    cmp $(VIEWS)/$$view views/$$view || { echo "base-check: $$view of the base differs from release 2.1's"; exit 1; }; \
	done
	@echo "base-check: the base's LEF and timing models equal release 2.1's"

# Mask change list: every layer of the ECO's GDS against the base's
ECO2_MASK_LIST := $(ECO2)/checks/mask_changes.txt
ECO2_MASK_VARS = MASK_BASE_GDS=$(GDS) MASK_ECO_GDS=$(ECO2)/final/$(DESIGN_NAME).gds MASK_LIST=$(ECO2_MASK_LIST) \
    MASK_DEF=$(ECO2)/final/$(DESIGN_NAME).def

eco2-mask: eco2-layout
	@$(eco2_make) mask-diff $(ECO2_MASK_VARS)

eco2-mask-bad: eco2-layout
	@$(eco2_make) mask-diff-bad $(ECO2_MASK_VARS)

# The spare list of the ECO's layout, with the used spares and what they do
ECO2_SPARE_VARS = SPARE_LIST=$(SPARE_LIST) SPARE_USES=$(ECO2_USES)

eco2-spare-cells: eco2-views
	@$(eco2_make) spare-cells $(ECO2_SPARE_VARS)

# The project's checks on the ECO layout, with the patched copy's RTL and bench, the
# base's scan chains and spare list, and the ECO sign-off run's extraction
ECO2_CHECK_VARS = SCAN_CHAINS=$(BUILD)/stitch/scan_chains.rpt FOUR_STATE_RTL_DIR=$(ECO2_SRC)/rtl \
    BENCH_LIST=$(ECO2)/bench.f BUS_SIGNOFF_SPEF=$(ECO2_SIGNOFF)/parasitics/SS.spef $(ECO2_SPARE_VARS) $(ECO2_MASK_VARS)

eco2-checks:
	@$(eco2_make) -k checks mask-diff $(ECO2_CHECK_VARS)

eco2-checks-bad:
	@$(eco2_make) -k checks-bad spare-uses-bad mask-diff-bad $(ECO2_CHECK_VARS)

eco2-equivalence: eco2-layout
	@$(eco2_make) equivalence-final

eco2-power-sources: eco2-layout
	python3 flow/power_sources.py $(ECO2)/final/$(DESIGN_NAME).def --check signoff/$(DESIGN_NAME)_eco2.toml

# The faults of the coefficient decode against the patched copy's bench
eco2-filter-codes-bad: $(ECO2_SRC)/applied
	@$(MAKE) --no-print-directory filter-codes-bad FILTER_CODES_SRC=$(ECO2_SRC) FILTER_CODES_BAD=$(ECO2)/checks/filter_codes_bad

# Every ingress probe of the bench, and every proof of tests/formal, on the patched copy
eco2-cancel-worst-all: $(ECO2_SRC)/applied
	@$(MAKE) --no-print-directory cancel-worst-all CANCEL_WORST_BENCH=$(ECO2)/bench.f \
	    CANCEL_WORST_ARGS=+cases=$(ECO2_SRC)/tests/cases CANCEL_WORST_WORK=$(ECO2)/checks/cancel_worst

eco2-formal: $(ECO2_SRC)/applied
	FORMAL_RTL=$(abspath $(ECO2_SRC))/rtl sh tests/formal/run.sh $(abspath $(ECO2))/formal

# The sign-off groups that CI runs on the patched sources, mutants and coverage included
eco2-function: $(ECO2_SRC)/applied
	signoff run signoff/$(DESIGN_NAME)_eco2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(ECO2)/signoff/function

# Release 2.1 rebuilt as the base, then the ECO: sign-off of the ECO layout and the
# project's checks on it
signoff-eco2: base-check eco2 eco2-mask eco2-picture eco2-power-sources eco2-equivalence eco2-plan-bad
	@status=0; \
	signoff run signoff/$(DESIGN_NAME)_eco2.toml --out $(ECO2_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

endif
