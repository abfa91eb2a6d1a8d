# Sivakasi-DBF build: synthesis, floorplan and placement of dbf_tile and dbf_top

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
export ADDITIONAL_LEFS
export DONT_USE_CELLS = $(FLOW_DONT_USE)

PYTHON ?= python3
OPENROAD ?= openroad
STAMP = $(PYTHON) flow/stamp.py

TILE_JSON ?= designs/dbf_tile.json
TOP_JSON ?= design.json
TILE_RTL = $(shell $(PYTHON) flow/rtl_files.py $(TILE_JSON))
TOP_RTL = $(shell $(PYTHON) flow/rtl_files.py $(TOP_JSON))

# threads: one 8-thread run at a time, plus one 4-thread run
THREADS_dbf_tile ?= 8
THREADS_dbf_top ?= 8

# macros
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TILE_VIEWS = build/dbf_tile/views
SRAMS_dbf_top_LEFS = $(SRAM_LEFS)
SRAMS_dbf_top_LIBS = $(SRAM_LIBS)
MACROS_dbf_tile_LEFS =
MACROS_dbf_tile_SLOW =
MACROS_dbf_tile_FAST =
MACROS_dbf_top_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/dbf_tile.lef
MACROS_dbf_top_SLOW = $(SRAM_LIBS) $(TILE_VIEWS)/dbf_tile_slow.lib
MACROS_dbf_top_FAST = $(SRAM_LIBS) $(TILE_VIEWS)/dbf_tile_fast.lib

.PHONY: all tile top synth-tile synth-top floorplan-tile floorplan-top grid-tile grid-top \
	global-place-tile global-place-top repair-tile repair-top place-tile place-top views-tile \
	ci-tile early-tile early-top check-floorplan-tile check-floorplan-top test-check-floorplan FORCE
FORCE:

all: tile top
tile: place-tile
top: place-top

# synthesis through ORFS
# ORFS reads its own variables from the environment, so it runs in a clean
# one to keep this Makefile's platform settings from being added twice.
define synthesis
build/$(1)/synth.stamp: FORCE $(2)
	@$$(STAMP) $$@ --files flow/synth.tcl flow/$(1).mk $$($(3)) $(2) \
		--settings $$(foreach name,$$(SYNTH_SETTINGS),"$$(name)=$$($$(name))")

build/$(1)/synth.v: build/$(1)/synth.stamp
	@mkdir -p build/$(1)/orfs build/$(1)/logs
	@echo "$(1): synthesis, log in build/$(1)/logs/synth.log"
	@env -i PATH="$$$$PATH" HOME="$$$$HOME" TMPDIR=/tmp $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
		DESIGN_CONFIG=$$(CURDIR)/flow/$(1).mk WORK_HOME=$$(CURDIR)/build/$(1)/orfs \
		VERILOG_FILES="$$(abspath $$($(3)))" NUM_CORES=$$(THREADS_$(1)) \
		DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
		MACRO_LEFS="$$(abspath $$(SRAMS_$(1)_LEFS))" MACRO_SLOW_LIBS="$$(abspath $$(SRAMS_$(1)_LIBS))" \
		do-yosys-canonicalize do-yosys > build/$(1)/logs/synth.log 2>&1 \
		|| { tail -20 build/$(1)/logs/synth.log; exit 1; }
	@cp build/$(1)/orfs/results/asap7/$(1)/base/wrappers.txt build/$(1)/wrappers.txt
	@cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
	@cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	@grep -E "Chip area|cells$$$$" build/$(1)/synth_stat.txt | head -3

synth-$(4): build/$(1)/synth.v
endef

$(eval $(call synthesis,dbf_tile,,TILE_RTL,tile))
$(eval $(call synthesis,dbf_top,,TOP_RTL,top))

SYNTH_SETTINGS = ASAP7_USE_VT CORNER SYNTH_HDL_FRONTEND ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE SYNTH_ARGS \
	ABC_AREA SYNTH_HIERARCHICAL CLOCK_GATE_CELL FLOW_DONT_USE

