# Release 1.1: clock-gate test enables on scan_en, a metal-only ECO on each
# level's routed release 1.0 database
#
# Release 1.0 is built as before. The changes to its scripts and tests are
# patches in eco/, applied to copies under build/eco/src, and the ECO levels
# are built under build/dbf_tile_eco and build/dbf_top_eco.

ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_PATCHED = $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES)))
ECO_TILE = build/dbf_tile_eco
ECO_TOP = build/dbf_top_eco
ECO_TILE_VIEWS = $(ECO_TILE)/views
ECO_GATE_MASTERS = ICG*

.PHONY: eco-scan-enable eco-scan-enable-tile eco-scan-enable-top eco-sources synth-tile-eco synth-top-eco views-tile-eco

# patched copies
$(ECO_SRC)/sources.stamp: FORCE $(ECO_PATCHES) $(ECO_PATCHED)
	@$(STAMP) $@ --files $(ECO_PATCHES) $(ECO_PATCHED)

$(ECO_SRC)/flow/synth.tcl: $(ECO_SRC)/sources.stamp
	@for file in $(ECO_PATCHED); do mkdir -p $(ECO_SRC)/$$(dirname $$file); cp $$file $(ECO_SRC)/$$file; done
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch; done

eco-sources: $(ECO_SRC)/flow/synth.tcl

# synthesis of the patched copy, the ECO's reference netlist for equivalence
# level, RTL
define eco_synthesis
build/$(1)_eco/synth.stamp: FORCE $(ECO_SRC)/flow/synth.tcl
	@$$(STAMP) $$@ --files $(ECO_SRC)/flow/synth.tcl flow/$(1).mk $$($(2)) \
		--settings $$(foreach name,$$(SYNTH_SETTINGS),"$$(name)=$$($$(name))")

build/$(1)_eco/synth.v: build/$(1)_eco/synth.stamp
	@mkdir -p build/$(1)_eco/orfs build/$(1)_eco/logs
	@echo "$(1)_eco: synthesis of the patched script, log in build/$(1)_eco/logs/synth.log"
	@env -i PATH="$$$$PATH" HOME="$$$$HOME" TMPDIR=/tmp $$(MAKE) --no-print-directory -C $$(FLOW_HOME) \
		DESIGN_CONFIG=$$(CURDIR)/flow/$(1).mk WORK_HOME=$$(CURDIR)/build/$(1)_eco/orfs \
		SYNTH_SCRIPT=$$(CURDIR)/$(ECO_SRC)/flow/synth.tcl \
		VERILOG_FILES="$$(abspath $$($(2)))" NUM_CORES=$$(THREADS_$(1)) \
		DONT_USE_CELLS="$$(FLOW_DONT_USE)" \
		MACRO_LEFS="$$(abspath $$(SRAMS_$(1)_LEFS))" MACRO_SLOW_LIBS="$$(abspath $$(SRAMS_$(1)_LIBS))" \
		do-yosys-canonicalize do-yosys > build/$(1)_eco/logs/synth.log 2>&1 \
		|| { tail -20 build/$(1)_eco/logs/synth.log; exit 1; }
	@grep "^Clock gates" build/$(1)_eco/logs/synth.log
	@cp build/$(1)_eco/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
endef
$(eval $(call eco_synthesis,dbf_tile,TILE_RTL))
$(eval $(call eco_synthesis,dbf_top,TOP_RTL))

synth-tile-eco: $(ECO_TILE)/synth.v
synth-top-eco: $(ECO_TOP)/synth.v

