# Tile stages

# Tile
# Synthesis follows the RTL that the design description lists, not its bench settings.
TILE_SOURCES := $(call design_files,designs/tile.json)
$(eval $(call flow_stage,tile,synth,,$(TILE_SOURCES) constraints/tile_func.sdc flow/tile/config.mk,$(ORFS_SYNTH)))
$(eval $(call flow_stage,tile,floorplan,synth,flow/tile/floorplan.tcl flow/scan_swap.tcl flow/tile/tie_constants.tcl flow/tile/pdn.tcl flow/tile/config.mk,$(ORFS_FLOORPLAN)))
$(eval $(call flow_stage,tile,place,floorplan,flow/scan_stitch.tcl flow/tile/pins.tcl flow/tile/release_fences.tcl flow/tile/config.mk,$(ORFS_PLACE)))
$(eval $(call flow_stage,tile,cts,place,flow/cts_pre.tcl flow/cts_post.tcl constraints/tile_func.sdc,$(ORFS_CTS)))
$(eval $(call flow_stage,tile,route,cts,flow/tile/config.mk,$(ORFS_ROUTE)))
$(eval $(call flow_stage,tile,final,route,flow/tile/config.mk,$(ORFS_FINAL)))

# Tile views, one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.
TILE_VIEWS := $(foreach corner,slow fast typical,$(VIEWS_DIR)/gup_tile_$(corner).lib) $(VIEWS_DIR)/gup_tile.lef
# Stage of the flow that leaves VIEW_STAGE's database (3_place: place, 6_final: final)
VIEW_STEP := $(or $(word $(firstword $(subst _, ,$(VIEW_STAGE))),x x place cts route final),place)
.PHONY: tile-views
tile-views: tile-$(VIEW_STEP)
	@mkdir -p $(VIEWS_DIR) $(FLOW_WORK_tile)/hash
	@stamp=$(FLOW_WORK_tile)/hash/views; \
	sums=$$(sha256sum $(FLOW_WORK_tile)/hash/$(VIEW_STEP) flow/views.tcl constraints/tile_func.sdc) || exit 1; \
	new=$$(printf '%s\n' "$$sums" $(VIEW_STAGE) | sha256sum | cut -c1-16); \
	if [ "$$new" = "$$(cat $$stamp 2>/dev/null)" ] && ls $(TILE_VIEWS) >/dev/null 2>&1; then \
		echo "tile views: inputs unchanged, kept"; \
	else \
		rm -f $$stamp; \
		for corner in slow fast typical; do \
			$(call orfs,tile) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
				VIEW_CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) VIEWS_DIR=$(abspath $(VIEWS_DIR)) || exit 1; \
		done; \
		echo $$new > $$stamp; \
	fi

