# Hand-off views of the top, one corner a session
#
# The Liberty view of each corner is written in a session that loads that
# corner alone, because with several loaded every model takes the slow
# clock-to-output. The constraints are the sign-off func mode's, read with
# set_driving_cell skipped, since write_timing_model would count the
# driving cell into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(HANDOFF_CORNER)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/catbird_vpc.sdc
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

file mkdir $::env(HANDOFF_DIR)
write_timing_model -library_name catbird_vpc_$corner $::env(HANDOFF_DIR)/catbird_vpc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/catbird_vpc.lef
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/catbird_vpc.sdc
  write_verilog $::env(HANDOFF_DIR)/catbird_vpc.v
}