# the ECO stage
# Each level starts from its routed, filled and signed-off release database.
# The top's starts from its own and reads the ECO tile's views.
ECO_LEFS_dbf_tile =
ECO_LEFS_dbf_top = $(SRAM_LEFS) $(ECO_TILE_VIEWS)/dbf_tile.lef
ECO_SLOW_dbf_tile =
ECO_SLOW_dbf_top = $(SRAM_LIBS) $(ECO_TILE_VIEWS)/dbf_tile_slow.lib
ECO_FAST_dbf_tile =
ECO_FAST_dbf_top = $(SRAM_LIBS) $(ECO_TILE_VIEWS)/dbf_tile_fast.lib
ECO_CLOCK_LAYERS_dbf_tile = $(CLOCK_ROUTING_LAYERS)
ECO_CLOCK_LAYERS_dbf_top = $(TOP_CLOCK_LAYERS)
ECO_LAYER_ADJUSTMENT_dbf_tile = $(ROUTE_LAYER_ADJUSTMENT)
ECO_LAYER_ADJUSTMENT_dbf_top = $(TOP_LAYER_ADJUSTMENT)
ECO_INPUTS_dbf_tile =
ECO_INPUTS_dbf_top = $(ECO_TILE_VIEWS)/dbf_tile.lef $(ECO_TILE_VIEWS)/dbf_tile_slow.lib $(ECO_TILE_VIEWS)/dbf_tile_fast.lib
ECO_THREADS ?= 8

# level
define eco_stage
build/$(1)_eco/eco.stamp: FORCE build/$(1)/final.odb $$(ECO_INPUTS_$(1))
	@$$(STAMP) $$@ --files build/$(1)/final.odb flow/common.tcl flow/eco_scan_enable.tcl constraints/$(1).sdc \
		$$(ECO_INPUTS_$(1)) --settings "ECO_GATE_MASTERS=$$(ECO_GATE_MASTERS)" \
		"ECO_CLOCK_LAYERS=$$(ECO_CLOCK_LAYERS_$(1))" "ECO_LAYER_ADJUSTMENT=$$(ECO_LAYER_ADJUSTMENT_$(1))" \
		THREADS=$$(ECO_THREADS)

build/$(1)_eco/final.odb: build/$(1)_eco/eco.stamp
	@mkdir -p build/$(1)_eco/logs build/$(1)_eco/reports
	@echo "$(1)_eco: clock-gate test enables to scan_en, log in build/$(1)_eco/logs/eco.log"
	@LEVEL=$(1) BUILD_DIR=build/$(1)_eco SDC=constraints/$(1).sdc THREADS=$$(ECO_THREADS) \
		ROUTING_LAYERS=$$(ROUTING_LAYERS_$(1)) MACRO_LEFS="$$(ECO_LEFS_$(1))" \
		SLOW_LIB_FILES="$$(WC_NLDM_LIB_FILES) $$(ECO_SLOW_$(1))" FAST_LIB_FILES="$$(BC_NLDM_LIB_FILES) $$(ECO_FAST_$(1))" \
		ECO_START=build/$(1)/final.odb ECO_GATE_MASTERS="$$(ECO_GATE_MASTERS)" \
		ECO_CLOCK_LAYERS=$$(ECO_CLOCK_LAYERS_$(1)) ECO_LAYER_ADJUSTMENT="$$(ECO_LAYER_ADJUSTMENT_$(1))" \
		$$(OPENROAD) -no_init -no_splash -exit -threads $$(ECO_THREADS) flow/eco_scan_enable.tcl \
		> build/$(1)_eco/logs/eco.log 2>&1 || { tail -20 build/$(1)_eco/logs/eco.log; exit 1; }
	@$$(PYTHON) flow/log_check.py build/$(1)_eco/logs/eco.log
	@grep -E "FLW-018[5-9]" build/$(1)_eco/logs/eco.log | cut -c1-160
endef
$(eval $(call eco_stage,dbf_tile))
$(eval $(call eco_stage,dbf_top))

# GDS and pictures of the ECO levels
GDS_TOP_dbf_tile_eco = dbf_tile
GDS_TOP_dbf_top_eco = dbf_top
GDS_BLOCKS_dbf_tile_eco =
GDS_BLOCKS_dbf_top_eco = $(ECO_TILE)/final.gds
GDS_EMPTY_dbf_tile_eco =
GDS_EMPTY_dbf_top_eco = fakeram.*
MACROS_dbf_tile_eco_LEFS =
MACROS_dbf_top_eco_LEFS = $(ECO_LEFS_dbf_top)
PICTURES_dbf_tile_eco = $(ECO_TILE)/dbf_tile_eco.png:1400
PICTURES_dbf_top_eco = $(ECO_TOP)/dbf_top_eco.png:1600
PICTURE_DEPTH_dbf_tile_eco = 2
PICTURE_DEPTH_dbf_top_eco = 1
$(eval $(call layout,dbf_tile_eco,tile-eco))
$(eval $(call layout,dbf_top_eco,top-eco))

