source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# write_timing_model counts a port's driving cell into every arc, so the
# constraints are read with set_driving_cell skipped.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(TILE_VIEW_CORNER)
# Without a driving cell the clock pin would be read at a slew of 0. The fast
# view, which carries the hold arcs that matter, is written at the slew that
# the top's trunk gives the tile's clock pin at FF (23.4 ps in flat timing of
# release 1.3's one-piece run); a larger slew delays the tile's registers and
# raises the hold arcs. The slow and typical views keep 0, which errs on the
# safe side for setup.
if {$corner eq "fast"} {
  set_input_transition 23 [get_ports clk]
}
file mkdir $::env(TILE_VIEWS_DIR)
write_timing_model -library_name vpc_tile_$corner $::env(TILE_VIEWS_DIR)/vpc_tile_$corner.lib
source $::env(PROJECT_DIR)/flow/scripts/check_derate.tcl
derate_checks $::env(TILE_VIEWS_DIR)/vpc_tile_$corner.lib
source $::env(PROJECT_DIR)/flow/scripts/input_slew.tcl
# The data pins get the slew at which the tile is timed, from its
# constraints; the clock pin, driven by the top's trunk, keeps the kit's
# 320 ps, since the top's clock slew limit holds it far below that.
set file [open $::env(TILE_SDC)]
set ok [regexp -line {^set tile_input_slew (\S+)$} [read $file] -> tile_input_slew]
close $file
if {!$ok} {
  utl::error FLW 1050 "tile views: no tile_input_slew in $::env(TILE_SDC)"
}
limit_input_slew $::env(TILE_VIEWS_DIR)/vpc_tile_$corner.lib $tile_input_slew * clk
limit_input_slew $::env(TILE_VIEWS_DIR)/vpc_tile_$corner.lib 320 clk
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS_DIR)/vpc_tile.lef
}
