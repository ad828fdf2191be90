# one session a corner, because with several corners loaded every view gets
# the slow clock-to-output

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TILE_VIEW_SOURCE).odb

# write_timing_model counts a port's driving cell into every arc, so the
# tile's constraints are read without their drivers.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {[string index $::env(TILE_VIEW_SOURCE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(TILE_VIEW_CORNER)
file mkdir $::env(TILE_VIEWS_DIR)
write_timing_model -library_name vpc_tile_$corner $::env(TILE_VIEWS_DIR)/vpc_tile_$corner.lib
source $::env(PROJECT_DIR)/flow/scripts/check_derate.tcl
derate_checks $::env(TILE_VIEWS_DIR)/vpc_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS_DIR)/vpc_tile.lef
}
