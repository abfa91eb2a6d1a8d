# Flow settings for dbf_tile and dbf_top, by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

# platform
export PLATFORM = asap7
# The first Vt gives the registers, clock gates and clock buffers. SLVT is the
# faster choice for logic, and the specification caps it at 35% of cells.
export ASAP7_USE_VT = LVT SLVT

# corners
# The platform's default corner is the fast one, so synthesis maps at the slow
# corner and every later stage times slow and fast together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 833
# The stock adder map (FAx1, HAxp5) and ABC's pass inside synth give slow
# carry chains at this clock, so both are off and ABC maps the whole datapath.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# The speed script keeps the tile's SLVT share near 20%. The top overrides it.
export ABC_AREA = 0
# Flat synthesis gives one clock gate to each enable however many registers
# share it, and lets the test enable reach every gate from the top port.
export SYNTH_HIERARCHICAL = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
# DFFHQx4 has no scan twin. The platform overwrites this list, so the project
# Makefile passes it on make's command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
export TILE_UTILIZATION = 0.58
export TILE_MARGIN = 1.08
export TOP_TILE_CHANNEL = 10.0
export TOP_PIN_CHANNEL = 5.0

# placement
export PLACE_DENSITY = 0.66
export SETUP_SLACK_MARGIN = 0
