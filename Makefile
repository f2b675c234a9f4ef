SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := castro_cce
BUILD := build
SIGNOFF_CONFIG := signoff/$(TOP).toml
ECO2_SIGNOFF_CONFIG := signoff/$(TOP)_eco2.toml
SIGNOFF_HELPER := /opt/signoff/sdc.tcl
THREADS := 4
# A derivative with other macros reads its own copy of the constraints.
CONSTRAINTS_DIR ?= constraints
LANES ?=

export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := $(shell jq -r '.files[]' design.json)
MACROS := $(shell jq -r '.macros[]' design.json)
ifeq ($(strip $(RTL_FILES)),)
$(error design.json names no RTL files, or jq is missing)
endif

empty :=
space := $(empty) $(empty)
comma := ,

# A stamp is rewritten only when its inputs' content or the given words change, so that a stage is redone on
# content and not on dates.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE ci signoff signoff-bench signoff-bench-eco2 bench-verilator early equivalence clean

# STAGES
include tools/tools.mk

# The layout flow brings flow-place (through global placement and repair) and floorplan-check.
ifneq ($(wildcard tools/flow.mk),)
include tools/flow.mk
else
.PHONY: flow-place floorplan-check
flow-place floorplan-check:
	@echo "tools/flow.mk is missing, so the layout flow can't run" >&2; exit 1
endif
# The hand-off views are written from the final layout of release 1.5's ECO.
ECO2_RESULTS ?= $(FLOW_WORK)/results/asap7/castro_cce/eco2
ifneq ($(wildcard tools/views.mk),)
VIEWS_RESULTS = $(ECO2_RESULTS)
include tools/views.mk
endif

PLACED_DEF ?= $(FLOW_RESULTS)/3_4_place_resized.def
PLACED_NETLIST ?= $(FLOW_RESULTS)/3_4_place_resized.v

# ECO SOURCES
# Release 1.5 patches release 1.4's routed layout in metal alone. Its RTL is a copy of rtl/ with
# eco/rtl.patch applied, so that release 1.4's sources stay as they are, and its bench is the locked bench
# unchanged. A patch that no longer applies exactly stops the build.
ECO2_SRC := $(BUILD)/eco2/src
ECO2_PATCHES := eco/rtl.patch

.PHONY: eco-sources
eco-sources: $(ECO2_SRC)/.done

$(ECO2_SRC)/.inputs: FORCE
	$(call content_stamp,$(RTL_FILES) $(ECO2_PATCHES),)

$(ECO2_SRC)/.done: $(ECO2_SRC)/.inputs
	rm -rf $(ECO2_SRC)/next
	mkdir -p $(ECO2_SRC)/next
	cp -r rtl $(ECO2_SRC)/next/rtl
	for patch in $(ECO2_PATCHES); do patch -s -p1 -F0 --no-backup-if-mismatch -d $(ECO2_SRC)/next < $$patch; done
	rm -rf $(ECO2_SRC)/rtl
	mv $(ECO2_SRC)/next/rtl $(ECO2_SRC)/
	rmdir $(ECO2_SRC)/next
	touch $@

ifneq ($(wildcard tools/eco2.mk),)
include tools/eco2.mk
else
.PHONY: flow-eco2
flow-eco2:
	@echo "tools/eco2.mk is missing, so the ECO stage of release 1.5 can't run" >&2; exit 1
endif

# DERIVATIVE IN THE 2:3 OUTLINE
# castro_cce_ns lays out release 1.5's patched sources afresh, with the streams on the north and south edges.
# Its flow, ECO stage, views and own checks are castro_cce's, run again with the variant's settings and
# folders, so that release 1.4's and 1.5's databases stay as they are.
NS_SIGNOFF_CONFIG := signoff/$(TOP)_ns.toml
NS_BUILD := $(BUILD)/ns
NS_RESULTS = $(FLOW_WORK)/results/asap7/castro_cce/ns
NS_ECO_RESULTS = $(FLOW_WORK)/results/asap7/castro_cce/ns_eco
NS_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_DIR=$(ECO2_SYNTH_DIR) \
    FLOW_VARIANT=ns FLOW_CONFIG_FILE=flow/ns/config.mk \
    FLOW_SETTINGS_MORE=flow/config.mk FLOW_FLOORPLAN_HOOKS="flow/ns/pins.tcl flow/ns/macros.tcl flow/pdn.tcl" \
    ECO_VARIANT=ns_eco \
    OWN_CHECKS_DIR=$(NS_BUILD)/own_checks PROJECT_CHECK_DIR=$(NS_BUILD)/project SPARE_FLAGS_DIR=$(NS_BUILD)/spare_flags \
    VIEWS_RESULTS=$(NS_ECO_RESULTS) VIEWS_DIR=$(NS_BUILD)/views VIEWS_COMMITTED_DIR=views/ns \
    EQUIVALENCE_DIR=$(NS_BUILD)/equivalence LAYOUT_PICTURE=doc/layout_ns_placed.png \
    LAYOUT_PICTURE_ROUTED=doc/layout_ns_routed.png FLOORPLAN_CHECK_ARGS="$(NS_FLOORPLAN_ARGS)" \
    FLOORPLAN_PLAN=north-south SPARE_REG_CLK_MIN=4
