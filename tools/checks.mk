POPPY ?= poppy
CHECKS_DIR ?= build/checks

# FOUR-STATE RESET CHECK
# FOUR_STATE_RTL may name a copy of rtl/ with a planted fault, to see the check fail.
FOUR_STATE_RTL ?= rtl
FOUR_STATE_SEEDS ?= 1 2 3

.PHONY: check-four-state
check-four-state:
	mkdir -p $(CHECKS_DIR)/four_state
	@for seed in $(FOUR_STATE_SEEDS); do \
	  log=$(CHECKS_DIR)/four_state/seed$$seed.log; \
	  $(POPPY) sim -y $(FOUR_STATE_RTL) -y models +libext+.sv checks/four_state_tb.sv \
	    --top four_state_tb --seed $$seed > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(UNKNOWN|cycles|ERROR)" $$log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q "FOUR-STATE PASS" $$log; then \
	    echo "FOUR-STATE FAIL: seed $$seed, simulator exit $$status, log $$log"; \
	    exit 1; \
	  fi; \
	done; \
	echo "FOUR-STATE PASS: seeds $(FOUR_STATE_SEEDS)"

# SCAN NETLISTS
# LEVEL=adm_pipe or adm_top. Each level's database after scan stitching is written out as Verilog, unless
# SCAN_NETLIST_<level> names a netlist. The top is checked with the partition's netlist in all eight instances.
LAYPNR ?= laypnr
LEVEL ?= adm_pipe
SCAN_DB_adm_pipe ?= build/pnr/adm_pipe/results/asap7/adm_pipe/base/3_place.odb
SCAN_DB_adm_top ?= build/pnr/adm_top/results/asap7/adm_top/base/3_place.odb
SCAN_CHAINS_adm_pipe ?= $(dir $(SCAN_DB_adm_pipe))adm_pipe_scan_chains.tsv
SCAN_CHAINS_adm_top ?= $(dir $(SCAN_DB_adm_top))adm_top_scan_chains.tsv
SCAN_NETLIST_adm_pipe ?=
SCAN_NETLIST_adm_top ?=
SCAN_LEVELS_adm_pipe = adm_pipe
SCAN_LEVELS_adm_top = adm_top adm_pipe
SCAN_PIPE_NETLIST = $(if $(filter adm_top,$(LEVEL)),--pipe-netlist $(1)/adm_pipe.v)
SCAN_PIPE_ARGS = $(call SCAN_PIPE_NETLIST,$(1)) $(if $(filter adm_top,$(LEVEL)),--pipe-chains $(SCAN_CHAINS_adm_pipe))

# $(call scan-netlists,FOLDER,CHECK NAME)
define scan-netlists
	@test -n "$(SCAN_LEVELS_$(LEVEL))" || { echo "$(2) FAIL: LEVEL must be adm_pipe or adm_top"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	@for level in $(SCAN_LEVELS_$(LEVEL)); do \
	  case $$level in \
	    adm_pipe) netlist="$(SCAN_NETLIST_adm_pipe)"; database=$(SCAN_DB_adm_pipe) ;; \
	    adm_top) netlist="$(SCAN_NETLIST_adm_top)"; database=$(SCAN_DB_adm_top) ;; \
	  esac; \
	  if [ -n "$$netlist" ]; then \
	    cp $$netlist $(1)/$$level.v || { echo "$(2) FAIL: no netlist $$netlist"; exit 1; }; \
	  elif [ -f $$database ]; then \
	    NETLIST_DATABASE=$$database NETLIST_FILE=$(1)/$$level.v \
	      $(LAYPNR) -exit tools/write_netlist.tcl > $(1)/$$level.log 2>&1 && [ -s $(1)/$$level.v ] \
	      || { echo "$(2) FAIL: could not write $$database as Verilog ($(1)/$$level.log)"; exit 1; }; \
	  else \
	    echo "$(2) FAIL: no database $$database"; exit 1; \
	  fi; \
	done
endef

# SCAN SHIFT SIMULATION
SCAN_SEED ?= 1
SHIFT_OUT = $(CHECKS_DIR)/scan_shift/$(LEVEL)

# The simulation reads the chain definitions traced from the same netlists. These files are the hand-off's.
# $(call scan-definitions,FOLDER)
scan-definitions = checks/scan_chains $(LEVEL) --netlist $(1)/$(LEVEL).v $(call SCAN_PIPE_NETLIST,$(1)) \
  --out $(1)/$(LEVEL)_chain_definitions.tsv

# $(call scan-shift-sim,FOLDER)
scan-shift-sim = $(POPPY) sim -f $(1)/files.f --top scan_shift_tb --seed $(SCAN_SEED) -nospecify --threads 2 \
  --build-threads 2 > $(1)/run.log 2>&1

