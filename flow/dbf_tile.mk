# ORFS design settings for dbf_tile; sources come from the project Makefile

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = dbf_tile
export DESIGN_NICKNAME = dbf_tile
export SDC_FILE = $(PROJECT_DIR)/constraints/dbf_tile.sdc
