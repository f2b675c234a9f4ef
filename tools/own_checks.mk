# OWN CHECKS IN THE SIMULATOR
# The scan shift and the reset check run the netlist of OWN_CHECKS_DEF in the four-state simulator, with the
# cell models copied by scripts/netlist_x_sim.tcl and the project's macro and clock-gate models. Timing
# checks are off, because the netlist carries no delays.

BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/castro_cce/base
OPENROAD ?= openroad
OWN_CHECKS_DEF ?= $(FINAL_DEF)
OWN_CHECKS_DIR ?= $(BUILD)/own_checks
OWN_NETLIST_DIR = $(OWN_CHECKS_DIR)/netlist
OWN_SCAN_DIR = $(OWN_CHECKS_DIR)/scan_shift
NETLIST_SIM = poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(THREADS)

.PHONY: FORCE scan-shift netlist-x

# Both checks use one netlist, written again on every call so that it always follows OWN_CHECKS_DEF.
$(OWN_NETLIST_DIR)/netlist.f: FORCE
	@mkdir -p $(OWN_CHECKS_DIR)
	@test -r $(OWN_CHECKS_DEF) || { echo "no layout in $(OWN_CHECKS_DEF)" >&2; exit 1; }
	DEF_FILE=$(OWN_CHECKS_DEF) OUT_DIR=$(OWN_NETLIST_DIR) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  scripts/netlist_x_sim.tcl > $(OWN_CHECKS_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(OWN_CHECKS_DIR)/netlist.log; exit 1; }

scan-shift: $(OWN_NETLIST_DIR)/netlist.f
	DEF_FILE=$(OWN_CHECKS_DEF) OUT_DIR=$(OWN_SCAN_DIR) $(OPENROAD) -no_init -exit -threads $(THREADS) \
	  scripts/scan_shift_sim.tcl > $(OWN_CHECKS_DIR)/scan_trace.log 2>&1 \
	  || { grep -E '^(problem|chain|SCAN)' $(OWN_CHECKS_DIR)/scan_trace.log || tail -20 $(OWN_CHECKS_DIR)/scan_trace.log; exit 1; }
	@grep -E '^[0-9]+ chains|^SCAN' $(OWN_CHECKS_DIR)/scan_trace.log
	$(NETLIST_SIM) -f $(OWN_NETLIST_DIR)/netlist.f -I $(OWN_SCAN_DIR) tb/netlist/scan_shift_tb.sv \
	  --top scan_shift_tb > $(OWN_CHECKS_DIR)/scan_shift.log 2>&1 \
	  || { grep -E '^(chain|SCAN)' $(OWN_CHECKS_DIR)/scan_shift.log || tail -20 $(OWN_CHECKS_DIR)/scan_shift.log; exit 1; }
	@grep -q '^SCAN SHIFT PASS' $(OWN_CHECKS_DIR)/scan_shift.log && ! grep -q 'SCAN SHIFT FAIL' $(OWN_CHECKS_DIR)/scan_shift.log \
	  || { grep -E '^(chain|SCAN)' $(OWN_CHECKS_DIR)/scan_shift.log || tail -20 $(OWN_CHECKS_DIR)/scan_shift.log; exit 1; }
	@grep '^SCAN SHIFT' $(OWN_CHECKS_DIR)/scan_shift.log

netlist-x: $(OWN_NETLIST_DIR)/netlist.f
	$(NETLIST_SIM) -f $(OWN_NETLIST_DIR)/netlist.f tb/netlist/netlist_x_tb.sv \
	  --top netlist_x_tb > $(OWN_CHECKS_DIR)/netlist_x.log 2>&1 \
	  || { grep -E '^ERROR|NETLIST X' $(OWN_CHECKS_DIR)/netlist_x.log | head -20 || tail -20 $(OWN_CHECKS_DIR)/netlist_x.log; exit 1; }
	@grep -q '^NETLIST X PASS' $(OWN_CHECKS_DIR)/netlist_x.log && ! grep -q 'NETLIST X FAIL' $(OWN_CHECKS_DIR)/netlist_x.log \
	  || { grep -E '^ERROR|NETLIST X' $(OWN_CHECKS_DIR)/netlist_x.log | head -20; exit 1; }
	@grep -E '^(checked|NETLIST X)' $(OWN_CHECKS_DIR)/netlist_x.log

# SPARE FLAGS
# A DEF carries no dont_touch and OpenROAD can't read laypnr's database, so laypnr lists the spares' flags from
# its own database of the layout, the .odb beside the DEF. Where there is none, the list says so and the spare
# check reads the placement hook's list instead. The sign-off command's final.odb can't serve, because laypnr
# refuses its older schema (ORD-0054) and OpenROAD finds no dont_touch in it. The cleared list comes from a
# copy of the placed database with one gate's flag cleared, which the spare check must fail.
LAYPNR ?= /usr/local/bin/laypnr
SPARE_FLAGS_DIR ?= $(BUILD)/spare_flags
SPARE_FLAGS_PLACED = $(SPARE_FLAGS_DIR)/placed.tsv
SPARE_FLAGS_CLEARED = $(SPARE_FLAGS_DIR)/cleared.tsv
SPARE_FLAGS_FINAL = $(OWN_CHECKS_DIR)/spare_flags.tsv
SPARE_CLEARED ?= spare_c05_nand2_0
SPARE_FLAGS_RUN = $(LAYPNR) -no_init -exit

# A list is written again on every call, so that it always follows its database.
$(SPARE_FLAGS_PLACED): FORCE
	@mkdir -p $(@D)
	ODB_FILE=$(FLOW_RESULTS)/3_5_place_dp.odb FLAGS_FILE=$@ $(SPARE_FLAGS_RUN) tools/spare_flags.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	@tail -1 $@.log

$(SPARE_FLAGS_FINAL): FORCE
	@mkdir -p $(@D)
	ODB_FILE=$(basename $(OWN_CHECKS_DEF)).odb FLAGS_FILE=$@ $(SPARE_FLAGS_RUN) tools/spare_flags.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	@tail -1 $@.log

$(SPARE_FLAGS_CLEARED): FORCE
	@mkdir -p $(@D)
	ODB_FILE=$(FLOW_RESULTS)/3_5_place_dp.odb COPY_FILE=$(SPARE_FLAGS_DIR)/cleared.odb SPARE=$(SPARE_CLEARED) \
	  $(SPARE_FLAGS_RUN) tools/spare_flag_clear.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	ODB_FILE=$(SPARE_FLAGS_DIR)/cleared.odb FLAGS_FILE=$@ $(SPARE_FLAGS_RUN) tools/spare_flags.tcl >> $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
	@grep '^spare flags' $@.log
