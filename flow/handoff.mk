# Hand-off views for chip integration

# Inputs
# The views are built from the databases that make signoff signed off. Each input folder is a variable, so
# that the same target can read copies: HANDOFF_*_FINAL holds the flow's 6_final files, HANDOFF_*_SIGNOFF a
# sign-off run folder (layout/final.v and .odb, parasitics/SS.spef and FF.spef, report.json), and
# HANDOFF_TILE_VIEWS the tile's LEF and Liberty that the top was built and signed off with, and
# HANDOFF_CONSTRAINTS the SDC files that sign-off read.
HANDOFF_TILE_FINAL ?= $(TILE_FINAL)
HANDOFF_CLUSTER_FINAL ?= $(CLUSTER_FINAL)
HANDOFF_TILE_SIGNOFF ?= build/signoff/tile
HANDOFF_CLUSTER_SIGNOFF ?= build/signoff/cluster
HANDOFF_TILE_VIEWS ?= $(VIEWS_DIR)
HANDOFF_CONSTRAINTS ?= constraints

# Outputs
# HANDOFF_DIR receives the views only once all of them are built and read back. HANDOFF_WORK keeps the
# logs, the clock arrival files and the stamp.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
HANDOFF_THREADS ?= 4

# Sign-off's record of its inputs, as KEY=FILE: the key is the path that the sign-off configuration names,
# the file the copy that the views are built from.
HANDOFF_RECORD_tile = $(TILE_FINAL)/6_final.odb=$(HANDOFF_TILE_FINAL)/6_final.odb \
	$(TILE_FINAL)/6_final.gds=$(HANDOFF_TILE_FINAL)/6_final.gds \
	$(foreach mode,func shift,constraints/tile_$(mode).sdc=$(HANDOFF_CONSTRAINTS)/tile_$(mode).sdc)
HANDOFF_RECORD_cluster = $(CLUSTER_FINAL)/6_final.odb=$(HANDOFF_CLUSTER_FINAL)/6_final.odb \
	$(CLUSTER_FINAL)/6_final.gds=$(HANDOFF_CLUSTER_FINAL)/6_final.gds \
	$(TILE_FINAL)/6_final.gds=$(HANDOFF_TILE_FINAL)/6_final.gds \
	$(foreach view,gup_tile.lef gup_tile_slow.lib gup_tile_fast.lib gup_tile_typical.lib,$(VIEWS_DIR)/$(view)=$(HANDOFF_TILE_VIEWS)/$(view)) \
	$(foreach mode,func shift,constraints/cluster_$(mode).sdc=$(HANDOFF_CONSTRAINTS)/cluster_$(mode).sdc)

HANDOFF_INPUTS = $(HANDOFF_TILE_FINAL)/6_final.gds $(HANDOFF_TILE_FINAL)/6_final.odb \
	$(HANDOFF_CLUSTER_FINAL)/6_final.gds $(HANDOFF_CLUSTER_FINAL)/6_final.odb $(HANDOFF_CLUSTER_FINAL)/6_final.spef \
	$(HANDOFF_TILE_VIEWS)/gup_tile.lef $(foreach corner,slow fast typical,$(HANDOFF_TILE_VIEWS)/gup_tile_$(corner).lib) \
	$(foreach folder,$(HANDOFF_TILE_SIGNOFF) $(HANDOFF_CLUSTER_SIGNOFF),$(folder)/report.json $(folder)/layout/final.v \
		$(folder)/layout/final.odb $(wildcard $(folder)/parasitics/TT.spef) \
		$(foreach corner,SS FF,$(folder)/parasitics/$(corner).spef))
HANDOFF_SOURCES = flow/handoff.mk flow/views.tcl flow/cluster/config.mk flow/tile/config.mk scripts/rf_table.tcl \
	$(wildcard scripts/handoff/*) $(foreach level,tile cluster,$(foreach mode,func shift,$(HANDOFF_CONSTRAINTS)/$(level)_$(mode).sdc))

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_TILE_FINAL=$(HANDOFF_TILE_FINAL) HANDOFF_CLUSTER_FINAL=$(HANDOFF_CLUSTER_FINAL) \
	HANDOFF_TILE_SIGNOFF=$(HANDOFF_TILE_SIGNOFF) HANDOFF_CLUSTER_SIGNOFF=$(HANDOFF_CLUSTER_SIGNOFF) \
	HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) FLOW_HOME=$(FLOW_HOME) \
	HANDOFF_RECORD_tile='$(HANDOFF_RECORD_tile)' HANDOFF_RECORD_cluster='$(HANDOFF_RECORD_cluster)'

# Views by content
# The views are built again only when an input or a script has changed, or a handed-off file no longer
# matches its checksum. A failed build leaves HANDOFF_DIR as it was.
.PHONY: handoff handoff-read
handoff:
	@mkdir -p $(HANDOFF_WORK)
	@stamp=$(HANDOFF_WORK)/stamp; \
	sums=$$(sha256sum $(HANDOFF_INPUTS) $(HANDOFF_SOURCES)) || exit 1; \
	new=$$(printf '%s\n' "$$sums" | sha256sum | cut -c1-16); \
	if [ "$$new" = "$$(cat $$stamp 2>/dev/null)" ] && [ -f $(HANDOFF_DIR)/SHA256SUMS ] && \
			(cd $(HANDOFF_DIR) && sha256sum --quiet --strict -c SHA256SUMS); then \
		echo "handoff: inputs unchanged, kept"; \
	else \
		rm -f $$stamp; \
		$(HANDOFF_ENV) bash scripts/handoff/build.sh && echo $$new > $$stamp; \
	fi

# Readings of the handed-off views, as chip integration reads them (runs/handoff.rst). HANDOFF_LEVELS
# limits them to one level.
HANDOFF_LEVELS ?= tile cluster
handoff-read:
	$(HANDOFF_ENV) HANDOFF_LEVELS='$(HANDOFF_LEVELS)' bash scripts/handoff/read_views.sh