NS_FLOORPLAN_ARGS = --plan north-south --limits signoff/$(TOP)_ns.limits.toml

NS_TARGETS := flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-report floorplan-check floorplan-check-test placed-check \
    spares-placed spares-placed-test project-checks views views-update views-check layout-picture layout-picture-routed
.PHONY: $(NS_TARGETS:%=ns-%) ns-equivalence ns-early

$(NS_TARGETS:%=ns-%): ns-%: eco-sources
	$(NS_MAKE) $*

# The placed netlist proved equal to the patched sources.
ns-equivalence: ns-flow-place
	$(NS_MAKE) $(NS_BUILD)/equivalence/pass EQUIVALENCE_NETLIST=$(NS_RESULTS)/3_4_place_resized.v

# The derivative's own checks: the project checks on its final layout and the floorplan check on its
# placement. Each runs even when the other fails.
.PHONY: ns-checks
ns-checks:
	status=0; \
	for target in ns-project-checks ns-floorplan-check; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

ns-early: ns-flow-place
	signoff run $(NS_SIGNOFF_CONFIG) --early $(NS_RESULTS)/3_4_place_resized.def -j $(THREADS) \
	    --out $(BUILD)/ci/signoff_early_ns

# DERIVATIVE WITH ONE MACRO PER PARTIAL-BUFFER BANK
# castro_cce_wb is release 1.5's patched sources with a partial-buffer wrapper of one 256x256 macro per bank,
# laid out in castro_cce's outline and pins. Its sources are the patched copy with that one file replaced, and
# it runs castro_cce's flow, ECO stage, views and own checks with its own settings and folders.
WB_SIGNOFF_CONFIG := signoff/$(TOP)_wb.toml
WB_DESIGN := wb/design.json
WB_WRAPPER := wb/cce_pbuf_ram.sv
WB_BUILD := $(BUILD)/wb
WB_SRC := $(WB_BUILD)/src
WB_RTL_FILES = $(shell jq -r '.files[]' $(WB_DESIGN))
WB_MACROS = $(shell jq -r '.macros[]' $(WB_DESIGN))
WB_SYNTH_DIR = $(WB_BUILD)/synth
WB_RESULTS = $(FLOW_WORK)/results/asap7/castro_cce/wb
WB_ECO_RESULTS = $(FLOW_WORK)/results/asap7/castro_cce/wb_eco
WB_MAKE = $(MAKE) --no-print-directory RTL_FILES="$(WB_RTL_FILES)" MACROS="$(WB_MACROS)" SYNTH_DIR=$(WB_SYNTH_DIR) \
    FLOW_VARIANT=wb FLOW_CONFIG_FILE=flow/wb/config.mk \
    FLOW_SETTINGS_MORE="flow/config.mk tools/keep_port_buffers.tcl tools/wb_cts_repair.tcl" FLOW_FLOORPLAN_HOOKS="flow/pins.tcl flow/wb/macros.tcl flow/pdn.tcl" \
    ECO_VARIANT=wb_eco \
    OWN_CHECKS_DIR=$(WB_BUILD)/own_checks PROJECT_CHECK_DIR=$(WB_BUILD)/project SPARE_FLAGS_DIR=$(WB_BUILD)/spare_flags \
    VIEWS_RESULTS=$(WB_ECO_RESULTS) VIEWS_DIR=$(WB_BUILD)/views VIEWS_COMMITTED_DIR=views/wb \
    EQUIVALENCE_DIR=$(WB_BUILD)/equivalence LAYOUT_PICTURE=doc/layout_wb_placed.png \
    LAYOUT_PICTURE_ROUTED=doc/layout_wb_routed.png FLOORPLAN_CHECK_ARGS="$(WB_FLOORPLAN_ARGS)" \
    FLOORPLAN_PLAN=one-macro-banks SPARE_REG_CLK_MIN=4 LEF_CHECK_DIR=$(WB_BUILD)/lef_check CONSTRAINTS_DIR=constraints/wb \
    CLOCK_TREE_MACROS=6 CLOCK_TREE_MACRO_PINS=8
WB_FLOORPLAN_ARGS = --plan one-macro-banks --limits signoff/$(TOP)_wb.limits.toml

.PHONY: wb-sources wb-sources-check wb-sources-check-test wb-constraints wb-constraints-check

# The derivative's constraints are castro_cce's with the partial buffer's macro renamed, generated into
# constraints/wb/ by wb-constraints. wb-constraints-check fails when the committed copies differ from that.
WB_SDC_MODES := func shift
WB_SDC_RENAME = -e '1i \# Generated by make wb-constraints from constraints/'$(1)'.sdc, with the partial buffer'"'"'s macro of castro_cce_wb.' \
    -e 's/\bfakeram_256x128\b/fakeram7_256x256/g'

