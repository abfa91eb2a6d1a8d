# dbf_top back end: clock tree, routing, fill, GDS and sign-off

THREADS_TOP_BACKEND ?= 8

# clock tree and repair
export TOP_TRUNK_CELL = BUFx24_ASAP7_75t_L
export TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-macro_clustering_size 2 -macro_clustering_max_diameter 50
export TOP_BALANCE_STEPS = 12
export TOP_BALANCE_TOLERANCE = 15
# delay cells for balancing and skew, tried in turn
export TOP_DELAY_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The top's registers are held within this window below the latest one (ps).
# A window of 50 had opened to 72 ps by the final database, and flat skew
# missed its 100 ps by 3 (top-be-8).
export TOP_SKEW_WINDOW = 40
export TOP_SKEW_TOLERANCE = 5
export TOP_SKEW_CELL = BUFx4_ASAP7_75t_L
export TOP_SRAM_CLOCK_LEAD = 40
export TOP_SRAM_STAGE_DELAY = 70
export TOP_SRAM_FEED_DISTANCE = 80
export TOP_HOLD_SLACK_MARGIN = 5

# global-route repair
# top-be-8 met hold at global route with 2.0 ps to spare and read -14.1 ps
# at sign-off, a shift of 16 ps from global-route to extracted parasitics.
# Flat timing reads hold inside a tile some 4 ps worse again.
export TOP_GRT_HOLD_MARGIN = 20
# Setup is repaired to a margin here, since detailed routing repairs nothing
# and the chain's paths need 25 ps before it starts.
export TOP_GRT_SETUP_MARGIN = 25
# slew and capacitance margins, in percent of the limits
export TOP_GRT_SLEW_MARGIN = 15
export TOP_GRT_CAP_MARGIN = 10

# routing
# As in the tile, M2 and M3 are kept lighter, which moved the tile's wiring up
# and sped its detailed route.
export TOP_LAYER_ADJUSTMENT = M2:0.65 M3:0.5 M4:0.15 M5:0.15 M6:0.15 M7:0.15
# Clock nets keep off M2 and M3, where the trunk's 99 um from the spine's west
# end to the root went at 46 ohm/um (top-be-3, 90 ps late at global route).
export TOP_CLOCK_LAYERS = M4-M7

# ECO on the routed database
# The ECO repairs on the routed database's own extraction, and nothing
# repairs after it.
export TOP_ECO_CLOCK_LAYERS = $(TOP_CLOCK_LAYERS)
export TOP_ECO_LAYER_ADJUSTMENT = $(TOP_LAYER_ADJUSTMENT)
# Slew and capacitance keep the global-route stage's room, since a repair
# without margin left four pins at 335 ps against 320 at sign-off (top-be-8)
# and the nets that the ECO changes are timed on placement estimates until
# they are routed.
export TOP_ECO_SLEW_MARGIN = 15
export TOP_ECO_CAP_MARGIN = 10
# Setup is repaired by cell swaps, which leave the wires as they are: on the
# tile the repaired 124.2 ps held unchanged after routing (runs/eco-stage.rst).
export TOP_ECO_SETUP_MARGIN = 0
# The ECO's new nets are timed on placement estimates until they are routed.
# Hold repaired to 10 ps read +6.4 ps at FF once routed and extracted
# (top-be-13, top-be-14), and sign-off read the flow's own hold in both runs,
# so the margin covers the estimate alone.
export TOP_ECO_HOLD_MARGIN = 10
# Useful skew on the registers that still miss setup after the swaps, up to
# SKEW_MAX of them: delay cells tried on each register's clock pin, the target
# setup slack at its endpoint, the setup slack left to the paths that it
# launches, and the least gain in the worst of the three figures for a cell to
# be kept (ps).
export TOP_ECO_SKEW_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
export TOP_ECO_SKEW_TARGET = 5
export TOP_ECO_SKEW_MAX = 20
export TOP_ECO_SKEW_LAUNCH_MARGIN = 10
export TOP_ECO_SKEW_MIN_GAIN = 1

# fill
export TOP_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

