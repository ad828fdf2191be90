TILE_CONFIG := $(PROJECT_DIR)/flow/vpc_tile/config.mk
TILE_WORK := $(BUILD_DIR)/vpc_tile
TILE_VARIANT ?= base
TILE_RESULTS = $(TILE_WORK)/results/asap7/vpc_tile/$(TILE_VARIANT)
TILE_LOGS = $(TILE_WORK)/logs/asap7/vpc_tile/$(TILE_VARIANT)
TILE_REPORTS = $(TILE_WORK)/reports/asap7/vpc_tile/$(TILE_VARIANT)
TILE_STAMPS = $(TILE_WORK)/stamps/$(TILE_VARIANT)

# Eight threads, fixed, so that a run repeats exactly on any machine.
TILE_NUM_CORES ?= 8

# The platform's list is replaced on the command line because its config.mk
# assigns it after ours. DFFHQx4 has no scan twin, so plain flops map to
# DFFHQN, which scan_swap.tcl turns into SDFH. ICG stays barred from mapping,
# and the RTL's own clock gates are instances that synthesis keeps.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* SDFL*

TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
  NUM_CORES=$(TILE_NUM_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)' \
  $(TILE_ORFS_ARGS)

TILE_SETTINGS = NUM_CORES=$(TILE_NUM_CORES) 'DONT_USE_CELLS=$(TILE_DONT_USE)' 'ORFS_ARGS=$(TILE_ORFS_ARGS)'
TILE_FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/, \
  vpc_tile/outline.tcl vpc_tile/floorplan.tcl vpc_tile/pdn.tcl scripts/scan_swap.tcl)
TILE_GPL_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/, \
  vpc_tile/stitch.tcl vpc_tile/pins.tcl vpc_tile/new_cells.tcl scripts/scan_swap.tcl scripts/scan_stitch.tcl)