.PHONY: check-scan-shift
check-scan-shift:
	$(call scan-netlists,$(SHIFT_OUT),SCAN-SHIFT)
	$(call scan-definitions,$(SHIFT_OUT))
	checks/scan_shift_bench $(LEVEL) --netlist $(SHIFT_OUT)/$(LEVEL).v \
	  --chains $(SHIFT_OUT)/$(LEVEL)_chain_definitions.tsv $(call SCAN_PIPE_NETLIST,$(SHIFT_OUT)) --out $(SHIFT_OUT)
	@$(call scan-shift-sim,$(SHIFT_OUT)); \
	status=$$?; \
	grep -E "^(ERROR|chains|largest|functional)" $(SHIFT_OUT)/run.log | head -24; \
	if [ $$status -ne 0 ] || ! grep -q "SCAN-SHIFT PASS" $(SHIFT_OUT)/run.log; then \
	  echo "SCAN-SHIFT FAIL: $(LEVEL), simulator exit $$status, log $(SHIFT_OUT)/run.log"; \
	  exit 1; \
	fi; \
	grep "SCAN-SHIFT PASS" $(SHIFT_OUT)/run.log

# The same simulation on a copy of the level's netlist in which one scan flop's SE follows a functional input.
# It passes only when the simulation fails with shift errors on that flop's chain.
SCAN_FAULT_INPUT_adm_pipe ?= desc_valid
SCAN_FAULT_INPUT_adm_top ?= thru_in[0]
SHIFT_FAULT_OUT = $(CHECKS_DIR)/scan_shift_fault/$(LEVEL)

.PHONY: check-scan-shift-fault
check-scan-shift-fault:
	$(call scan-netlists,$(SHIFT_FAULT_OUT),SCAN-SHIFT-FAULT)
	$(call scan-definitions,$(SHIFT_FAULT_OUT))
	checks/scan_shift_bench $(LEVEL) --netlist $(SHIFT_FAULT_OUT)/$(LEVEL).v \
	  --chains $(SHIFT_FAULT_OUT)/$(LEVEL)_chain_definitions.tsv $(call SCAN_PIPE_NETLIST,$(SHIFT_FAULT_OUT)) \
	  --out $(SHIFT_FAULT_OUT) --plant-fault '$(SCAN_FAULT_INPUT_$(LEVEL))'
	@$(call scan-shift-sim,$(SHIFT_FAULT_OUT)); \
	status=$$?; \
	grep -m 3 "^ERROR chain" $(SHIFT_FAULT_OUT)/run.log; \
	grep -E "^(chains|largest|functional)" $(SHIFT_FAULT_OUT)/run.log; \
	if [ $$status -ne 0 ] && grep -q "SCAN-SHIFT FAIL: [0-9]* errors in shift" $(SHIFT_FAULT_OUT)/run.log \
	  && grep "^ERROR " $(SHIFT_FAULT_OUT)/run.log | grep -q -F -f $(SHIFT_FAULT_OUT)/fault.txt; then \
	  echo "SCAN-SHIFT FAULT CAUGHT: $(LEVEL), errors on $$(cat $(SHIFT_FAULT_OUT)/fault.txt), where one flop's SE is the complement of $(SCAN_FAULT_INPUT_$(LEVEL))"; \
	else \
	  echo "SCAN-SHIFT FAULT MISSED: $(LEVEL), simulator exit $$status, log $(SHIFT_FAULT_OUT)/run.log"; \
	  exit 1; \
	fi

# The chain definitions and the simulation that reads them must each fail on a copy of the partition with a
# broken chain or a cell of another group, and on definitions with a wrong inversion count.
SCAN_CHAIN_FAULTS = $(CHECKS_DIR)/scan_chain_faults

.PHONY: check-scan-chain-faults
check-scan-chain-faults: LEVEL = adm_pipe
check-scan-chain-faults:
	$(call scan-netlists,$(SCAN_CHAIN_FAULTS),SCAN-CHAIN-FAULTS)
	tests/cases/scan_chain_faults.py --netlist $(SCAN_CHAIN_FAULTS)/adm_pipe.v --out $(SCAN_CHAIN_FAULTS) \
	  --simulator "$(POPPY) sim --seed $(SCAN_SEED) -nospecify --threads 2 --build-threads 2"

# SCAN TARGETS
TARGETS_OUT = $(CHECKS_DIR)/scan_targets/$(LEVEL)

