# gup_cluster on ASAP7, with the tile as a hard macro

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
VIEWS_DIR ?= $(PROJECT_DIR)/build/views

export PLATFORM = asap7
export DESIGN_NAME = gup_cluster
export DESIGN_NICKNAME = gup_cluster

# Sources
# The tile's RTL stays in the list and synthesis keeps gup_tile as a black box with its RTL ports, so the
# top synthesizes before the tile's views exist. The floorplan needs them.
CLUSTER_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(CLUSTER_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/cluster_func.sdc
export GUP_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1
export SYNTH_BLACKBOXES = gup_tile

# Macros
BANK_LEF = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
TILE_LEF = $(wildcard $(VIEWS_DIR)/gup_tile.lef)
TILE_SLOW_LIB = $(wildcard $(VIEWS_DIR)/gup_tile_slow.lib)
TILE_FAST_LIB = $(wildcard $(VIEWS_DIR)/gup_tile_fast.lib)
TILE_TYPICAL_LIB = $(wildcard $(VIEWS_DIR)/gup_tile_typical.lib)
export ADDITIONAL_LEFS = $(BANK_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB) $(TILE_SLOW_LIB)
# The banks have an empty GDS cell in the platform (GDS_ALLOW_EMPTY), the tile its routed layout.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow-tile/results/asap7/gup_tile/base/6_final.gds

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT
# Cells keep their module's name, so the floorplan finds the scheduler and the pass-through stages by query
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# Corners
# The banks have one typical view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_LIB) $(TILE_FAST_LIB)
# Read by the views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_LIB) $(TILE_TYPICAL_LIB)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/macros.tcl
export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export SCAN_EXCLUDE = *u_clkrst*
# Rows stop 2 um short of every macro, which is the keep-out around banks and tiles
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# A smaller step than the stock 1.05 keeps the fenced groups from diverging (GPL-0307 with 1.05).
export PLACE_DENSITY = 0.55
export MAX_PLACE_STEP_COEF = 1.03
# The routability mode never reached its target here and, reverting to its snapshot, kept the 12-tile
# placement at an overflow of 0.83 after 8,000 iterations. Congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk 8 1 axi_clk 9 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_fences.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_REPAIR_TNS_PERCENT = 20
# Repair overfixes slew and capacitance by a fifth, as in the tile, whose extracted nets came out up to 5%
# over the slow corner's limits without it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# The repair after global route loads both corners and looped without progress on the core-to-AXI hold
# paths (-331 ps, RSZ-0064), so it is skipped. Those paths are left to an ECO on the routed top.
export SKIP_INCREMENTAL_REPAIR = 1
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
export SKIP_REPORT_METRICS = 1
