# SETTINGS

PNR_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ADM_ROOT  ?= $(abspath $(dir $(PNR_MAKEFILE))..)
ADM_BUILD ?= $(ADM_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PNR_BUILD  = $(ADM_BUILD)/pnr
PNR_CORES ?= 4

# Placement and repair depend on the thread count, so the top's is fixed at
# the count its layout was made with.
PNR_CORES_adm_pipe ?= 8
PNR_CORES_adm_top  ?= 8

include $(ADM_ROOT)/tools/pnr.mk

# Inputs from synthesis. The views of the partition for the top are read from
# an SDC without set_driving_cell, whose slow-corner cell would be counted
# into every arc.
PIPE_NETLIST ?= $(ADM_BUILD)/syn/adm_pipe/synth.v
PIPE_SDC     ?= $(ADM_ROOT)/sdc/adm_pipe.sdc
TOP_NETLIST  ?= $(ADM_BUILD)/syn/adm_top/synth.v
TOP_SDC      ?= $(ADM_ROOT)/sdc/adm_top.sdc

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Further settings for every flow call, given on the command line.
PNR_ORFS_ARGS ?=

FLOW_SCRIPTS = $(ADM_ROOT)/flow/scripts

define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ADM_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(PNR_BUILD)/$(1) \
  ADM_ROOT=$(ADM_ROOT) ADM_BUILD=$(ADM_BUILD) \
  NUM_CORES=$(PNR_CORES_$(1)) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" \
  $(PNR_ORFS_ARGS) $(2)
endef

# STAGE STAMPS

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of its inputs, its steps and the stamp of the stage
# before, and is rewritten only when that hash differs, so the stage's
# database, which depends on the stamp, is remade only then.
STEPS_synth        = do-1_synth
STEPS_floorplan    = do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell
STEPS_grid         = do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
STEPS_global_place = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
STEPS_place        = do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
STEPS_cts          = do-4_1_cts do-4_cts
STEPS_global_route = do-5_1_grt
STEPS_route        = do-5_2_route
STEPS_final        = do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-klayout_tech do-klayout do-gds-merged

# $(1) stamp, $(2) stamp of the stage before, $(3) input files
define stamp
mkdir -p $(dir $(1))
{ cat $(2) $(3); echo "$(STEPS_$(basename $(notdir $(1)))) $(PNR_DONT_USE) $(PNR_ORFS_ARGS)"; } | sha256sum > $(1).new
cmp -s $(1).new $(1) || mv $(1).new $(1)
rm -f $(1).new
endef

.PHONY: pnr-force
pnr-force:

# The top's picture names its partitions, and the partition's names none of
# its cells.
PICTURE_NAMES_adm_pipe = false
PICTURE_NAMES_adm_top = true

# Highlight groups of the final pictures, in the GUI's colour order: green, yellow, cyan and magenta at the top
# for the crossbar, the through bus, the test clock controller and the pool sum
PICTURE_GROUPS_adm_pipe = u_ing* u_egr*
PICTURE_GROUPS_adm_top = u_xbar* u_thru* u_tcc* u_pool_sum*

# Scripts of the stage reports
REPORT_SCRIPTS = $(FLOW_SCRIPTS)/report_stage.tcl $(FLOW_SCRIPTS)/clock_trees.tcl

# STAGES OF ONE LEVEL

# $(1) short name (pipe, top), $(2) design, $(3) netlist, $(4) SDC, $(5) extra
# inputs of the first stage, $(6) floorplan script, $(7) grid script, $(8) pin
# script, $(9) script after the clock tree, $(10) script ahead of the
# placement's first repair, $(11) extra inputs of the final stage
define level_stages
$(1)_DIR     = $(PNR_BUILD)/$(2)
$(1)_RESULTS = $$($(1)_DIR)/results/asap7/$(2)/base
$(1)_STAMPS  = $$($(1)_DIR)/stamps

$$($(1)_STAMPS)/synth.hash: $(3) pnr-force
	@$$(call stamp,$$@,,$(3) $(4) $(5) $(ADM_ROOT)/flow/$(2)/config.mk $(ADM_ROOT)/flow/outline.mk $(ADM_ROOT)/tools/pnr.mk)
$$($(1)_STAMPS)/floorplan.hash: $$($(1)_STAMPS)/synth.hash pnr-force
	@$$(call stamp,$$@,$$<,$(FLOW_SCRIPTS)/$(6) $(FLOW_SCRIPTS)/tapcell.tcl $(FLOW_SCRIPTS)/scan_swap.tcl)
$$($(1)_STAMPS)/grid.hash: $$($(1)_STAMPS)/floorplan.hash pnr-force
	@$$(call stamp,$$@,$$<,$(FLOW_SCRIPTS)/$(7) $(FLOW_SCRIPTS)/$(8))
$$($(1)_STAMPS)/global_place.hash: $$($(1)_STAMPS)/grid.hash pnr-force
	@$$(call stamp,$$@,$$<,$(FLOW_SCRIPTS)/scan_stitch.tcl)
$$($(1)_STAMPS)/place.hash: $$($(1)_STAMPS)/global_place.hash pnr-force
	@$$(call stamp,$$@,$$<,$(FLOW_SCRIPTS)/dont_use.tcl $(if $(10),$(FLOW_SCRIPTS)/$(10)))
$$($(1)_STAMPS)/report.hash: $$($(1)_STAMPS)/place.hash pnr-force
	@$$(call stamp,$$@,$$<,$(REPORT_SCRIPTS))
$$($(1)_STAMPS)/cts.hash: $$($(1)_STAMPS)/place.hash pnr-force
	@$$(call stamp,$$@,$$<,$(if $(9),$(FLOW_SCRIPTS)/$(9) $(FLOW_SCRIPTS)/clock_trees.tcl $(FLOW_SCRIPTS)/clock_gates.tcl))
$$($(1)_STAMPS)/cts_report.hash: $$($(1)_STAMPS)/cts.hash pnr-force
	@$$(call stamp,$$@,$$<,$(REPORT_SCRIPTS))
$$($(1)_STAMPS)/global_route.hash: $$($(1)_STAMPS)/cts.hash pnr-force
	@$$(call stamp,$$@,$$<,)
$$($(1)_STAMPS)/global_route_report.hash: $$($(1)_STAMPS)/global_route.hash pnr-force
	@$$(call stamp,$$@,$$<,$(REPORT_SCRIPTS))
$$($(1)_STAMPS)/route.hash: $$($(1)_STAMPS)/global_route.hash pnr-force
	@$$(call stamp,$$@,$$<,$(if $(9),$(ADM_ROOT)/tools/route_repair.tcl $(FLOW_SCRIPTS)/port_buffers.tcl $(FLOW_SCRIPTS)/input_hold_trim.tcl))
$$($(1)_STAMPS)/route_report.hash: $$($(1)_STAMPS)/route.hash pnr-force
	@$$(call stamp,$$@,$$<,$(REPORT_SCRIPTS))
$$($(1)_STAMPS)/final.hash: $$($(1)_STAMPS)/route.hash $(11) $(FLOW_SCRIPTS)/gds_dates.py pnr-force
	@$$(call stamp,$$@,$$<,$(11) $(FLOW_SCRIPTS)/gds_dates.py)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/synth.hash
	mkdir -p $$($(1)_RESULTS)
	cp $(3) $$($(1)_RESULTS)/1_2_yosys.v
	cp $(4) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(call orfs,$(2),$(STEPS_synth))

$$($(1)_RESULTS)/2_3_floorplan_tapcell.odb: $$($(1)_STAMPS)/floorplan.hash $$($(1)_RESULTS)/1_synth.odb
	$$(call orfs,$(2),$(STEPS_floorplan))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_STAMPS)/grid.hash $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb
	$$(call orfs,$(2),$(STEPS_grid))

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_STAMPS)/global_place.hash $$($(1)_RESULTS)/2_floorplan.odb
	$$(call orfs,$(2),$(STEPS_global_place))

