# ECO STAGE
# The ECO variant shares the work area of the base variant and starts from its
# routed 6_final.odb.

ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/castro_cce/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/castro_cce/$(ECO_VARIANT)
ECO_INPUT = $(FLOW_RESULTS)/6_final.odb
# The stage's extraction reads the worst hold paths up to 3 ps better than
# sign-off's, so it repairs hold to 13 ps. Routing the repaired nets can give a
# few tenths of that back, so the stage accepts 12 ps after routing, and
# sign-off still reads at least 9 ps.
ECO_HOLD_AIM ?= 13
ECO_HOLD_MARGIN ?= 12
ECO_SETUP_MARGIN ?= 0
# Setup is repaired towards 28 ps, above the 25 ps that the layout keeps at
# sign-off, by swaps of the same footprint and buffers. A shortfall that the
# repair can't close is left to sign-off to judge, so only negative slack stops
# the stage.
ECO_SETUP_AIM ?= 28
ECO_REPAIR ?= 1
ECO_SHIFT_SDC = $(abspath $(CONSTRAINTS_DIR)/shift.sdc)

.PHONY: flow-eco eco-planted-test

# The stage is redone when the routed database, the script, the settings or
# the constraints change in content, and when the margins, the thread count or
# the tool change.
$(ECO_RESULTS)/.inputs: FORCE
	$(call content_stamp,$(ECO_INPUT) $(FLOW_RESULTS)/6_final.sdc tools/eco.tcl $(FLOW_CONFIG_FILE) $(FLOW_SETTINGS_MORE) $(FLOW_SDC) \
	  $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc $(SIGNOFF_HELPER),$(shell $(LAYPNR) -version) \
	  hold=$(ECO_HOLD_MARGIN) aim=$(ECO_HOLD_AIM) setup=$(ECO_SETUP_MARGIN) setup_aim=$(ECO_SETUP_AIM) repair=$(ECO_REPAIR) threads=$(FLOW_THREADS))

# The script writes no database when a miss is left after the repair.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/.inputs
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$@ ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_AIM=$(ECO_HOLD_AIM) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_AIM=$(ECO_SETUP_AIM) \
	  ECO_REPAIR=$(ECO_REPAIR) ECO_SHIFT_SDC=$(ECO_SHIFT_SDC) \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  > /dev/null || { grep '^ECO' $(ECO_LOGS)/6_0_eco.log; tail -5 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep '^ECO' $(ECO_LOGS)/6_0_eco.log

# Final report, netlist, DEF and SPEF of the ECO variant, then its GDS.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report > /dev/null
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds > /dev/null

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.gds ;

# The base variant's 6_final.def is the start of the frozen comparison.
flow-eco: $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# PLANTED TEST
# The test takes a chain of hold buffers out of a copy of the routed database,
# runs the stage on the copy and judges the result in openroad. With
# ECO_PLANTED_ARGS=--bad it judges the planted copy in place of the result,
# which must fail.
ECO_PLANTED_DIR ?= $(BUILD)/eco_planted

eco-planted-test: $(FLOW_RESULTS)/6_final.odb
	tests/eco_planted/run.sh $(FLOW_RESULTS) $(abspath $(ECO_PLANTED_DIR)) $(ECO_PLANTED_ARGS)

# Steps of the test in the work area that FLOW_WORK names. The paths and the
# endpoint come in the environment.
.PHONY: eco-plant eco-judge
eco-plant:
	$(ORFS) run RUN_SCRIPT=$(abspath tools/eco_plant.tcl) RUN_LOG_NAME_STEM=plant > /dev/null

eco-judge:
	$(ORFS) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(abspath tests/eco_planted/judge.tcl) \
	  RUN_LOG_NAME_STEM=judge_$(JUDGE_NAME) > /dev/null
