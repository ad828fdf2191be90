# sram clocks
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# nearest register leaf of the tree that reaches the root through buffers
# alone. Hung straight on a leaf, the SRAM's pin and wire slowed the
# kernel-set registers on that leaf by 300 ps.
proc ungated_leaf {net} {
  if {![string match clknet_* [$net getName]]} {
    return 0
  }
  while {$net ne "NULL" && [$net getName] ne "clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best_net ne "NULL" && $distance >= $best_distance} {
      continue
    }
    if {![ungated_leaf [$clock_pin getNet]]} {
      continue
    }
    set best_net [$clock_pin getNet]
    set best_distance $distance
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 961 "no ungated clock leaf for [$sram getName]"
  }
  set name [string map {/ _ [ {} ] {} \\ {}} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set sram_net [odb::dbNet_create $block clknet_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $best_net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation [expr {$pin_x + 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "[$sram getName] clocked from [$best_net getName] through [$buffer getName]"
}
global_connect

source $::env(TOP_FLOW_DIR)/feeder_gates.tcl

# budgets from the built tree
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/catbird_vpc.sdc
estimate_parasitics -placement

# leaf drivers near their registers, then port registers and tiles towards
# the mean arrival, then the budgets again
source $::env(TOP_FLOW_DIR)/clock_leaves.tcl
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/port_skew.tcl
::port_skew::balance skewpad_ 1
source $::env(PROJECT_DIR)/constraints/catbird_vpc.sdc
estimate_parasitics -placement

# tile inputs
# The tile is timed at one input slew, and its views give each data pin that
# slew as max_transition; the clock pins keep the kit's limit and hang on
# the trunk, which repair leaves alone. Repair holds the nets into the tiles
# to it at placement and again here, before and after the hold repair,
# since the tree stage moves cells and its hold cells are weak drivers.
source $::env(PROJECT_DIR)/flow/scripts/input_slew.tcl
set ::tile_input_limit [view_input_limit]
proc tile_input_slews {stage} {
  set limit $::tile_input_limit
  set worst 0.0
  set over 0
  set pins 0
  foreach tile [get_cells -filter "ref_name == vpc_tile"] {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        continue
      }
      incr pins
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        incr over
      }
    }
  }
  utl::info FLW 1052 [format "tile inputs %s: %d pins, worst slew %.1f ps, %d over %.0f ps" \
    $stage $pins $worst $over $limit]
  return $over
}
tile_input_slews "after the tree"
repair_design_helper

# Every hop of the scan chains needs hold buffers, more than the default
# allowance of a fifth of the instances. The kit's hold delay cells, which
# the platform bars, are freed for this repair alone: most hold misses here
# are short (scan hops inside one gate group short of the 15 ps margin) or
# long (the sample inputs, held from the mean arrival), and a delay cell
# mends one with fewer cells than a chain of buffers (1,175 against 2,138
# on the placement of release 1.2).
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* \
  */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -max_buffer_percent 60
set_dont_use $delay_cells
if {[tile_input_slews "after hold repair"]} {
  repair_design_helper
  tile_input_slews "after a second repair"
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# tree and slack
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    utl::info FLW 950 [format "cts %s %s: wns %.1f ps, tns %.1f ps" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