# own stages
# Each stage reads the previous database and writes its own. A stage reruns
# when the content of its scripts, settings or input changes, not their dates.
ROUTING_LAYERS_dbf_tile = M2-M5
ROUTING_LAYERS_dbf_top = M2-M7
STAGE_ENV = LEVEL=$(1) BUILD_DIR=build/$(1) SDC=constraints/$(1).sdc THREADS=$(THREADS_$(1)) \
	ROUTING_LAYERS=$(ROUTING_LAYERS_$(1)) \
	MACRO_LEFS="$(MACROS_$(1)_LEFS)" SLOW_LIB_FILES="$(WC_NLDM_LIB_FILES) $(MACROS_$(1)_SLOW)" \
	FAST_LIB_FILES="$(BC_NLDM_LIB_FILES) $(MACROS_$(1)_FAST)"
RUN_STAGE = $(STAGE_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_$(1)) flow/$(3) \
	> build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }; \
	$(PYTHON) flow/log_check.py build/$(1)/logs/$(2).log

# settings that each stage reads, by level
SETTINGS_dbf_tile_floorplan = TILE_UTILIZATION TILE_MARGIN
SETTINGS_dbf_top_floorplan = TOP_TILE_CHANNEL TOP_PIN_CHANNEL
SETTINGS_global_place = PLACE_DENSITY DONT_USE_CELLS
SETTINGS_repair = SETUP_SLACK_MARGIN DONT_USE_CELLS
SETTINGS_dbf_tile_global_place = $(SETTINGS_global_place)
SETTINGS_dbf_top_global_place = $(SETTINGS_global_place)
SETTINGS_dbf_tile_repair = $(SETTINGS_repair)
SETTINGS_dbf_top_repair = $(SETTINGS_repair)

# The top's stages also follow the tile's abstract.
STAGE_INPUTS_dbf_tile =
STAGE_INPUTS_dbf_top = $(TILE_VIEWS)/dbf_tile.lef $(TILE_VIEWS)/dbf_tile_slow.lib $(TILE_VIEWS)/dbf_tile_fast.lib

# level, stage, input, scripts
define stage
build/$(1)/$(2).stamp: FORCE build/$(1)/$(3) $$(STAGE_INPUTS_$(1))
	@$$(STAMP) $$@ --files build/$(1)/$(3) flow/common.tcl constraints/$(1).sdc $(addprefix flow/,$(4)) $$(STAGE_INPUTS_$(1)) \
		--settings $$(foreach name,$$(SETTINGS_$(1)_$(2)),"$$(name)=$$($$(name))") THREADS=$$(THREADS_$(1))

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2), log in build/$(1)/logs/$(2).log"
	@$$(call RUN_STAGE,$(1),$(2),$(firstword $(4)))
endef

$(eval $(call stage,dbf_tile,floorplan,synth.v,floorplan_tile.tcl scan.tcl))
$(eval $(call stage,dbf_tile,grid,floorplan.odb,grid_tile.tcl))
$(eval $(call stage,dbf_tile,global_place,grid.odb,global_place.tcl scan.tcl))
$(eval $(call stage,dbf_tile,repair,global_place.odb,repair.tcl))
$(eval $(call stage,dbf_tile,placed,repair.odb,detail_place.tcl))
$(eval $(call stage,dbf_top,floorplan,synth.v,floorplan_top.tcl scan.tcl))
$(eval $(call stage,dbf_top,grid,floorplan.odb,grid_top.tcl))
$(eval $(call stage,dbf_top,global_place,grid.odb,global_place.tcl scan.tcl))
$(eval $(call stage,dbf_top,repair,global_place.odb,repair.tcl))
$(eval $(call stage,dbf_top,placed,repair.odb,detail_place.tcl))

