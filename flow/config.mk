CHECKOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = castro_cce
export DESIGN_NICKNAME = castro_cce
export SYNTH_NETLIST_FILES ?= $(CHECKOUT_DIR)/build/synth/castro_cce.v
export SDC_FILE ?= $(CHECKOUT_DIR)/constraints/func.sdc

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
# stay as synthesized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# FLOORPLAN
# The die is 3:2 and the core 4305 sites by 574 rows, so that the placed and
# repaired cells of the first synthesis (7,380 um2) and the macros (9,198 um2)
# fill 46% of it.
export DIE_AREA = 0 0 235.71 157.14
export CORE_AREA = 1.62 1.08 234.09 156.06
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

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(CHECKOUT_DIR)/flow/supply_rc.tcl
export GDS_ALLOW_EMPTY = fake.*
