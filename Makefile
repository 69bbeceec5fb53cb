SHELL := /bin/bash

ADM_ROOT  := $(abspath .)
ADM_BUILD := $(ADM_ROOT)/build
SIGNOFF_CORES ?= 8

include tools/tools.mk
include flow/flow.mk
include protocol/model.mk
include tools/checks.mk

.PHONY: all check bench mutants hol-bench rate-bench unit unit-tcc unit-plane early syn place signoff handoff clean

all: place

# CI SUITE
# The test command named in the README. Each step writes its own verdict line,
# and the suite ends with a count of passed and failed steps.
check:
	checks/run_suite

# FUNCTION
bench:
	signoff run signoff/adm_pipe.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/adm_pipe.bench
	signoff run signoff/adm_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/adm_top.bench

mutants:
	signoff run signoff/adm_top.toml --only bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/adm_top.mutants

# LAYOUT
syn: syn-pipe syn-top

place: pipe-place

# EARLY CONSTRAINT CHECK
early: pipe-place syn-top
	signoff run signoff/adm_pipe.toml --early build/pnr/adm_pipe/placed.def -j $(SIGNOFF_CORES) --out build/signoff/adm_pipe.early
	signoff run signoff/adm_top.toml --early build/syn/adm_top/synth.v -j $(SIGNOFF_CORES) --out build/signoff/adm_top.early

# SIGN-OFF
# Both levels through the command, then the project's own checks on their outputs (checks/run_signoff).
signoff: pipe-final top-final
	SIGNOFF_CORES=$(SIGNOFF_CORES) checks/run_signoff

# GROUP CLOCK SPREAD
# Each partition's four group clocks at its pins on the top's final layout, at SS and FF. The budget is the
# spread that the top's tree is built to, and the partition is signed off with the same spread as source
# latency on its group clocks (sdc/adm_pipe_spread.sdc). The faults must fail: a budget of 0.5 ps, two buffers
# ahead of one group pin, and a clock entry net without parasitics.
GROUP_SPREAD_BUDGET_PS = 8
SPREAD_SIGNOFF ?= build/signoff/adm_top
SPREAD_VIEWS ?= build/pnr/adm_pipe/views
SPREAD_OUT ?= build/checks/group_spread

.PHONY: check-group-spread check-group-spread-faults
check-group-spread:
	checks/group_spread $(SPREAD_SIGNOFF) --views $(SPREAD_VIEWS) --budget $(GROUP_SPREAD_BUDGET_PS) --out $(SPREAD_OUT)

check-group-spread-faults:
	tests/cases/group_spread_faults.py $(SPREAD_SIGNOFF) --views $(SPREAD_VIEWS) --budget $(GROUP_SPREAD_BUDGET_PS) \
	  --out $(SPREAD_OUT)/faults

# MODE CHANGE TIMING
# The paths from test_mode, which every sign-off mode holds by case analysis, flat at SS and FF with the
# constraints of all modes, and a session with test_mode's budget raised to 90 % of the period, which must miss.
MODE_PIPE_SIGNOFF ?= build/signoff/adm_pipe
MODE_TOP_SIGNOFF ?= build/signoff/adm_top
MODE_OUT ?= build/checks/mode_change_timing

.PHONY: check-mode-change-timing check-test-mode-budget
check-mode-change-timing:
	checks/mode_change_timing $(MODE_PIPE_SIGNOFF) $(MODE_TOP_SIGNOFF) --out $(MODE_OUT)

# The same paths at the specification's 500 ps for test_mode at the pin (40 % of the period), at SS, where the
# constraints give 250 ps. This is a listed miss.
TEST_MODE_SHARE = 0.4
check-test-mode-budget:
	checks/mode_change_timing $(MODE_PIPE_SIGNOFF) $(MODE_TOP_SIGNOFF) --out $(MODE_OUT)_budget \
	  --budget $(TEST_MODE_SHARE) --corners SS --fault-budget 0

# DRC WINDOWS
# The sign-off DRC draws a share of the die's windows. This lists which of the partition's memories lay inside
# a window of the DRC runs named in DRC_RUNS (sign-off output folders), and fails while one never has. The top's
# target does the same for the eighty memories of its partitions.
DRC_RUNS ?= build/signoff/adm_pipe
DRC_RUNS_TOP ?= build/signoff/adm_top