# Placement ends with a round of timing repair on the legal placement, whose
# result stands in for the stock 3_place database.
$$($(1)_RESULTS)/3_place.odb: $$($(1)_STAMPS)/place.hash $$($(1)_RESULTS)/3_3_place_gp.odb
	$$(call orfs,$(2),$(STEPS_place))
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$@

$$($(1)_DIR)/placed.def: $$($(1)_STAMPS)/report.hash $$($(1)_RESULTS)/3_place.odb
	$$(call orfs,$(2),run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=report_placed \
	  REPORT_STAGE=3_place REPORT_DIR=$$($(1)_DIR) REPORT_NAME=placed)

# The clock tree and global routing, each with its own report folder
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_STAMPS)/cts.hash $$($(1)_RESULTS)/3_place.odb
	$$(call orfs,$(2),$(STEPS_cts))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_STAMPS)/global_route.hash $$($(1)_RESULTS)/4_cts.odb
	$$(call orfs,$(2),$(STEPS_global_route))

$$($(1)_RESULTS)/5_2_route.odb: $$($(1)_STAMPS)/route.hash $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(2),$(STEPS_route))

$$($(1)_DIR)/cts/cts.def: $$($(1)_STAMPS)/cts_report.hash $$($(1)_RESULTS)/4_cts.odb
	$$(call orfs,$(2),run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=report_cts \
	  REPORT_STAGE=4_cts REPORT_DIR=$$($(1)_DIR)/cts REPORT_NAME=cts)

