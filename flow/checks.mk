# project checks beside signoff
# Each takes the level's latest routed files as they stand and fails when
# one is missing, so none of them starts a flow stage.
.PHONY: check-scan-tile check-scan-top
check-scan-tile:
	$(PROJECT_DIR)/tb/scan_shift/run.sh vpc_tile $(TILE_RESULTS)/6_final.v

check-scan-top:
	$(PROJECT_DIR)/tb/scan_shift/run.sh catbird_vpc $(TOP_FINAL_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v

# design targets that signoff does not measure
CHECK_TILE_DB ?= $(TILE_RESULTS)/6_final.odb
CHECK_TOP_DB ?= $(TOP_FINAL_RESULTS)/6_final.odb

.PHONY: check-targets-tile check-targets-top
check-targets-tile:
	$(PROJECT_DIR)/scripts/check_targets.sh $(CHECK_TILE_DB)

check-targets-top:
	$(PROJECT_DIR)/scripts/check_targets.sh $(CHECK_TOP_DB)

# flat timing across the hierarchy
# Each tile instance is timed from the tile's own netlist and extraction.
# signoff's build/signoff/NAME/layout/final.v and parasitics can stand in for
# the flow's files.
FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef

.PHONY: check-flat
check-flat:
	$(PROJECT_DIR)/scripts/flat_timing.sh $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)

# clock arrival at the top's port registers and the tile pins
# The verdict is read from the log, which the summary lines are printed
# from whether the session passed or not.
CLOCK_SPREAD_RESULTS ?= $(TOP_FINAL_RESULTS)
CLOCK_SPREAD_LOG = $(TOP_WORK)/logs/asap7/catbird_vpc/$(TOP_FINAL_VARIANT)/8_clock_spread.log

.PHONY: check-clock
check-clock:
	rm -f $(CLOCK_SPREAD_LOG)
	$(TOP_$(TOP_FINAL_VARIANT)_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_spread.tcl \
	  RUN_LOG_NAME_STEM=8_clock_spread CLOCK_SPREAD_RESULTS=$(CLOCK_SPREAD_RESULTS) > /dev/null || true
	grep '^clock_spread: .*\(groups\|spread\|FAIL\|passed\)' $(CLOCK_SPREAD_LOG)
	grep -q '^clock_spread: passed' $(CLOCK_SPREAD_LOG)

# hand-off abstracts against the pin sides and layers
.PHONY: check-lef
check-lef:
	python3 $(PROJECT_DIR)/scripts/check_lef.py $(PROJECT_DIR)/doc/interface.rst \
	  $(HANDOFF_TOP)/catbird_vpc.lef $(HANDOFF_TILE)/vpc_tile.lef

.PHONY: checks
checks: check-scan-tile check-targets-tile check-scan-top check-targets-top check-flat check-clock check-lef
