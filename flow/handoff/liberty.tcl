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

# Input slews of the views
# The views' setup, hold and insertion arcs are scalar and hold only for the
# input slew at which they are taken. Each view therefore takes every input
# at a stated slew in place of the constraints' BUFx4: its setup arcs, late
# clock paths and clock-to-output tables at the upper slew of the pin's class,
# and its hold arcs and early clock paths at 0 ps. Every arc then errs on the
# safe side for any input slew from 0 to the upper one, which becomes the
# pin's max_transition. Each upper slew lies above the slew that the
# constraints' BUFx4 gives at every input of its class at that corner
# (make top-port-slews), so the views also cover the drive at which the top
# is signed off. The reset and test pins fan out across the die and get a
# class of their own; their paths are bounded by set_max_delay or timed in
# shift mode.
set corner $::env(HANDOFF_CORNER)
set view_slews {
  slow {clock 40 data 40 control 150}
  fast {clock 20 data 20 control 50}
}
set control_pins {rst_n presetn scan_in* scan_en scan_mode}
if {![dict exists $view_slews $corner]} {
  utl::error FLW 1072 "liberty: no input slews for corner $corner"
}
set clock_ports [get_ports {clk pclk}]
set control_ports [get_ports $control_pins]
set control_names [lmap port $control_ports {get_full_name $port}]
set data_ports {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $control_names} {
    lappend data_ports $port
  }
}
if {[llength $clock_ports] != 2 || [llength $control_ports] == 0 || [llength $data_ports] == 0
    || [llength $clock_ports] + [llength $control_ports] + [llength $data_ports] != [llength [all_inputs]]} {
  utl::error FLW 1073 "liberty: the inputs do not fall into clock, control and data pins"
}
foreach {class ports} [list clock $clock_ports control $control_ports data $data_ports] {
  set slew [dict get $view_slews $corner $class]
  set_input_transition -max $slew $ports
  set_input_transition -min 0 $ports
  utl::info FLW 1074 "liberty: $corner view takes [llength $ports] $class pins at 0 to $slew ps"
}

write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
source $::env(PROJECT_DIR)/flow/scripts/check_derate.tcl
derate_checks $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
source $::env(PROJECT_DIR)/flow/scripts/input_slew.tcl
set lib $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.lib
limit_input_slew $lib [dict get $view_slews $corner data] * [concat {clk pclk} $control_pins]
limit_input_slew $lib [dict get $view_slews $corner control] $control_pins
limit_input_slew $lib [dict get $view_slews $corner clock] {clk pclk}