# tile abstract, one corner per session
# The top is built with the views of the final tile. CI has only the placed
# tile and makes its views from that (TILE_VIEW_SOURCE=placed).
TILE_VIEW_SOURCE ?= final
# clk slew for the views (ps), from the top's tile pins in top-be-7
TILE_VIEW_CLOCK_SLEW ?= 70
TILE_VIEW_RUN = VIEW_SOURCE=$(TILE_VIEW_SOURCE) TILE_VIEW_CLOCK_SLEW=$(TILE_VIEW_CLOCK_SLEW) \
	TYPICAL_LIB_FILES="$(TC_NLDM_LIB_FILES)"

$(TILE_VIEWS)/views.stamp: FORCE build/dbf_tile/$(TILE_VIEW_SOURCE).odb
	@$(STAMP) $@ --files build/dbf_tile/$(TILE_VIEW_SOURCE).odb flow/common.tcl flow/views_tile.tcl \
		constraints/dbf_tile.sdc --settings TILE_VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
		TILE_VIEW_CLOCK_SLEW=$(TILE_VIEW_CLOCK_SLEW)

$(TILE_VIEWS)/dbf_tile_slow.lib $(TILE_VIEWS)/dbf_tile.lef &: $(TILE_VIEWS)/views.stamp
	@echo "dbf_tile: slow view and LEF from $(TILE_VIEW_SOURCE).odb"
	@$(TILE_VIEW_RUN) VIEW_CORNER=slow $(call RUN_STAGE,dbf_tile,views_slow,views_tile.tcl)

$(TILE_VIEWS)/dbf_tile_fast.lib: $(TILE_VIEWS)/views.stamp
	@echo "dbf_tile: fast view from $(TILE_VIEW_SOURCE).odb"
	@$(TILE_VIEW_RUN) VIEW_CORNER=fast $(call RUN_STAGE,dbf_tile,views_fast,views_tile.tcl)

# The typical view serves sign-off's power and IR runs at the top.
$(TILE_VIEWS)/dbf_tile_typical.lib: $(TILE_VIEWS)/views.stamp
	@echo "dbf_tile: typical view from $(TILE_VIEW_SOURCE).odb"
	@$(TILE_VIEW_RUN) VIEW_CORNER=typical $(call RUN_STAGE,dbf_tile,views_typical,views_tile.tcl)

views-tile: $(TILE_VIEWS)/dbf_tile.lef $(TILE_VIEWS)/dbf_tile_slow.lib $(TILE_VIEWS)/dbf_tile_fast.lib \
	$(TILE_VIEWS)/dbf_tile_typical.lib

floorplan-tile: build/dbf_tile/floorplan.odb
grid-tile: build/dbf_tile/grid.odb
global-place-tile: build/dbf_tile/global_place.odb
repair-tile: build/dbf_tile/repair.odb
place-tile: build/dbf_tile/placed.odb
floorplan-top: build/dbf_top/floorplan.odb
grid-top: build/dbf_top/grid.odb
global-place-top: build/dbf_top/global_place.odb
repair-top: build/dbf_top/repair.odb
place-top: build/dbf_top/placed.odb

# floorplan and scan rules
# OpenROAD's Python reports a leaked Rect on every run, which is filtered out.
CHECK_FLOORPLAN = $(OPENROAD) -python -no_init -no_splash -exit scripts/check_floorplan.py
QUIET_LEAKS = | grep -v "swig/python detected a memory leak"
define floorplan_check
check-floorplan-$(2): build/$(1)/$(3).odb
	$$(CHECK_FLOORPLAN) --level $(1) --floorplan build/$(1)/floorplan.odb --placed build/$(1)/$(3).odb \
		--limits signoff/$(1).limits.toml --routing-layers $$(ROUTING_LAYERS_$(1)) \
		--wrappers build/$(1)/wrappers.txt --utilization $$(TILE_UTILIZATION) \
		--channel $$(TOP_TILE_CHANNEL) --pin-channel $$(TOP_PIN_CHANNEL) $$(QUIET_LEAKS)
