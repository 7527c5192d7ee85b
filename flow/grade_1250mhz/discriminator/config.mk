# Discriminator layout inputs, 1.25 GHz grade

DESIGN_NETLIST ?= $(BLOCK)/1_synth/$(DESIGN).v
DESIGN_SDC ?= constraints/func_1250mhz.sdc
DESIGN_SDC_SOURCES ?= constraints/func_1250mhz.sdc constraints/func.sdc constraints/common.sdc

# Settings that the grade's own settings read
DESIGN_SETUP_SOURCES ?= flow/discriminator/setup.tcl
