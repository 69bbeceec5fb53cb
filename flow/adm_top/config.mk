# DESIGN

export DESIGN_NAME     = adm_top
export DESIGN_NICKNAME = adm_top
export PLATFORM        = asap7

ADM_ROOT  ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ADM_BUILD ?= $(ADM_ROOT)/build
ADM_FLOW   = $(ADM_ROOT)/flow/scripts
PIPE_VIEWS = $(ADM_BUILD)/pnr/adm_pipe/views

export SYNTH_NETLIST_FILES ?= $(ADM_BUILD)/syn/adm_top/synth.v
export SDC_FILE            ?= $(ADM_ROOT)/sdc/adm_top.sdc

# LIBRARIES AND CORNERS

# The first Vt named gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# The partitions are read as the abstract and timing views of their placed
# or later database.
export ADDITIONAL_LEFS += $(PIPE_VIEWS)/adm_pipe.lef
export ADDITIONAL_LIBS += $(PIPE_VIEWS)/adm_pipe_slow.lib
export GDS_ALLOW_EMPTY  = fake.*

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PIPE_VIEWS)/adm_pipe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PIPE_VIEWS)/adm_pipe_fast.lib

# FLOORPLAN

include $(ADM_ROOT)/flow/outline.mk

# floorplan_top.tcl replaces the stock first outline with the one that it
# derives from the partition's size, and places the partitions.
export CORE_UTILIZATION  = 40
export CORE_ASPECT_RATIO = 0.75
export CORE_MARGIN       = 0
export FOOTPRINT_TCL     = $(ADM_FLOW)/floorplan_top.tcl
export MACRO_PLACE_HALO  = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL       = $(ADM_FLOW)/tapcell.tcl

# SCAN

export POST_FLOORPLAN_TCL    = $(ADM_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(ADM_FLOW)/scan_stitch.tcl

# POWER GRID AND PINS

export PDN_TCL              = $(ADM_FLOW)/pdn_top.tcl
export POST_PDN_TCL         = $(ADM_FLOW)/pins_top.tcl
export PRE_FINAL_REPORT_TCL = $(ADM_FLOW)/supply_layer_rc.tcl

# PLACEMENT

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ADM_FLOW)/dont_use.tcl

# ROUTING LAYERS

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
