# HAND-OFF VIEWS
# Every view is written from the final database. laypnr reads the .odb for
# the abstract, the netlists, the timing models and the mean clock arrivals,
# and openroad extracts the parasitics from the DEF. laypnr's own extraction
# read 9% more capacitance than sign-off's on the same layout, and openroad's
# equals it. The scripts for the timing models and the mean arrivals are kept
# in tools/, because they switch off laypnr's joint-input delay, which
# sign-off's timer does not have.

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/castro_cce/base

VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
VIEWS_GDS = $(VIEWS_RESULTS)/6_final.gds
VIEW_CORNERS = SS FF
VIEW_MODES = func shift

VIEW_LEF = $(VIEWS_DIR)/castro_cce.lef
# The functional models keep the names of release 1.1, and the other modes' models carry the mode.
view_model = $(VIEWS_DIR)/castro_cce_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner))))
VIEW_SDC = $(VIEW_MODES:%=$(VIEWS_DIR)/castro_cce_%.sdc)
VIEW_NETLIST = $(VIEWS_DIR)/castro_cce.v
VIEW_SUPPLY_NETLIST = $(VIEWS_DIR)/castro_cce_pg.v
VIEW_SPEF = $(VIEWS_DIR)/castro_cce.spef
VIEW_GDS = $(VIEWS_DIR)/castro_cce.gds
VIEW_ARRIVALS = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/arrival_$(mode)_%.txt))
VIEW_BUILT = $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) $(VIEW_SPEF)
VIEW_COMMITTED = $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SDC)

VIEW_LAYPNR = FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -no_init -threads $(THREADS)
VIEW_OPENROAD = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

.PHONY: views views-update views-check

views: $(VIEW_COMMITTED) $(VIEW_BUILT)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEW_BUILT)) > SHA256SUMS
	@cat $(VIEWS_DIR)/SHA256SUMS

$(VIEWS_LOGS):
	mkdir -p $@

# LAYOUT AND NETLISTS
# The flow's GDS stamps every record with the time it was written, so the view is written again without.
$(VIEW_GDS): $(VIEWS_GDS) flow/views_gds.py | $(VIEWS_LOGS)
	python3 flow/views_gds.py $< $@ > $(VIEWS_LOGS)/gds.log 2>&1 || { tail -5 $(VIEWS_LOGS)/gds.log; exit 1; }

$(VIEW_LEF): $(VIEWS_ODB) flow/views_abstract.tcl | $(VIEWS_LOGS)
	ODB_FILE=$< LEF_FILE=$@ $(VIEW_LAYPNR) flow/views_abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/abstract.log; exit 1; }

$(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) &: $(VIEWS_ODB) flow/views_netlist.tcl | $(VIEWS_LOGS)
	ODB_FILE=$< NETLIST_FILE=$(VIEW_NETLIST) SUPPLY_NETLIST_FILE=$(VIEW_SUPPLY_NETLIST) \
	  $(VIEW_LAYPNR) flow/views_netlist.tcl > $(VIEWS_LOGS)/netlist.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/netlist.log; exit 1; }

# PARASITICS
# The kit has one set of extraction rules, so one file serves the slow and the fast corner.
$(VIEW_SPEF): $(VIEWS_DEF) flow/views_parasitics.tcl scripts/read_layout.tcl | $(VIEWS_LOGS)
	DEF_FILE=$< SPEF_FILE=$@ $(VIEW_OPENROAD) flow/views_parasitics.tcl > $(VIEWS_LOGS)/parasitics.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/parasitics.log; exit 1; }

# CONSTRAINTS
# The mean register arrival of each clock, for each mode and corner, turns the port budgets into numbers.
define view_arrival
$(VIEWS_DIR)/arrival_$(1)_$(2).txt: $(VIEWS_ODB) $(VIEW_SPEF) $(CONSTRAINTS_DIR)/$(1).sdc \
  tools/views_arrival.tcl flow/views_corner.tcl | $(VIEWS_LOGS)
	CORNER=$(2) ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEW_SPEF) SDC_FILE=$(CONSTRAINTS_DIR)/$(1).sdc \
	  ARRIVAL_FILE=$$@ $(VIEW_LAYPNR) tools/views_arrival.tcl > $(VIEWS_LOGS)/arrival_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/arrival_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_arrival,$(mode),$(corner)))))

