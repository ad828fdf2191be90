# hand-off views
# Each level gets a folder of its own. The top's views come from its last
# repair round. The tile's LEF and Liberty are those of tile-views, which the
# top was built against.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_TOP = $(HANDOFF_DIR)/catbird_vpc
HANDOFF_TILE = $(HANDOFF_DIR)/vpc_tile
HANDOFF_FLOW = $(PROJECT_DIR)/flow/handoff
HANDOFF_TRACE = $(PROJECT_DIR)/tb/scan_shift/trace_chains.tcl
HANDOFF_TOP_SCRIPTS = $(addprefix $(HANDOFF_FLOW)/, abstract.tcl liberty.tcl constraints.tcl) $(HANDOFF_TRACE) \
  $(PROJECT_DIR)/flow/scripts/input_slew.tcl $(PROJECT_DIR)/flow/scripts/check_derate.tcl
HANDOFF_TILE_SCRIPTS = $(HANDOFF_FLOW)/constraints.tcl $(HANDOFF_TRACE)

# ORFS keeps the sessions' logs under these work folders.
HANDOFF_TOP_WORK = $(TOP_WORK)
HANDOFF_TILE_WORK = $(TILE_WORK)
HANDOFF_TOP_LOGS = $(HANDOFF_TOP_WORK)/logs/asap7/catbird_vpc/$(TOP_FINAL_VARIANT)
HANDOFF_TILE_LOGS = $(HANDOFF_TILE_WORK)/logs/asap7/vpc_tile/$(TILE_VARIANT)

HANDOFF_TOP_ORFS = $(TOP_$(TOP_FINAL_VARIANT)_ORFS) WORK_HOME=$(HANDOFF_TOP_WORK) \
  HANDOFF_RESULTS=$(TOP_FINAL_RESULTS) HANDOFF_DIR=$(HANDOFF_TOP)
HANDOFF_TILE_ORFS = $(TILE_ORFS) WORK_HOME=$(HANDOFF_TILE_WORK) \
  HANDOFF_RESULTS=$(TILE_RESULTS) HANDOFF_DIR=$(HANDOFF_TILE)

HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/catbird_vpc, .gds .lef .v .spef _func.sdc _shift.sdc \
  _slow.lib _fast.lib _scan_chains.txt _source.txt)
HANDOFF_TILE_FILES = $(addprefix $(HANDOFF_TILE)/vpc_tile, .gds .lef .v .spef _func.sdc _shift.sdc \
  _slow.lib _typical.lib _fast.lib _scan_chains.txt _source.txt)

.PHONY: handoff handoff-top handoff-tile top-do-handoff tile-do-handoff
handoff: handoff-tile handoff-top

handoff-top: top-$(TOP_FINAL_VARIANT)-final tile-views
	$(STAMP) --stage final --stamp $(TOP_WORK)/stamps/$(TOP_FINAL_VARIANT)/handoff \
	  --input $(addprefix $(TOP_FINAL_RESULTS)/6_final., odb spef gds v) $(TILE_RESULTS)/6_final.v \
	  $(TOP_VIEWS)/vpc_tile_slow.lib $(TOP_VIEWS)/vpc_tile_fast.lib $(TOP_SDC) $(HANDOFF_TOP_SCRIPTS) \
	  --tool $(TOOL_VERSIONS) --output $(HANDOFF_TOP_FILES) \
	  -- $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile top-do-handoff

handoff-tile: tile-views
	$(STAMP) --stage final --stamp $(TILE_STAMPS)/handoff \
	  --input $(addprefix $(TILE_RESULTS)/6_final., odb spef gds v) $(TILE_VIEWS)/vpc_tile.lef \
	  $(addprefix $(TILE_VIEWS)/vpc_tile_, slow.lib typical.lib fast.lib) \
	  $(PROJECT_DIR)/constraints/vpc_tile.sdc $(HANDOFF_TILE_SCRIPTS) \
	  --tool $(TOOL_VERSIONS) --output $(HANDOFF_TILE_FILES) \
	  -- $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile tile-do-handoff

