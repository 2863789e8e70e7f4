# Gauge-update cluster: generation, benches, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

.PHONY: all generate vectors model lint fma-test xcheck bench mutants coverage early check-floorplan-tile ci signoff own-checks handoff clean

all: bench

# Generated RTL and vectors
# The ROM, subgroup map, chunk list and seed tables come from the program source in model/.
generate:
	$(PYTHON) model/seeds.py
	$(PYTHON) model/program.py

vectors: generate
	$(PYTHON) model/fma.py
	$(PYTHON) model/make_vectors.py

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Cluster workload at another tile count, outside CI, with SEEDS empty for none and seeds 1 to 3
TILES ?= 16
OUT ?= build/workload-$(TILES)
SEEDS ?=
.PHONY: workload-tiles
workload-tiles:
	bash scripts/workload_tiles.sh $(TILES) $(OUT) $(SEEDS)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD --top-module gup_cluster \
		$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') sim/fakeram7_2048x39.sv \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v -Wno-SPECIFYIGN

# Own benches and checks
fma-test:
	bash tb/run_fma.sh

xcheck:
	bash scripts/xcheck.sh

# Benches through sign-off
bench:
	signoff run signoff/tile.toml --only lock,design,bench -j $(JOBS) --out build/signoff/tile.bench
	signoff run signoff/cluster.toml --only lock,design,bench -j $(JOBS) --out build/signoff/cluster.bench

mutants:
	signoff run signoff/tile.toml --only mutants -j $(JOBS) --out build/signoff/tile.mutants
	signoff run signoff/cluster.toml --only mutants -j $(JOBS) --out build/signoff/cluster.mutants

coverage:
	signoff run signoff/tile.toml --only coverage -j $(JOBS) --out build/signoff/tile.coverage
	signoff run signoff/cluster.toml --only coverage -j $(JOBS) --out build/signoff/cluster.coverage

include flow/flow.mk

# Early constraint checks on the placed tile and the synthesized top
early: tile-place cluster-synth
	signoff run signoff/tile.toml --early $(FLOW_WORK_tile)/results/asap7/gup_tile/base/3_place.odb -j $(JOBS) --out build/signoff/tile.early
	signoff run signoff/cluster.toml --early $(FLOW_WORK_cluster)/results/asap7/gup_cluster/base/1_2_yosys.v -j $(JOBS) --out build/signoff/cluster.early

# Floorplan and scan targets of the placed tile
check-floorplan-tile: tile-place
	LEVEL=tile ODB=$(FLOW_WORK_tile)/results/asap7/gup_tile/base/3_place.odb CONFIG=flow/tile/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# Continuous integration
# The benches, mutants and own simulations run beside the tile's flow, so make is called with -j.
ci: bench mutants coverage fma-test xcheck early check-floorplan-tile

# Full sign-off from a clean checkout
# Both levels are built to GDS, the tile's final views feed the top, and every check runs to the end, so that
# one failure does not hide the next. The target fails if any of them failed.
TILE_FINAL := $(FLOW_WORK_tile)/results/asap7/gup_tile/base
CLUSTER_FINAL := $(FLOW_WORK_cluster)/results/asap7/gup_cluster/base

# The tile's sign-off runs beside the top's build, at TILE_SIGNOFF_JOBS jobs, with its report in
# build/signoff-tile.log; a missing exit status counts as a failure.
TILE_SIGNOFF_JOBS ?= 3
# The release bars are on by default, so that nothing may stand open; SIGNOFF_ARGS= runs the plain checks.
SIGNOFF_ARGS ?= --release
signoff:
	$(MAKE) tile-final
	$(MAKE) tile-views VIEW_STAGE=6_final
	@failed=""; rm -f build/signoff-tile.rc; \
	( signoff run signoff/tile.toml $(SIGNOFF_ARGS) -j $(TILE_SIGNOFF_JOBS) > build/signoff-tile.log 2>&1; \
		echo $$? > build/signoff-tile.rc ) & \
	$(MAKE) cluster-final VIEW_STAGE=6_final || failed="$$failed cluster-build"; \
	wait; cat build/signoff-tile.log; \
	[ "$$(cat build/signoff-tile.rc 2>/dev/null)" = 0 ] || failed="$$failed tile"; \
	case "$$failed" in *cluster-build*) echo "make signoff: failed:$$failed"; exit 1;; esac; \
	signoff run signoff/cluster.toml $(SIGNOFF_ARGS) -j $(JOBS) || failed="$$failed cluster"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# Own checks on the sign-off runs' final netlists and parasitics. OWN_TILE and OWN_CLUSTER name the sign-off
# folders that they read: by default those of the release runs, or a run of the same layouts in a folder of
# its own (--out).
OWN_TILE ?= build/signoff/tile
OWN_CLUSTER ?= build/signoff/cluster
own-checks:
	@failed=""; \
	for corner in slow fast; do \
		CORNER=$$corner TOP_DIR=$(OWN_CLUSTER) TILE_DIR=$(OWN_TILE) \
			sta -no_init -no_splash -exit scripts/flat_sta.tcl || failed="$$failed flat_sta_$$corner"; \
	done; \
	$(PYTHON) scripts/port_electrical.py tile $(OWN_TILE) || failed="$$failed ports_tile"; \
	$(PYTHON) scripts/port_electrical.py cluster $(OWN_CLUSTER) $(OWN_TILE) \
		|| failed="$$failed ports_cluster"; \
	bash scripts/scan/scan_shift.sh tile $(OWN_TILE)/layout/final.v || failed="$$failed scan_tile"; \
	bash scripts/scan/scan_shift.sh cluster $(OWN_CLUSTER)/layout/final.v $(OWN_TILE)/layout/final.v \
		|| failed="$$failed scan_cluster"; \
	XCHECK_DIR=build/xcheck-final bash scripts/xcheck.sh --netlist $(OWN_CLUSTER)/layout/final.v \
		$(OWN_TILE)/layout/final.v || failed="$$failed xcheck_final"; \
	ODB=$(TILE_FINAL)/6_final.odb openroad -exit -no_init -no_splash scripts/vt_share.tcl || failed="$$failed vt_share_tile"; \
	ODB=$(CLUSTER_FINAL)/6_final.odb openroad -exit -no_init -no_splash scripts/vt_share.tcl || failed="$$failed vt_share_cluster"; \
	LEVEL=tile ODB=$(TILE_FINAL)/6_final.odb CONFIG=flow/tile/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl || failed="$$failed floorplan_tile"; \
	LEVEL=cluster ODB=$(CLUSTER_FINAL)/6_final.odb CONFIG=flow/cluster/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl || failed="$$failed floorplan_cluster"; \
	mkdir -p build/handoff; \
	ODB=$(TILE_FINAL)/6_final.odb SDC=constraints/tile_func.sdc SPEF=$(OWN_TILE)/parasitics/SS.spef \
		OUT=build/handoff/rf_table.rst openroad -exit -no_init -no_splash scripts/rf_table.tcl || failed="$$failed rf_table"; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Two clusters edge to edge: the pass-through bus from one's second stage to the other's first stage, from the
# top's sign-off netlist and parasitics, setup at SS and hold at FF
.PHONY: pass-abutted
pass-abutted:
	TOP_DIR=build/signoff/cluster VIEWS_DIR=$(VIEWS_DIR) sta -no_init -no_splash -exit scripts/pass_abutted.tcl

include flow/handoff.mk

clean:
	rm -rf build/signoff build/flow-tile build/flow-cluster build/views build/handoff build/scan build/xcheck*
