# Synthesis, equivalence and the tools behind them. Included by the project Makefile.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

SYN_DIR ?= build/syn
SYN_THREADS ?= 4
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

# SYNTHESIS
# One netlist per level, each with its own SDC. The top holds the partitions as black boxes.
.PHONY: syn-pipe syn-top
syn-pipe: $(SYN_DIR)/adm_pipe/synth.v
syn-top: $(SYN_DIR)/adm_top/synth.v

$(SYN_DIR)/%/synth.v: tools/synth.tcl sdc/%.sdc $(RTL_SOURCES)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) $(SYN_THREADS) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# EQUIVALENCE
# The netlist after scan stitching and global placement against the RTL, with scan_en and test_mode at 0 and
# the scan outputs taken off both. EQ_NETLIST_adm_pipe and EQ_NETLIST_adm_top name the flow's database.
EQ_DIR ?= $(SYN_DIR)/eq
EQ_BUDGET_S ?= 3600
EQ_NETLIST_adm_pipe ?= build/pnr/adm_pipe/results/asap7/adm_pipe/base/3_place.odb
EQ_NETLIST_adm_top ?= build/pnr/adm_top/results/asap7/adm_top/base/3_place.odb

.PHONY: eq-pipe eq-top
eq-pipe: $(EQ_DIR)/adm_pipe/pass
eq-top: $(EQ_DIR)/adm_top/pass

$(EQ_DIR)/%/pass: tools/equivalence.sh tools/eq_netlist.tcl $(SYN_DIR)/%/synth.v $(RTL_SOURCES)
	tools/equivalence.sh $* $(EQ_NETLIST_$*) $(SYN_DIR)/$*/stages $(@D) $(EQ_BUDGET_S)
	touch $@
