export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TILE_FLOW_DIR = $(PROJECT_DIR)/flow/vpc_tile
export SHARED_FLOW_DIR = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = vpc_tile
export DESIGN_NICKNAME = vpc_tile
export PLATFORM = asap7

# sources
# TILE_PACKAGE is replaced only by the trial synthesis, with a copy of the
# package that sets another POSITIONS.
export TILE_PACKAGE ?= $(PROJECT_DIR)/rtl/vpc_pkg.sv
export VERILOG_FILES = $(TILE_PACKAGE) $(addprefix $(PROJECT_DIR)/rtl/, \
  vpc_clock_gate.sv \
  vpc_window.sv \
  vpc_product.sv \
  vpc_mac.sv \
  vpc_tile.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/vpc_tile.sdc

# synthesis
# LVT comes first, so flops, clock buffers, ties and fill are LVT. RVT and
# SLVT are offered to the mapper, SLVT is held under 35% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
# The platform's default corner is the fast one; the netlist is mapped for
# the slow corner, where setup binds.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
# Cells keep their module's path (small modules too), because the window
# region and the reports find them by it.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The products' adders are mapped by Yosys's own gates rather than by ABC and
# the platform's adder map (FAx1 and HAxp5), which on this kit leave 8-bit
# multipliers short of a period near 800 ps after placement ('signoff help
# closing', asap7 at 20,000 cells and more).
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# timing corners
# Repair works on both corners that sign-off times, not the default one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 15 ps on placement estimates, so that what routing and
# extraction take from it leaves the routed tile positive (+9.9 ps at FF in
# the whole sign-off run of release 1.1), and the top's flat timing, which
# reads hold inside the tile at the tile's real input slew, keeps a margin.
export HOLD_SLACK_MARGIN = 15

# floorplan
# DIE_AREA and CORE_AREA come from outline.tcl at 54% utilization with scan
# flops counted.
export TILE_UTILIZATION = 54
export TILE_CORE_MARGIN = 1.08
export TILE_WINDOW_MODULE = vpc_window
# The feeder pins and the window region below them span the middle of the
# north edge, as fractions of the core width. kset_* takes the sides.
export TILE_FEED_SPAN = 0.2 0.8
# xchg_in and xchg_out cross at the height of the last product stage, as
# fractions of the core height.
export TILE_XCHG_SPAN = 0.45 0.7
export TILE_WINDOW_SHARE_MAX = 18
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
# Clock wires route on M4 and above, near the M5 on which the tree's wires
# are estimated (clock_wires.tcl), not on the more resistive lower layers.
export MIN_CLK_ROUTING_LAYER = M4
# M7 and above belong to the top, which crosses the tiles with its M7 straps
# and its M8 and M9 mesh.
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl

# scan
export SCAN_CHAIN_CLOCKS = clk clk
export SCAN_UNSCANNED =
export SCAN_NOT_LAST =

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/new_cells.tcl
export POST_RESIZE_TCL = $(TILE_FLOW_DIR)/window_buffers.tcl
# The placer spreads the cells a little above the core's 54% so that
# repair and the tree find room near their loads.
export PLACE_DENSITY = 0.62
# Setup repair works on every failing endpoint, not the worst 5%.
export TNS_END_PERCENT = 100

# clock tree
# Clock wires are estimated on M5 rather than the platform's 51 ohm/um. The
# repair runs in POST_CTS_TCL after the constraints are read again, so the
# port budgets count from the built tree's mean arrival.
export TILE_SDC = $(PROJECT_DIR)/constraints/vpc_tile.sdc
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock_wires.tcl
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
# LVT buffers of x4 and up, so that the tree's slew holds at the slow corner.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The stages' metrics are not read; the reports come from own scripts.
export SKIP_REPORT_METRICS = 1

# routing
export PRE_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/decap.tcl