.PHONY: check-drc-windows check-drc-windows-top
DRC_WINDOW_JOBS ?= 1

check-drc-windows:
	checks/drc_windows $(DRC_RUNS) --jobs $(DRC_WINDOW_JOBS)

check-drc-windows-top:
	checks/drc_windows $(DRC_RUNS_TOP) --jobs $(DRC_WINDOW_JOBS) --def build/pnr/adm_top/final/adm_top.def \
	  --gds build/pnr/adm_top/final/adm_top.gds \
	  --partition build/pnr/adm_pipe/final/adm_pipe.def build/pnr/adm_pipe/final/adm_pipe.gds

# IR MAPS
# The committed pictures in runs/ of the own IR check's worse rail, per level and mode, from an IR_OUT that holds
# both levels' results.
IR_MAP_WIDTH_adm_pipe = 180
IR_MAP_WIDTH_adm_top = 280

.PHONY: ir-maps
ir-maps:
	$(foreach level,adm_pipe adm_top,$(foreach mode,func shift,\
	  checks/ir_map $(IR_OUT)/$(level) $(mode) runs/ir_$(level)_$(mode).png --width $(IR_MAP_WIDTH_$(level)) &&)) true

# HAND-OFF
# Views of both levels for chip integration, from each level's final database and the files of its sign-off
# run. A timing model is written for each mode and corner in a session of its own, with that corner's
# parasitics, and the top's reads the partition's model of the same mode and corner.
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF_adm_pipe ?= build/signoff/adm_pipe
HANDOFF_SIGNOFF_adm_top ?= build/signoff/adm_top
HANDOFF_LEVELS = adm_pipe adm_top
HANDOFF_JOBS ?= 2
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift capture
HANDOFF_TIMING = func_SS func_TT func_FF shift_SS shift_FF

# The partition's abstract is the flow's, which the top was routed and signed off with. The top's is made
# from its final database in the same way, and its supply pins keep their shapes on the supply layer alone.
HANDOFF_SUPPLY_LAYER_adm_pipe = M5
HANDOFF_SUPPLY_LAYER_adm_top = M9
HANDOFF_PIPE_LEF ?= build/pnr/adm_pipe/views/adm_pipe.lef
HANDOFF_TOP_DATABASE ?= build/pnr/adm_top/results/asap7/adm_top/base/6_final.odb

# The SDC of each mode is the one sign-off judged the slow corner with, written out in full by its timer.
HANDOFF_SDC_CORNER = SS

handoff-files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _physical.v $(HANDOFF_CORNERS:%=_%.spef) \
  $(HANDOFF_MODES:%=_%.sdc) $(HANDOFF_TIMING:%=_%.lib))

# $(call handoff-rules,LEVEL)
define handoff-rules
$(HANDOFF_DIR)/$(1)/$(1).gds: build/pnr/$(1)/final/$(1).gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_SIGNOFF_$(1))/layout/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/%.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_SIGNOFF_$(1))/timing/%/$(HANDOFF_SDC_CORNER)/effective.sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_physical.v: $(HANDOFF_SIGNOFF_$(1))/layout/final.def $(if $(filter adm_top,$(1)),\
  $(HANDOFF_DIR)/adm_pipe/adm_pipe.lef $(HANDOFF_DIR)/adm_pipe/adm_pipe_func_SS.lib)
	$$(call view-netlist-session,$(1))

$(HANDOFF_TIMING:%=$(HANDOFF_DIR)/$(1)/$(1)_%.lib): $(HANDOFF_DIR)/$(1)/$(1)_%.lib: \
  $(HANDOFF_SIGNOFF_$(1))/layout/final.def sdc/$(1).sdc $(if $(filter adm_top,$(1)),\
  $(HANDOFF_DIR)/adm_pipe/adm_pipe.lef $(HANDOFF_DIR)/adm_pipe/adm_pipe_%.lib)
	$$(call view-liberty-session,$(1),$$*)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-rules,$(level))))

