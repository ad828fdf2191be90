export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR = $(PROJECT_DIR)/flow/catbird_vpc
export SHARED_FLOW_DIR = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = catbird_vpc
export DESIGN_NICKNAME = catbird_vpc
export PLATFORM = asap7

# sources
# The tile is a hardened macro here, and synthesis sees only its ports.
export TILE_PORTS ?= $(PROJECT_DIR)/build/catbird_vpc/vpc_tile_ports.v
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  vpc_pkg.sv \
  vpc_clock_gate.sv \
  vpc_sync.sv \
  vpc_reset_sync.sv \
  vpc_reset_tree.sv \
  vpc_feeder.sv \
  vpc_output.sv \
  vpc_sram.sv \
  vpc_kset_store.sv \
  vpc_regs.sv \
  vpc_apb_port.sv \
  catbird_vpc.sv) $(TILE_PORTS)
export SDC_FILE = $(PROJECT_DIR)/constraints/catbird_vpc.sdc
export SYNTH_BLACKBOXES = vpc_tile

# macros
# The tile's views are abstracts of its latest database, one corner per
# session, written by the tile-views target into TILE_VIEWS_DIR.
export TILE_VIEWS_DIR ?= $(PROJECT_DIR)/build/catbird_vpc/views
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS_DIR)/vpc_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)

# synthesis
# As the tile's (flow/vpc_tile/config.mk): flops and clock buffers in LVT,
# mapped for the slow corner, without ABC and the platform's adder map.
# Cells keep their module's path, because the trunk, the feeder gates, the
# port balance and the placement regions find them by it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# timing corners
# Repair works on both corners that sign-off times. The SRAM has a typical
# view only, which both corners take with the SDC's 10% derate on it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS_DIR)/vpc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS_DIR)/vpc_tile_fast.lib
export SETUP_SLACK_MARGIN = 0
# Hold is repaired to 15 ps on estimates, so that routing and extraction
# leave it positive (+14.2 ps at FF on round eco3 of release 1.1).
export HOLD_SLACK_MARGIN = 15

# floorplan
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
# Clock wires route on M4 and above, near the M5 on which the tree's wires
# are estimated, not on the more resistive lower layers.
export MIN_CLK_ROUTING_LAYER = M4
# M8 and M9 carry the power mesh alone.
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
# The core grid's M5 straps stop 1.08 um from the tiles and miss the VSS rail
# of the first row beyond that halo (24.4% VSS drop in runs/catbird_vpc_route.rst),
# so one more row is left out above and below the tile row.
export MACRO_ROWS_HALO_Y = 1.35
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl

# scan
# The top's own flops form chains 16 (clk) and 17 (pclk). The tiles' chains
# pass through the RTL, and the reset synchronizers stay off every chain.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export SCAN_UNSCANNED = u_clk_reset_sync/stages* u_apb_reset_sync/stages*
export SCAN_NOT_LAST = *sync/capture*

# placement
# The top's own cells cover about 1% of the core and global routing uses
# about 5% of the tracks, so the placer's routability passes only cost time.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/supplies.tcl
# Setup repair works on every failing endpoint, not the worst 5%.
export TNS_END_PERCENT = 100
# Buffer removal took the repeaters off the set broadcast, which then crossed
# half the row from one inverter (runs/catbird_vpc_route.rst).
export SKIP_BUFFER_REMOVAL = 1
# Every port has its own register, a median 37 um (inputs) and 32 um
# (outputs) from its pin on release 1.3's first one-piece run, so the flow's
# 866 port buffers added only cells and 0.56 mW. Its buffer_ports stays off;
# port_buffers.tcl buffers only the ports whose net reaches anything but a
# single buffer or inverter, after global placement, and joins the supplies
# as supplies.tcl does. Longer port nets are repaired like any other.
export DONT_BUFFER_PORTS = 1
# The routed nets of the bands came out up to 26% slower in slew than
# placement estimated them (404 ps against the 320 ps limit on the set
# broadcast and the feeder's long nets, runs/catbird_vpc_regions.rst), so
# repair aims 30% under the limit.
export SLEW_MARGIN = 30

# clock tree
# The trunk (clock_trunk.tcl) is built ahead of the tree builder, which then
# builds only the local trees on the nets that the trunk lists in CTS_ARGS.
# Repair runs in POST_CTS_TCL after the constraints are read again, so the
# port budgets count from the built tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# The stages' metrics are not read; the reports come from own scripts.
export SKIP_REPORT_METRICS = 1

# routing
# The wrap and the set broadcast cross half the row in the bands, where the
# lower layers' resistance alone cost 200 ps at global route.
export ENABLE_RESISTANCE_AWARE = 1

# final
# fakeram ships no layout, so the merge takes only the tile's GDS.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/vpc_tile/results/asap7/vpc_tile/base/6_final.gds
export GDS_ALLOW_EMPTY = fakeram7_.*
