# castro_cce_wb takes castro_cce's settings, outline and pins, and changes the
# partial buffer's macros and their places.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# MACROS
MACRO_CELLS = fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256
export FUNC_SDC = $(CHECKOUT_DIR)/constraints/wb/func.sdc

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(CHECKOUT_DIR)/flow/wb/macros.tcl

# PLACEMENT
# Two spare flops on reg_clk go into each cluster nearest to a register-port
# flop, for a metal-only fix in that clock domain.
export SPARE_REG_CLK_FLOPS = 2

# CLOCK TREE
# Repair after the tree once merged frag_valid's input buffer into a gate,
# which left the port without a buffer, so the repair hook keeps every port's
# buffer.
export POST_CTS_TCL = $(CHECKOUT_DIR)/tools/wb_cts_repair.tcl