$(HANDOFF_DIR)/adm_pipe/adm_pipe.lef: $(HANDOFF_PIPE_LEF)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/adm_top/adm_top.lef: $(HANDOFF_TOP_DATABASE)
	$(call view-abstract-session,$<,$@)
	$(PYTHON_EXE) checks/supply_pins $@ --layer $(HANDOFF_SUPPLY_LAYER_adm_top)

# CHAIN DEFINITIONS AND IR REPORTS
# Their own steps write them. The hand-off copies the files named here, keeping their paths below the folder,
# and fails on any that is missing.
HANDOFF_CHAINS_DIR_adm_pipe ?= build/signoff/own/scan_shift/adm_pipe
HANDOFF_CHAINS_DIR_adm_top ?= build/signoff/own/scan_shift/adm_top
HANDOFF_CHAINS_adm_pipe ?= adm_pipe_chain_definitions.tsv
HANDOFF_CHAINS_adm_top ?= adm_top_chain_definitions.tsv
HANDOFF_IR_DIR_adm_pipe ?= build/signoff/own/ir_drop/adm_pipe
HANDOFF_IR_DIR_adm_top ?= build/signoff/own/ir_drop/adm_top
HANDOFF_IR_adm_pipe ?= summary.txt func/ir.log shift/ir.log
HANDOFF_IR_adm_top ?= summary.txt func/ir.log shift/ir.log

# $(call handoff-copy,FOLDER,FILES,DESTINATION)
define handoff-copy
	@for file in $(2); do \
	  test -s $(1)/$$file || { echo "HANDOFF FAIL: $(1)/$$file is missing"; exit 1; }; \
	done
	mkdir -p $(3)
	cd $(1) && cp --parents $(2) $(abspath $(3))/

endef

.PHONY: handoff handoff-views handoff-chains handoff-ir handoff-check handoff-check-faults
handoff: handoff-views handoff-chains handoff-ir

# Every view is made anew, so that none is left from another sign-off run.
handoff-views:
	rm -rf $(HANDOFF_LEVELS:%=$(HANDOFF_DIR)/%)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach level,$(HANDOFF_LEVELS),$(call handoff-files,$(level)))

handoff-chains:
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff-copy,$(HANDOFF_CHAINS_DIR_$(level)),$(HANDOFF_CHAINS_$(level)),$(HANDOFF_DIR)/$(level)/chains))

handoff-ir:
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff-copy,$(HANDOFF_IR_DIR_$(level)),$(HANDOFF_IR_$(level)),$(HANDOFF_DIR)/$(level)/ir))

# VIEW CHECK
# Every LEF and Liberty view is read in the layout tool and every GDS in KLayout. Pins and directions are held
# to the RTL's ports of the level, and each LEF's size to its GDS's outline.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_RTL = $(RTL_SOURCES) $(sort $(wildcard models/*.sv))
HANDOFF_GDS_BLOCKS_adm_top = adm_pipe

# $(call handoff-view-check,LEVEL,LEF,LIBERTY,GDS,OUTPUT)
handoff-view-check = $(PYTHON_EXE) checks/handoff_views $(1) --rtl $(HANDOFF_RTL) --tech-lef $(HANDOFF_TECH_LEF) \
  --lef $(2) --liberty $(3) --gds $(4) --supply-layer $(HANDOFF_SUPPLY_LAYER_$(1)) \
  --gds-blocks $(HANDOFF_GDS_BLOCKS_$(1)) --out $(5)

handoff-check:
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff-view-check,$(level),$(HANDOFF_DIR)/$(level)/$(level).lef,\
	  $(HANDOFF_TIMING:%=$(HANDOFF_DIR)/$(level)/$(level)_%.lib),$(HANDOFF_DIR)/$(level)/$(level).gds,\
	  $(HANDOFF_CHECK_DIR)/$(level)) || status=1;) \
	exit $$status

