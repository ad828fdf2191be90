PROJECT_DIR := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
STAMP := python3 $(PROJECT_DIR)/flow/scripts/stage_stamp.py
TOOL_VERSIONS := "openroad -version" "yosys -V"

# Yosys's abc can hang when TMPDIR is a long path.
export TMPDIR := /tmp

.PHONY: all
all: tile-place

include $(PROJECT_DIR)/flow/vpc_tile.mk
-include $(PROJECT_DIR)/flow/catbird_vpc.mk
-include $(PROJECT_DIR)/flow/checks.mk
-include $(PROJECT_DIR)/flow/handoff.mk

# continuous integration
.PHONY: ci
ci:
	$(PROJECT_DIR)/scripts/ci.sh

# sign-off of every level
# The tile is signed off first, because the top's levels check reads its run.
# After a change that moves a level's figures, SIGNOFF_RECORD=--record writes
# them to runs/signoff.csv, which the record check compares with later.
SIGNOFF_CORES ?= 8
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-tile signoff-top
# Every check runs after a failing one, and the target fails at the end.
signoff: signoff-tile signoff-top
	status=0; $(MAKE) --no-print-directory -f $(PROJECT_DIR)/Makefile -k checks || status=1; \
	  $(PROJECT_DIR)/tb/reset_x/run.sh || status=1; exit $$status

signoff-tile: tile-final tile-views
	signoff run signoff/vpc_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

signoff-top: signoff-tile handoff
	signoff run signoff/catbird_vpc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
