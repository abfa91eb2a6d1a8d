# ORFS design settings for dbf_top; sources come from the project Makefile

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = dbf_top
export DESIGN_NICKNAME = dbf_top
export SDC_FILE = $(PROJECT_DIR)/constraints/dbf_top.sdc

# The SRAMs are black boxes from their Liberty views, and the tiles are
# hardened apart, so the top's netlist only instantiates them.
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_SLOW_LIBS)
export SYNTH_BLACKBOXES = dbf_tile

# The top's paths carry long spine and column wires that ABC does not see,
# and its speed script left the chain stage's 20-bit adds as ripple carries
# (the delay target changes nothing there). The area script maps with map -D,
# which builds faster adders. The top has SLVT to spare for it.
export ABC_AREA = 1
