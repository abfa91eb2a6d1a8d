# Hand-off views of dbf_tile and dbf_top for chip integration, from each
# level's final database, under $(HANDOFF)/LEVEL

HANDOFF ?= build/handoff
# the levels' build folders, and the tile views that the top was built with
HANDOFF_BUILD_dbf_tile ?= build/dbf_tile
HANDOFF_BUILD_dbf_top ?= build/dbf_top
HANDOFF_TILE_VIEWS ?= $(TILE_VIEWS)
HANDOFF_LEVELS = dbf_tile dbf_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
STA ?= sta

# libraries by corner
CELL_LIBS_SS = $(WC_NLDM_LIB_FILES)
CELL_LIBS_TT = $(TC_NLDM_LIB_FILES)
CELL_LIBS_FF = $(BC_NLDM_LIB_FILES)
TILE_VIEW_SS = slow
TILE_VIEW_TT = typical
TILE_VIEW_FF = fast
# level, corner
corner_libs = $(CELL_LIBS_$(2)) $(if $(filter dbf_top,$(1)),$(SRAM_LIBS) $(HANDOFF_TILE_VIEWS)/dbf_tile_$(TILE_VIEW_$(2)).lib)

# clock slew at the clock pins for the views (ps)
# The top's is the tile's figure. The chip's own slew at clk is not known yet.
TOP_VIEW_CLOCK_SLEW ?= 70
VIEW_CLOCK_SLEW_dbf_tile = $(TILE_VIEW_CLOCK_SLEW)
VIEW_CLOCK_SLEW_dbf_top = $(TOP_VIEW_CLOCK_SLEW)

# largest difference between a port's slack in the view and in the routed level (ps)
# The views' output arcs are tables in the load, read between sweep points
# (5.76 and 11.52 fF around the top's 10 fF). Linear reading there put the
# top's cfg_rdata[1] 1.04 ps off its routed arrival at SS, the tile's outputs
# 0.5 ps off at 4 fF.
HANDOFF_TOLERANCE ?= 2

# level, corner
HANDOFF_ENV = LEVEL=$(1) BUILD_DIR=$(HANDOFF_BUILD_$(1)) SDC=constraints/$(1).sdc THREADS=$(THREADS_$(1)) \
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_CORNER=$(2) CORNER_LIB_FILES="$(call corner_libs,$(1),$(2))" \
	MACRO_LEFS="$(MACROS_$(1)_LEFS)" VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW_$(1))
# level, table corner, view corner, report
CHECK_ENV = LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
	VIEW_LIB=$(HANDOFF)/$(1)/$(1)_$(3).lib ROUTED_TABLE=$(HANDOFF)/$(1)/checks/routed_$(2).txt \
	VIEW_SDC=$(HANDOFF)/$(1)/checks/view_$(2).sdc VIEW_NETLIST=$(HANDOFF)/$(1)/checks/view_$(2).v REPORT=$(4)
# level, mode, source SDC, step
SDC_ENV = $(call STAGE_ENV,$(1)) BUILD_DIR=$(HANDOFF_BUILD_$(1)) SDC=$(3) HANDOFF_DIR=$(HANDOFF)/$(2) HANDOFF_MODE=$(4) HANDOFF_STEP=$(5)
SDC_SOURCE_func = constraints/$(1).sdc
SDC_SOURCE_shift = constraints/$(1)_shift.sdc

# level, log, command
HANDOFF_LOG = $(HANDOFF)/$(1)/logs/$(2).log
RUN_HANDOFF = $(3) > $(HANDOFF_LOG) 2>&1 || { tail -20 $(HANDOFF_LOG); exit 1; }; \
	$(PYTHON) flow/log_check.py $(HANDOFF_LOG)
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS_$(1))
HANDOFF_STA = $(STA) -no_init -no_splash -exit -threads $(THREADS_$(1))

.PHONY: handoff handoff-tile handoff-top test-handoff-check

# layout and netlist
define handoff_copies
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_BUILD_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_BUILD_$(1))/final.odb
	@mkdir -p $$(@D)
	cp $(HANDOFF_BUILD_$(1))/final.v $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))

# tile views
# The top is built on the tile's own views (flow/views_tile.tcl, one corner
# per session from final.odb with its extracted SPEF), so the hand-off copies
# them and refuses views made from an earlier stage.
TILE_VIEWS_FINAL = grep -qx "setting  TILE_VIEW_SOURCE=final" $(HANDOFF_TILE_VIEWS)/views.stamp \
	|| { echo "dbf_tile: $(HANDOFF_TILE_VIEWS) was not made from final.odb"; exit 1; }

