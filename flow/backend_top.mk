# dbf_top back end: clock tree, routing, fill, GDS and sign-off

# The top's back end runs at 4 threads beside the tile's.
THREADS_TOP_BACKEND ?= 4
TOP_BE = build/top_be

# clock tree and repair
export TOP_TRUNK_CELL = BUFx24_ASAP7_75t_L
export TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
	-macro_clustering_size 2 -macro_clustering_max_diameter 50
export TOP_BALANCE_STEPS = 12
export TOP_BALANCE_TOLERANCE = 15
export TOP_DELAY_CELL = BUFx4_ASAP7_75t_L
export TOP_SRAM_CLOCK_LEAD = 40
export TOP_SRAM_STAGE_DELAY = 70
export TOP_SRAM_FEED_DISTANCE = 80
export TOP_HOLD_SLACK_MARGIN = 5

# routing
export TOP_LAYER_ADJUSTMENT = 0.15
export TOP_CLOCK_LAYERS = M2-M7

# fill
export TOP_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

SETTINGS_dbf_top_cts = TOP_TRUNK_CELL TOP_CTS_ARGS TOP_BALANCE_STEPS TOP_BALANCE_TOLERANCE TOP_DELAY_CELL \
	TOP_SRAM_CLOCK_LEAD TOP_SRAM_STAGE_DELAY TOP_SRAM_FEED_DISTANCE SETUP_SLACK_MARGIN TOP_HOLD_SLACK_MARGIN DONT_USE_CELLS
SETTINGS_dbf_top_grt = TOP_LAYER_ADJUSTMENT TOP_CLOCK_LAYERS SETUP_SLACK_MARGIN DONT_USE_CELLS
SETTINGS_dbf_top_routed =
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

$(eval $(call top_backend_stage,cts,placed.odb,cts_top.tcl clock_top.tcl))
$(eval $(call top_backend_stage,grt,cts.odb,grt_top.tcl clock_top.tcl))
$(eval $(call top_backend_stage,routed,grt.odb,route_top.tcl))
$(eval $(call top_backend_stage,final,routed.odb,finish_top.tcl clock_top.tcl))

# GDS
# The tile's own GDS is merged once its back end has written it. Until then
# the tiles stay empty cells, as do the SRAMs, for which the platform ships
# no GDS.
TILE_GDS = $(wildcard build/dbf_tile/final.gds)
SRAM_GDS = $(wildcard $(PLATFORM_DIR)/gds/fakeram7_256x32.gds $(PLATFORM_DIR)/gds/fakeram_256x64.gds)

build/dbf_top/final.gds: build/dbf_top/final.odb flow/gds_top.py $(TILE_GDS)
	@echo "dbf_top: GDS, log in build/dbf_top/logs/gds.log"
	@klayout -zz -rd in_def=build/dbf_top/final.def -rd out=$@ -rd tech=$(KLAYOUT_TECH_FILE) \
		-rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(abspath $(MACROS_dbf_top_LEFS))" \
		-rd gds="$(GDS_FILES) $(SRAM_GDS) $(TILE_GDS)" -r flow/gds_top.py \
		> build/dbf_top/logs/gds.log 2>&1 || { tail -20 build/dbf_top/logs/gds.log; exit 1; }
	@grep -E "^(merged|missing|written)" build/dbf_top/logs/gds.log

# power feed points on the M9 straps, for the sign-off configuration
$(TOP_BE)/power_sources.toml: build/dbf_top/final.odb flow/power_sources_top.py
	@mkdir -p $(TOP_BE)
	$(OPENROAD) -python -no_init -no_splash -exit flow/power_sources_top.py build/dbf_top/final.odb --pitch 40 \
		$(QUIET_LEAKS) > $@

# sign-off on a scratch configuration that points at this back end's files
$(TOP_BE)/dbf_top.toml: signoff/dbf_top.toml $(TOP_BE)/power_sources.toml flow/signoff_config_top.py
	$(PYTHON) flow/signoff_config_top.py signoff/dbf_top.toml $(TOP_BE)/power_sources.toml \
		--odb build/dbf_top/final.odb --gds build/dbf_top/final.gds --tile-gds "$(TILE_GDS)" > $@

signoff-top-backend: $(TOP_BE)/dbf_top.toml build/dbf_top/final.gds
	signoff run $(TOP_BE)/dbf_top.toml --out $(TOP_BE)/signoff

# layout picture
doc/images/dbf_top.png: build/dbf_top/final.gds flow/picture_top.py
	@mkdir -p doc/images
	klayout -zz -rd gds=build/dbf_top/final.gds -rd out=$@ -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp \
		-r flow/picture_top.py

.PHONY: cts-top grt-top route-top final-top gds-top signoff-top-backend picture-top
cts-top: build/dbf_top/cts.odb
grt-top: build/dbf_top/grt.odb
route-top: build/dbf_top/routed.odb
final-top: build/dbf_top/final.odb
gds-top: build/dbf_top/final.gds
picture-top: doc/images/dbf_top.png