# ECO tile views, one corner per session, as for the release tile
$(ECO_TILE_VIEWS)/views.stamp: FORCE $(ECO_TILE)/final.odb
	@$(STAMP) $@ --files $(ECO_TILE)/final.odb flow/common.tcl flow/views_tile.tcl \
		constraints/dbf_tile.sdc --settings TILE_VIEW_SOURCE=final \
		TILE_VIEW_CLOCK_SLEW=$(TILE_VIEW_CLOCK_SLEW)

ECO_VIEW_RUN = VIEW_SOURCE=final TILE_VIEW_CLOCK_SLEW=$(TILE_VIEW_CLOCK_SLEW) TYPICAL_LIB_FILES="$(TC_NLDM_LIB_FILES)" \
	LEVEL=dbf_tile BUILD_DIR=$(ECO_TILE) SDC=constraints/dbf_tile.sdc THREADS=$(THREADS_dbf_tile) \
	SLOW_LIB_FILES="$(WC_NLDM_LIB_FILES)" FAST_LIB_FILES="$(BC_NLDM_LIB_FILES)"
# corner, log
RUN_ECO_VIEW = $(ECO_VIEW_RUN) VIEW_CORNER=$(1) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_dbf_tile) \
	flow/views_tile.tcl > $(ECO_TILE)/logs/views_$(1).log 2>&1 || { tail -20 $(ECO_TILE)/logs/views_$(1).log; exit 1; }; \
	$(PYTHON) flow/log_check.py $(ECO_TILE)/logs/views_$(1).log

$(ECO_TILE_VIEWS)/dbf_tile_slow.lib $(ECO_TILE_VIEWS)/dbf_tile.lef &: $(ECO_TILE_VIEWS)/views.stamp
	@echo "dbf_tile_eco: slow view and LEF"
	@$(call RUN_ECO_VIEW,slow)

$(ECO_TILE_VIEWS)/dbf_tile_fast.lib: $(ECO_TILE_VIEWS)/views.stamp
	@echo "dbf_tile_eco: fast view"
	@$(call RUN_ECO_VIEW,fast)

$(ECO_TILE_VIEWS)/dbf_tile_typical.lib: $(ECO_TILE_VIEWS)/views.stamp
	@echo "dbf_tile_eco: typical view"
	@$(call RUN_ECO_VIEW,typical)

views-tile-eco: $(ECO_TILE_VIEWS)/dbf_tile.lef $(ECO_TILE_VIEWS)/dbf_tile_slow.lib \
	$(ECO_TILE_VIEWS)/dbf_tile_fast.lib $(ECO_TILE_VIEWS)/dbf_tile_typical.lib

eco-scan-enable-tile: $(ECO_TILE)/final.gds $(ECO_TILE)/synth.v views-tile-eco
eco-scan-enable-top: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v
eco-scan-enable: eco-scan-enable-tile eco-scan-enable-top

# sign-off of the ECO levels
.PHONY: signoff-tile-eco signoff-top-eco checks-eco handoff-eco gate-test-enable gate-test-enable-tile \
	gate-test-enable-top test-gate-test-enable

signoff-tile-eco: $(ECO_TILE)/final.gds $(ECO_TILE)/synth.v
	signoff run signoff/dbf_tile_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/dbf_tile_eco

signoff-top-eco: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v $(ECO_TILE)/final.gds views-tile-eco
	signoff run signoff/dbf_top_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/dbf_top_eco

# clock-gate test enables, by query on a final database
GATE_CHECK = DATABASE=$(1) GATE_MASTERS="$(ECO_GATE_MASTERS)" $(OPENROAD) -no_init -no_splash -exit \
	scripts/gate_test_enable.tcl