$(HANDOFF)/dbf_tile/dbf_tile.lef: $(HANDOFF_TILE_VIEWS)/dbf_tile.lef
	@$(TILE_VIEWS_FINAL)
	@mkdir -p $(@D)
	cp $< $@

define tile_corner_views
$(HANDOFF)/dbf_tile/dbf_tile_$(1).lib $(HANDOFF)/dbf_tile/dbf_tile_$(1).spef &: $(HANDOFF_TILE_VIEWS)/dbf_tile_$(TILE_VIEW_$(1)).lib
	@$$(TILE_VIEWS_FINAL)
	@mkdir -p $(HANDOFF)/dbf_tile
	cp $(HANDOFF_TILE_VIEWS)/dbf_tile_$(TILE_VIEW_$(1)).lib $(HANDOFF)/dbf_tile/dbf_tile_$(1).lib
	cp $(HANDOFF_TILE_VIEWS)/dbf_tile_$(TILE_VIEW_$(1)).spef $(HANDOFF)/dbf_tile/dbf_tile_$(1).spef
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call tile_corner_views,$(corner))))

# top views, one corner per session
TOP_TILE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/dbf_tile_$(TILE_VIEW_$(corner)).lib)

$(HANDOFF)/dbf_top/views.stamp: FORCE $(HANDOFF_BUILD_dbf_top)/final.odb $(TOP_TILE_LIBS)
	@$(STAMP) $@ --files $(HANDOFF_BUILD_dbf_top)/final.odb flow/common.tcl flow/handoff_session.tcl flow/handoff_views.tcl \
		constraints/dbf_top.sdc $(TOP_TILE_LIBS) --settings TOP_VIEW_CLOCK_SLEW=$(TOP_VIEW_CLOCK_SLEW) \
		THREADS=$(THREADS_dbf_top)

define top_corner_views
$(HANDOFF)/dbf_top/dbf_top_$(1).lib $(HANDOFF)/dbf_top/dbf_top_$(1).spef $(if $(filter SS,$(1)),$(HANDOFF)/dbf_top/dbf_top.lef) &: \
		$(HANDOFF)/dbf_top/views.stamp
	@mkdir -p $(HANDOFF)/dbf_top/logs
	@echo "dbf_top: $(1) view and SPEF, log in $(call HANDOFF_LOG,dbf_top,views_$(1))"
	@$$(call RUN_HANDOFF,dbf_top,views_$(1),$$(call HANDOFF_ENV,dbf_top,$(1)) $$(call HANDOFF_OPENROAD,dbf_top) flow/handoff_views.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_corner_views,$(corner))))

# each view against the routed level
# The routed level is timed with its view's own settings and SPEF, and the
# view alone in a wrapper with the same launch times at its ports.
define view_check
$(HANDOFF)/$(1)/checks/routed_$(2).txt $(HANDOFF)/$(1)/checks/view_$(2).sdc $(HANDOFF)/$(1)/checks/view_$(2).v &: \
		$(HANDOFF)/$(1)/$(1)_$(2).spef $(HANDOFF)/$(1)/$(1)_$(2).lib flow/common.tcl flow/handoff_session.tcl \
		flow/handoff_ports.tcl constraints/$(1).sdc
	@mkdir -p $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/checks
	@echo "$(1): routed timing at $(2), log in $(call HANDOFF_LOG,$(1),ports_$(2))"
	@$$(call RUN_HANDOFF,$(1),ports_$(2),$$(call HANDOFF_ENV,$(1),$(2)) $$(call HANDOFF_OPENROAD,$(1)) flow/handoff_ports.tcl)

$(HANDOFF)/$(1)/checks/compare_$(2).txt: $(HANDOFF)/$(1)/checks/routed_$(2).txt $(HANDOFF)/$(1)/$(1)_$(2).lib \
		flow/handoff_check.tcl
	@echo "$(1): $(2) view against the routed level, log in $(call HANDOFF_LOG,$(1),check_$(2))"
	@$$(call RUN_HANDOFF,$(1),check_$(2),$$(call CHECK_ENV,$(1),$(2),$(2),$$@) $$(call HANDOFF_STA,$(1)) flow/handoff_check.tcl)
	@grep -E "^(PASS|FAIL|NOTE|VIEW)" $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_check,$(level),$(corner)))))

