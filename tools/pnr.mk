# Layout steps run in laypnr, which takes OpenROAD's commands and the
# OpenROAD-flow-scripts stage scripts unchanged. It can't read OpenROAD's .odb
# nor OpenROAD its own, so pictures are drawn from a DEF.
export OPENROAD_EXE := $(shell command -v laypnr)
export YOSYS_EXE    ?= $(shell command -v yosys)
