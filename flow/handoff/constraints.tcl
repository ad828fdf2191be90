# Constraints of one mode, written back as sign-off reads them: the tree
# counted as built and the parasitics read first, so that each port budget
# takes the register nearest the mean clock arrival. Both corners are
# loaded, and the register is the nearest at both.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_RESULTS)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_RESULTS)/6_final.spef
}

set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc
