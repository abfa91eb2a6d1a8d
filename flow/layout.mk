# GDS and layout pictures of dbf_tile and dbf_top

# GDS
# KLayout streams the final DEF with the platform's layer map. The top merges
# the tile's GDS as a block. The platform ships no GDS for the SRAMs, which
# stay empty cells.
GDS_BLOCKS_dbf_tile =
GDS_BLOCKS_dbf_top = build/dbf_tile/final.gds
GDS_EMPTY_dbf_tile =
GDS_EMPTY_dbf_top = fakeram.*

# pictures, as PATH:WIDTH in pixels
# Cells are shaded by the RTL instance that holds them, two instances deep in
# the tile (u_beam0.u_weight) and one deep in the top (u_regs). KLayout needs
# Qt's offscreen platform to draw text without a display.
PICTURE_DIR ?= doc/images
PICTURES_dbf_tile = $(PICTURE_DIR)/dbf_tile.png:1400
PICTURES_dbf_top = $(PICTURE_DIR)/dbf_top.png:1600 $(PICTURE_DIR)/dbf_top_small.png:600
PICTURE_DEPTH_dbf_tile = 2
PICTURE_DEPTH_dbf_top = 1
picture_files = $(foreach picture,$(PICTURES_$(1)),$(firstword $(subst :, ,$(picture))))

# level, short name
define layout
build/$(1)/final.gds: build/$(1)/final.odb flow/stream_gds.py $$(GDS_BLOCKS_$(1))
	@echo "$(1): GDS, log in build/$(1)/logs/gds.log"
	@klayout -zz -rd in_def=build/$(1)/final.def -rd out=$$@ -rd top=$$(or $$(GDS_TOP_$(1)),$(1)) -rd tech_file=$$(KLAYOUT_TECH_FILE) \
		-rd lefs="$$(strip $$(TECH_LEF) $$(SC_LEF) $$(ADDITIONAL_LEFS) $$(abspath $$(MACROS_$(1)_LEFS)))" \
		-rd gds="$$(GDS_FILES)" $$(if $$(GDS_BLOCKS_$(1)),-rd blocks=$$(GDS_BLOCKS_$(1))) \
		$$(if $$(GDS_EMPTY_$(1)),-rd allow_empty="$$(GDS_EMPTY_$(1))") \
		-r flow/stream_gds.py > build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }
	@grep -E "^\[(INFO|ERROR)\]" build/$(1)/logs/gds.log

$$(call picture_files,$(1)) &: build/$(1)/final.odb flow/picture.py
	@mkdir -p build/$(1)/logs $$(PICTURE_DIR)
	@echo "$(1): pictures, log in build/$(1)/logs/picture.log"
	@QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd def=build/$(1)/final.def \
		-rd lefs="$$(SC_LEF) $$(ADDITIONAL_LEFS) $$(MACROS_$(1)_LEFS)" -rd images="$$(PICTURES_$(1))" \
		-rd depth=$$(PICTURE_DEPTH_$(1)) -r flow/picture.py > build/$(1)/logs/picture.log 2>&1 \
		|| { tail -20 build/$(1)/logs/picture.log; exit 1; }
	@grep -E "^\[(INFO|ERROR)\]" build/$(1)/logs/picture.log

picture-$(2): $$(call picture_files,$(1))
endef

.PHONY: picture-tile picture-top
$(eval $(call layout,dbf_tile,tile))
$(eval $(call layout,dbf_top,top))
