# Cluster stages

# Synthesis keeps the tile a black box, so it needs no tile views. The netlist is read into a database
# with the floorplan, which needs the tile's LEF and Liberty.
CLUSTER_SOURCES := design.json $(call design_files,design.json)
$(eval $(call flow_stage,cluster,synth,,$(CLUSTER_SOURCES) constraints/cluster_func.sdc flow/cluster/config.mk,do-yosys-canonicalize do-yosys))
$(eval $(call flow_stage,cluster,floorplan,synth,$(TILE_VIEWS) flow/cluster/floorplan.tcl flow/cluster/macros.tcl flow/scan_swap.tcl flow/cluster/pdn.tcl flow/cluster/config.mk,do-1_synth $(ORFS_FLOORPLAN)))
$(eval $(call flow_stage,cluster,place,floorplan,flow/scan_stitch.tcl flow/cluster/pins.tcl flow/cluster/release_fences.tcl flow/cluster/place_repair.tcl constraints/cluster_func.sdc flow/cluster/config.mk,$(ORFS_PLACE)))
$(eval $(call flow_stage,cluster,cts,place,flow/cts_pre.tcl flow/cts_post.tcl constraints/cluster_func.sdc,$(ORFS_CTS)))
cluster-floorplan: tile-views