.PHONY: check-scan-targets
check-scan-targets:
	$(call scan-netlists,$(TARGETS_OUT),SCAN-TARGETS)
	checks/scan_targets $(LEVEL) --netlist $(TARGETS_OUT)/$(LEVEL).v --chains $(SCAN_CHAINS_$(LEVEL)) \
	  $(call SCAN_PIPE_ARGS,$(TARGETS_OUT))

# STATIC IR DROP
# LEVEL=adm_pipe or adm_top, on the layout, parasitics and workload power of the level's sign-off run. The top
# takes each partition's power from the partition's own result, and the flow's bump files as its sources.
IR_OUT ?= $(CHECKS_DIR)/ir_drop
IR_SIGNOFF_adm_pipe ?= build/signoff/adm_pipe
IR_SIGNOFF_adm_top ?= build/signoff/adm_top
IR_PADS_adm_top ?= build/pnr/adm_top/results/asap7/adm_top/base/bumps_NET.csv
IR_ARGS_adm_top = --partition $(IR_OUT)/adm_pipe/summary.json --lef build/pnr/adm_pipe/views/adm_pipe.lef \
  --sources $(IR_PADS_adm_top)

.PHONY: check-ir-drop
check-ir-drop:
	@test -n "$(IR_SIGNOFF_$(LEVEL))" || { echo "IR-DROP FAIL: LEVEL must be adm_pipe or adm_top"; exit 1; }
	checks/ir_drop $(LEVEL) --signoff $(IR_SIGNOFF_$(LEVEL)) --out $(IR_OUT)/$(LEVEL) --tool "$(LAYPNR) -exit" \
	  $(IR_ARGS_$(LEVEL))

# The IR faults must fail: the partition with one short supply pin shape a rail, inputs missing, and the top with
# its first VDD pad off the die. The last needs the partition's result of check-ir-drop.
IR_FAULTS = $(IR_OUT)/faults

.PHONY: check-ir-drop-faults
check-ir-drop-faults:
	rm -rf $(IR_FAULTS)
	mkdir -p $(IR_FAULTS)/signoff/layout
	ln -s $(abspath $(IR_SIGNOFF_adm_pipe))/power $(abspath $(IR_SIGNOFF_adm_pipe))/parasitics $(IR_FAULTS)/signoff/
	FLOW_HOME=$(FLOW_HOME) FAULT_DEF=$(IR_SIGNOFF_adm_pipe)/layout/final.def FAULT_OUT=$(IR_FAULTS)/signoff/layout/final.def \
	  $(LAYPNR) -exit tests/cases/ir_faults.tcl > $(IR_FAULTS)/def.log 2>&1
	! checks/ir_drop adm_pipe --signoff $(IR_FAULTS)/signoff --out $(IR_FAULTS)/pins --tool "$(LAYPNR) -exit" \
	  > $(IR_FAULTS)/pins.log
	grep -E "^    (func|shift): VDD drop" $(IR_FAULTS)/pins.log
	! checks/ir_drop adm_pipe --signoff $(IR_FAULTS)/no_signoff --out $(IR_FAULTS)/missing --tool "$(LAYPNR) -exit" \
	  > $(IR_FAULTS)/missing.log
	grep "IR-DROP FAIL: adm_pipe, inputs missing" $(IR_FAULTS)/missing.log
	awk 'NR == 1 {$$1 = "-100.000,"} {print}' $(subst NET,VDD,$(IR_PADS_adm_top)) > $(IR_FAULTS)/pads_VDD.csv
	cp $(subst NET,VSS,$(IR_PADS_adm_top)) $(IR_FAULTS)/pads_VSS.csv
	! checks/ir_drop adm_top --signoff $(IR_SIGNOFF_adm_top) --out $(IR_FAULTS)/pads --tool "$(LAYPNR) -exit" \
	  $(subst $(IR_PADS_adm_top),$(IR_FAULTS)/pads_NET.csv,$(IR_ARGS_adm_top)) > $(IR_FAULTS)/pads.log
	grep "VDD pad at (-100.000, .*) covers no shape" $(IR_FAULTS)/pads.log
	@echo "IR-DROP FAULTS CAUGHT"

# HAND-OFF SESSIONS
# Each timing model, the top's abstract and each netlist with physical cells is written in a layout tool
# session of its own (checks/write_views.tcl). The Makefile names the inputs and the files.
HANDOFF_THREADS ?= 2
VIEW_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
VIEW_LIBERTY_STEMS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
VIEW_MACROS = fakeregfile_32x46 fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32

