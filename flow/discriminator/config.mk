# Discriminator layout inputs

DESIGN_NETLIST ?= $(BLOCK)/1_synth/$(DESIGN).v
DESIGN_SDC ?= constraints/func.sdc
DESIGN_SDC_SOURCES ?= constraints/func.sdc constraints/common.sdc