wb-constraints:
	mkdir -p constraints/wb
	for mode in $(WB_SDC_MODES); do \
	    sed $(call WB_SDC_RENAME,$$mode) constraints/$$mode.sdc > constraints/wb/$$mode.sdc; \
	    grep -q fakeram7_256x256 constraints/wb/$$mode.sdc || { echo "no macro renamed in $$mode.sdc" >&2; exit 1; }; \
	done

wb-constraints-check:
	mkdir -p $(WB_BUILD)/constraints
	status=0; \
	for mode in $(WB_SDC_MODES); do \
	    sed $(call WB_SDC_RENAME,$$mode) constraints/$$mode.sdc > $(WB_BUILD)/constraints/$$mode.sdc; \
	    if cmp -s $(WB_BUILD)/constraints/$$mode.sdc constraints/wb/$$mode.sdc; then \
	        echo "PASS constraints: constraints/wb/$$mode.sdc is constraints/$$mode.sdc with the macro renamed"; \
	    else \
	        echo "FAIL constraints: constraints/wb/$$mode.sdc differs from its generator's output"; status=1; \
	    fi; \
	done; \
	exit $$status


wb-sources: $(WB_SRC)/.done

$(WB_SRC)/.inputs: FORCE
	$(call content_stamp,$(WB_WRAPPER),)

$(WB_SRC)/.done: $(WB_SRC)/.inputs $(ECO2_SRC)/.done
	rm -rf $(WB_SRC)/next
	mkdir -p $(WB_SRC)/next
	cp -r $(ECO2_SRC)/rtl $(WB_SRC)/next/rtl
	cp $(WB_WRAPPER) $(WB_SRC)/next/rtl/cce_pbuf_ram.sv
	rm -rf $(WB_SRC)/rtl
	mv $(WB_SRC)/next/rtl $(WB_SRC)/
	rmdir $(WB_SRC)/next
	touch $@

# Every source but the wrapper is byte-equal to release 1.5's patched copy. The test shows the check fail on
# a changed unit, a missing unit and the old wrapper.
wb-sources-check: wb-sources
	python3 scripts/check_sources.py $(ECO2_SRC)/rtl $(WB_SRC)/rtl --replaced cce_pbuf_ram.sv=$(WB_WRAPPER)

wb-sources-check-test: wb-sources
	tests/wb_sources_bad/run.sh $(ECO2_SRC)/rtl $(WB_SRC)/rtl $(BUILD)/wb_sources_bad

# The wrapper's unit bench against release 1.5's wrapper, and the bench failing on two planted faults of the
# new wrapper.
.PHONY: wb-pbuf-unit wb-pbuf-unit-test

wb-pbuf-unit: eco-sources
	REF_RTL=$(ECO2_SRC)/rtl PBUF_BUILD=$(WB_BUILD)/pbuf_unit NEW_WRAPPER=$(WB_WRAPPER) JOBS=$(THREADS) tb/unit/run_pbuf_wb.sh

wb-pbuf-unit-test: eco-sources
	REF_RTL=$(ECO2_SRC)/rtl NEW_WRAPPER=$(WB_WRAPPER) JOBS=$(THREADS) tests/pbuf_wb_bad/run.sh $(WB_BUILD)/pbuf_unit_bad

WB_TARGETS := synth flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-report floorplan-check \
    floorplan-check-test placed-check spares-placed spares-placed-test project-checks views views-update views-check \
    lef-check layout-picture layout-picture-routed clock-tree
.PHONY: $(WB_TARGETS:%=wb-%) wb-equivalence wb-final-equivalence wb-early wb-checks

$(WB_TARGETS:%=wb-%): wb-%: wb-sources
	$(WB_MAKE) $*

# The placed and final netlists proved equal to the derivative's own sources.
wb-equivalence: wb-flow-place
	$(WB_MAKE) $(WB_BUILD)/equivalence/pass EQUIVALENCE_NETLIST=$(WB_RESULTS)/3_4_place_resized.v

wb-final-equivalence: wb-flow-eco
	$(WB_MAKE) $(WB_BUILD)/final_equivalence/pass EQUIVALENCE_DIR=$(WB_BUILD)/final_equivalence \
	    EQUIVALENCE_NETLIST=$(WB_ECO_RESULTS)/6_final.v

# The derivative's own checks on its final layout and placement. Each runs even when another fails.
wb-checks:
	status=0; \
	for target in wb-constraints-check wb-sources-check wb-sources-check-test wb-project-checks wb-floorplan-check wb-lef-check \
	    wb-final-equivalence wb-pbuf-unit wb-pbuf-unit-test; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

wb-early: wb-flow-place
	signoff run $(WB_SIGNOFF_CONFIG) --early $(WB_RESULTS)/3_4_place_resized.def -j $(THREADS) \
	    --out $(BUILD)/ci/signoff_early_wb

