# The layout steps of flow/flow.mk run in laypnr, which takes OpenROAD's
# commands and the OpenROAD-flow-scripts stage scripts as they are. It can't
# read OpenROAD's .odb, nor OpenROAD its own, so pictures and checks read DEF.
export OPENROAD_EXE := $(shell command -v laypnr)
