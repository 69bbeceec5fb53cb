# DESIGN

export DESIGN_NAME     = adm_pipe
export DESIGN_NICKNAME = adm_pipe
export PLATFORM        = asap7

ADM_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ADM_BUILD ?= $(ADM_ROOT)/build
ADM_FLOW   = $(ADM_ROOT)/flow/scripts

export SYNTH_NETLIST_FILES ?= $(ADM_BUILD)/syn/adm_pipe/synth.v
export SDC_FILE            ?= $(ADM_ROOT)/sdc/adm_pipe.sdc

# LIBRARIES AND CORNERS

# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_NAMES = fakeregfile_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32
MACRO_LEFS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# Synthesis timing is read at the slow corner. The macros have a typical view
# only, so the same view serves both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Sign-off reads the partition at the typical corner too, so its views are
# also written from this one.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# FLOORPLAN

include $(ADM_ROOT)/flow/outline.mk

# floorplan_pipe.tcl replaces the stock first outline with its own, at the
# same utilization, and places the macros. The macro placer then finds them
# fixed, and its halo is turned off so that it adds no blockages of its own.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 1.67
export CORE_MARGIN       = 0
export FOOTPRINT_TCL     = $(ADM_FLOW)/floorplan_pipe.tcl
export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL       = $(ADM_FLOW)/tapcell.tcl

# SCAN

export POST_FLOORPLAN_TCL    = $(ADM_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(ADM_FLOW)/scan_stitch.tcl

# POWER GRID AND PINS

export PDN_TCL      = $(ADM_FLOW)/pdn_pipe.tcl
export POST_PDN_TCL = $(ADM_FLOW)/pins_pipe.tcl

# PLACEMENT

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The credit queue logic round the ingress threshold macro's south-west corner routes to 105 % of the
# gcell capacity there, so cells start to swell at 80 % demand to leave room for the repair buffers.
export GLOBAL_PLACEMENT_ARGS  = -routability_target_rc_metric 0.8
export TNS_END_PERCENT        = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ADM_FLOW)/dont_use.tcl

# CLOCK TREE

# Port budgets follow the tree, so the stock repair after the tree gives way
# to cts_pipe.tcl, which reads the constraints again, balances the four group
# trees against each other and repairs setup and hold. The hold margin covers
# the partition's hold in flat timing at the top.
export PRE_CTS_TCL            = $(ADM_FLOW)/clock_gates.tcl
export CTS_ARGS               = -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ADM_FLOW)/cts_pipe.tcl
export ADM_SDC_FILE           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15

# DETAILED ROUTING

# Setup and hold are repaired once more on extracted wires, by a hook of the
# router's own.
export POST_DETAIL_ROUTE_TCL = $(ADM_ROOT)/tools/route_repair.tcl

# ROUTING LAYERS

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