$$($(1)_DIR)/global_route/global_route.def: $$($(1)_STAMPS)/global_route_report.hash $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(2),run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=report_global_route \
	  REPORT_STAGE=5_1_grt REPORT_DIR=$$($(1)_DIR)/global_route REPORT_NAME=global_route)

$$($(1)_DIR)/route/route.def: $$($(1)_STAMPS)/route_report.hash $$($(1)_RESULTS)/5_2_route.odb
	$$(call orfs,$(2),run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=report_route \
	  REPORT_STAGE=5_2_route REPORT_DIR=$$($(1)_DIR)/route REPORT_NAME=route)

# Fillers, the final database and the merged GDS, named as sign-off reads them.
# The memories' cells, which the merge leaves empty, get their LEF pin shapes. The stream's record dates are
# cleared, so that the same layout always gives the same file.
$$($(1)_DIR)/final/$(2).gds: $$($(1)_STAMPS)/final.hash $$($(1)_RESULTS)/5_2_route.odb
	$$(call orfs,$(2),$(STEPS_final) $$(FINAL_ARGS_$(2)))
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.def $$(@D)/$(2).def
	$$(if $$(MEMORY_PIN_LEFS_$(2)),$(PYTHON_EXE) $(FLOW_SCRIPTS)/memory_pins_gds.py \
	  $$($(1)_RESULTS)/6_1_merged.gds $$(basename $$@)_dated.gds $$(MEMORY_PIN_LEFS_$(2)),cp $$($(1)_RESULTS)/6_1_merged.gds $$(basename $$@)_dated.gds)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds_dates.py $$(basename $$@)_dated.gds $$@
	rm $$(basename $$@)_dated.gds

# An error leaves the window open, so the session is given a time limit. The final picture leaves out the
# wires and colours the groups of cells.
$$($(1)_DIR)/layout.png: $$($(1)_DIR)/placed.def $(FLOW_SCRIPTS)/picture.tcl
	PICTURE_VIEWS=$$($(1)_DIR)/views.txt PICTURE_DEF=$$< PICTURE_PNG=$$@ PICTURE_SIZE=560 PICTURE_NAMES=$$(PICTURE_NAMES_$(2)) \
	  PICTURE_WIRES=true PICTURE_GROUPS="" \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash $(FLOW_SCRIPTS)/picture.tcl

$$($(1)_DIR)/final/layout.png: $$($(1)_DIR)/final/$(2).gds $$($(1)_DIR)/placed.def $(FLOW_SCRIPTS)/picture.tcl
	PICTURE_VIEWS=$$($(1)_DIR)/views.txt PICTURE_DEF=$$($(1)_DIR)/final/$(2).def PICTURE_PNG=$$@ PICTURE_SIZE=560 \
	  PICTURE_NAMES=$$(PICTURE_NAMES_$(2)) PICTURE_WIRES=false PICTURE_GROUPS="$$(PICTURE_GROUPS_$(2))" \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -no_splash $(FLOW_SCRIPTS)/picture.tcl

