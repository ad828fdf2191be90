set clk_period 903.5
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
  set clk_period 10000
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# Only the func sign-off mode holds scan_en low. The flow and the shift mode
# leave it free, because OpenSTA passes no clock through an ICG whose SE is
# held high and the shift paths would then go untimed.
if {$mode eq "func" && [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# The top holds every net into a tile's data pin to 180 ps of transition
# (the views give those pins that max_transition), because its longest nets
# into a tile, an F0 bit to the fourth tile that reads it (about 270 um) and
# W to tile 0, are cut by the top's repair into segments of 100 to 150 um,
# about 130 ps at SS. For setup each data input is driven by a BUFx4 through
# 46 fF of wire, about 180 ps at the pin at SS, and for hold by the BUFx4
# alone, about 15 ps. The driver's delay through the wire, about 80 ps, is
# counted on top of the input budget. The views are written without the
# drivers, whose delay would enter every arc, and take these two slews from
# set_input_transition instead, so that each scalar arc errs on the safe
# side for any input between them.
set tile_input_slew 180
set tile_input_slew_min 15
set data_inputs [get_ports {rst_n feed_* kset_* xchg_in* scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load -max 46 $data_inputs
set_load -min 0 $data_inputs
set_input_transition -max $tile_input_slew $data_inputs
set_input_transition -min $tile_input_slew_min $data_inputs
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# feeder and kernel set
# F0, H and the set broadcast registers sit in the north band up to 250 um
# from the tile, which takes about 250 ps at SS with repeaters.
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports {feed_* kset_*}]
set_input_delay {*}$outside -min 0 [get_ports {feed_* kset_*}]

# reset
# The last stage of the reset tree sits above the tile's centre pin. A small
# budget leaves the tile most of the cycle for its own reset fanout.
set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# product exchange
# xchg_in comes from the west neighbour across a 12 um channel, or from the
# wrap register W about 400 um away in the south band. The input and output
# budgets add up to more than one period, so neighbouring tiles always fit.
set_input_delay {*}$outside -max [expr {0.55 * $clk_period}] [get_ports xchg_in*]
set_input_delay {*}$outside -min 0 [get_ports xchg_in*]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports xchg_out*]
set_output_delay {*}$outside -min 0 [get_ports xchg_out*]

# codes
# The output register O lies in the south band directly below the tile.
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports code_out*]
set_output_delay {*}$outside -min 0 [get_ports code_out*]

# scan
# scan_en reaches every scan flop and clock gate, so it gets the reset's
# budget. The chain ends get 2 ns in shift and the feeder's budget otherwise.
set scan_in_delay [expr {0.45 * $clk_period}]
set scan_out_delay [expr {0.50 * $clk_period}]
if {$mode eq "shift"} {
  set scan_in_delay 2000
  set scan_out_delay 2000
}
set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_in_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
