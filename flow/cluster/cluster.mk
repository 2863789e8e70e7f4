# Cluster stages

# Synthesis keeps the tile a black box, so it needs no tile views. The netlist is read into a database
# with the floorplan, which needs the tile's LEF and Liberty.
CLUSTER_SOURCES := design.json $(call design_files,design.json)
$(eval $(call flow_stage,cluster,synth,,$(CLUSTER_SOURCES) constraints/cluster_func.sdc flow/cluster/config.mk flow/cluster/synth_names.tcl,do-yosys-canonicalize do-yosys))
$(eval $(call flow_stage,cluster,floorplan,synth,$(TILE_VIEWS) flow/cluster/floorplan.tcl flow/cluster/macros.tcl flow/scan_swap.tcl flow/cluster/pdn.tcl flow/cluster/config.mk,do-1_synth $(ORFS_FLOORPLAN)))
$(eval $(call flow_stage,cluster,place,floorplan,flow/scan_stitch.tcl flow/cluster/pins.tcl flow/cluster/port_buffers.tcl flow/cluster/release_fences.tcl flow/cluster/place_repair.tcl flow/cluster/scan_enable_tree.tcl constraints/cluster_func.sdc flow/cluster/config.mk,$(ORFS_PLACE)))
$(eval $(call flow_stage,cluster,cts,place,flow/cts_pre.tcl flow/cts_post.tcl flow/cluster/cts_post.tcl flow/cluster/tree_repair.tcl constraints/cluster_func.sdc,$(ORFS_CTS)))
cluster-floorplan: tile-views