gate-test-enable: gate-test-enable-tile gate-test-enable-top

gate-test-enable-tile:
	@mkdir -p $(CHECKS)
	$(call GATE_CHECK,$(TILE_DB)) $(CHECK_LOG)

gate-test-enable-top:
	@mkdir -p $(CHECKS)
	$(call GATE_CHECK,$(TOP_DB)) $(CHECK_LOG)

# It must fail on release 1.0's routed tile and on a missing database.
test-gate-test-enable:
	@mkdir -p $(CHECKS)/cases
	! $(call GATE_CHECK,build/dbf_tile/final.odb) > $(CHECKS)/cases/gate_release.txt 2>&1
	grep -q "^FAIL test_mode: 44 gates" $(CHECKS)/cases/gate_release.txt
	! $(call GATE_CHECK,$(CHECKS)/cases/missing.odb) > $(CHECKS)/cases/gate_missing.txt 2>&1
	grep -q "^FAIL database" $(CHECKS)/cases/gate_missing.txt
	@echo "the test-enable check failed on release 1.0's tile and on a missing database, as expected"

# the project's own checks on the ECO's signed-off netlists and databases
ECO_CHECKS = build/checks-eco
checks-eco:
	$(MAKE) -k checks gate-test-enable scan-capture CHECKS=$(ECO_CHECKS) TILE_SIGNOFF=build/signoff/dbf_tile_eco \
		TOP_SIGNOFF=build/signoff/dbf_top_eco TILE_SYNTH=$(ECO_TILE)/synth.v TOP_SYNTH=$(ECO_TOP)/synth.v \
		TEST_MODE_RESET_VALUES=+values

# hand-off views from the ECO's databases
handoff-eco:
	$(MAKE) -k handoff HANDOFF=build/handoff_eco HANDOFF_BUILD_dbf_tile=$(ECO_TILE) HANDOFF_BUILD_dbf_top=$(ECO_TOP) \
		HANDOFF_TILE_VIEWS=$(ECO_TILE_VIEWS) MACROS_dbf_top_LEFS="$(ECO_LEFS_dbf_top)" \
		STAGE_INPUTS_dbf_top="$(ECO_INPUTS_dbf_top)" \
		$(foreach level,$(ECO_TILE) $(ECO_TOP),-o $(level)/final.odb -o $(level)/final.gds) \
		-o $(ECO_TILE_VIEWS)/views.stamp

# The stage must rebalance and then stop, with no new buffer, where every
# branch misses a tight slew limit.
ECO_CASE = $(CHECKS)/cases/eco_tight_slew
.PHONY: test-eco-stage
test-eco-stage:
	@mkdir -p $(ECO_CASE)/logs $(ECO_CASE)/reports
	! LEVEL=dbf_tile BUILD_DIR=$(ECO_CASE) SDC=tests/cases/eco_scan_enable/tight_slew.sdc THREADS=$(ECO_THREADS) \
		ROUTING_LAYERS=$(ROUTING_LAYERS_dbf_tile) MACRO_LEFS="" SLOW_LIB_FILES="$(WC_NLDM_LIB_FILES)" \
		FAST_LIB_FILES="$(BC_NLDM_LIB_FILES)" ECO_START=build/dbf_tile/final.odb ECO_GATE_MASTERS="$(ECO_GATE_MASTERS)" \
		ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS_dbf_tile) ECO_LAYER_ADJUSTMENT="$(ECO_LAYER_ADJUSTMENT_dbf_tile)" \
		$(OPENROAD) -no_init -no_splash -exit -threads $(ECO_THREADS) flow/eco_scan_enable.tcl > $(ECO_CASE)/eco.log 2>&1
	grep -q "FLW-0187" $(ECO_CASE)/eco.log
	grep -q "ERROR FLW-0186" $(ECO_CASE)/eco.log
	@test ! -e $(ECO_CASE)/final.odb
	@echo "the ECO stage rebalanced and stopped on the tight slew limit, as expected"

# the ECO's own checks on their bad inputs
.PHONY: test-eco-checks
test-eco-checks: test-gate-test-enable test-scan-capture test-eco-stage
