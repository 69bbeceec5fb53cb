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
SCAN_PIPE_ARGS = $(if $(filter adm_top,$(LEVEL)),--pipe-netlist $(1)/adm_pipe.v --pipe-chains $(SCAN_CHAINS_adm_pipe))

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

.PHONY: check-scan-shift
check-scan-shift:
	$(call scan-netlists,$(SHIFT_OUT),SCAN-SHIFT)
	checks/scan_shift_bench $(LEVEL) --netlist $(SHIFT_OUT)/$(LEVEL).v --chains $(SCAN_CHAINS_$(LEVEL)) \
	  $(call SCAN_PIPE_ARGS,$(SHIFT_OUT)) --out $(SHIFT_OUT)
	@$(POPPY) sim -f $(SHIFT_OUT)/files.f --top scan_shift_tb --seed $(SCAN_SEED) -nospecify --threads 2 \
	  --build-threads 2 > $(SHIFT_OUT)/run.log 2>&1; \
	status=$$?; \
	grep -E "^(ERROR|chains|largest)" $(SHIFT_OUT)/run.log | head -24; \
	if [ $$status -ne 0 ] || ! grep -q "SCAN-SHIFT PASS" $(SHIFT_OUT)/run.log; then \
	  echo "SCAN-SHIFT FAIL: $(LEVEL), simulator exit $$status, log $(SHIFT_OUT)/run.log"; \
	  exit 1; \
	fi; \
	grep "SCAN-SHIFT PASS" $(SHIFT_OUT)/run.log

# SCAN TARGETS
TARGETS_OUT = $(CHECKS_DIR)/scan_targets/$(LEVEL)

.PHONY: check-scan-targets
check-scan-targets:
	$(call scan-netlists,$(TARGETS_OUT),SCAN-TARGETS)
	checks/scan_targets $(LEVEL) --netlist $(TARGETS_OUT)/$(LEVEL).v --chains $(SCAN_CHAINS_$(LEVEL)) \
	  $(call SCAN_PIPE_ARGS,$(TARGETS_OUT))
