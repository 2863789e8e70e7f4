# Physical flow of the tile and the cluster through ORFS

FLOW_HOME ?= /opt/orfs/flow
# Threads of each flow run. A run repeats exactly only at the same thread count, so each level's count is
# fixed here: the tile at six, the top at eight up to the tree and twelve from global routing on (set on the
# top's later stages in flow/cluster/cluster.mk). FLOW_CORES on the command line overrides them all.
FLOW_CORES ?=
FLOW_CORES_tile ?= 6
FLOW_CORES_cluster ?= 8
FLOW_WORK_tile ?= build/flow-tile
FLOW_WORK_cluster ?= build/flow-cluster
VIEWS_DIR ?= build/views
# The top reads the routed tile's views. A view from placement has no clock tree (its clock pin read 10.5 ns
# of delay at the top), so the placed stage is named only on purpose.
VIEW_STAGE ?= 6_final

# The platform overwrites DONT_USE_CELLS from a design config, so it is given on make's command line.
# DFFHQx4 has no scan twin, and SDF cells come in by the scan swap only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS runs its steps as phony targets in the order given, so its make always runs one job at a time, even
# when the project's make runs several.
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK_$(1))) VIEWS_DIR=$(abspath $(VIEWS_DIR)) NUM_CORES=$(or $(FLOW_CORES),$(FLOW_CORES_$(1))) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Stages by content
# A stage runs again only when the content of its inputs, or the stamp of the stage before it, has changed.
# Each stage leaves its database in the ORFS results folder and its stamp in hash/.
# $(1) level, $(2) stage, $(3) stage before, $(4) input files, $(5) ORFS targets
define flow_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@mkdir -p $(FLOW_WORK_$(1))/hash
	@stamp=$(FLOW_WORK_$(1))/hash/$(2); \
	sums=$$$$(sha256sum $(if $(3),$(FLOW_WORK_$(1))/hash/$(3)) $(4)) || exit 1; \
	new=$$$$(printf '%s\n' "$$$$sums" '$(5) $$(FLOW_DONT_USE)' | sha256sum | cut -c1-16); \
	if [ "$$$$new" = "$$$$(cat $$$$stamp 2>/dev/null)" ]; then \
		echo "$(1) $(2): inputs unchanged, kept"; \
	else \
		rm -f $$$$stamp; \
		$$(call orfs,$(1)) $(5) && echo $$$$new > $$$$stamp; \
	fi
endef

ORFS_SYNTH := do-yosys-canonicalize do-yosys do-1_synth
ORFS_FLOORPLAN := do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
ORFS_PLACE := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
ORFS_CTS := do-4_1_cts do-4_cts
ORFS_ROUTE := do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
ORFS_FINAL := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

include flow/tile/tile.mk
include flow/cluster/cluster.mk

# Floorplan and scan targets of the placed levels
.PHONY: check-floorplan
check-floorplan:
	LEVEL=tile ODB=$(FLOW_WORK_tile)/results/asap7/gup_tile/base/3_place.odb CONFIG=flow/tile/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	LEVEL=cluster ODB=$(FLOW_WORK_cluster)/results/asap7/gup_cluster/base/3_place.odb CONFIG=flow/cluster/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
