source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_DB) $::env(PATHS_SDC)
if {[info exists ::env(PATHS_BUILT)]} {
  set ::clock_tree_built 1
  source $::env(PROJECT_DIR)/constraints/catbird_vpc.sdc
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
foreach corner {slow fast} {
  puts "=== in_valid, $corner"
  report_checks -from [get_ports in_valid] -corner $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -from [get_ports in_valid] -corner $corner -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts "=== F0 gate enables, $corner"
  set enables [get_pins -of_objects [get_cells {u_feeder/g_slice*u_gate/u_icg}] -filter "lib_pin_name == ENA"]
  puts "F0 gate enables: [llength $enables]"
  report_checks -to $enables -corner $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -to $enables -corner $corner -path_delay min -digits 1
}
# tile data pins
set worst 0.0
set pins 0
set over 0
foreach tile [get_cells -filter "ref_name == vpc_tile"] {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 180} {
      incr over
    }
  }
}
puts [format "tile data pins %d: worst slew %.1f ps, %d over 180 ps" $pins $worst $over]

# placed cells, without taps, fill and decap
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK} || [regexp {^(TAPCELL|DECAP)|FILLER} [$master getName]]} {
    continue
  }
  incr cells
}
puts "cells: $cells"
