# Release 1.2: in test_mode the register port launches a request only from
# the second cfg_clk edge after rst_n rises. An ECO that adds one gate to
# release 1.1's routed top; the tile stays as in release 1.1.
#
# The patches of eco/launch/ go on top of release 1.1's in a copy under
# build/eco_launch/src, which holds the changed RTL, bench, synthesis script
# and design file.

LAUNCH_SRC = build/eco_launch/src
LAUNCH_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/launch/*.patch))
LAUNCH_PATCHED = $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(LAUNCH_PATCHES)))
LAUNCH_DESIGN = $(LAUNCH_SRC)/design.json
LAUNCH_TOP = build/dbf_top_launch
LAUNCH_TOP_RTL = $(shell $(PYTHON) flow/rtl_files.py $(LAUNCH_DESIGN))

.PHONY: eco-launch launch-sources synth-top-launch signoff-top-launch checks-launch handoff-launch

# patched copies
$(LAUNCH_SRC)/sources.stamp: FORCE $(LAUNCH_PATCHES) $(LAUNCH_PATCHED)
	@$(STAMP) $@ --files $(LAUNCH_PATCHES) $(LAUNCH_PATCHED)

$(LAUNCH_DESIGN): $(LAUNCH_SRC)/sources.stamp
	@for file in $(LAUNCH_PATCHED); do mkdir -p $(LAUNCH_SRC)/$$(dirname $$file); cp $$file $(LAUNCH_SRC)/$$file; done
	@for patch in $(LAUNCH_PATCHES); do echo "applying $$patch"; patch -s -p1 -d $(LAUNCH_SRC) < $$patch; done

launch-sources: $(LAUNCH_DESIGN)

# synthesis of the patched RTL with release 1.1's script, the ECO's reference
# netlist for equivalence
$(LAUNCH_TOP)/synth.stamp: FORCE $(LAUNCH_DESIGN)
	@$(STAMP) $@ --files $(LAUNCH_SRC)/flow/synth.tcl flow/dbf_top.mk $(LAUNCH_TOP_RTL) \
		--settings $(foreach name,$(SYNTH_SETTINGS),"$(name)=$($(name))")

$(LAUNCH_TOP)/synth.v: $(LAUNCH_TOP)/synth.stamp
	@mkdir -p $(LAUNCH_TOP)/orfs $(LAUNCH_TOP)/logs
	@echo "dbf_top_launch: synthesis of the patched RTL, log in $(LAUNCH_TOP)/logs/synth.log"
	@env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/dbf_top.mk WORK_HOME=$(CURDIR)/$(LAUNCH_TOP)/orfs \
		SYNTH_SCRIPT=$(CURDIR)/$(LAUNCH_SRC)/flow/synth.tcl \
		VERILOG_FILES="$(abspath $(LAUNCH_TOP_RTL))" NUM_CORES=$(THREADS_dbf_top) \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		MACRO_LEFS="$(abspath $(SRAMS_dbf_top_LEFS))" MACRO_SLOW_LIBS="$(abspath $(SRAMS_dbf_top_LIBS))" \
		do-yosys-canonicalize do-yosys > $(LAUNCH_TOP)/logs/synth.log 2>&1 \
		|| { tail -20 $(LAUNCH_TOP)/logs/synth.log; exit 1; }
	@grep "^Clock gates" $(LAUNCH_TOP)/logs/synth.log
	@cp $(LAUNCH_TOP)/orfs/results/asap7/dbf_top/base/1_2_yosys.v $@

synth-top-launch: $(LAUNCH_TOP)/synth.v

# the ECO stage, on release 1.1's routed top with its tile's views
LAUNCH_THREADS ?= 8
LAUNCH_GATE_MASTER = AOI21x1_ASAP7_75t_L

$(LAUNCH_TOP)/eco.stamp: FORCE $(ECO_TOP)/final.odb $(ECO_INPUTS_dbf_top)
	@$(STAMP) $@ --files $(ECO_TOP)/final.odb flow/common.tcl flow/eco_launch.tcl constraints/dbf_top.sdc \
		$(ECO_INPUTS_dbf_top) --settings "LAUNCH_GATE_MASTER=$(LAUNCH_GATE_MASTER)" "TOP_FILL_CELLS=$(TOP_FILL_CELLS)" \
		"ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS_dbf_top)" "ECO_LAYER_ADJUSTMENT=$(ECO_LAYER_ADJUSTMENT_dbf_top)" \
		THREADS=$(LAUNCH_THREADS)

$(LAUNCH_TOP)/final.odb: $(LAUNCH_TOP)/eco.stamp
	@mkdir -p $(LAUNCH_TOP)/logs $(LAUNCH_TOP)/reports
	@echo "dbf_top_launch: launch gate, log in $(LAUNCH_TOP)/logs/eco.log"
	@LEVEL=dbf_top BUILD_DIR=$(LAUNCH_TOP) SDC=constraints/dbf_top.sdc THREADS=$(LAUNCH_THREADS) \
		ROUTING_LAYERS=$(ROUTING_LAYERS_dbf_top) MACRO_LEFS="$(ECO_LEFS_dbf_top)" \
		SLOW_LIB_FILES="$(WC_NLDM_LIB_FILES) $(ECO_SLOW_dbf_top)" FAST_LIB_FILES="$(BC_NLDM_LIB_FILES) $(ECO_FAST_dbf_top)" \
		ECO_START=$(ECO_TOP)/final.odb LAUNCH_GATE_MASTER=$(LAUNCH_GATE_MASTER) \
		ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS_dbf_top) ECO_LAYER_ADJUSTMENT="$(ECO_LAYER_ADJUSTMENT_dbf_top)" \
		$(OPENROAD) -no_init -no_splash -exit -threads $(LAUNCH_THREADS) flow/eco_launch.tcl \
		> $(LAUNCH_TOP)/logs/eco.log 2>&1 || { tail -20 $(LAUNCH_TOP)/logs/eco.log; exit 1; }
	@$(PYTHON) flow/log_check.py $(LAUNCH_TOP)/logs/eco.log
	@grep -E "FLW-020[0-9]" $(LAUNCH_TOP)/logs/eco.log | cut -c1-160

# GDS and picture
GDS_TOP_dbf_top_launch = dbf_top
GDS_BLOCKS_dbf_top_launch = $(ECO_TILE)/final.gds
GDS_EMPTY_dbf_top_launch = fakeram.*
MACROS_dbf_top_launch_LEFS = $(ECO_LEFS_dbf_top)
PICTURES_dbf_top_launch = $(LAUNCH_TOP)/dbf_top_launch.png:1600
PICTURE_DEPTH_dbf_top_launch = 1
$(eval $(call layout,dbf_top_launch,top-launch))

eco-launch: $(LAUNCH_TOP)/final.gds $(LAUNCH_TOP)/synth.v

# sign-off and the project's own checks of the current release
signoff-top-launch: $(LAUNCH_TOP)/final.gds $(LAUNCH_TOP)/synth.v $(ECO_TILE)/final.gds views-tile-eco
	signoff run signoff/dbf_top_launch.toml -j $(SIGNOFF_CORES) --out build/signoff/dbf_top_launch

LAUNCH_CHECKS = build/checks-launch
checks-launch: $(LAUNCH_DESIGN)
	$(MAKE) -k checks gate-test-enable scan-capture CHECKS=$(LAUNCH_CHECKS) TILE_SIGNOFF=build/signoff/dbf_tile_eco \
		TOP_SIGNOFF=build/signoff/dbf_top_launch TILE_SYNTH=$(ECO_TILE)/synth.v TOP_SYNTH=$(LAUNCH_TOP)/synth.v \
		TOP_RTL="$(LAUNCH_TOP_RTL)" TEST_MODE_RESET_VALUES=+values \
		CAPTURE_TILE_NETLIST=build/signoff/dbf_tile_eco/layout/final.v \
		CAPTURE_TOP_NETLIST=build/signoff/dbf_top_launch/layout/final.v

# hand-off views of the current release
handoff-launch:
	$(MAKE) -k handoff HANDOFF=build/handoff_launch HANDOFF_BUILD_dbf_tile=$(ECO_TILE) HANDOFF_BUILD_dbf_top=$(LAUNCH_TOP) \
		HANDOFF_TILE_VIEWS=$(ECO_TILE_VIEWS) MACROS_dbf_top_LEFS="$(ECO_LEFS_dbf_top)" \
		STAGE_INPUTS_dbf_top="$(ECO_INPUTS_dbf_top)" \
		$(foreach level,$(ECO_TILE) $(LAUNCH_TOP),-o $(level)/final.odb -o $(level)/final.gds) \
		-o $(ECO_TILE_VIEWS)/views.stamp
