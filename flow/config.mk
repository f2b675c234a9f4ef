CHECKOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = castro_cce
export DESIGN_NICKNAME = castro_cce
export SYNTH_NETLIST_FILES ?= $(CHECKOUT_DIR)/build/synth/castro_cce.v
export SDC_FILE ?= $(CHECKOUT_DIR)/flow/flow.sdc
export FUNC_SDC = $(CHECKOUT_DIR)/constraints/func.sdc

# MACROS
MACRO_CELLS = fakeram_256x128 fakeregfile_64x64 fakeram7_64x256
MACRO_LIBS = $(foreach cell,$(MACRO_CELLS),$(ASAP7_DIR)/lib/NLDM/$(cell).lib)
export ADDITIONAL_LEFS = $(foreach cell,$(MACRO_CELLS),$(ASAP7_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# LIBRARIES AND CORNERS
# The macro views are typical only, so the same file serves both corners.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so it is
# overridden here. DFFHQx4 has no scan twin. The platform's SDF* is left out,
# so that repair can size the scan flops once they are swapped in. Clock gates
# stay as synthesized. The platform's *xp* bar is kept for every family but the
# HB delay cells, so that hold repair can use them in place of chains of
# buffers.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# FLOORPLAN
# The die is 3:2 and the core 4335 sites by 578 rows, so that the cells after
# global placement and repair and the macros fill 46% of the core.
export DIE_AREA = 0 0 237.33 158.22
export CORE_AREA = 1.62 1.08 235.71 157.14
export FOOTPRINT_TCL = $(CHECKOUT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(CHECKOUT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHECKOUT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(CHECKOUT_DIR)/flow/pdn.tcl

# PLACEMENT
# The cells fill about 28% of the area outside the macros. Spreading them at
# 0.5 rather than the platform's 0.6 gave 26 to 82 ps more setup slack after
# repair, over three placement draws each.
export PLACE_DENSITY = 0.50

# Once the cells have their places, the spare clusters are added and the
# chains stitched by location.
export POST_GLOBAL_PLACE_TCL = $(CHECKOUT_DIR)/flow/global_place_hooks.tcl

# The output buffer's write data gets its feed buffers once the packer's
# drivers have their places, ahead of repair.
export PRE_RESIZE_TCL = $(CHECKOUT_DIR)/flow/write_feeds.tcl

# CLOCK TREE
# Timing repair after the tree runs in the hook, once the constraints have been
# read again with the tree in place. TIMING_SDC is the hook's own copy of the
# constraints' path, since the flow drops SDC_FILE after synthesis.
export PRE_CTS_TCL = $(CHECKOUT_DIR)/flow/cts_prepare.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHECKOUT_DIR)/flow/cts_repair.tcl
export SCAN_RESTITCH_TCL = $(CHECKOUT_DIR)/flow/scan_restitch.tcl
export TIMING_SDC = $(CHECKOUT_DIR)/flow/flow.sdc

# REPAIR
# Hold is repaired at both corners to 10 ps over the libraries' needs, which
# include the SRAM inputs' 50 ps. Placement and global-route estimates read
# the worst hold paths up to 3 ps better than extraction, and the block keeps
# at least 6 ps at sign-off for a top that times it flat, which reads hold
# inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(CHECKOUT_DIR)/flow/supply_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
