GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy

# Absolute paths, so that the layout flow's rules find the netlists and databases named here.
ADM_BUILD ?= $(abspath build)
SYN_DIR ?= $(ADM_BUILD)/syn
SYN_THREADS ?= 4
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))

# The flow's database after scan stitching and placement, for each level
PLACED_DB_adm_pipe ?= $(ADM_BUILD)/pnr/adm_pipe/results/asap7/adm_pipe/base/3_place.odb
PLACED_DB_adm_top ?= $(ADM_BUILD)/pnr/adm_top/results/asap7/adm_top/base/3_place.odb

# SYNTHESIS
# One netlist per level, each with its own SDC. The top holds the partitions as black boxes.
.PHONY: syn-pipe syn-top
syn-pipe: $(SYN_DIR)/adm_pipe/synth.v
syn-top: $(SYN_DIR)/adm_top/synth.v

# The top takes the partition's slow view when PARTITION_LIB names one.
PARTITION_LIB ?=
SYN_LIB_adm_pipe =
SYN_LIB_adm_top = $(PARTITION_LIB)

$(SYN_DIR)/%/synth.v: tools/synth.tcl sdc/%.sdc $(RTL_SOURCES)
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl $* $(@D) $(SYN_THREADS) $(SYN_LIB_$*) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log

# EQUIVALENCE
# The placed netlist against the RTL, with scan_en and test_mode at 0 and the scan outputs taken off both.
EQ_DIR ?= $(SYN_DIR)/eq
EQ_BUDGET_S ?= 3600

.PHONY: eq-pipe eq-top
eq-pipe: $(EQ_DIR)/adm_pipe/pass
eq-top: $(EQ_DIR)/adm_top/pass

$(EQ_DIR)/adm_pipe/pass: $(PLACED_DB_adm_pipe)
$(EQ_DIR)/adm_top/pass: $(PLACED_DB_adm_top)
$(EQ_DIR)/%/pass: tools/equivalence.sh tools/write_netlist.tcl $(SYN_DIR)/%/synth.v $(RTL_SOURCES)
	rm -f $@
	GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) \
	  tools/equivalence.sh $* $(PLACED_DB_$*) $(SYN_DIR)/$*/stages $(@D) $(EQ_BUDGET_S)
	touch $@
