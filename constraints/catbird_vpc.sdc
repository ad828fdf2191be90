set clk_period 903.5
set pclk_period 10000
set mode func
set signoff 0
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
  set signoff 1
}
if {$mode eq "shift"} {
  set clk_period 10000
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# pclk
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kernel-set SRAM has a typical view only, so its delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# test mode
# The flow leaves scan_en and scan_mode free, because OpenSTA passes no clock
# through an ICG whose SE is held high and the shift paths would go untimed.
if {$signoff && $mode eq "func"} {
  # functional operation holds both test inputs low
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
if {$signoff && $mode eq "shift"} {
  # scan mode routes the reset pins past their synchronizers
  set_case_analysis 1 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# samples and codes
set sample_inputs [get_ports {in_valid in_samples*}]
set code_outputs [get_ports {out_valid out_codes*}]
set_input_delay {*}$sample_clock -max 407 $sample_inputs
set_input_delay {*}$sample_clock -min 0 $sample_inputs
set_output_delay {*}$sample_clock -max 587 $code_outputs
set_output_delay {*}$sample_clock -min 0 $code_outputs

if {$mode eq "shift"} {
  # The tester holds the sample and code ports still while it shifts, and
  # their budgets are functional ones.
  set_false_path -from $sample_inputs
  set_false_path -to $code_outputs
}

# apb
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* pstrb*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 5000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 5000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan
# Chains 0 to 16 shift on clk and chain 17 on pclk. The flow times the chain
# ends and the test inputs against the functional clocks with no outside
# delay, which is stricter than shift and still gets their hold repaired.
set scan_delay 0
if {$mode eq "shift"} {
  set scan_delay 2000
}
set test_inputs [get_ports {scan_en scan_mode}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sample_clock -max $scan_delay $clk_scan_in
set_input_delay {*}$sample_clock -min 0 $clk_scan_in
set_output_delay {*}$sample_clock -max $scan_delay $clk_scan_out
set_output_delay {*}$sample_clock -min 0 $clk_scan_out
set_input_delay {*}$apb_clock -max $scan_delay [get_ports {scan_in[17]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_clock -max $scan_delay [get_ports {scan_out[17]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[17]}]
# scan_en and scan_mode are timed against clk alone. In shift mode both
# clocks run at 10 ns from one tester edge, so the pclk registers of chain 17
# take the same delay as a path from clk. A second delay on pclk paired the
# pin with the clk registers 650 ps later in the tree and asked for 522 ps of
# hold that the tester does not need (runs/catbird_vpc_route.rst).
set_input_delay {*}$sample_clock -max $scan_delay $test_inputs
set_input_delay {*}$sample_clock -min 0 $test_inputs

if {!$signoff} {
  # At 903.5 ps and 10 ns the flow's two clocks have no common edge, so the
  # test inputs' clk delay means nothing at the pclk registers. Sign-off times
  # that pairing in shift mode, where both clocks run at 10 ns.
  set_false_path -from [get_clocks clk] -through $test_inputs -to [get_clocks pclk]

  # scan_en changes only in test mode, where clk runs at 10 ns, which is 11
  # periods of the functional clock. Sign-off times it in shift mode.
  set_multicycle_path -setup 11 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 10 -from [get_ports scan_en] -to [get_clocks clk]
}
if {$signoff && $mode eq "func"} {
  # With scan_en held low the chains carry no data, so their ends are not
  # timed in func mode. Shift mode times them at 2 ns.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# resets
# rst_n and presetn are asserted asynchronously and released through two
# flops of their own clock. Their wire delay is bounded, and hold at the
# synchronizer is left to the synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
# Every APB command crosses through a four-phase handshake: the level request
# and acknowledge enter two-flop synchronizers. The held command loads at the
# pclk edge that raises the request, and the held response at the clk edge
# that raises the acknowledge, so neither is ahead of its level. Each is read
# only after its level has passed the receiving side's synchronizer: the
# command copies on the clk edge after the synchronized request rises, at
# least two clk periods (1,807 ps) after the request was launched, and prdata
# loads at least two pclk periods (20 ns) after the acknowledge. Bounding every
# path between the clocks to 900 ps keeps the held data settled by then.
if {$signoff} {
  set clk_side [all_registers -clock clk]
  set pclk_side [all_registers -clock pclk]
} else {
  # The flow swaps every flop for its scan twin after reading this file, and
  # exceptions that name registers would point at deleted cells. The clocks
  # stand in for the registers here, since the cuts above keep scan_en and
  # scan_mode out of the crossings.
  set clk_side [get_clocks clk]
  set pclk_side [get_clocks pclk]
}
# the synchronizers take any arrival, so only the wire delay is bounded
set_max_delay 900 -ignore_clock_latency -from $clk_side -to $pclk_side
set_max_delay 900 -ignore_clock_latency -from $pclk_side -to $clk_side
# hold across the crossing is meaningless between asynchronous clocks
set_false_path -hold -from $clk_side -to $pclk_side
set_false_path -hold -from $pclk_side -to $clk_side
