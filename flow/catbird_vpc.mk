TOP_CONFIG := $(PROJECT_DIR)/flow/catbird_vpc/config.mk
TOP_FLOW := $(PROJECT_DIR)/flow/catbird_vpc
TOP_WORK := $(BUILD_DIR)/catbird_vpc
TOP_VARIANT ?= base
TOP_RESULTS = $(TOP_WORK)/results/asap7/catbird_vpc/$(TOP_VARIANT)
TOP_LOGS = $(TOP_WORK)/logs/asap7/catbird_vpc/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/asap7/catbird_vpc/$(TOP_VARIANT)
TOP_STAMPS = $(TOP_WORK)/stamps/$(TOP_VARIANT)
TOP_TILE_PORTS = $(TOP_WORK)/vpc_tile_ports.v

TOP_NUM_CORES ?= 8

# The top maps its flops as the tile does, so that the same swap applies.
TOP_DONT_USE := $(TILE_DONT_USE)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TILE_VIEWS_DIR=$(TOP_VIEWS) TILE_PORTS=$(TOP_TILE_PORTS) $(TOP_ORFS_ARGS)

TOP_SETTINGS = NUM_CORES=$(TOP_NUM_CORES) 'DONT_USE_CELLS=$(TOP_DONT_USE)' 'ORFS_ARGS=$(TOP_ORFS_ARGS)'
TOP_RTL = $(wildcard $(PROJECT_DIR)/rtl/*.sv)
TOP_LATE_SCRIPTS = $(addprefix $(TOP_FLOW)/, clock_prepare.tcl post_cts.tcl feeder_gates.tcl clock_leaves.tcl port_skew.tcl final_report.tcl) $(wildcard $(TOP_FLOW)/clock_trunk*.tcl)
TOP_SCRIPTS = $(filter-out $(TOP_LATE_SCRIPTS), $(wildcard $(TOP_FLOW)/*.tcl) $(wildcard $(PROJECT_DIR)/flow/scripts/*.tcl))
TOP_SDC = $(PROJECT_DIR)/constraints/catbird_vpc.sdc

# tile ports
# Synthesis of the top reads the tile as a blackbox with its ports alone.
TOP_TILE_RTL = $(addprefix $(PROJECT_DIR)/rtl/, vpc_pkg.sv vpc_clock_gate.sv vpc_window.sv \
  vpc_product.sv vpc_mac.sv vpc_tile.sv)

.PHONY: top-tile-ports
top-tile-ports:
	$(STAMP) --stage synth --stamp $(TOP_STAMPS)/tile_ports \
	  --input $(TOP_TILE_RTL) $(TOP_FLOW)/tile_ports.tcl --tool $(TOOL_VERSIONS) \
	  --output $(TOP_TILE_PORTS) \
	  -- env TMPDIR=/tmp TILE_RTL='$(TOP_TILE_RTL)' TILE_PORTS=$(TOP_TILE_PORTS) \
	  ICG_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  yosys -q -c $(TOP_FLOW)/tile_ports.tcl

# tile views
# The top is built against the views that the tile's flow writes from its
# routed database, so the tile is built first. TOP_EARLY_VIEWS=1 takes an
# abstract of the tile's database after the tree, else after placement, for
# work on the top before the tile is routed. The choice is made when make
# reads this file, so it must not depend on what the build folder holds: in
# an empty folder that sent the whole top onto the early views.
ifneq ($(TOP_EARLY_VIEWS),1)
TOP_VIEWS = $(TILE_VIEWS)

.PHONY: top-tile-views
top-tile-views: tile-views
else
TOP_VIEWS = $(TOP_WORK)/views
TILE_VIEW_SOURCE ?= $(basename $(notdir $(firstword $(wildcard \
  $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/3_place.odb))))
TOP_TILE_VIEW_ARGS = RUN_SCRIPT=$(TOP_FLOW)/tile_views.tcl TILE_VIEW_SOURCE=$(TILE_VIEW_SOURCE) \
  TILE_VIEWS_DIR=$(TOP_VIEWS) NUM_CORES=$(TOP_NUM_CORES)

.PHONY: top-tile-views top-do-tile-views
top-tile-views:
	test -n "$(TILE_VIEW_SOURCE)" || { echo "top-tile-views: the tile has no placed database"; exit 1; }
	$(STAMP) --stage generate_abstract --stamp $(TOP_STAMPS)/tile_views \
	  --input $(TILE_RESULTS)/$(TILE_VIEW_SOURCE).odb $(PROJECT_DIR)/constraints/vpc_tile.sdc \
	  $(TOP_FLOW)/tile_views.tcl $(PROJECT_DIR)/flow/scripts/check_derate.tcl --set source=$(TILE_VIEW_SOURCE) --tool $(TOOL_VERSIONS) \
	  --output $(TOP_VIEWS)/vpc_tile.lef $(TOP_VIEWS)/vpc_tile_slow.lib $(TOP_VIEWS)/vpc_tile_fast.lib \
	  $(TOP_VIEWS)/vpc_tile_typical.lib \
	  -- $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile top-do-tile-views

top-do-tile-views:
	$(TILE_ORFS) run $(TOP_TILE_VIEW_ARGS) CORNERS=slow TILE_VIEW_CORNER=slow RUN_LOG_NAME_STEM=top_view_slow
	$(TILE_ORFS) run $(TOP_TILE_VIEW_ARGS) CORNERS=fast TILE_VIEW_CORNER=fast RUN_LOG_NAME_STEM=top_view_fast
	$(TILE_ORFS) run $(TOP_TILE_VIEW_ARGS) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
	  TILE_VIEW_CORNER=typical RUN_LOG_NAME_STEM=top_view_typical
endif

# stages
# top-synth is the netlist alone, quick enough for CI and for the early
# sign-off run. The database needs the tile's abstract.
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-synth: top-tile-ports
	$(STAMP) --stage synth --stamp $(TOP_STAMPS)/synth --config $(TOP_CONFIG) \
	  --input $(TOP_RTL) $(TOP_TILE_PORTS) $(TOP_SDC) \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc \
	  -- $(TOP_ORFS) do-yosys-canonicalize do-yosys

# The floorplan stage writes 1_synth.sdc again, so it keys on the
# constraints themselves.
top-floorplan: top-synth top-tile-views
	$(STAMP) --stage floorplan --stamp $(TOP_STAMPS)/floorplan --config $(TOP_CONFIG) \
	  --input $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(TOP_SCRIPTS) \
	  $(TOP_VIEWS)/vpc_tile.lef $(TOP_VIEWS)/vpc_tile_slow.lib $(TOP_VIEWS)/vpc_tile_fast.lib \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  -- $(TOP_ORFS) do-1_synth do-floorplan

top-place: top-floorplan
	$(STAMP) --stage place --stamp $(TOP_STAMPS)/place --config $(TOP_CONFIG) \
	  --input $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_SCRIPTS) \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc \
	  -- $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile top-place-report

top-cts: top-place
	$(STAMP) --stage cts --stamp $(TOP_STAMPS)/cts --config $(TOP_CONFIG) \
	  --input $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_LATE_SCRIPTS) \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  -- $(TOP_ORFS) do-cts

# ORFS stops global routing on overflow, so detailed routing starts only
# from a clean global route.
top-grt: top-cts
	$(STAMP) --stage grt --stamp $(TOP_STAMPS)/grt --config $(TOP_CONFIG) \
	  --input $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc \
	  -- $(TOP_ORFS) do-5_1_grt

top-route: top-grt
	$(STAMP) --stage route --stamp $(TOP_STAMPS)/route --config $(TOP_CONFIG) \
	  --input $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  -- $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	$(STAMP) --stage final --stamp $(TOP_STAMPS)/final --config $(TOP_CONFIG) \
	  --input $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TILE_RESULTS)/6_final.gds \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.sdc \
	  -- $(TOP_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile top-final-report

# reports
.PHONY: top-place-report top-final-report
top-place-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report

top-final-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/final_report.tcl RUN_LOG_NAME_STEM=6_2_final_summary
	klayout -b -r $(PROJECT_DIR)/flow/scripts/gds_image.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(TOP_REPORTS)/6_final.png -rd width=900 -rd "layers=30 40 50 60 70"

# supply feed points for the drop analysis, from the top's grid
TOP_BUMPS_FILE = $(TOP_WORK)/power_sources.toml

.PHONY: top-bumps
top-bumps: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/bumps.tcl RUN_LOG_NAME_STEM=2_5_bumps TOP_BUMPS_FILE=$(TOP_BUMPS_FILE)

# repair rounds on the routed database
# Each round repairs a routed variant with its own extracted parasitics
# (flow/eco/catbird_vpc.tcl) in a variant of its own, whose final stage
# writes the database, parasitics and GDS. Round eco repairs the base run;
# round eco2 repairs eco with a setup margin of 15 ps, because eco's
# in_valid path came out 11.9 ps short at sign-off after its routing
# (runs/catbird_vpc_eco.rst). Round eco3 only swaps the drivers of tile inputs
# over the views' slew limit on eco2's extraction, and keeps every wire.
# Sign-off, the checks and the hand-off read the last round.
TOP_ECO_SCRIPT = $(PROJECT_DIR)/flow/eco/catbird_vpc.tcl
TOP_ECO2_SCRIPT = $(PROJECT_DIR)/flow/eco/catbird_vpc_round2.tcl
TOP_ECO3_SCRIPT = $(PROJECT_DIR)/flow/eco/catbird_vpc_slew.tcl
TOP_FINAL_VARIANT = eco3
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/catbird_vpc/$(TOP_FINAL_VARIANT)

# $(1) the round's variant, $(2) the variant it repairs, $(3) the target that
# builds that, $(4) the round's script
define eco_round
TOP_$(1)_RESULTS = $(TOP_WORK)/results/asap7/catbird_vpc/$(1)
TOP_$(1)_FROM = $(TOP_WORK)/results/asap7/catbird_vpc/$(2)
TOP_$(1)_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(1) \
  NUM_CORES=$(TOP_NUM_CORES) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TILE_VIEWS_DIR=$(TOP_VIEWS) TILE_PORTS=$(TOP_TILE_PORTS) $(TOP_ORFS_ARGS)

.PHONY: top-$(1) top-do-$(1) top-$(1)-final top-$(1)-report
top-$(1): $(3)
	$(STAMP) --stage route --stamp $(TOP_WORK)/stamps/$(1)/eco --config $(TOP_CONFIG) \
	  --input $$(TOP_$(1)_FROM)/5_route.odb $$(TOP_$(1)_FROM)/5_route.sdc $$(TOP_$(1)_FROM)/6_final.spef \
	  $(sort $(TOP_ECO_SCRIPT) $(4)) $(TOP_FLOW)/port_skew.tcl $(TOP_VIEWS)/vpc_tile_slow.lib \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $$(TOP_$(1)_RESULTS)/5_route.odb $$(TOP_$(1)_RESULTS)/5_route.sdc \
	  -- $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile top-do-$(1)

top-do-$(1):
	mkdir -p $$(TOP_$(1)_RESULTS)
	cp $$(TOP_$(1)_FROM)/5_route.odb $$(TOP_$(1)_RESULTS)/5_route_base.odb
	cp $$(TOP_$(1)_FROM)/5_route.sdc $$(TOP_$(1)_RESULTS)/5_route_base.sdc
	$$(TOP_$(1)_ORFS) run RUN_SCRIPT=$(4) RUN_LOG_NAME_STEM=5_4_eco ECO_SPEF=$$(TOP_$(1)_FROM)/6_final.spef

top-$(1)-final: top-$(1)
	$(STAMP) --stage final --stamp $(TOP_WORK)/stamps/$(1)/final --config $(TOP_CONFIG) \
	  --input $$(TOP_$(1)_RESULTS)/5_route.odb $$(TOP_$(1)_RESULTS)/5_route.sdc $(TILE_RESULTS)/6_final.gds \
	  --set $(TOP_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $$(TOP_$(1)_RESULTS)/6_final.odb $$(TOP_$(1)_RESULTS)/6_final.gds $$(TOP_$(1)_RESULTS)/6_final.sdc \
	  $$(TOP_$(1)_RESULTS)/6_final.spef \
	  -- $$(TOP_$(1)_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile top-$(1)-report

top-$(1)-report:
	$$(TOP_$(1)_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/final_report.tcl RUN_LOG_NAME_STEM=6_2_final_summary
	klayout -b -r $(PROJECT_DIR)/flow/scripts/gds_image.py -rd gds=$$(TOP_$(1)_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(TOP_WORK)/reports/asap7/catbird_vpc/$(1)/6_final.png \
	  -rd width=900 -rd "layers=30 40 50 60 70"
endef

$(eval $(call eco_round,eco,base,top-final,$(TOP_ECO_SCRIPT)))
$(eval $(call eco_round,eco2,eco,top-eco-final,$(TOP_ECO2_SCRIPT)))
$(eval $(call eco_round,eco3,eco2,top-eco2-final,$(TOP_ECO3_SCRIPT)))

# in_valid and F0's gate enables at placement and after the tree, with the
# slews at the tile's data pins, for the run records
.PHONY: top-in-valid-paths
top-in-valid-paths:
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/in_valid_paths.tcl RUN_LOG_NAME_STEM=in_valid_place \
	  PATHS_DB=3_place.odb PATHS_SDC=3_place.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/in_valid_paths.tcl RUN_LOG_NAME_STEM=in_valid_cts \
	  PATHS_DB=4_cts.odb PATHS_SDC=4_cts.sdc PATHS_BUILT=1

# pictures
# Boxes of the placed top with its trunk, and of the last round's database,
# for the run records and the README.
TOP_PICTURE_WIDTH = 1600

.PHONY: top-pictures
top-pictures:
	TOP_BOXES_DB=$(TOP_RESULTS)/4_cts.odb TOP_BOXES_FILE=$(TOP_REPORTS)/4_cts_boxes.txt \
	  openroad -exit -no_init -no_splash -threads 2 $(PROJECT_DIR)/scripts/top_boxes.tcl
	klayout -b -r $(PROJECT_DIR)/scripts/boxes_image.py -rd boxes=$(TOP_REPORTS)/4_cts_boxes.txt \
	  -rd png=$(TOP_REPORTS)/4_cts_boxes.png -rd width=$(TOP_PICTURE_WIDTH)
	TOP_BOXES_DB=$(TOP_FINAL_RESULTS)/6_final.odb \
	  TOP_BOXES_FILE=$(TOP_WORK)/reports/asap7/catbird_vpc/$(TOP_FINAL_VARIANT)/6_final_boxes.txt \
	  openroad -exit -no_init -no_splash -threads 2 $(PROJECT_DIR)/scripts/top_boxes.tcl
	klayout -b -r $(PROJECT_DIR)/scripts/boxes_image.py \
	  -rd boxes=$(TOP_WORK)/reports/asap7/catbird_vpc/$(TOP_FINAL_VARIANT)/6_final_boxes.txt \
	  -rd png=$(TOP_WORK)/reports/asap7/catbird_vpc/$(TOP_FINAL_VARIANT)/6_final_boxes.png -rd width=$(TOP_PICTURE_WIDTH)