# EQUIVALENCE OF THE SYNTHESIZED NETLIST
equivalence: $(EQUIVALENCE_RESULT)

# BENCH IN VERILATOR
# The bench's own script runs every entry in Verilator, as sign-off builds it, with a summary line a run.
bench-verilator:
	tb/run_bench.sh

# Unit benches of ingest, footprint, planner and registers. regs-hold-test shows the register unit's bench
# fail on a copy of the unit whose enable hold is one cycle short.
.PHONY: unit-front regs-hold-test planner-reads planner-reads-test regs-late regs-late-test

unit-front:
	FRONT_BUILD=$(BUILD)/rtl_front tb/unit/run_front.sh

regs-hold-test:
	tests/regs_hold_bad/run.sh $(BUILD)/regs_hold_bad

# Release 1.5 reads the plan state only for totals that P1 takes from the register file. planner-reads runs
# the planner bench with that limit on the patched copy, and planner-reads-test shows the bench failing on
# release 1.4's RTL and on four other bad inputs.
planner-reads: eco-sources
	RTL=$(ECO2_SRC)/rtl FRONT_BUILD=$(BUILD)/planner_reads UNUSED_READ_LIMIT=1 tb/unit/run_front.sh cce_planner_tb

planner-reads-test:
	tests/planner_reads_bad/run.sh $(BUILD)/planner_reads_bad

# The register unit of the patched sources with synchronizers that resolve one edge late at random, and the
# bench failing on a copy whose enable hold is one cycle short.
regs-late: eco-sources
	RTL=$(ECO2_SRC)/rtl LATE_BUILD=$(BUILD)/regs_late JOBS=$(THREADS) tb/unit/run_regs_late.sh

regs-late-test: eco-sources
	RTL=$(ECO2_SRC)/rtl tests/regs_late_bad/run.sh $(BUILD)/regs_late_bad

# SIGN-OFF
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/ci/signoff_bench

signoff-bench-eco2: eco-sources
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(BUILD)/ci/signoff_bench_eco2

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/ci/signoff_early

# The whole sign-off rebuilds release 1.4's layout from synthesis to GDS with its ECO stage, then release
# 1.5's metal-only ECO on it and the views from that layout, then both derivatives' layouts and views. It runs
# every check of the four configurations, the project's own checks on release 1.4's layout, the ECO's checks
# on the ECO's layout and each derivative's checks on its own. A failing step does not stop the others, but a
# step whose layout could not be built is not run and counts as failed.
SIGNOFF_DIR := $(BUILD)/signoff/full
# The sign-off runs read only finished layouts and write their own folders, so they run two at a time, each
# with THREADS. Four at once took 45 of the machine's 48 GB (run r37).
SIGNOFF_THREADS = $(THREADS)
SIGNOFF_LOGS := $(BUILD)/signoff/logs
ECO2_SIGNOFF_DIR := $(BUILD)/signoff/eco2
NS_SIGNOFF_DIR := $(BUILD)/signoff/ns
WB_SIGNOFF_DIR := $(BUILD)/signoff/wb
ECO2_ACTIVITY_RUN ?= release 1.5 sign-off run
FINAL_DEF = $(ECO_RESULTS)/6_final.def