# $(call view-liberty,LEVEL,MODE_CORNER): the kit at that corner, the memories, and at the top the partition's
# model of the same mode and corner
view-liberty = $(foreach vt,RVT LVT SLVT,$(foreach stem,$(VIEW_LIBERTY_STEMS),\
  $(VIEW_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(lastword $(subst _, ,$(2))),$(stem)))) \
  $(VIEW_MACROS:%=$(VIEW_LIB_DIR)/%.lib) $(if $(filter adm_top,$(1)),$(HANDOFF_DIR)/adm_pipe/adm_pipe_$(2).lib)

# $(call view-lef,LEVEL)
view-lef = $(VIEW_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(VIEW_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(VIEW_MACROS:%=$(VIEW_LEF_DIR)/%.lef) \
  $(if $(filter adm_top,$(1)),$(HANDOFF_DIR)/adm_pipe/adm_pipe.lef)

# $(call view-session,LEVEL,LOG NAME,SETTINGS)
define view-session
	@echo "HANDOFF $(1) $(2)"
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@env VIEW_LEF="$$(printf '%s\n' $(call view-lef,$(1)))" VIEW_SIGNOFF=$(HANDOFF_SIGNOFF_$(1)) \
	  VIEW_DEF=$(HANDOFF_SIGNOFF_$(1))/layout/final.def $(3) \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit checks/write_views.tcl > $(HANDOFF_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { echo "HANDOFF FAIL: $(1) $(2), $(HANDOFF_DIR)/$(1)/logs/$(2).log"; exit 1; }
endef

# $(call view-liberty-session,LEVEL,MODE_CORNER)
define view-liberty-session
	$(call view-session,$(1),$(2),VIEW_LIBERTY="$$(printf '%s\n' $(call view-liberty,$(1),$(2)))" \
	  VIEW_SPEF=$(HANDOFF_SIGNOFF_$(1))/parasitics/$(lastword $(subst _, ,$(2))).spef VIEW_SDC=sdc/$(1).sdc \
	  SIGNOFF_MODE=$(firstword $(subst _, ,$(2))) VIEW_LIB_NAME=$(1)_$(2) VIEW_LIB_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib)
	@test -s $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib || { echo "HANDOFF FAIL: no $(1)_$(2).lib"; exit 1; }
endef

# $(call view-netlist-session,LEVEL)
define view-netlist-session
	$(call view-session,$(1),physical_netlist,VIEW_LIBERTY="$$(printf '%s\n' $(call view-liberty,$(1),func_SS))" \
	  VIEW_NETLIST_OUT=$(HANDOFF_DIR)/$(1)/$(1)_physical.v)
	@test -s $(HANDOFF_DIR)/$(1)/$(1)_physical.v || { echo "HANDOFF FAIL: no $(1)_physical.v"; exit 1; }
endef

# The top's abstract is made as the partition's is, from its final database, in a folder of its own.
# $(call view-abstract-session,DATABASE,LEF)
define view-abstract-session
	rm -rf $(dir $(2))abstract
	mkdir -p $(dir $(2))abstract $(dir $(2))logs
	ln -s $(abspath $(1)) $(dir $(2))abstract/6_final.odb
	RESULTS_DIR=$(dir $(2))abstract DESIGN_NAME=$(basename $(notdir $(2))) \
	  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit tools/abstract_lef.tcl > $(dir $(2))logs/abstract.log 2>&1 \
	  || { echo "HANDOFF FAIL: abstract of $(1), $(dir $(2))logs/abstract.log"; exit 1; }
	mv $(dir $(2))abstract/$(notdir $(2)) $(2)
	rm -rf $(dir $(2))abstract
endef

# THRESHOLD MIX BY STAGE
# The level's logic cells by threshold at each saved stage, and what each stage added and changed
# (checks/vt_stages). One layout tool session for each database.
VT_LEVEL ?= adm_top
VT_STAGE_NAMES ?= 3_6_place_repair_timing 4_1_cts 5_1_grt 5_2_route 6_final
VT_DIR = build/checks/vt_stages/$(VT_LEVEL)

.PHONY: vt-stages
vt-stages:
	@mkdir -p $(VT_DIR)
	@for stage in $(VT_STAGE_NAMES); do \
	  VT_DB=$(PNR_BUILD)/$(VT_LEVEL)/results/asap7/$(VT_LEVEL)/base/$$stage.odb VT_OUT=$(VT_DIR)/$$stage.txt \
	    $(LAYPNR) -threads 1 -exit checks/vt_stages.tcl > $(VT_DIR)/$$stage.log 2>&1 \
	    || { echo "VT-STAGES FAIL: $$stage, $(VT_DIR)/$$stage.log"; exit 1; }; \
	done
	set -o pipefail; checks/vt_stages $(foreach stage,$(VT_STAGE_NAMES),$(stage)=$(VT_DIR)/$(stage).txt) | tee $(VT_DIR)/summary.txt
