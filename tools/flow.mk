# LAYOUT FLOW
# The stock OpenROAD-flow-scripts stages run with laypnr in place of openroad,
# from the netlist of synthesis to the filled, routed layout and its GDS.
# Pictures and the floorplan check run in openroad, which reads the DEF that
# each stage leaves.

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
# Other runs share the machine, so the flow takes at most eight threads.
FLOW_THREADS ?= 8

SYNTH_NETLIST ?= build/synth/castro_cce.v
FLOW_SDC ?= flow/flow.sdc
# castro_cce is the variant base. castro_cce_ns runs the same stages as the
# variant ns with its own settings, which include castro_cce's.
FLOW_VARIANT ?= base
FLOW_CONFIG_FILE ?= flow/config.mk
FLOW_CONFIG = $(abspath $(FLOW_CONFIG_FILE))
FLOW_WORK = $(abspath build/flow)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/castro_cce/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/castro_cce/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/castro_cce/$(FLOW_VARIANT)

# The synthesized netlist and the SDC stand in for the flow's own synthesis.
# Naming them with -o keeps make from rebuilding them with Yosys, but it also
# makes them look older than everything, so a new copy removes the databases
# that were built from the old one. A copy is made when the content of its
# source changes, not its date, so that a build folder taken into another
# checkout keeps its databases.
# The floorplan hooks are named with -o as well, because the flow judges them
# by date. The settings stamp below judges them by content instead.
FLOW_FLOORPLAN_HOOKS ?= flow/pins.tcl flow/macros.tcl flow/pdn.tcl
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_FLOORPLAN_HOOKS:%=-o $(CURDIR)/%)

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-report flow-clean \
  floorplan-check floorplan-check-test layout-picture layout-picture-routed

$(FLOW_RESULTS)/.netlist: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST),)

$(FLOW_RESULTS)/.constraints: FORCE
	$(call content_stamp,$(FLOW_SDC) $(CONSTRAINTS_DIR)/func.sdc,)

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_RESULTS)/.netlist
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[23]_*.odb
	cp $(SYNTH_NETLIST) $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_RESULTS)/.constraints
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[23]_*.odb
	cp $(FLOW_SDC) $@

# The flow's own dependencies restart it at the stage whose hook changed, but
# they leave out the settings and most hooks. A change of the settings or the
# scan swap restarts the flow at the database that synthesis hands over, which
# holds the cell libraries that the settings name, one of the scan stitching at
# global placement, and one of the tree's hooks or the timing constraints at
# the tree. Each is judged by the content of its files.
# FLOW_SETTINGS_MORE names the files that a variant's settings include or add.
FLOW_SETTINGS_FILES = $(FLOW_CONFIG_FILE) $(FLOW_SETTINGS_MORE) $(FLOW_FLOORPLAN_HOOKS) flow/scan_swap.tcl \
  flow/floorplan_procs.tcl
FLOW_PLACE_HOOKS = flow/global_place_hooks.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_procs.tcl \
  flow/write_feeds.tcl
FLOW_CTS_HOOKS = flow/cts_prepare.tcl flow/cts_repair.tcl flow/scan_restitch.tcl flow/scan_procs.tcl flow/flow.sdc \
  $(CONSTRAINTS_DIR)/func.sdc

$(FLOW_RESULTS)/.settings.inputs: FORCE
	$(call content_stamp,$(FLOW_SETTINGS_FILES),)

$(FLOW_RESULTS)/.place_hooks.inputs: FORCE
	$(call content_stamp,$(FLOW_PLACE_HOOKS),)

$(FLOW_RESULTS)/.cts_hooks.inputs: FORCE
	$(call content_stamp,$(FLOW_CTS_HOOKS),)

$(FLOW_RESULTS)/.settings: $(FLOW_RESULTS)/.settings.inputs
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[23456]_*.odb
	touch $@

$(FLOW_RESULTS)/.place_hooks: $(FLOW_RESULTS)/.place_hooks.inputs
	rm -f $(FLOW_RESULTS)/3_[345]_*.odb $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/[456]_*.odb
	touch $@

$(FLOW_RESULTS)/.cts_hooks: $(FLOW_RESULTS)/.cts_hooks.inputs
	rm -f $(FLOW_RESULTS)/[456]_*.odb
	touch $@

FLOW_STAMPS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/.settings \
  $(FLOW_RESULTS)/.place_hooks $(FLOW_RESULTS)/.cts_hooks