# stages
.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-final
# The sources are taken from ORFS as it reads them from config.mk.
tile-synth:
	sources=$$($(TILE_ORFS) -s print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p') && \
	test -n "$$sources" && \
	$(STAMP) --stage synth --stamp $(TILE_STAMPS)/synth --config $(TILE_CONFIG) \
	  --input $$sources $(PROJECT_DIR)/constraints/vpc_tile.sdc \
	  --set $(TILE_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc \
	  -- $(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

tile-floorplan: tile-synth
	$(STAMP) --stage floorplan --stamp $(TILE_STAMPS)/floorplan --config $(TILE_CONFIG) \
	  --input $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.sdc $(TILE_FLOORPLAN_SCRIPTS) \
	  --set $(TILE_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc \
	  -- $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile tile-do-floorplan

tile-gpl: tile-floorplan
	$(STAMP) --stage place --stamp $(TILE_STAMPS)/gpl --config $(TILE_CONFIG) \
	  --input $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_GPL_SCRIPTS) \
	  --set $(TILE_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TILE_RESULTS)/3_3_place_gp.odb \
	  -- $(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

tile-place: tile-gpl
	$(STAMP) --stage place --stamp $(TILE_STAMPS)/place --config $(TILE_CONFIG) \
	  --input $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_RESULTS)/2_floorplan.sdc \
	  $(PROJECT_DIR)/flow/vpc_tile/new_cells.tcl $(PROJECT_DIR)/flow/vpc_tile/window_buffers.tcl \
	  --set $(TILE_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc \
	  -- $(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile tile-place-report tile-check-floorplan

tile-cts: tile-place
	$(STAMP) --stage cts --stamp $(TILE_STAMPS)/cts --config $(TILE_CONFIG) \
	  --input $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(PROJECT_DIR)/constraints/vpc_tile.sdc \
	  $(addprefix $(PROJECT_DIR)/flow/vpc_tile/, clock_wires.tcl post_cts.tcl) \
	  --set $(TILE_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc \
	  -- $(TILE_ORFS) do-cts

# ORFS stops global routing on overflow, so detailed routing starts only
# from a clean global route.
tile-grt: tile-cts
	$(STAMP) --stage grt --stamp $(TILE_STAMPS)/grt --config $(TILE_CONFIG) \
	  --input $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc \
	  --set $(TILE_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc \
	  -- $(TILE_ORFS) do-5_1_grt

tile-route: tile-grt
	$(STAMP) --stage route --stamp $(TILE_STAMPS)/route --config $(TILE_CONFIG) \
	  --input $(TILE_RESULTS)/5_1_grt.odb $(TILE_RESULTS)/5_1_grt.sdc $(PROJECT_DIR)/flow/vpc_tile/decap.tcl \
	  --set $(TILE_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc \
	  -- $(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tile-final: tile-route
	$(STAMP) --stage final --stamp $(TILE_STAMPS)/final --config $(TILE_CONFIG) \
	  --input $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc \
	  --set $(TILE_SETTINGS) --tool $(TOOL_VERSIONS) \
	  --output $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.sdc \
	  -- $(TILE_ORFS) do-finish do-gds
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile tile-final-report

# views for the top
# Each corner is written in a session with that corner alone, because with
# several loaded every model gets the slow clock-to-output.
TILE_VIEWS = $(TILE_WORK)/views
TILE_VIEW_ARGS = RUN_SCRIPT=$(PROJECT_DIR)/flow/vpc_tile/views.tcl TILE_VIEWS_DIR=$(TILE_VIEWS)
.PHONY: tile-views tile-do-views
tile-views: tile-final
	$(STAMP) --stage generate_abstract --stamp $(TILE_STAMPS)/views \
	  --input $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(PROJECT_DIR)/constraints/vpc_tile.sdc \
	  $(PROJECT_DIR)/flow/vpc_tile/views.tcl $(PROJECT_DIR)/flow/scripts/input_slew.tcl \
	  $(PROJECT_DIR)/flow/scripts/check_derate.tcl --tool $(TOOL_VERSIONS) \
	  --output $(TILE_VIEWS)/vpc_tile.lef $(TILE_VIEWS)/vpc_tile_slow.lib \
	  $(TILE_VIEWS)/vpc_tile_typical.lib $(TILE_VIEWS)/vpc_tile_fast.lib \
	  -- $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile tile-do-views

tile-do-views:
	$(TILE_ORFS) run $(TILE_VIEW_ARGS) CORNERS=slow TILE_VIEW_CORNER=slow RUN_LOG_NAME_STEM=7_view_slow
	$(TILE_ORFS) run $(TILE_VIEW_ARGS) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
	  TILE_VIEW_CORNER=typical RUN_LOG_NAME_STEM=7_view_typical
	$(TILE_ORFS) run $(TILE_VIEW_ARGS) CORNERS=fast TILE_VIEW_CORNER=fast RUN_LOG_NAME_STEM=7_view_fast

# The outline is computed from the synthesized netlist, with every flop
# counted as its scan twin, before ORFS initializes the floorplan.
.PHONY: tile-do-floorplan
tile-do-floorplan:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vpc_tile/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	$(TILE_ORFS) do-floorplan DIE_AREA="$$(sed -n 1p $(TILE_RESULTS)/outline.txt)" \
	  CORE_AREA="$$(sed -n 2p $(TILE_RESULTS)/outline.txt)"

# reports
.PHONY: tile-place-report tile-check-floorplan tile-final-report
tile-place-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vpc_tile/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report
	klayout -b -r $(PROJECT_DIR)/flow/scripts/layout_image.py \
	  -rd boxes=$(TILE_REPORTS)/3_place_boxes.tsv -rd png=$(TILE_REPORTS)/3_place.png

tile-final-report:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vpc_tile/final_report.tcl RUN_LOG_NAME_STEM=6_2_final_summary
	klayout -b -r $(PROJECT_DIR)/flow/scripts/gds_image.py -rd gds=$(TILE_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(TILE_REPORTS)/6_final.png -rd width=500 -rd "layers=30 40 50 60"

tile-check-floorplan:
	$(PROJECT_DIR)/scripts/check_floorplan.sh $(TILE_RESULTS) $(TILE_CONFIG) $(TILE_RESULTS)/3_place.odb

# continuous integration
.PHONY: ci-tile-gpl
ci-tile-gpl: tile-gpl
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vpc_tile/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_checks
	$(PROJECT_DIR)/scripts/check_floorplan.sh $(TILE_RESULTS) $(TILE_CONFIG) $(TILE_RESULTS)/3_3_place_gp.odb

# trial synthesis
# A copy of the package with POSITIONS changed is synthesized in its own
# variant, and its cells are counted with scan flops swapped in.
TRIAL_DIR = $(BUILD_DIR)/flow_scratch/trial_p$(POSITIONS)
.PHONY: tile-trial
tile-trial:
	test -n "$(POSITIONS)"
	mkdir -p $(TRIAL_DIR)
	sed -E 's/(localparam int POSITIONS = )[0-9]+;/\1$(POSITIONS);/' $(PROJECT_DIR)/rtl/vpc_pkg.sv > $(TRIAL_DIR)/vpc_pkg.sv
	grep -q 'POSITIONS = $(POSITIONS);' $(TRIAL_DIR)/vpc_pkg.sv
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile tile-synth TILE_VARIANT=trial_p$(POSITIONS) \
	  TILE_ORFS_ARGS=TILE_PACKAGE=$(TRIAL_DIR)/vpc_pkg.sv
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile tile-trial-count TILE_VARIANT=trial_p$(POSITIONS) \
	  TILE_ORFS_ARGS=TILE_PACKAGE=$(TRIAL_DIR)/vpc_pkg.sv

.PHONY: tile-trial-count
tile-trial-count:
	$(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vpc_tile/trial_count.tcl RUN_LOG_NAME_STEM=1_3_trial_count