# Judge of the tree ahead of routing: the clock nets alone routed on a copy of the tree stage's database
# (flow/cluster/tree_route.tcl) and the port registers' clock arrival at SS from their extracted wires
# (flow/cluster/tree_skew.tcl), in build/tree-check. It fails when a port register lies beyond sign-off's
# limit. The flow does not read its output.
TREE_CHECK_OUT ?= build/tree-check
.PHONY: cluster-tree-check
cluster-tree-check: cluster-cts
	rm -rf $(TREE_CHECK_OUT) && mkdir -p $(TREE_CHECK_OUT)
	$(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/cluster/tree_route.tcl RUN_LOG_NAME_STEM=tree_route \
		TREE_CHECK_DB=$(abspath $(CLUSTER_RESULTS))/4_cts.odb TREE_CHECK_OUT=$(abspath $(TREE_CHECK_OUT))
	$(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/cluster/tree_skew.tcl RUN_LOG_NAME_STEM=tree_skew \
		TREE_CHECK_OUT=$(abspath $(TREE_CHECK_OUT))
# Judge of an ECO round's routing input (flow/cluster/pin_check.tcl, scripts/pin_check.py): the pins where a
# wire of their net ends on a line of the router's cell grid with the pin's access point off that line, at
# which the detailed route can stop with DRT-1231. It fails when it names a pin. The third and fourth rounds
# run the same check before their routes (eco_route below); this target's output is not read by the flow.
PIN_CHECK_DB ?= $(FLOW_WORK_cluster)/results/asap7/gup_cluster/base/5_6_eco3_groute.odb
PIN_CHECK_OUT ?= build/pin-check
.PHONY: cluster-pin-check
cluster-pin-check:
	rm -rf $(PIN_CHECK_OUT) && mkdir -p $(PIN_CHECK_OUT)
	PIN_CHECK_DB=$(abspath $(PIN_CHECK_DB)) PIN_CHECK_OUT=$(abspath $(PIN_CHECK_OUT)) \
		openroad -no_init -no_splash -exit -threads 1 flow/cluster/pin_check.tcl
	python3 scripts/pin_check.py $(PIN_CHECK_OUT)
CLUSTER_TILE_GDS := $(FLOW_WORK_tile)/results/asap7/gup_tile/base/6_final.gds
$(eval $(call flow_stage,cluster,route,cts,flow/cluster/config.mk,$(ORFS_ROUTE)))
# Routing and the stages after it run at twelve threads; private keeps the earlier stages at their own count
cluster-route cluster-eco cluster-eco2 cluster-eco3 cluster-eco4 cluster-final: private FLOW_CORES_cluster = 12

# Timing ECO on the routed top (flow/cluster/eco.tcl). The route stage's database is kept as
# 5_route_routed.odb each time that stage changes, and the ECO reads that copy and writes 5_route.odb for the
# final stage, so it never runs on its own output.
CLUSTER_RESULTS := $(FLOW_WORK_cluster)/results/asap7/gup_cluster/base
# Margins of the two rounds, in ps (slew in percent), hashed into each round's stamp. Up to run 7 each round
# routed every signal and clock wire again, and hold at the fast corner moved by up to 14 ps in E1 and 30 ps
# in E2 of top run 5 between the round's repair and its routed result (E2 repaired to +15.0 ps and read
# -15.0 ps after its route), so the hold margins cover that move. Run 8 tried routing only the nets of
# changed cells in the first round (ECO_INCREMENTAL=1, flow/cluster/eco.tcl): the round found none of those
# nets with a wire left to remove, the detailed router reported 3,505 nets with broken connectivity
# ("checkConnectivity break, net bank_rd_data[100]") and stopped with a segmentation fault
# (runs/cluster_run8.rst), so both rounds route the whole top again, as before.
ECO1_ARGS := ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=25
ECO2_ARGS := ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=35 ECO_REPAIR_SLEW=1 ECO_SLEW_MARGIN=40
.PHONY: cluster-eco cluster-eco2 cluster-eco3 cluster-eco4
cluster-eco: cluster-route
	@stamp=$(FLOW_WORK_cluster)/hash/eco; \
	sums=$$(sha256sum $(FLOW_WORK_cluster)/hash/route flow/cluster/eco.tcl flow/cluster/setup_repair.tcl constraints/cluster_func.sdc) || exit 1; \
	new=$$(printf '%s\n' "$$sums" $(ECO1_ARGS) | sha256sum | cut -c1-16); \
	if [ "$$new" = "$$(cat $$stamp 2>/dev/null)" ]; then \
		echo "cluster eco: inputs unchanged, kept"; \
	else \
		rm -f $$stamp; \
		if ! cmp -s $(FLOW_WORK_cluster)/hash/route $(FLOW_WORK_cluster)/hash/eco_source; then \
			cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route_routed.odb || exit 1; \
			cp $(FLOW_WORK_cluster)/hash/route $(FLOW_WORK_cluster)/hash/eco_source; \
		fi; \
		$(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/cluster/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO1_ARGS) \
			&& echo $$new > $$stamp; \
	fi
# A second round from the first round's database, with wider margins: a full detailed route in the first
# round moved the clock nets' wires, and hold at the tiles' input pins moved by up to 36 ps with them (E1 of
# run 5). This round also mends the slew that sign-off of E1 found over the limit.
cluster-eco2: cluster-eco
	@stamp=$(FLOW_WORK_cluster)/hash/eco2; \
	sums=$$(sha256sum $(FLOW_WORK_cluster)/hash/eco flow/cluster/eco.tcl flow/cluster/setup_repair.tcl flow/cluster/eco_slew.tcl constraints/cluster_func.sdc) \
		|| exit 1; \
	new=$$(printf '%s\n' "$$sums" $(ECO2_ARGS) | sha256sum | cut -c1-16); \
	if [ "$$new" = "$$(cat $$stamp 2>/dev/null)" ]; then \
		echo "cluster eco2: inputs unchanged, kept"; \
	else \
		rm -f $$stamp; \
		if ! cmp -s $(FLOW_WORK_cluster)/hash/eco $(FLOW_WORK_cluster)/hash/eco2_source; then \
			cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_4_eco1.odb || exit 1; \
			cp $(FLOW_WORK_cluster)/hash/eco $(FLOW_WORK_cluster)/hash/eco2_source; \
		fi; \
		$(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/cluster/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2 \
			ECO_INPUT=5_4_eco1.odb $(ECO2_ARGS) \
			&& echo $$new > $$stamp; \
	fi
# Detailed route of the third and fourth rounds (flow/cluster/eco_route.tcl), in a process of its own from
# the database that the round wrote after its global route. The pin check (flow/cluster/pin_check.tcl,
# scripts/pin_check.py) first names the pins at which the route can stop with DRT-1231, in
# $(1)_route_0.pins, and the first attempt removes the wires of their nets (runs/cluster_pin_access.rst). On
# DRT-1231 the route script names the pins in $(1)_route_N.pins and fails, and the next attempt starts again
# from the same database; any other failure, or a third DRT-1231, fails the stage. $(1) round, $(2) database
# after global route, $(3) SPEF written.
CLUSTER_REPORTS := $(FLOW_WORK_cluster)/reports/asap7/gup_cluster/base
define eco_route
	rm -f $(CLUSTER_REPORTS)/$(1)_route_*.pins; \
	rm -rf $(CLUSTER_REPORTS)/$(1)_pin_check && mkdir -p $(CLUSTER_REPORTS)/$(1)_pin_check && \
	PIN_CHECK_DB=$(abspath $(CLUSTER_RESULTS))/$(2) PIN_CHECK_OUT=$(abspath $(CLUSTER_REPORTS))/$(1)_pin_check \
		openroad -no_init -no_splash -exit -threads 1 flow/cluster/pin_check.tcl \
		> $(CLUSTER_REPORTS)/$(1)_pin_check/pin_check.log 2>&1 && \
	python3 scripts/pin_check.py --pins-out $(CLUSTER_REPORTS)/$(1)_route_0.pins $(CLUSTER_REPORTS)/$(1)_pin_check \
		&& rm -f $(CLUSTER_REPORTS)/$(1)_pin_check/wires.def || exit 1; \
	routed=0; \
	for attempt in 1 2 3; do \
		if $(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/cluster/eco_route.tcl RUN_LOG_NAME_STEM=$(1)_route_$$attempt \
			ECO_ROUND=$(1) ECO_ROUTE_INPUT=$(2) ECO_SPEF_OUT=$(3) ECO_ROUTE_ATTEMPT=$$attempt; then \
			routed=1; break; \
		fi; \
		[ -s $(CLUSTER_REPORTS)/$(1)_route_$$attempt.pins ] || break; \
	done; \
	[ $$routed = 1 ]
endef

# A third round on the second round's routed database (flow/cluster/eco_last.tcl): port registers and far
# registers on better leaves, slew drivers sized, setup and hold repaired, and only the changed nets routed
# again, so that the rest keeps the second round's wires (run 6). It reads the parasitics that the second
# round extracted after its route.
cluster-eco3: cluster-eco2
	@stamp=$(FLOW_WORK_cluster)/hash/eco3; \
	sums=$$(sha256sum $(FLOW_WORK_cluster)/hash/eco2 flow/cluster/eco_last.tcl flow/cluster/setup_repair.tcl flow/cluster/eco_route.tcl flow/cluster/pin_check.tcl \
		scripts/pin_check.py constraints/cluster_func.sdc) || exit 1; \
	new=$$(printf '%s\n' "$$sums" | sha256sum | cut -c1-16); \
	if [ "$$new" = "$$(cat $$stamp 2>/dev/null)" ]; then \
		echo "cluster eco3: inputs unchanged, kept"; \
	else \
		rm -f $$stamp; \
		if ! cmp -s $(FLOW_WORK_cluster)/hash/eco2 $(FLOW_WORK_cluster)/hash/eco3_source; then \
			cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_5_eco2.odb || exit 1; \
			cp $(CLUSTER_RESULTS)/5_4_eco_after.spef $(CLUSTER_RESULTS)/5_5_eco2.spef || exit 1; \
			cp $(FLOW_WORK_cluster)/hash/eco2 $(FLOW_WORK_cluster)/hash/eco3_source; \
		fi; \
		rm -f $(CLUSTER_RESULTS)/5_6_eco3_groute.odb; \
		$(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/cluster/eco_last.tcl RUN_LOG_NAME_STEM=5_6_eco3 \
			&& { $(call eco_route,eco3,5_6_eco3_groute.odb,5_6_eco3_after.spef); } \
			&& echo $$new > $$stamp; \
	fi
# A fourth round on the third round's routed database (flow/cluster/eco_hold.tcl) with the parasitics that
# the third round extracted after its route: in run 6 the third round's repair timed its moved clock pins
# without their new wires and left hold at -11.0 ps at FF. Setup and hold are repaired and only the changed
# nets are routed again; with nothing to repair the database passes through unrouted.
ECO4_ARGS := ECO4_SETUP_MARGIN=5 ECO4_HOLD_MARGIN=10
cluster-eco4: cluster-eco3
	@stamp=$(FLOW_WORK_cluster)/hash/eco4; \
	sums=$$(sha256sum $(FLOW_WORK_cluster)/hash/eco3 flow/cluster/eco_hold.tcl flow/cluster/setup_repair.tcl flow/cluster/eco_route.tcl flow/cluster/pin_check.tcl \
		scripts/pin_check.py constraints/cluster_func.sdc) || exit 1; \
	new=$$(printf '%s\n' "$$sums" $(ECO4_ARGS) | sha256sum | cut -c1-16); \
	if [ "$$new" = "$$(cat $$stamp 2>/dev/null)" ]; then \
		echo "cluster eco4: inputs unchanged, kept"; \
	else \
		rm -f $$stamp; \
		if ! cmp -s $(FLOW_WORK_cluster)/hash/eco3 $(FLOW_WORK_cluster)/hash/eco4_source; then \
			cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_6_eco3.odb || exit 1; \
			cp $(CLUSTER_RESULTS)/5_6_eco3_after.spef $(CLUSTER_RESULTS)/5_6_eco3.spef || exit 1; \
			cp $(FLOW_WORK_cluster)/hash/eco3 $(FLOW_WORK_cluster)/hash/eco4_source; \
		fi; \
		rm -f $(CLUSTER_RESULTS)/5_7_eco4_groute.odb; \
		$(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/cluster/eco_hold.tcl RUN_LOG_NAME_STEM=5_7_eco4 $(ECO4_ARGS) \
			&& { [ ! -f $(CLUSTER_RESULTS)/5_7_eco4_groute.odb ] \
				|| { $(call eco_route,eco4,5_7_eco4_groute.odb,5_7_eco4_after.spef); }; } \
			&& echo $$new > $$stamp; \
	fi
$(eval $(call flow_stage,cluster,final,eco4,flow/cluster/final_report_pre.tcl $(CLUSTER_TILE_GDS),$(ORFS_FINAL)))

# Cluster views, one corner a session, from the final layout unless CLUSTER_VIEW_STAGE says otherwise
CLUSTER_VIEWS_DIR ?= build/views-cluster
CLUSTER_VIEW_STAGE ?= 6_final
CLUSTER_VIEW_STEP := $(or $(word $(firstword $(subst _, ,$(CLUSTER_VIEW_STAGE))),x x place cts route final),final)
CLUSTER_VIEWS := $(foreach corner,slow fast typical,$(CLUSTER_VIEWS_DIR)/gup_cluster_$(corner).lib) $(CLUSTER_VIEWS_DIR)/gup_cluster.lef
.PHONY: cluster-views
cluster-views: cluster-$(CLUSTER_VIEW_STEP)
	@mkdir -p $(CLUSTER_VIEWS_DIR) $(FLOW_WORK_cluster)/hash
	@stamp=$(FLOW_WORK_cluster)/hash/views; \
	sums=$$(sha256sum $(FLOW_WORK_cluster)/hash/$(CLUSTER_VIEW_STEP) flow/views.tcl constraints/cluster_func.sdc) || exit 1; \
	new=$$(printf '%s\n' "$$sums" $(CLUSTER_VIEW_STAGE) | sha256sum | cut -c1-16); \
	if [ "$$new" = "$$(cat $$stamp 2>/dev/null)" ] && ls $(CLUSTER_VIEWS) >/dev/null 2>&1; then \
		echo "cluster views: inputs unchanged, kept"; \
	else \
		rm -f $$stamp; \
		for corner in slow fast typical; do \
			$(call orfs,cluster) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
				VIEW_CORNER=$$corner VIEW_STAGE=$(CLUSTER_VIEW_STAGE) VIEWS_OUT=$(abspath $(CLUSTER_VIEWS_DIR)) || exit 1; \
		done; \
		echo $$new > $$stamp; \
	fi
