# dbf_tile back end: clock tree, routing, fill, GDS and the routed views

# clock tree
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROUTING_LAYERS = M4-M5

# hold
# The top sees hold inside a tile some 5 ps worse than the tile alone does.
export HOLD_SLACK_MARGIN = 10
export HOLD_BUFFER_PERCENT = 20

# routing
# The stock 0.25 on every layer left M2 and M3 half full and M4 and M5 near
# 10%, and the detailed route took over two hours. Reserving more of M2 and
# M3 moves wiring up (M2 to M5 at 21, 30, 24 and 19% of their tracks).
export ROUTE_LAYER_ADJUSTMENT = M2:0.65 M3:0.5 M4:0.15 M5:0.15
# Plain fillers of both Vt flavors, each beside cells of its own implant.
# Decap cells added after routing can break the spacing to wires.
export FILL_MASTERS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

BACKEND_ENV = SHIFT_SDC=constraints/dbf_tile_shift.sdc
SETTINGS_tile_cts = CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_WIRE_LAYER \
	CLOCK_ROUTING_LAYERS HOLD_SLACK_MARGIN HOLD_BUFFER_PERCENT SETUP_SLACK_MARGIN DONT_USE_CELLS
SETTINGS_tile_grt = $(SETTINGS_tile_cts) ROUTE_LAYER_ADJUSTMENT
SETTINGS_tile_routed = CLOCK_ROUTING_LAYERS
SETTINGS_tile_final = CLOCK_WIRE_LAYER CLOCK_ROUTING_LAYERS FILL_MASTERS

.PHONY: cts-tile grt-tile route-tile final-tile gds-tile backend-tile

# stage, input, script
define tile_backend_stage
build/dbf_tile/$(1).stamp: FORCE build/dbf_tile/$(2)
	@$$(STAMP) $$@ --files build/dbf_tile/$(2) flow/common.tcl flow/backend.tcl flow/$(3) \
		constraints/dbf_tile.sdc constraints/dbf_tile_shift.sdc \
		--settings $$(foreach name,$$(SETTINGS_tile_$(1)),"$$(name)=$$($$(name))") THREADS=$$(THREADS_dbf_tile)

build/dbf_tile/$(1).odb: build/dbf_tile/$(1).stamp
	@mkdir -p build/dbf_tile/logs build/dbf_tile/reports
	@echo "dbf_tile: $(1), log in build/dbf_tile/logs/$(1).log"
	@$$(BACKEND_ENV) $$(call RUN_STAGE,dbf_tile,$(1),$(3))
endef

$(eval $(call tile_backend_stage,cts,placed.odb,cts.tcl))
$(eval $(call tile_backend_stage,grt,cts.odb,global_route.tcl))
$(eval $(call tile_backend_stage,routed,grt.odb,detail_route.tcl))
$(eval $(call tile_backend_stage,final,routed.odb,finish.tcl))

cts-tile: build/dbf_tile/cts.odb
grt-tile: build/dbf_tile/grt.odb
route-tile: build/dbf_tile/routed.odb
final-tile: build/dbf_tile/final.odb
gds-tile: build/dbf_tile/final.gds
backend-tile: gds-tile views-tile