flow-floorplan: $(FLOW_STAMPS)
	$(ORFS) floorplan
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FLOORPLAN_STAGES:%=$(FLOW_RESULTS)/%.def)

flow-place: flow-floorplan
	$(ORFS) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(PLACE_STAGES:%=$(FLOW_RESULTS)/%.def) $(FLOW_RESULTS)/3_4_place_resized.v

flow-cts: flow-place
	$(ORFS) cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/4_1_cts.def

# Congestion and timing are judged here, before the long detailed route.
# laypnr writes a congestion report only for a route that ends over capacity,
# so the reports of an older route are removed before a new one starts, or a
# clean route would leave them standing.
flow-grt: flow-cts
	if [ ! $(FLOW_RESULTS)/5_1_grt.odb -nt $(FLOW_RESULTS)/4_cts.odb ]; then rm -f $(FLOW_REPORTS)/congestion*.rpt; fi
	$(ORFS) grt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/5_1_grt.def

flow-route: flow-grt
	$(ORFS) route

# The final stage writes 6_final.def and the GDS, and the ECO stage repairs
# what timing they leave for sign-off.
flow-final: flow-route
	$(ORFS) finish

include tools/eco.mk

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) \
	  $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/$*_def.log 2>&1

# Placed timing at both corners with placement parasitics, after repair by
# default (REPORT_STAGE=3_5_place_dp for the legalized placement).
REPORT_STAGE ?= 3_4_place_resized

flow-report: $(FLOW_RESULTS)/$(REPORT_STAGE).odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) REPORT_STAGE=$(REPORT_STAGE) \
	  RUN_LOG_NAME_STEM=report_$(REPORT_STAGE) > /dev/null
	@echo "report in $(FLOW_LOGS)/report_$(REPORT_STAGE).log"

# Netlist of the repaired placement for the equivalence check. Tap cells are
# physical only and are left out.
$(FLOW_RESULTS)/3_4_place_resized.v: $(FLOW_RESULTS)/3_4_place_resized.odb
	ODB_FILE=$< VERILOG_FILE=$@.full $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) \
	  $(FLOW_HOME)/scripts/write_verilog.tcl > $(FLOW_LOGS)/3_4_place_resized_verilog.log 2>&1
	grep -v '^ *TAPCELL_ASAP7_75t_[A-Z]* [^ ]* ();$$' $@.full > $@
	rm $@.full

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# FLOORPLAN CHECK AND PICTURE
FLOORPLAN_CHECK = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -python scripts/check_floorplan.py \
  --config $(FLOW_CONFIG_FILE) $(FLOORPLAN_CHECK_ARGS)

# Keep-outs are judged after legalization and utilization after repair.
floorplan-check: $(FLOW_RESULTS)/3_4_place_resized.def $(FLOW_RESULTS)/3_5_place_dp.def
	$(FLOORPLAN_CHECK) --def $(FLOW_RESULTS)/3_5_place_dp.def --repaired $(FLOW_RESULTS)/3_4_place_resized.def

# Each check of the script must fail on a copy of the placement that breaks it.
FLOORPLAN_PLAN ?= east-west

floorplan-check-test: $(FLOW_RESULTS)/3_5_place_dp.def
	tests/floorplan_bad/run.sh $< build/flow/floorplan_bad_$(FLOW_VARIANT) $(FLOORPLAN_PLAN) $(FLOW_CONFIG_FILE)

LAYOUT_PICTURE ?= doc/layout_placed.png
LAYOUT_PICTURE_ROUTED ?= doc/layout_routed.png

layout-picture: $(FLOW_RESULTS)/3_5_place_dp.def
	mkdir -p doc
	DEF_FILE=$< IMAGE_FILE=$(LAYOUT_PICTURE) HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(FLOW_LOGS)/layout_picture.log 2>&1

# ECO_RESULTS is set after this file is read, so the routed DEF is named in the recipe.
layout-picture-routed:
	test -f $(ECO_RESULTS)/6_final.def || { echo "no final layout after the ECO stage, run make flow-eco" >&2; exit 1; }
	mkdir -p doc
	DEF_FILE=$(ECO_RESULTS)/6_final.def IMAGE_FILE=$(LAYOUT_PICTURE_ROUTED) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(FLOW_LOGS)/layout_picture_routed.log 2>&1
