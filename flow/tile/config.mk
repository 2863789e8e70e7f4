# gup_tile on ASAP7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = gup_tile
export DESIGN_NICKNAME = gup_tile

# Sources
# The file list is the design description's, so the flow and the benches read the same RTL.
TILE_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/tile.json)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TILE_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/tile_func.sdc
export GUP_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# Synthesis
# CORNER picks the synthesis library only. Repair sees both corners.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT

# Unpacked arrays stay registers under their own names. As memories, the receive buffer's 15 words were
# merged into two wide rows, whose bits no longer match the RTL's registers by name.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# The ROM and the seed tables are case tables, which Yosys collects as read-only memories of up to
# 48,128 bits and maps to gates. No RAM is inferred.
export SYNTH_MEMORY_MAX_BITS = 65536

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# Floorplan
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_SWAP_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export TIE_CONSTANTS_TCL = $(FLOW_DIR)/tie_constants.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.64

# Repair overfixes slew and capacitance by a fifth, because the estimates before extraction left nine pins
# up to 5% over the slow corner's limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = clk 0 2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_fences.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# Reports
export SKIP_REPORT_METRICS = 1