endef
$(eval $(call floorplan_check,dbf_tile,tile,placed))
$(eval $(call floorplan_check,dbf_top,top,placed))

# The committed bad case must fail on its pin side and outline.
test-check-floorplan:
	@mkdir -p build/dbf_tile
	! $(CHECK_FLOORPLAN) --level dbf_tile --floorplan tests/cases/floorplan/tile_pin_south.def \
		--placed tests/cases/floorplan/tile_pin_south.def --lef $(TECH_LEF) $(SC_LEF) \
		--limits signoff/dbf_tile.limits.toml --routing-layers $(ROUTING_LAYERS_dbf_tile) \
		$(QUIET_LEAKS) > build/dbf_tile/check_floorplan_case.txt
	grep -q "^FAIL pin side" build/dbf_tile/check_floorplan_case.txt
	grep -q "^FAIL square" build/dbf_tile/check_floorplan_case.txt
	@echo "check_floorplan failed on the bad case as expected"

# CI: the tile through global placement, then repair and legalization so that
# the floorplan rules see a legal placement. The stages stop on a constraint
# that matches nothing, an unconstrained endpoint, an unconnected supply or an
# illegal placement.
ci-tile: build/dbf_tile/placed.odb test-check-floorplan check-floorplan-tile

# signoff's early checks: the tile on its placed database, the top on its
# netlist (CI does not place the top) with the tile's abstract
early-tile: build/dbf_tile/placed.odb
	signoff run signoff/dbf_tile.toml --early build/dbf_tile/placed.odb --out build/dbf_tile/early

early-top: build/dbf_top/synth.v views-tile
	signoff run signoff/dbf_top.toml --early build/dbf_top/synth.v --out build/dbf_top/early

# landing checks, run by .ci/run
.PHONY: ci test-model
ci:
	bash scripts/ci.sh

test-model:
	python3 -m pytest -q tests/test_model.py

# tile back end
include flow/backend_tile.mk

# top back end
include flow/backend_top.mk

# GDS and layout pictures
include flow/layout.mk

include flow/checks.mk

# short resets with test_mode high
include flow/test_mode_reset.mk

# hand-off views for chip integration
include flow/handoff.mk

# release 1.1, the ECO on release 1.0's databases
include flow/eco.mk
include flow/capture.mk

# release 1.2, the ECO on release 1.1's top
include flow/eco_launch.mk

# sign-off
# Every level from its RTL to GDS, then the ECOs of releases 1.1 and 1.2 on
# the routed databases, sign-off of the current release's tile (release 1.1's)
# and top (release 1.2's), the project's own checks on what signoff wrote and
# the hand-off views. A level that fails stops neither the other level nor the
# checks and views, and is not built again for the views; the target fails if
# anything did. Four jobs let the top's synthesis run beside the tile's back
# end, and the tile's ECO and sign-off beside the top's back end and ECOs.
# The sign-off of releases 1.0 and 1.1 (signoff-tile, signoff-top,
# signoff-top-eco) and their checks are left out.
SIGNOFF_CORES ?= 8
SIGNOFF_JOBS ?= 4
.PHONY: signoff signoff-levels signoff-tile signoff-top

signoff-tile: build/dbf_tile/final.gds
	signoff run signoff/dbf_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/dbf_tile

signoff-top: build/dbf_top/final.gds build/dbf_tile/final.gds views-tile
	signoff run signoff/dbf_top.toml -j $(SIGNOFF_CORES) --out build/signoff/dbf_top

signoff-levels: signoff-tile-eco signoff-top-launch

.PHONY: handoff-release
handoff-release:
	$(MAKE) -k handoff $(HANDOFF_FROM_BUILT)

signoff:
	@rc=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-levels || rc=1; \
	$(MAKE) -k -j5 checks-launch test-eco-checks handoff-launch || rc=1; \
	echo "make signoff: exit $$rc"; exit $$rc