# SDC of each mode
# write_sdc from the final database, read back alone, must give the source
# SDC's slack at slow and fast and at every port, or make removes the file.
define mode_sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_BUILD_$(1))/final.odb $(call SDC_SOURCE_$(2),$(1)) $(HANDOFF)/$(1)/$(1)_SS.spef \
		$(HANDOFF)/$(1)/$(1)_FF.spef flow/common.tcl flow/handoff_sdc.tcl $(STAGE_INPUTS_$(1))
	@mkdir -p $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/checks
	@echo "$(1): $(2) SDC from final.odb, log in $(call HANDOFF_LOG,$(1),sdc_$(2))"
	@$$(call RUN_HANDOFF,$(1),sdc_$(2),$$(call SDC_ENV,$(1),$(1),$(call SDC_SOURCE_$(2),$(1)),$(2),write) \
		$$(call HANDOFF_OPENROAD,$(1)) flow/handoff_sdc.tcl)
	@$$(call RUN_HANDOFF,$(1),sdc_$(2)_check,$$(call SDC_ENV,$(1),$(1),$(call SDC_SOURCE_$(2),$(1)),$(2),check) \
		$$(call HANDOFF_OPENROAD,$(1)) flow/handoff_sdc.tcl)
	@grep FLW-0162 $(call HANDOFF_LOG,$(1),sdc_$(2)_check)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc,$(level),$(mode)))))

# level
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef \
		$(HANDOFF)/$(1)/checks/compare_$(corner).txt) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

handoff-tile: $(call handoff_files,dbf_tile)
handoff-top: $(call handoff_files,dbf_top)
handoff: handoff-tile handoff-top

# make signoff builds the hand-off from what its levels left, so that a level
# that failed is not built a second time.
HANDOFF_FROM_BUILT = $(foreach level,$(HANDOFF_LEVELS),-o build/$(level)/final.odb -o build/$(level)/final.gds)

# The view check must fail on the tile's slow view against its fast timing and
# on a missing view, and the SDC read-back on the shift SDC under the func name.
HANDOFF_CASES = $(HANDOFF)/dbf_tile/cases

test-handoff-check: $(HANDOFF)/dbf_tile/checks/routed_FF.txt $(HANDOFF)/dbf_tile/dbf_tile_SS.lib \
		$(HANDOFF)/dbf_tile/dbf_tile_func.sdc $(HANDOFF)/dbf_tile/dbf_tile_shift.sdc
	@rm -rf $(HANDOFF_CASES)
	@mkdir -p $(HANDOFF_CASES)/sdc/checks
	! $(call CHECK_ENV,dbf_tile,FF,SS,$(HANDOFF_CASES)/view_corner.txt) $(call HANDOFF_STA,dbf_tile) \
		flow/handoff_check.tcl > $(HANDOFF_CASES)/view_corner.log 2>&1
	grep -q "^FAIL input hold" $(HANDOFF_CASES)/view_corner.txt
	! $(call CHECK_ENV,dbf_tile,FF,missing,$(HANDOFF_CASES)/view_missing.txt) $(call HANDOFF_STA,dbf_tile) \
		flow/handoff_check.tcl > $(HANDOFF_CASES)/view_missing.log 2>&1
	grep -q "^FAIL inputs" $(HANDOFF_CASES)/view_missing.txt
	cp $(HANDOFF)/dbf_tile/dbf_tile_shift.sdc $(HANDOFF_CASES)/sdc/dbf_tile_func.sdc
	cp $(HANDOFF)/dbf_tile/checks/sdc_func.txt $(HANDOFF_CASES)/sdc/checks/sdc_func.txt
	ln -s $(abspath $(HANDOFF)/dbf_tile/dbf_tile_SS.spef $(HANDOFF)/dbf_tile/dbf_tile_FF.spef) $(HANDOFF_CASES)/sdc/
	! $(call SDC_ENV,dbf_tile,dbf_tile/cases/sdc,constraints/dbf_tile.sdc,func,check) $(call HANDOFF_OPENROAD,dbf_tile) \
		flow/handoff_sdc.tcl > $(HANDOFF_CASES)/sdc_swapped.log 2>&1
	grep -q "FLW-0161" $(HANDOFF_CASES)/sdc_swapped.log
	@echo "the view check and the SDC read-back failed on their bad cases, as expected"