SETTINGS_dbf_top_cts = TOP_TRUNK_CELL TOP_CTS_ARGS TOP_BALANCE_STEPS TOP_BALANCE_TOLERANCE TOP_DELAY_CELLS TOP_SKEW_WINDOW TOP_SKEW_TOLERANCE TOP_SKEW_CELL \
	TOP_SRAM_CLOCK_LEAD TOP_SRAM_STAGE_DELAY TOP_SRAM_FEED_DISTANCE SETUP_SLACK_MARGIN TOP_HOLD_SLACK_MARGIN DONT_USE_CELLS
SETTINGS_dbf_top_grt = TOP_LAYER_ADJUSTMENT TOP_CLOCK_LAYERS TOP_GRT_SETUP_MARGIN TOP_GRT_HOLD_MARGIN TOP_GRT_SLEW_MARGIN \
	TOP_GRT_CAP_MARGIN DONT_USE_CELLS
SETTINGS_dbf_top_routed =
SETTINGS_dbf_top_eco = TOP_ECO_CLOCK_LAYERS TOP_ECO_LAYER_ADJUSTMENT TOP_ECO_SLEW_MARGIN TOP_ECO_CAP_MARGIN \
	TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_SKEW_CELLS TOP_ECO_SKEW_TARGET TOP_ECO_SKEW_MAX \
	TOP_ECO_SKEW_LAUNCH_MARGIN TOP_ECO_SKEW_MIN_GAIN DONT_USE_CELLS
SETTINGS_dbf_top_final = TOP_FILL_CELLS

RUN_TOP_STAGE = $(call STAGE_ENV,dbf_top) THREADS=$(THREADS_TOP_BACKEND) TYPICAL_LIB_FILES="$(TC_NLDM_LIB_FILES)" \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_TOP_BACKEND) flow/$(2) \
	> build/dbf_top/logs/$(1).log 2>&1 || { tail -20 build/dbf_top/logs/$(1).log; exit 1; }; \
	$(PYTHON) flow/log_check.py build/dbf_top/logs/$(1).log

# stage, input, scripts
define top_backend_stage
build/dbf_top/$(1).stamp: FORCE build/dbf_top/$(2) $$(STAGE_INPUTS_dbf_top)
	@$$(STAMP) $$@ --files build/dbf_top/$(2) flow/common.tcl constraints/dbf_top.sdc $(addprefix flow/,$(3)) \
		$$(STAGE_INPUTS_dbf_top) --settings $$(foreach name,$$(SETTINGS_dbf_top_$(1)),"$$(name)=$$($$(name))") \
		THREADS=$$(THREADS_TOP_BACKEND)

build/dbf_top/$(1).odb: build/dbf_top/$(1).stamp
	@mkdir -p build/dbf_top/logs build/dbf_top/reports
	@echo "dbf_top: $(1), log in build/dbf_top/logs/$(1).log"
	@$$(call RUN_TOP_STAGE,$(1),$(firstword $(3)))
endef

$(eval $(call top_backend_stage,cts,placed.odb,cts_top.tcl clock_top.tcl scan.tcl scan_order.tcl))
$(eval $(call top_backend_stage,grt,cts.odb,grt_top.tcl clock_top.tcl))
$(eval $(call top_backend_stage,routed,grt.odb,route_top.tcl))
$(eval $(call top_backend_stage,eco,routed.odb,eco.tcl extract.tcl clock_top.tcl))
$(eval $(call top_backend_stage,final,eco.odb,finish_top.tcl clock_top.tcl))

# Power feed points on the M9 straps, for signoff/dbf_top.toml. They follow the
# grid, so the printed lines are pasted into [power] whenever grid_top.tcl
# moves a strap.
power-sources-top: build/dbf_top/grid.odb
	@$(OPENROAD) -python -no_init -no_splash -exit flow/power_sources_top.py build/dbf_top/grid.odb --pitch 40 --pad-spacing 20 \
		$(QUIET_LEAKS)

.PHONY: cts-top grt-top route-top eco-top final-top gds-top power-sources-top
cts-top: build/dbf_top/cts.odb
grt-top: build/dbf_top/grt.odb
route-top: build/dbf_top/routed.odb
eco-top: build/dbf_top/eco.odb
final-top: build/dbf_top/final.odb
gds-top: build/dbf_top/final.gds