# The Liberty is written one corner a session, because with several corners
# loaded every model gets the slow clock-to-output.
top-do-handoff:
	mkdir -p $(HANDOFF_TOP)
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=7_handoff_abstract
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_FLOW)/liberty.tcl CORNERS=slow HANDOFF_CORNER=slow \
	  RUN_LOG_NAME_STEM=7_handoff_slow
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_FLOW)/liberty.tcl CORNERS=fast HANDOFF_CORNER=fast \
	  RUN_LOG_NAME_STEM=7_handoff_fast
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_FLOW)/constraints.tcl HANDOFF_MODE=func \
	  RUN_LOG_NAME_STEM=7_handoff_func
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(HANDOFF_FLOW)/constraints.tcl HANDOFF_MODE=shift \
	  RUN_LOG_NAME_STEM=7_handoff_shift
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(HANDOFF_TOP)/catbird_vpc.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(HANDOFF_TOP)/catbird_vpc.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(HANDOFF_TOP)/catbird_vpc.spef
	SCAN_TOP=catbird_vpc SCAN_NETLISTS="$(HANDOFF_TOP)/catbird_vpc.v $(TILE_RESULTS)/6_final.v" \
	  SCAN_CHAINS=$(HANDOFF_TOP)/catbird_vpc_scan_chains.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash -threads 2 $(HANDOFF_TRACE) > $(HANDOFF_TOP_LOGS)/7_handoff_chains.log \
	  || { grep '^trace_chains' $(HANDOFF_TOP_LOGS)/7_handoff_chains.log; exit 1; }
	$(call handoff_source,catbird_vpc,$(TOP_FINAL_VARIANT),$(TOP_FINAL_RESULTS),$(HANDOFF_TOP))

tile-do-handoff:
	mkdir -p $(HANDOFF_TILE)
	$(HANDOFF_TILE_ORFS) run RUN_SCRIPT=$(HANDOFF_FLOW)/constraints.tcl HANDOFF_MODE=func \
	  RUN_LOG_NAME_STEM=7_handoff_func
	$(HANDOFF_TILE_ORFS) run RUN_SCRIPT=$(HANDOFF_FLOW)/constraints.tcl HANDOFF_MODE=shift \
	  RUN_LOG_NAME_STEM=7_handoff_shift
	cp $(TILE_VIEWS)/vpc_tile.lef $(addprefix $(TILE_VIEWS)/vpc_tile_, slow.lib typical.lib fast.lib) $(HANDOFF_TILE)
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF_TILE)/vpc_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF_TILE)/vpc_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/vpc_tile.spef
	SCAN_TOP=vpc_tile SCAN_NETLISTS=$(HANDOFF_TILE)/vpc_tile.v \
	  SCAN_CHAINS=$(HANDOFF_TILE)/vpc_tile_scan_chains.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash -threads 2 $(HANDOFF_TRACE) > $(HANDOFF_TILE_LOGS)/7_handoff_chains.log \
	  || { grep '^trace_chains' $(HANDOFF_TILE_LOGS)/7_handoff_chains.log; exit 1; }
	$(call handoff_source,vpc_tile,$(TILE_VARIANT),$(TILE_RESULTS),$(HANDOFF_TILE))

# The source record names the flow variant, the checkout and the checksums
# of the database files that the views were taken from.
# $(1) the level, $(2) its variant, $(3) its results, $(4) its hand-off folder
define handoff_source
commit=$$(git -C $(PROJECT_DIR) describe --always --dirty) && \
	sums=$$(cd $(3) && sha256sum 6_final.odb 6_final.spef 6_final.gds 6_final.v) && \
	printf 'design %s\nvariant %s\ncommit %s\n%s\n' $(1) $(2) "$$commit" "$$sums" > $(4)/$(1)_source.txt
endef

# slews that the func constraints' BUFx4 gives at the top's inputs on the
# last round, one session a corner, beside the slews at which the views are
# taken (flow/handoff/liberty.tcl), for the run records
.PHONY: top-port-slews
top-port-slews:
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/port_slews.tcl CORNERS=slow \
	  PORT_SLEWS_RESULTS=$(TOP_FINAL_RESULTS) RUN_LOG_NAME_STEM=7_port_slews_slow
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/port_slews.tcl CORNERS=fast \
	  PORT_SLEWS_RESULTS=$(TOP_FINAL_RESULTS) RUN_LOG_NAME_STEM=7_port_slews_fast

# clock insertion that the top's views write, and the full latency at the
# sink they choose, one session a corner (scripts/clock_insertion.tcl), for
# the run records and the integration notes
.PHONY: top-clock-insertion
top-clock-insertion:
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_insertion.tcl CORNERS=slow \
	  CLOCK_INSERTION_RESULTS=$(TOP_FINAL_RESULTS) RUN_LOG_NAME_STEM=7_clock_insertion_slow
	$(HANDOFF_TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_insertion.tcl CORNERS=fast \
	  CLOCK_INSERTION_RESULTS=$(TOP_FINAL_RESULTS) RUN_LOG_NAME_STEM=7_clock_insertion_fast

# integration figures
# The tables of the integration notes, from the hand-off views and the last
# sign-off run of each level. Run it after make signoff.
.PHONY: integration-figures
integration-figures:
	python3 $(PROJECT_DIR)/scripts/integration_figures.py --handoff $(HANDOFF_DIR) \
	  --report $(BUILD_DIR)/signoff/catbird_vpc/report.json \
	  --tile-report $(BUILD_DIR)/signoff/vpc_tile/report.json \
	  --output $(PROJECT_DIR)/doc/integration_figures.rst
