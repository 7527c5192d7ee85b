# Discriminator layout inputs, release 1.2: 1.0's clock and constraints

DESIGN_NETLIST ?= $(BLOCK)/1_synth/$(DESIGN).v
DESIGN_SDC ?= constraints/func.sdc
DESIGN_SDC_SOURCES ?= constraints/func.sdc constraints/common.sdc

# Settings that 1.2's own settings read
DESIGN_SETUP_SOURCES ?= flow/discriminator/setup.tcl
