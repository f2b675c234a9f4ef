# METAL-ONLY ECO OF RELEASE 1.5
# The patched RTL is synthesized with the same script into its own folder, and
# eco/eco2.tcl connects spare cells of release 1.4's final layout (the ECO
# variant) to make its change. The stage shares the work area of the base
# variant.

ECO2_DESIGN = eco/design.json
ECO2_RTL_FILES = $(shell jq -r '.files[]' $(ECO2_DESIGN))
ECO2_SYNTH_DIR = $(BUILD)/eco2/synth
ECO2_NETLIST = $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_VARIANT = eco2
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/castro_cce/$(ECO2_VARIANT)
ECO2_LOGS = $(FLOW_WORK)/logs/asap7/castro_cce/$(ECO2_VARIANT)
ECO2_INPUT = $(ECO_RESULTS)/6_final.odb
ECO2_EQUIVALENCE_DIR = $(BUILD)/eco2/eqcheck
# The new paths keep the 25 ps of setup that sign-off asks of the slow corner
# and the stage's 12 ps of hold.
ECO2_SETUP_MARGIN ?= 25
ECO2_HOLD_MARGIN ?= 12

.PHONY: eco2-synth flow-eco2 eco2-equivalence eco2-scan-shift eco2-netlist-x

# SYNTHESIS OF THE PATCHED RTL
eco2-synth: eco-sources
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_DIR=$(ECO2_SYNTH_DIR)

# LAYOUT
# The stage is redone when the start database, the script, the settings or the
# constraints change in content, and when the margins, the thread count or the
# tool change.
$(ECO2_RESULTS)/.inputs: FORCE
	$(call content_stamp,$(ECO2_INPUT) $(ECO_RESULTS)/6_final.sdc eco/eco2.tcl flow/config.mk \
	  $(FLOW_SDC) $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc $(SIGNOFF_HELPER),$(shell $(LAYPNR) -version) \
	  setup=$(ECO2_SETUP_MARGIN) hold=$(ECO2_HOLD_MARGIN) threads=$(FLOW_THREADS))

# The script writes no database when a cell of the layout changed, a margin is
# missed or routing is left with a fault.
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/.inputs $(ECO2_INPUT)
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	rm -f $(ECO2_RESULTS)/6_*
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	ECO2_INPUT=$(ECO2_INPUT) ECO2_OUTPUT=$@ ECO2_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) \
	  ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO2_SHIFT_SDC=$(ECO_SHIFT_SDC) ECO2_REPORT=$(ECO2_RESULTS)/eco2_changes.txt \
	  $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=$(abspath eco/eco2.tcl) RUN_LOG_NAME_STEM=6_0_eco2 \
	  > /dev/null || { grep '^ECO2' $(ECO2_LOGS)/6_0_eco2.log; tail -5 $(ECO2_LOGS)/6_0_eco2.log; exit 1; }
	grep '^ECO2' $(ECO2_LOGS)/6_0_eco2.log

# Final report, netlist, DEF and SPEF of the variant, then its GDS.
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-6_report > /dev/null
	$(ORFS) FLOW_VARIANT=$(ECO2_VARIANT) do-gds > /dev/null

$(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.spef $(ECO2_RESULTS)/6_final.odb: \
  $(ECO2_RESULTS)/6_final.gds ;

flow-eco2: $(ECO2_RESULTS)/6_final.gds

# EQUIVALENCE
# The ECO's netlist is proved against the patched RTL, with the stages of both
# syntheses as hints, since the layout around the patch comes from release
# 1.4's synthesis.
eco2-equivalence: $(ECO2_RESULTS)/6_final.v eco2-synth
	$(MAKE) --no-print-directory $(ECO2_EQUIVALENCE_DIR)/pass RTL_FILES="$(ECO2_RTL_FILES)" \
	  SYNTH_DIR=$(ECO2_SYNTH_DIR) EQUIVALENCE_DIR=$(ECO2_EQUIVALENCE_DIR) EQUIVALENCE_NETLIST=$< \
	  EQUIVALENCE_MORE_HINTS=$(SYNTH_DIR)/stages

# SCAN SHIFT AND RESET CHECK
# Both of the project's simulator checks on the ECO's layout, in a folder of
# their own.
eco2-scan-shift eco2-netlist-x: eco2-%: $(ECO2_RESULTS)/6_final.def
	$(MAKE) --no-print-directory $* OWN_CHECKS_DEF=$< OWN_CHECKS_DIR=$(BUILD)/eco2/own_checks THREADS=$(THREADS)