$(VIEWS_DIR)/castro_cce_%.sdc: $(CONSTRAINTS_DIR)/%.sdc $(VIEWS_DIR)/arrival_%_SS.txt $(VIEWS_DIR)/arrival_%_FF.txt flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl $< $(VIEWS_DIR)/arrival_$*_SS.txt $(VIEWS_DIR)/arrival_$*_FF.txt $@

# TIMING MODELS
# One model for each mode and corner, written from the mode's view SDC.
define view_timing
$(call view_model,$(1),$(2)): $(VIEWS_ODB) $(VIEW_SPEF) $(VIEWS_DIR)/castro_cce_$(1).sdc \
  tools/views_timing.tcl flow/views_corner.tcl | $(VIEWS_LOGS)
	CORNER=$(2) ODB_FILE=$(VIEWS_ODB) SPEF_FILE=$(VIEW_SPEF) SDC_FILE=$(VIEWS_DIR)/castro_cce_$(1).sdc \
	  LIBERTY_FILE=$$@ $(VIEW_LAYPNR) tools/views_timing.tcl > $(VIEWS_LOGS)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# COMMITTED COPIES
VIEWS_COMMITTED_DIR ?= views

views-update: $(VIEW_COMMITTED)
	mkdir -p $(VIEWS_COMMITTED_DIR)
	cp $^ $(VIEWS_COMMITTED_DIR)/

# CHECK OF THE VIEWS
# A small top with a flop on every port of the block is timed in each mode at
# each corner on the model and the abstract (openroad, which reads the LEF),
# and flat on the block's netlist and parasitics (sta, which keeps the
# hierarchy), with the periods, budgets and held ports of the mode's
# constraints. The port budgets of each view SDC are then compared with its
# source constraints moved by the flat run's mean clock arrivals. The check
# reads the views as they lie in VIEWS_DIR and rebuilds none of them.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
STA ?= sta
VIEW_STA = FLOW_HOME=$(FLOW_HOME) $(STA) -no_init -no_splash -threads $(THREADS) -exit
VIEW_CHECK_RUNS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode):$(corner):$(call view_model,$(mode),$(corner))))

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/*.txt
	@for run in $(VIEW_CHECK_RUNS); do \
	    IFS=: read -r mode corner model <<< "$$run"; \
	    STYLE=flat CORNER=$$corner SDC_FILE=$(CONSTRAINTS_DIR)/$$mode.sdc VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(VIEWS_CHECK_DIR) \
	      RESULT_FILE=$(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.txt \
	      $(VIEW_STA) scripts/check_views_timing.tcl > $(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.log 2>&1 \
	      || { echo "VIEWS CHECK FAIL: the flat run in $$mode at $$corner stopped, see $(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.log"; exit 1; }; \
	    STYLE=abstract CORNER=$$corner SDC_FILE=$(CONSTRAINTS_DIR)/$$mode.sdc VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(VIEWS_CHECK_DIR) \
	      MODEL_FILE=$$model MEAN_FILE=$(VIEWS_CHECK_DIR)/flat_$${mode}_$$corner.txt \
	      RESULT_FILE=$(VIEWS_CHECK_DIR)/abstract_$${mode}_$$corner.txt \
	      $(VIEW_OPENROAD) scripts/check_views_timing.tcl > $(VIEWS_CHECK_DIR)/abstract_$${mode}_$$corner.log 2>&1 \
	      || { echo "VIEWS CHECK FAIL: the abstract run in $$mode at $$corner stopped, see $(VIEWS_CHECK_DIR)/abstract_$${mode}_$$corner.log"; exit 1; }; \
	done
	tclsh scripts/check_views.tcl $(VIEWS_CHECK_DIR) $(VIEWS_DIR) $(VIEW_MODES:%=$(CONSTRAINTS_DIR)/%.sdc)
