# FUNCTIONAL ECO 1
# The patched RTL is synthesized with the same script into its own folder, and
# eco/eco1.tcl patches the routed layout of the ECO variant with the new
# registers. The stage shares the work area of the base variant.

ECO1_DESIGN = eco/design.json
ECO1_RTL_FILES = $(shell jq -r '.files[]' $(ECO1_DESIGN))
ECO1_SYNTH_DIR = $(BUILD)/eco1/synth
ECO1_NETLIST = $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_VARIANT = eco1
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/castro_cce/$(ECO1_VARIANT)
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/castro_cce/$(ECO1_VARIANT)
ECO1_INPUT = $(ECO_RESULTS)/6_final.odb
ECO1_CHANGES = $(ECO1_RESULTS)/eco1_changes.txt
# New paths are padded to 13 ps of hold and accepted from 12 ps after routing,
# as in the hold and setup stage, whose extraction reads hold up to 3 ps
# better than sign-off's. Setup keeps the 25 ps that sign-off asks of the
# slow corner, over the whole layout as well as on the new paths.
ECO1_HOLD_AIM ?= 13
ECO1_HOLD_MARGIN ?= 12
ECO1_SETUP_MARGIN ?= 25
ECO1_EQUIVALENCE_DIR = $(BUILD)/eco1/eqcheck

.PHONY: eco1-synth flow-eco1 eco1-equivalence

# SYNTHESIS OF THE PATCHED RTL
eco1-synth: eco-sources
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO1_RTL_FILES)" SYNTH_DIR=$(ECO1_SYNTH_DIR)

# LAYOUT
# The stage is redone when the start database, the new netlist, the script,
# the settings or the constraints change in content, and when the margins,
# the thread count or the tool change.
$(ECO1_RESULTS)/.inputs: FORCE eco1-synth
	$(call content_stamp,$(ECO1_INPUT) $(ECO_RESULTS)/6_final.sdc $(ECO1_NETLIST) eco/eco1.tcl flow/config.mk \
	  $(FLOW_SDC) constraints/func.sdc constraints/shift.sdc $(SIGNOFF_HELPER),$(shell $(LAYPNR) -version) \
	  hold=$(ECO1_HOLD_MARGIN) aim=$(ECO1_HOLD_AIM) setup=$(ECO1_SETUP_MARGIN) threads=$(FLOW_THREADS))

# The script writes no database when a cell of the layout moved, a margin is
# missed, routing is left with a fault or a scan chain is wrong.
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/.inputs $(ECO1_INPUT)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	rm -f $(ECO1_RESULTS)/6_* $(ECO1_CHANGES)
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	ECO1_INPUT=$(ECO1_INPUT) ECO1_OUTPUT=$@ ECO1_NETLIST=$(abspath $(ECO1_NETLIST)) ECO1_CHANGES=$(ECO1_CHANGES) \
	  ECO1_HOLD_AIM=$(ECO1_HOLD_AIM) ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO1_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
	  ECO1_SHIFT_SDC=$(ECO_SHIFT_SDC) \
	  $(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) run RUN_SCRIPT=$(abspath eco/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1 \
	  > /dev/null || { grep '^ECO1' $(ECO1_LOGS)/6_0_eco1.log; tail -5 $(ECO1_LOGS)/6_0_eco1.log; exit 1; }
	grep '^ECO1' $(ECO1_LOGS)/6_0_eco1.log

# Final report, netlist, DEF and SPEF of the variant, then its GDS.
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-6_report > /dev/null
	$(ORFS) FLOW_VARIANT=$(ECO1_VARIANT) do-gds > /dev/null

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.odb: \
  $(ECO1_RESULTS)/6_final.gds ;

flow-eco1: $(ECO1_RESULTS)/6_final.gds

# EQUIVALENCE
# The ECO's netlist is proved against the patched RTL. The layout around the
# patch comes from the release synthesis, so the stages of both runs are the
# hints: with those of the patched RTL alone the checker paired no registers
# and gave no answer after 11 minutes.
eco1-equivalence: $(ECO1_RESULTS)/6_final.v $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(ECO1_EQUIVALENCE_DIR)/pass RTL_FILES="$(ECO1_RTL_FILES)" \
	  SYNTH_DIR=$(ECO1_SYNTH_DIR) EQUIVALENCE_DIR=$(ECO1_EQUIVALENCE_DIR) EQUIVALENCE_NETLIST=$< \
	  EQUIVALENCE_MORE_HINTS=$(SYNTH_DIR)/stages

# SCAN SHIFT AND RESET CHECK
# Both of the project's simulator checks on the ECO's layout, in a folder of
# their own.
eco1-scan-shift eco1-netlist-x: eco1-%: $(ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $* OWN_CHECKS_DEF=$< OWN_CHECKS_DIR=$(BUILD)/eco1/own_checks THREADS=$(THREADS)

.PHONY: eco1-scan-shift eco1-netlist-x