signoff:
	@passed=" "; failed=(); \
	step() { \
	    local name=$$1 needs=$$2 need; \
	    shift 2; \
	    for need in $${needs//,/ }; do \
	        if [[ $$need != - && $$passed != *" $$need "* ]]; then \
	            echo "signoff: $$name not run, because $$need did not pass"; \
	            failed+=("$$name"); \
	            return 0; \
	        fi; \
	    done; \
	    echo "signoff: $$name"; \
	    if "$$@"; then passed+="$$name "; else failed+=("$$name"); echo "signoff: $$name failed"; fi; \
	}; \
	background=(); \
	start() { \
	    local name=$$1 needs=$$2 need; \
	    shift 2; \
	    for need in $${needs//,/ }; do \
	        if [[ $$need != - && $$passed != *" $$need "* ]]; then \
	            echo "signoff: $$name not run, because $$need did not pass"; \
	            failed+=("$$name"); \
	            return 0; \
	        fi; \
	    done; \
	    echo "signoff: $$name, beside the others, log in $(SIGNOFF_LOGS)/$$name.log"; \
	    { "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$name.status; } & \
	    background+=("$$name"); \
	}; \
	finish() { \
	    local name; \
	    wait; \
	    for name in "$${background[@]}"; do \
	        grep -E '^SIGNOFF (PASS|FAIL)' $(SIGNOFF_LOGS)/$$name.log || tail -5 $(SIGNOFF_LOGS)/$$name.log; \
	        if [[ $$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null) == 0 ]]; then passed+="$$name "; \
	        else failed+=("$$name"); echo "signoff: $$name failed"; fi; \
	    done; \
	    background=(); \
	}; \
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	step flow-final - $(MAKE) --no-print-directory flow-final; \
	step flow-eco flow-final $(MAKE) --no-print-directory flow-eco; \
	step eco-sources - $(MAKE) --no-print-directory eco-sources eco2-synth; \
	step flow-eco2 flow-eco $(MAKE) --no-print-directory flow-eco2; \
	step views flow-eco2 $(MAKE) --no-print-directory views; \
	step ns-flow eco-sources $(MAKE) --no-print-directory ns-flow-final ns-flow-eco; \
	step ns-views ns-flow $(MAKE) --no-print-directory ns-views; \
	step wb-flow eco-sources $(MAKE) --no-print-directory wb-flow-final wb-flow-eco; \
	step wb-views wb-flow $(MAKE) --no-print-directory wb-views; \
	start signoff flow-eco signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS); \
	start signoff-ns ns-flow,eco-sources signoff run $(NS_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(NS_SIGNOFF_DIR) \
	    $(SIGNOFF_ARGS); \
	finish; \
	start signoff-eco2 flow-eco2,eco-sources signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) \
	    --out $(ECO2_SIGNOFF_DIR) $(SIGNOFF_ARGS); \
	start signoff-wb wb-flow,eco-sources signoff run $(WB_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(WB_SIGNOFF_DIR) \
	    $(SIGNOFF_ARGS); \
	finish; \
	step project-checks flow-eco $(MAKE) --no-print-directory project-checks; \
	step eco-checks flow-eco2,eco-sources $(MAKE) --no-print-directory eco-checks; \
	step views-check views $(MAKE) --no-print-directory views-check; \
	step lef-check views $(MAKE) --no-print-directory lef-check; \
	step ns-checks ns-flow $(MAKE) --no-print-directory ns-checks; \
	step ns-views-check ns-views $(MAKE) --no-print-directory ns-views-check; \
	step wb-checks wb-flow $(MAKE) --no-print-directory wb-checks; \
	step wb-access signoff-wb $(MAKE) --no-print-directory wb-macro-access; \
	step wb-views-check wb-views $(MAKE) --no-print-directory wb-views-check; \
	echo "signoff: passed$$passed"; \
	if (( $${#failed[@]} )); then echo "signoff: failed $${failed[*]}"; exit 1; fi

# PROJECT CHECKS
# Each of the project's own checks that exists runs on the final layout, and all of them run even when one
# fails. The scan shift and the four-state reset check come with their own make targets.
PROJECT_CHECK_DIR := $(BUILD)/signoff/project
OPENROAD_SCRIPT = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
OWN_CHECK_TARGETS :=
ifneq ($(wildcard tools/own_checks.mk),)
include tools/own_checks.mk
OWN_CHECK_TARGETS := scan-shift netlist-x
endif

.PHONY: project-checks vt-share clock-tree hold-buffers own-checks-test placed-check placed-check-test
OWN_CHECKS_DEF ?= $(FINAL_DEF)
OWN_CHECKS_DIR ?= $(BUILD)/own_checks
CLOCK_TREE_SPEF ?= $(ECO_RESULTS)/6_final.spef
# Macro and macro clock pin counts that a derivative with other macros expects on clk.
CLOCK_TREE_MACROS ?=
CLOCK_TREE_MACRO_PINS ?=

project-checks: $(FINAL_DEF)
	mkdir -p $(PROJECT_CHECK_DIR)
	status=0; \
	for target in $(OWN_CHECK_TARGETS) vt-share clock-tree hold-buffers spare-cells; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Vt share of the cells, from the DEF alone.
vt-share:
	mkdir -p $(OWN_CHECKS_DIR)
	tclsh scripts/vt_share.tcl $(OWN_CHECKS_DEF) > $(OWN_CHECKS_DIR)/vt_share.log 2>&1 \
	    || { tail -3 $(OWN_CHECKS_DIR)/vt_share.log; exit 1; }
	@tail -1 $(OWN_CHECKS_DIR)/vt_share.log

# Insertion and skew of the clk tree at both corners. A {corner} in CLOCK_TREE_SPEF stands for SS or FF.
clock-tree:
	mkdir -p $(OWN_CHECKS_DIR)
	status=0; \
	for corner in slow fast; do \
	    spef='$(CLOCK_TREE_SPEF)'; \
	    [[ $$corner == slow ]] && spef=$${spef//\{corner\}/SS} || spef=$${spef//\{corner\}/FF}; \
	    CORNER=$$corner DEF_FILE=$(OWN_CHECKS_DEF) SDC_FILE=$(CONSTRAINTS_DIR)/func.sdc SPEF_FILE=$$spef \
	        MACROS_WANTED=$(CLOCK_TREE_MACROS) MACRO_PINS_WANTED=$(CLOCK_TREE_MACRO_PINS) \
	        $(OPENROAD_SCRIPT) scripts/clock_tree.tcl > $(OWN_CHECKS_DIR)/clock_tree_$$corner.log 2>&1 || status=1; \
	    tail -1 $(OWN_CHECKS_DIR)/clock_tree_$$corner.log; \
	done; \
	exit $$status

# Hold buffers by the kind of endpoint that they protect, and the rest by the launch and capture of their
# paths, as a table from the summary line on.
HOLD_BUFFERS_LOG = $(OWN_CHECKS_DIR)/hold_buffers.log

hold-buffers:
	mkdir -p $(OWN_CHECKS_DIR)
	DEF_FILE=$(OWN_CHECKS_DEF) $(OPENROAD_SCRIPT) scripts/hold_buffers.tcl > $(HOLD_BUFFERS_LOG) 2>&1 \
	    || { grep -q '^hold buffers' $(HOLD_BUFFERS_LOG) && sed -n '/^hold buffers/,$$p' $(HOLD_BUFFERS_LOG) \
	         || tail -5 $(HOLD_BUFFERS_LOG); exit 1; }
	@sed -n '/^hold buffers/,$$p' $(HOLD_BUFFERS_LOG)

# ABSTRACT AGAINST RELEASE 1.4
# A top takes release 1.5 in place of release 1.4 without a change of floorplan, so the abstract must keep
# release 1.4's outline, pins and pin shapes. The reference is the committed abstract of release 1.4, taken
# from the repository's history.
RELEASE_COMMIT := 31ab9f9
RELEASE_LEF = $(BUILD)/release_1_4/$(TOP).lef
LEF_CHECK_DIR ?= $(BUILD)/lef_check

.PHONY: lef-check

$(RELEASE_LEF):
	mkdir -p $(@D)
	git show $(RELEASE_COMMIT):views/$(TOP).lef > $@.new
	mv $@.new $@

lef-check: $(VIEW_LEF) $(RELEASE_LEF)
	mkdir -p $(LEF_CHECK_DIR)
	python3 scripts/compare_lef.py $(RELEASE_LEF) $(VIEW_LEF) > $(LEF_CHECK_DIR)/lef_check.log 2>&1 \
	    || { tail -25 $(LEF_CHECK_DIR)/lef_check.log; exit 1; }
	@tail -1 $(LEF_CHECK_DIR)/lef_check.log

# Each bad copy of the abstract must fail the comparison.
.PHONY: lef-check-test
lef-check-test: $(VIEW_LEF) $(RELEASE_LEF)
	tests/lef_check/run.sh $(RELEASE_LEF) $(VIEW_LEF) $(BUILD)/lef_check_bad

# Each own check must fail on a copy of the final layout that breaks it.
own-checks-test: $(FINAL_DEF)
	CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) tests/own_checks/run.sh $(FINAL_DEF) $(BUILD)/own_checks_bad

# Each bad input of the views check, planted in a copy of the built views, must fail it.
.PHONY: views-check-test
views-check-test:
	tests/views_bad/run.sh $(VIEWS_DIR) $(BUILD)/views_bad $(THREADS)

# ECO CHECKS
# The ECO's netlist proved equal to the patched RTL, and both of the project's simulator checks on the ECO's
# layout. Each runs even when one before it fails.
ECO_CHECK_TARGETS := eco2-equivalence eco2-scan-shift eco2-netlist-x eco2-spare-cells eco2-spare-cells-test \
    planner-reads planner-reads-test eco2-macro-access regs-late regs-late-test

.PHONY: eco-checks
eco-checks:
	status=0; \
	for target in $(ECO_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# SPARES ON THE ECO'S LAYOUT
# The spare check on the ECO's layout takes the spares that the stage connected from its change list, and
# counts what is left free. eco2-spare-cells-test shows it failing without that list and with a list that
# names a cell that is no spare.
ECO2_CHANGES = $(ECO2_RESULTS)/eco2_changes.txt
ECO2_OWN_CHECKS_DIR = $(BUILD)/eco2/own_checks

.PHONY: eco2-spare-cells eco2-spare-cells-test

eco2-spare-cells: $(ECO2_RESULTS)/6_final.def
	$(MAKE) --no-print-directory spare-cells OWN_CHECKS_DEF=$< OWN_CHECKS_DIR=$(ECO2_OWN_CHECKS_DIR) \
	    SPARE_USED=$(ECO2_CHANGES)
	@grep -E '^(PASS|FAIL) spare_used' $(ECO2_OWN_CHECKS_DIR)/spare_cells.log

eco2-spare-cells-test: eco2-spare-cells
	tests/spares_bad/eco_used.sh "$(SPARE_CHECK)" $(ECO2_RESULTS)/6_final.def $(SPARE_LIST) \
	    $(ECO2_OWN_CHECKS_DIR)/spare_flags.tsv $(ECO2_CHANGES) $(BUILD)/eco2/spares_bad

# ACCESS COUNTS OF THE DERIVATIVE
# The workload on castro_cce_wb's sources, whose wrapper has one macro per bank, against its sign-off run.
WB_ACTIVITY_DIR := $(WB_BUILD)/activity
WB_ACTIVITY_RUN ?= castro_cce_wb sign-off run
WB_ACCESS = THREADS=$(THREADS) ACCESS_DESIGN=$(WB_DESIGN) ACCESS_LIMITS=signoff/$(TOP)_wb.limits.toml

.PHONY: wb-macro-access
wb-macro-access: wb-sources
	$(WB_ACCESS) ACCESS_RUN='$(WB_ACTIVITY_RUN)' tests/activity/macro_access.sh $(WB_ACTIVITY_DIR)/workload $(WB_SIGNOFF_DIR)
	$(WB_ACCESS) tests/activity/access_bad.sh $(WB_ACTIVITY_DIR)/access_bad $(WB_SIGNOFF_DIR) \
	    $(WB_ACTIVITY_DIR)/workload/verilator

# ACCESS COUNTS OF THE ECO
# The workload on the patched RTL, against the ECO configuration's sign-off run.
.PHONY: eco2-macro-access
eco2-macro-access: eco-sources
	$(MAKE) --no-print-directory macro-access ACTIVITY_RTL=$(ECO2_SRC)/rtl ACTIVITY_SIGNOFF=$(ECO2_SIGNOFF_DIR) \
	    ACTIVITY_DIR=$(BUILD)/eco2/activity ACTIVITY_RUN='$(ECO2_ACTIVITY_RUN)'

# PICTURE OF THE ECO
# The planner's read-enable logic and spare cluster 13, with the nets that the ECO routed again.
ECO2_PICTURE_NETS = eco2_* u_planner._0598_ u_planner._0151_ u_planner._0152_ u_planner._0147_ u_planner.stall_q \
    u_planner._0161_ u_planner._0175_

.PHONY: layout-picture-eco2
layout-picture-eco2: $(ECO2_RESULTS)/6_final.def
	mkdir -p doc $(BUILD)/eco2
	DEF_FILE=$< IMAGE_FILE=doc/layout_eco2.png HIGHLIGHT='spare_c13_*' HIGHLIGHT_NETS='$(ECO2_PICTURE_NETS)' \
	  AREA='62 104 98 134' $(OPENROAD_SCRIPT) scripts/layout_picture.tcl > $(BUILD)/eco2/layout_picture.log 2>&1

# SCAN HOPS OF THE DERIVATIVE IN THE 2:3 OUTLINE
# The scan hops of release 1.4's and castro_cce_ns's routed and final layouts with their hold buffers, lengths and
# fast-corner clock arrivals, and the tables of run r36 made from them.
SCAN_HOP_LAYOUTS := base eco ns ns_eco
SCAN_HOP_DIR := $(BUILD)/scan_hops

.PHONY: scan-hop-trace
scan-hop-trace:
	mkdir -p $(SCAN_HOP_DIR)
	for layout in $(SCAN_HOP_LAYOUTS); do \
	    results=$(FLOW_WORK)/results/asap7/castro_cce/$$layout; \
	    DEF_FILE=$$results/6_final.def SPEF_FILE=$$results/6_final.spef SDC_FILE=$$results/6_final.sdc \
	        HOPS_FILE=$(SCAN_HOP_DIR)/hops_$$layout.tsv $(OPENROAD_SCRIPT) -threads 4 scripts/scan_hops.tcl \
	        > $(SCAN_HOP_DIR)/hops_$$layout.log 2>&1 || { tail -5 $(SCAN_HOP_DIR)/hops_$$layout.log; exit 1; }; \
	done
	python3 scripts/scan_hops_table.py $(SCAN_HOP_DIR) | tee $(SCAN_HOP_DIR)/table.txt

# PLACED CHECK
# Legal cells and macros and connected supplies on the detailed placement; placed-check-test shows each
# item fail on a broken copy.
placed-check: $(FLOW_RESULTS)/3_5_place_dp.def
	DEF_FILE=$< $(OPENROAD_SCRIPT) scripts/check_placed.tcl

placed-check-test: $(FLOW_RESULTS)/3_5_place_dp.def
	tests/placed_bad/run.sh $< $(BUILD)/placed_bad

# SPARE CELLS
# Spares by kind and cluster, their reach over the standard cells, their ties and dont_touch, on the placed
# layout in CI and on the final layout in the project checks. A DEF carries no dont_touch and OpenROAD can't
# read the router's database, so the router lists the spares' flags from the database beside the DEF
# (tools/own_checks.mk). Where no database holds the flags, the list that the placement hook writes stands in,
# and the check says so. spares-placed-test shows each item fail on a broken copy.
SPARE_LIST = $(FLOW_RESULTS)/spare_cells.tsv
SPARE_CHECK = $(OPENROAD_SCRIPT) -python scripts/spare_cells.py
# Spare flops on reg_clk that the layout must hold; release 1.4's layout has none.
SPARE_REG_CLK_MIN ?= 0

.PHONY: spares-placed spares-placed-test spare-cells

spares-placed: $(FLOW_RESULTS)/3_5_place_dp.def $(SPARE_FLAGS_PLACED)
	$(SPARE_CHECK) --def $< --side $(SPARE_LIST) --flags $(SPARE_FLAGS_PLACED) --reg-clk-flops $(SPARE_REG_CLK_MIN)

spares-placed-test: $(FLOW_RESULTS)/3_5_place_dp.def $(SPARE_FLAGS_PLACED) $(SPARE_FLAGS_CLEARED)
	tests/spares_bad/run.sh $< $(SPARE_LIST) $(BUILD)/spares_bad $(SPARE_FLAGS_PLACED) $(SPARE_FLAGS_CLEARED)

spare-cells: $(SPARE_FLAGS_FINAL)
	mkdir -p $(OWN_CHECKS_DIR)
	$(SPARE_CHECK) --def $(OWN_CHECKS_DEF) --side $(SPARE_LIST) --flags $(SPARE_FLAGS_FINAL) --reg-clk-flops $(SPARE_REG_CLK_MIN) \
	    $(if $(SPARE_USED),--used $(SPARE_USED)) > $(OWN_CHECKS_DIR)/spare_cells.log 2>&1 \
	    || { grep -E '^(FAIL|SPARE)' $(OWN_CHECKS_DIR)/spare_cells.log || tail -5 $(OWN_CHECKS_DIR)/spare_cells.log; exit 1; }
	@tail -1 $(OWN_CHECKS_DIR)/spare_cells.log

# ACTIVITY
# Access rates of the macros in the bench's workload, counted by monitors bound into the macro wrappers and set
# against the activity and power of the sign-off run in ACTIVITY_SIGNOFF, and the ungated registers that hold,
# from that run and the final netlist. Each script must then fail on its bad inputs. ACTIVITY_RTL can name an
# ECO's patched copy of rtl/ for the workload.
ACTIVITY_DIR ?= $(BUILD)/activity
ACTIVITY_SIGNOFF ?= $(SIGNOFF_DIR)
ACTIVITY_NETLIST ?= $(ECO_RESULTS)/6_final.v
ACTIVITY_RUN ?=
ACTIVITY_RTL ?= rtl
ACTIVITY_FILES = $(ACTIVITY_SIGNOFF)/activity/activity.tcl $(ACTIVITY_SIGNOFF)/power/instances.tsv
PINNED_THREADS = OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS)

.PHONY: macro-access register-activity

macro-access:
	THREADS=$(THREADS) ACCESS_RUN='$(ACTIVITY_RUN)' ACCESS_RTL=$(ACTIVITY_RTL) tests/activity/macro_access.sh \
	    $(ACTIVITY_DIR)/workload $(ACTIVITY_SIGNOFF)
	THREADS=$(THREADS) ACCESS_RTL=$(ACTIVITY_RTL) tests/activity/access_bad.sh $(ACTIVITY_DIR)/access_bad \
	    $(ACTIVITY_SIGNOFF) $(ACTIVITY_DIR)/workload/verilator

register-activity:
	mkdir -p $(ACTIVITY_DIR)
	$(PINNED_THREADS) python3 scripts/register_activity.py --netlist $(ACTIVITY_NETLIST) \
	    --activity $(word 1,$(ACTIVITY_FILES)) --instances $(word 2,$(ACTIVITY_FILES)) --run '$(ACTIVITY_RUN)' \
	    --tsv $(ACTIVITY_DIR)/register_groups.tsv
	$(PINNED_THREADS) tests/activity/register_bad.sh $(ACTIVITY_DIR)/register_bad $(ACTIVITY_NETLIST) $(ACTIVITY_FILES)

# CI
# Each step of the chain must pass before the next starts. The bench check of the ECO's configuration runs
# beside the chain, so that CI takes little longer than the chain alone, and CI passes only when both pass.
# The patched sources are made first, so that the two never make them at once. castro_cce_ns's placement,
# its floorplan check and the equivalence of its placed netlist follow, then castro_cce_wb's wrapper bench,
# placement, floorplan check and placed-netlist equivalence close the chain.
CI_ECO2_LOG = $(BUILD)/ci/signoff_bench_eco2.log

ci:
	mkdir -p $(BUILD)/ci
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory signoff-bench-eco2 > $(CI_ECO2_LOG) 2>&1 & eco2=$$!; \
	passed=0; failed=0; \
	for step in tools-check signoff-bench synth flow-place \
	    "$(EQUIVALENCE_RESULT) EQUIVALENCE_NETLIST=$(PLACED_NETLIST)" early placed-check spares-placed floorplan-check \
	    ns-flow-place ns-floorplan-check ns-equivalence wb-pbuf-unit wb-flow-place wb-floorplan-check wb-equivalence; do \
	    if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); break; fi; \
	done; \
	echo "ci: waiting for the bench check of the ECO's configuration, log in $(CI_ECO2_LOG)"; \
	if wait $$eco2; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	tail -3 $(CI_ECO2_LOG); \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$(( failed > 0 ))

clean:
	rm -rf $(SYNTH_DIR) $(BENCH_DIR) $(EQUIVALENCE_DIR) $(BUILD)/ci
