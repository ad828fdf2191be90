# timing view of the top at one corner
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/6_final.odb
read_spef $::env(HANDOFF_RESULTS)/6_final.spef

# func mode as sign-off reads it
# write_timing_model counts a port's driving cell into every arc, so the
# constraints are read with set_driving_cell skipped.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

# The mean-arrival queries of the constraints leave every net with a reduced
# model that holds the constraints' loads. write_timing_model sets the loads
# aside but would keep those models, and the clock-to-output tables came out
# about 14 ps high, so the parasitics are read again.
read_spef $::env(HANDOFF_RESULTS)/6_final.spef

set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
source $::env(PROJECT_DIR)/flow/scripts/check_derate.tcl
derate_checks $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
source $::env(PROJECT_DIR)/flow/scripts/input_slew.tcl
limit_input_slew $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib 320
