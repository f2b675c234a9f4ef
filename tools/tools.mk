# TOOLS
TOOL_COMMANDS := gatesyn poppy eqcheck laypnr

.PHONY: tools-check synth bench eqcheck

tools-check:
	@for command in $(TOOL_COMMANDS); do \
	    command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done
	@gatesyn --version | head -1
	@poppy --version
	@eqcheck --version
	@laypnr -version

# LIBRARIES
# Slow corner, LVT ahead of SLVT, the macros last. The same set serves the reference and the proof.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,\
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(CONSTRAINTS_DIR)/func.sdc tools/synth.tcl $(SIGNOFF_HELPER),$(shell gatesyn --version) LANES=$(LANES) MACROS=$(MACROS))

# A run builds in a fresh folder and replaces the last results only when it passes, so that a failed run
# leaves the last good netlist in place for the layout. A constraint that synthesis can't apply is only a
# warning of the tool, so the log is searched for it.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	rm -rf $(SYNTH_DIR)/next
	LANES=$(LANES) SYNTH_MACROS="$(MACROS)" gatesyn tools/synth.tcl $(SYNTH_DIR)/next $(CONSTRAINTS_DIR)/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@! grep -E '\[SDC-[0-9]+\] (constraints/|$(SIGNOFF_HELPER))' $(SYNTH_DIR)/synth.log \
	    || { echo "synthesis did not apply every constraint" >&2; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	mv $(SYNTH_DIR)/next/stages $(SYNTH_DIR)/next/*.txt $(SYNTH_DIR)/
	mv $(SYNTH_DIR)/next/$(TOP).v $@
	rmdir $(SYNTH_DIR)/next
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_NETLIST)

# BENCH
# Four-state runs of every bench entry of the design description, one log a run. The kit's clock gate has no
# model that the simulator reads, so the project's own stands beside the macros' models.
BENCH_DIR := $(BUILD)/bench
BENCH_TOP = $(shell jq -r '.bench.top' design.json)
BENCH_FILES = $(shell jq -r '.bench.files[]' design.json)
BENCH_PERIOD = $(shell jq -r '.clocks[0].period_ns' design.json)
MACRO_MODELS = $(foreach macro,$(MACROS),sim/macros/$(macro).sv)
SIM_MODELS = $(sort $(MACRO_MODELS) $(wildcard sim/macros/*.sv))

$(BENCH_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) design.json,$(shell poppy --version))

$(BENCH_DIR)/pass: $(BENCH_DIR)/inputs.stamp
	rm -f $@
	jq -r '.bench.plusargs[]' design.json | while IFS= read -r words; do \
	    log=$(BENCH_DIR)/$$(echo "$$words" | tr -cs 'A-Za-z0-9=' '_' | sed 's/^_//; s/_$$//').log; \
	    poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 --threads 4 \
	        $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $$words +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	        || { tail -20 $$log; echo "bench run '$$words' failed, see $$log" >&2; exit 1; }; \
	    grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	        || { tail -20 $$log; echo "bench run '$$words' did not pass, see $$log" >&2; exit 1; }; \
	    echo "bench run '$$words' passed"; \
	done
	touch $@

bench: $(BENCH_DIR)/pass

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the resolved
# build folder with its inputs one level down. Scan outputs leave both designs, and scan_en is held at 0.
EQUIVALENCE_DIR := $(BUILD)/eqcheck
EQUIVALENCE_RESULT := $(EQUIVALENCE_DIR)/pass
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
# Stage folders of other synthesis runs, added to the job's hints. A netlist patched after layout comes from
# an older synthesis than its RTL, and the checker needs the stages of both to pair its registers.
EQUIVALENCE_MORE_HINTS ?=

$(EQUIVALENCE_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(EQUIVALENCE_NETLIST) tools/eqcheck.yaml tools/remove_port.tcl,$(shell eqcheck --version) $(EQUIVALENCE_NETLIST) LANES=$(LANES) $(EQUIVALENCE_MORE_HINTS))

JOB_LIBERTY = $(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY),'$(lib)'))

$(EQUIVALENCE_RESULT): $(EQUIVALENCE_DIR)/inputs.stamp $(SYNTH_NETLIST)
	rm -f $@
	@run=$$(realpath $(EQUIVALENCE_DIR)); \
	rm -rf $$run/in $$run/report.json $$run/eqcheck.log; \
	mkdir -p $$run/in; \
	echo "reference of the RTL in $$run/in/ref.v"; \
	gatesyn ref --top $(TOP) $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(LIBERTY)) --remove-port scan_out \
	    -o $$run/in/ref.v --findings $$run/in/ref.findings $(RTL_FILES) > $$run/ref.log 2>&1 \
	    || { tail -20 $$run/ref.log; exit 1; }; \
	tclsh tools/remove_port.tcl $(TOP) scan_out $(EQUIVALENCE_NETLIST) $$run/in/net.v; \
	cp -r $(SYNTH_DIR)/stages $$run/in/stages; \
	hints="'in/stages'"; index=0; \
	for folder in $(EQUIVALENCE_MORE_HINTS); do \
	    index=$$((index + 1)); cp -r $$folder $$run/in/stages_$$index; hints="$$hints, 'in/stages_$$index'"; \
	done; \
	sed -e "s|@LIBERTY@|$(JOB_LIBERTY)|" -e "s|^hints: \['in/stages'\]$$|hints: [$$hints]|" tools/eqcheck.yaml > $$run/job.yaml; \
	grep -qF "hints: [$$hints]" $$run/job.yaml || { echo "the job's hints were not set" >&2; exit 1; }; \
	echo "proving $(EQUIVALENCE_NETLIST) against the RTL in $$run"; \
	cd $$run && eqcheck --config job.yaml > run.log 2>&1 \
	    || { status=$$?; tail -20 run.log; echo "equivalence of $(EQUIVALENCE_NETLIST) not proved (exit $$status)" >&2; exit 1; }
	@grep 'Verdict' $(EQUIVALENCE_DIR)/run.log
	@echo $(EQUIVALENCE_NETLIST) > $@

eqcheck: $(EQUIVALENCE_RESULT)