.PHONY: $(1)-floorplan $(1)-grid $(1)-global-place $(1)-place $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-picture $(1)-final-picture
$(1)-floorplan: $$($(1)_RESULTS)/2_3_floorplan_tapcell.odb
$(1)-grid: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-global-place: $$($(1)_RESULTS)/3_3_place_gp.odb
$(1)-place: $$($(1)_DIR)/placed.def
$(1)-cts: $$($(1)_DIR)/cts/cts.def
$(1)-global-route: $$($(1)_DIR)/global_route/global_route.def
$(1)-route: $$($(1)_DIR)/route/route.def
$(1)-final: $$($(1)_DIR)/final/$(2).gds
$(1)-picture: $$($(1)_DIR)/layout.png
$(1)-final-picture: $$($(1)_DIR)/final/layout.png
endef

# PARTITION

# The memories hold no layout in the kit: their pins go into the partition's GDS
# (flow/scripts/memory_pins_gds.py), which the top's GDS takes in.
MEMORY_NAMES = fakeregfile_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32
MEMORY_PIN_LEFS_adm_pipe = $(foreach name,$(MEMORY_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)
PYTHON_EXE ?= python3

# The routed partition takes the group clock spread in a repair ahead of the fillers. The stages before it
# never see the spread, so a change of the budget redoes only the final stage.
PIPE_SPREAD_SDC = $(ADM_ROOT)/sdc/adm_pipe_spread.sdc
PIPE_SPREAD_ECO = $(ADM_ROOT)/tools/spread_eco.tcl
FINAL_ARGS_adm_pipe = PRE_FILLCELL_TCL=$(PIPE_SPREAD_ECO) ADM_SPREAD_SDC=$(PIPE_SPREAD_SDC)

$(eval $(call level_stages,pipe,adm_pipe,$(PIPE_NETLIST),$(PIPE_SDC),,floorplan_pipe.tcl,pdn_pipe.tcl,pins_pipe.tcl,cts_pipe.tcl,,$(FLOW_SCRIPTS)/memory_pins_gds.py $(PIPE_SPREAD_SDC) $(PIPE_SPREAD_ECO)))

# Views of the routed partition for the top, from its final database and
# parasitics, in a flow variant of their own. Each corner is written in a
# session of its own, since with several corners loaded the fast view takes
# the slow corner's clock-to-output. The constraints are read in capture mode,
# which times functional and scan data at the core clock: in the flow's mode
# the shift clocks also time functional paths between groups, which shift
# never runs, and these gave the clock pins a minimum period of 1.34 ns. The
# abstract is written again afterwards with the pins left open.
PIPE_VIEWS = $(pipe_DIR)/views
PIPE_VIEW_RESULTS = $(pipe_DIR)/results/asap7/adm_pipe/views
PIPE_ABSTRACT = $(ADM_ROOT)/tools/abstract_lef.tcl
STEPS_views = do-generate_abstract FLOW_VARIANT=views SDC_FOR_VIEWS=1 SIGNOFF_MODE=capture

$(pipe_STAMPS)/views.hash: $(pipe_STAMPS)/final.hash pnr-force
	@$(call stamp,$@,$<,$(PIPE_ABSTRACT))

$(PIPE_VIEWS)/adm_pipe.lef: $(pipe_STAMPS)/views.hash $(pipe_DIR)/final/adm_pipe.gds
	mkdir -p $(PIPE_VIEW_RESULTS) $(PIPE_VIEWS)
	cp $(pipe_RESULTS)/6_final.odb $(pipe_RESULTS)/6_final.spef $(PIPE_VIEW_RESULTS)/
	cp $(PIPE_SDC) $(PIPE_VIEW_RESULTS)/6_final.sdc
	$(call orfs,adm_pipe,$(STEPS_views) CORNERS=slow)
	$(call orfs,adm_pipe,$(STEPS_views) CORNERS=fast)
	$(call orfs,adm_pipe,$(STEPS_views) CORNERS=typical)
	$(call orfs,adm_pipe,run FLOW_VARIANT=views RUN_SCRIPT=$(PIPE_ABSTRACT) RUN_LOG_NAME_STEM=abstract_lef)
	cd $(PIPE_VIEW_RESULTS) && cp adm_pipe_slow.lib adm_pipe_fast.lib adm_pipe_typical.lib adm_pipe.lef $(PIPE_VIEWS)/

.PHONY: pipe-views
pipe-views: $(PIPE_VIEWS)/adm_pipe.lef

# TOP

PIPE_VIEW_FILES = $(PIPE_VIEWS)/adm_pipe.lef $(PIPE_VIEWS)/adm_pipe_slow.lib $(PIPE_VIEWS)/adm_pipe_fast.lib
# Hooks of the top alone, read with its first stage
TOP_HOOKS = $(ADM_ROOT)/tools/global_place_top.tcl $(FLOW_SCRIPTS)/global_route_top.tcl \
  $(ADM_ROOT)/tools/route_repair_top.tcl $(FLOW_SCRIPTS)/vt_top.tcl

# The routed top gets hold on its inputs against the flat reference ahead of the fillers, and every net with a
# routing marker after that repair is routed again. The hook is set here and stamped with the final stage, so
# that a change to it reruns that stage alone.
TOP_PORT_HOLD = $(ADM_ROOT)/tools/port_hold_top.tcl $(FLOW_SCRIPTS)/port_hold_reference.tcl $(FLOW_SCRIPTS)/route_check_eco.tcl
FINAL_ARGS_adm_top = PRE_FILLCELL_TCL=$(ADM_ROOT)/tools/port_hold_top.tcl

# The top's GDS takes in the partition's.
$(eval $(call level_stages,top,adm_top,$(TOP_NETLIST),$(TOP_SDC),$(PIPE_VIEW_FILES) $(TOP_HOOKS),floorplan_top.tcl,pdn_top.tcl,pins_top.tcl,cts_top.tcl,place_top.tcl,$(pipe_DIR)/final/adm_pipe.gds $(TOP_PORT_HOLD)))

$(top_STAMPS)/synth.hash: $(PIPE_VIEWS)/adm_pipe.lef

# CHECKS

# Misses listed in the pending file are reported as open and don't fail.
PNR_PENDING ?= $(ADM_ROOT)/signoff/pending

.PHONY: pipe-check top-check pnr-check-faults
pipe-check: $(pipe_DIR)/placed.def
	status=0; \
	python3 $(ADM_ROOT)/checks/placed_design --def $< --views $(pipe_DIR)/views.txt --sdc $(PIPE_SDC) \
	  --log $(pipe_DIR)/placed_design.log || status=1; \
	python3 $(ADM_ROOT)/checks/floorplan_targets --level adm_pipe --def $< --views $(pipe_DIR)/views.txt \
	  --config $(ADM_ROOT)/flow/adm_pipe/config.mk --netlist $(PIPE_NETLIST) \
	  --chains $(pipe_RESULTS)/adm_pipe_scan_chains.tsv --pending $(PNR_PENDING) || status=1; \
	exit $$status

top-check: $(top_DIR)/placed.def
	status=0; \
	python3 $(ADM_ROOT)/checks/placed_design --def $< --views $(top_DIR)/views.txt --sdc $(TOP_SDC) \
	  --log $(top_DIR)/placed_design.log || status=1; \
	python3 $(ADM_ROOT)/checks/floorplan_targets --level adm_top --def $< --views $(top_DIR)/views.txt \
	  --config $(ADM_ROOT)/flow/adm_top/config.mk \
	  --chains $(top_RESULTS)/adm_top_scan_chains.tsv --pending $(PNR_PENDING) || status=1; \
	exit $$status

# Both checks must fail on a copy of the placed partition with faults written in.
pnr-check-faults: $(pipe_DIR)/placed.def
	python3 $(ADM_ROOT)/tests/cases/placed_faults.py --def $< --views $(pipe_DIR)/views.txt --sdc $(PIPE_SDC) \
	  --config $(ADM_ROOT)/flow/adm_pipe/config.mk --netlist $(PIPE_NETLIST) \
	  --chains $(pipe_RESULTS)/adm_pipe_scan_chains.tsv --out $(pipe_DIR)/faults