# The view check must fail on copies of the partition's views with one LEF pin taken out, one Liberty pin
# renamed, the LEF's width changed, or a file cut short. CI runs it on the flow's views of the partition.
HANDOFF_FAULT_LEF ?= $(HANDOFF_DIR)/adm_pipe/adm_pipe.lef
HANDOFF_FAULT_LIBERTY ?= $(HANDOFF_DIR)/adm_pipe/adm_pipe_func_SS.lib
HANDOFF_FAULT_GDS ?= $(HANDOFF_DIR)/adm_pipe/adm_pipe.gds

handoff-check-faults:
	$(PYTHON_EXE) tests/cases/handoff_faults.py --lef $(HANDOFF_FAULT_LEF) --liberty $(HANDOFF_FAULT_LIBERTY) \
	  --gds $(HANDOFF_FAULT_GDS) --out $(HANDOFF_CHECK_DIR)/faults \
	  --check "$(call handoff-view-check,adm_pipe,{lef},{liberty},{gds},{out})"

clean:
	rm -rf build/syn build/pnr build/signoff build/protocol

# HEAD-OF-LINE BENCH
# Two sources share two destinations in different orders; each must hold one request a cycle.
HOL_DIR = build/hol
hol-bench:
	mkdir -p $(HOL_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module adm_hol_tb -Mdir $(HOL_DIR)/obj \
	  tb/adm_hol_tb.sv rtl/*.sv models/*.sv > $(HOL_DIR)/build.log 2>&1 || { tail -20 $(HOL_DIR)/build.log; exit 1; }
	$(HOL_DIR)/obj/Vadm_hol_tb +period_ns=1.25 > $(HOL_DIR)/run.log 2>&1
	grep -E "FIGURE|BENCH" $(HOL_DIR)/run.log
	grep -qx "BENCH PASS" $(HOL_DIR)/run.log && ! grep -q "BENCH FAIL" $(HOL_DIR)/run.log

# BANK RATE BENCH
# The testbench's banks run with every pipeline's ingress entries in two banks and in one, one draw per seed.
# The rate is a listed miss, and a draw's BENCH FAIL on its rate alone is expected. A draw fails the target when
# its bank_rate_milli is below the least figure stated for its bank count (RATE_FLOOR_n, the lowest measured
# over these seeds), when a figure or the verdict is missing, or when it has any other mismatch. The bench is
# compiled without optimization, which builds it in under two minutes where the default level spends some
# sixteen on one large generated file.
RATE_DIR = build/rate
RATE_BANKS = 2 1
RATE_SEEDS = $(shell seq 1 64)
RATE_FLOOR_2 = 958
RATE_FLOOR_1 = 562
RATE_JOBS ?= 4
rate-bench:
	mkdir -p $(RATE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module adm_tb -Mdir $(RATE_DIR)/obj \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" tb/adm_shift_window.sv models/*.sv rtl/*.sv tb/adm_ref_model.sv \
	  tb/adm_tb.sv > $(RATE_DIR)/build.log 2>&1 || { tail -20 $(RATE_DIR)/build.log; exit 1; }
	rm -f $(RATE_DIR)/banks*_seed*.log
	for banks in $(RATE_BANKS); do for seed in $(RATE_SEEDS); do echo $$banks $$seed; done; done | \
	  xargs -P $(RATE_JOBS) -n 2 sh -c '$(RATE_DIR)/obj/Vadm_tb +test=banks +banks=$$0 +seed=$$1 \
	    > $(RATE_DIR)/banks$${0}_seed$${1}.log 2>&1; true'
	@failed=0; summary=""; $(foreach banks,$(RATE_BANKS),floor_$(banks)=$(RATE_FLOOR_$(banks));) \
	for banks in $(RATE_BANKS); do \
	  floor_name=floor_$$banks; floor=$${!floor_name}; \
	  [ -n "$$floor" ] || { echo "banks $$banks: no RATE_FLOOR_$$banks"; failed=1; }; \
	  least=; \
	  for seed in $(RATE_SEEDS); do \
	    log=$(RATE_DIR)/banks$${banks}_seed$${seed}.log; \
	    rate=$$(sed -n 's/^FIGURE bank_rate_milli //p' $$log); \
	    release=$$(sed -n 's/^FIGURE release_rate_milli //p' $$log); \
	    low=$$(sed -n 's/^FIGURE desc_ready_low_cycles //p' $$log); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$log); \
	    counts=$$(sed -n 's/^\([0-9]*\) model mismatches, \([0-9]*\) bench mismatches$$/\1 \2/p' $$log); \
	    result=ok; \
	    if [ -z "$$rate" ] || [ -z "$$release" ] || [ -z "$$low" ] || [ -z "$$verdict" ]; then \
	      result="FAIL, figure or verdict missing"; \
	    elif [ -n "$$floor" ] && [ "$$rate" -lt "$$floor" ]; then \
	      result="FAIL, below $$floor"; \
	    elif [ "$$verdict" = "BENCH FAIL" ] && ! { [ "$$rate" -lt 1000 ] && [ "$$counts" = "0 1" ]; }; then \
	      result="FAIL, $$(grep '^MISMATCH' $$log | grep -v 'bank_rate_milli is' | head -1)"; \
	    fi; \
	    echo "banks $$banks seed $$seed: bank_rate_milli $${rate:-none}, release_rate_milli $${release:-none}," \
	      "desc_ready_low_cycles $${low:-none}, $${verdict:-no verdict}, $$result"; \
	    [ "$$result" = ok ] || failed=1; \
	    [ -n "$$rate" ] && { [ -z "$$least" ] || [ "$$rate" -lt "$$least" ]; } && least=$$rate; \
	  done; \
	  summary="$$summary banks $$banks least $${least:-none} (floor $${floor:-none}),"; \
	done; \
	if [ $$failed = 0 ]; then echo "rate-bench:$$summary PASS"; else echo "rate-bench:$$summary FAIL"; fi; \
	exit $$failed

# UNIT BENCHES
# The test clock controller in all three modes (groups clocked per edge, stop windows, capture pulses) and one
# crossbar plane (loops, fairness, head-of-line and three-to-one patterns).
UNIT_DIR = build/unit
unit: unit-tcc unit-plane

# The controller's bench runs from power-up in five start states of its registers and latches: all zeros, all
# ones and three random ones.
TCC_STARTS = 0,1 1,1 2,1 2,2 2,3

unit-tcc:
	mkdir -p $(UNIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --top-module tb_tcc \
	  -Mdir $(UNIT_DIR)/tcc tb/unit/tb_tcc.sv rtl/adm_test_clock.sv rtl/adm_clock_gate.sv \
	  models/ICGx1_ASAP7_75t_R.sv > $(UNIT_DIR)/tcc.log 2>&1 || { tail -20 $(UNIT_DIR)/tcc.log; exit 1; }
	@failed=0; for start in $(TCC_STARTS); do \
	  state=$${start%,*}; seed=$${start#*,}; log=$(UNIT_DIR)/tcc_run_$${state}_$${seed}.log; \
	  $(UNIT_DIR)/tcc/Vtb_tcc +verilator+rand+reset+$$state +verilator+seed+$$seed > $$log 2>&1; \
	  echo "start state $$state seed $$seed: $$(grep -E '^BENCH' $$log || echo 'no verdict')"; \
	  grep -qx "BENCH PASS" $$log || failed=1; \
	done; exit $$failed

# The plane is run as the request plane uses it (two messages a cycle per source) and as the credit plane does.
unit-plane:
	mkdir -p $(UNIT_DIR)
	@for speedup in 2 1; do \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_plane -GSOURCE_SPEEDUP=$$speedup \
	    -Mdir $(UNIT_DIR)/plane$$speedup tb/unit/tb_plane.sv rtl/adm_xbar_plane.sv rtl/adm_xbar_buffer.sv \
	    > $(UNIT_DIR)/plane$$speedup.log 2>&1 || { tail -20 $(UNIT_DIR)/plane$$speedup.log; exit 1; }; \
	  $(UNIT_DIR)/plane$$speedup/Vtb_plane > $(UNIT_DIR)/plane$${speedup}_run.log 2>&1; \
	  grep -E "BENCH|milli|T12" $(UNIT_DIR)/plane$${speedup}_run.log | tail -14; \
	  grep -qx "BENCH PASS" $(UNIT_DIR)/plane$${speedup}_run.log || exit 1; \
	done
