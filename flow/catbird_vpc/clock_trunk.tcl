source $::env(TOP_FLOW_DIR)/clock_prepare.tcl
source $::env(TOP_FLOW_DIR)/port_skew.tcl

namespace eval ::clock_trunk {
  variable trunk_master BUFx12_ASAP7_75t_L
  variable branch_master BUFx8_ASAP7_75t_L
  variable stage_master BUFx4_ASAP7_75t_L
  # a trunk segment longer than this gets a repeater at its middle
  variable span 100.0
  variable tiles {}
  variable chains {}
  # the largest residue of the F0 fit at either corner: a BUFx4 stage is
  # about 25 ps at SS and 14 ps at FF, so half a stage and the corners'
  # offset can leave 20 ps
  variable fit_limit 25e-12
  # Trunk wires are routed at twice the spacing. On the first trunk run the
  # repeater net west of the root, at default rules, came out at 20.1 fF
  # against 10.6 fF for its twin east of it (same length and resistance),
  # and the west half's taps were 20 ps late at SS. Twice the width as well
  # left about 200 Rect Only violations on M4 and M5 after 53 iterations.
  variable rule CLK_TRUNK_2S
  variable ruled {}
}

proc ::clock_trunk::centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::clock_trunk::middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# a buffer named name and its output net, named name_net: a net named as an
# instance makes the extraction's internal nodes read as that instance's
# pins (STA-1652), and the net loses its resistance
proc ::clock_trunk::buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

proc ::clock_trunk::connect {iterms net} {
  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# the rule for the trunk's own wires, which the tree builder leaves alone
proc ::clock_trunk::rule {net} {
  variable rule
  variable ruled
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -spacing {*2}
  }
  assign_ndr -ndr $rule -net [$net getName]
  lappend ruled [$net getName]
}

# The clk pin sits at the middle of the row, so halving the tiles at every
# level gives the same wire from the pin to every tap. Returns the tap nets
# from west to east.
proc ::clock_trunk::branch {name input_net input_x pins y} {
  variable trunk_master
  variable span
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins {lindex [centre $pin] 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {abs($x - $input_x) > $span * $micron} {
    set input_net [buffer $trunk_master ${name}_repeater $input_net [expr {($x + $input_x) / 2}] $y]
  }
  set net [buffer $trunk_master $name $input_net $x $y]
  if {[llength $pins] == 1} {
    return [list $net]
  }
  set half [expr {[llength $pins] / 2}]
  concat [branch ${name}0 $net $x [lrange $pins 0 [expr {$half - 1}]] $y] \
    [branch ${name}1 $net $x [lrange $pins $half end] $y]
}

# the slice of an F0 or O gate (unit feeder or output), else ""
proc ::clock_trunk::slice_of {inst unit} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp "^u_$unit/g_slice\\\[(\\d+)\\\].*u_gate/u_icg\$" $name -> slice]} {
    return $slice
  }
  return ""
}

# whether the instance is the gate of the history register H
proc ::clock_trunk::history_gate {inst} {
  string match u_feeder/u_history_gate/* [string map {\\ {}} [$inst getName]]
}

# one more delay stage between tile index's F0 chain and its gates
proc ::clock_trunk::add_stage {index} {
  variable chains
  variable stage_master
  set gates [dict get $chains $index gates]
  set stages [dict get $chains $index stages]
  lassign [middle $gates] x y
  set name clkfeeder${index}_[llength $stages]
  set net [buffer $stage_master $name [dict get $chains $index net] $x $y]
  connect $gates $net
  dict set chains $index net $net
  dict set chains $index stages [linsert $stages end $name]
}

# the last delay stage of tile index's F0 chain out again
proc ::clock_trunk::remove_stage {index} {
  variable chains
  set stages [dict get $chains $index stages]
  set block [ord::get_db_block]
  set buffer [$block findInst [lindex $stages end]]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  connect [dict get $chains $index gates] $input_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  dict set chains $index net $input_net
  dict set chains $index stages [lrange $stages 0 end-1]
}

proc ::clock_trunk::arrival {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk]} {
    utl::error FLW 1015 "clock trunk: no clk arrival at $pin_name"
  }
  dict get $times clk
}

# {tile {corner seconds}}: each tile's F0 registers, mean arrival, less the
# tile's pin and insertion delay
proc ::clock_trunk::feeder_errors {} {
  variable tiles
  variable chains
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set errors {}
  dict for {index chain} $chains {
    set times {}
    foreach gate [dict get $chain gates] {
      foreach load [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        dict for {corner time} [arrival "[[$load getInst] getName]/[[$load getMTerm] getName]"] {
          dict lappend times $corner $time
        }
      }
    }
    set tile_times [arrival "[[lindex $tiles $index] getName]/clk"]
    foreach corner {slow fast} {
      set values [dict get $times $corner]
      dict set errors $index $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] \
        - [dict get $tile_times $corner] - [dict get $::port_skew::insertion $corner]}]
    }
  }
  return $errors
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_net [$block findNet clk]

# tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpc_tile"} {
    lappend tiles [list $inst [lindex [$inst getLocation] 0]]
  }
}
set tiles [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]
if {[llength $tiles] != 8} {
  utl::error FLW 1010 "clock trunk: [llength $tiles] tiles, not 8"
}
set ::clock_trunk::tiles $tiles
set tile_pins [lmap tile $tiles {$tile findITerm clk}]
set row_box [[lindex $tiles 0] getBBox]

# loads of the pin other than the tiles
set loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "vpc_tile"} {
    lappend loads $iterm
  }
}

# trunk
# It runs along the north band halfway between the tiles and the core edge,
# above the feeder's registers. Each tile's pin hangs on its tap.
set trunk_y [expr {([$row_box yMax] + [$core yMax]) / 2}]
set port_box [[$block findBTerm clk] getBBox]
set taps [::clock_trunk::branch clktrunk $clock_net [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
  $tile_pins $trunk_y]
foreach pin $tile_pins tap $taps {
  ::clock_trunk::connect [list $pin] $tap
}
# every trunk level from the pin's first buffer down to the taps
set level $taps
while {[llength $level]} {
  set above {}
  foreach net $level {
    ::clock_trunk::rule $net
    set input [[[$net getFirstOutput] getInst] findITerm A]
    set parent [$input getNet]
    if {[$parent getName] ne "clk" && [lsearch -exact $above $parent] < 0} {
      lappend above $parent
    }
  }
  set level $above
}

# Each load joins a branch of the nearest tile in its band: north of the
# row, south of it (channels included), or west of the first tile. The
# gates of F0 and O slice t go to tile t by name.
set groups {}
foreach iterm $loads {
  $iterm disconnect
  lassign [::clock_trunk::centre $iterm] x y
  set feeder [::clock_trunk::slice_of [$iterm getInst] feeder]
  set output [::clock_trunk::slice_of [$iterm getInst] output]
  if {$feeder ne ""} {
    dict lappend groups feeder$feeder $iterm
  } elseif {$output ne ""} {
    dict lappend groups output$output $iterm
  } elseif {$x < [$row_box xMin]} {
    dict lappend groups west $iterm
  } else {
    set distances [lmap pin $tile_pins {expr {abs([lindex [::clock_trunk::centre $pin] 0] - $x)}}]
    set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set band [expr {$y > [$row_box yMax] ? "north" : "south"}]
    dict lappend groups $band$index $iterm
  }
}

# branches
# Drops run down the channel east of their tile, the last tile's down the
# core's east edge. The O gates hang on the drop itself, because their own
# trees come after them.
set south_y [expr {([$row_box yMin] + [$core yMin]) / 2}]
set branch_nets {}
for {set index 0} {$index < 8} {incr index} {
  set tap [lindex $taps $index]
  set tile_box [[lindex $tiles $index] getBBox]
  set tap_x [lindex [::clock_trunk::centre [lindex $tile_pins $index]] 0]
  if {[dict exists $groups north$index]} {
    set net [::clock_trunk::buffer $::clock_trunk::branch_master clkbranch_north$index $tap \
      $tap_x [expr {$trunk_y - 3 * $micron}]]
    ::clock_trunk::connect [dict get $groups north$index] $net
    lappend branch_nets $net
  }

  if {$index < 7} {
    set next [[[lindex $tiles [expr {$index + 1}]] getBBox] xMin]
  } else {
    set next [$core xMax]
  }
  set channel_x [expr {([$tile_box xMax] + $next) / 2}]
  set drop [::clock_trunk::buffer $::clock_trunk::trunk_master clkdrop$index $tap $channel_x $trunk_y]
  ::clock_trunk::rule $drop
  if {![dict exists $groups output$index]} {
    utl::error FLW 1018 "clock trunk: no O gate below tile $index"
  }
  ::clock_trunk::connect [dict get $groups output$index] $drop
  if {[dict exists $groups south$index]} {
    set net [::clock_trunk::buffer $::clock_trunk::branch_master clkbranch_south$index $drop \
      $channel_x $south_y]
    ::clock_trunk::connect [dict get $groups south$index] $net
    lappend branch_nets $net
  }
}

# The west branch feeds the register block and the set store from the
# middle of their loads. post_cts.tcl hangs the SRAMs on its leaves. Its
# feed is a trunk buffer of its own beside tap 0, on that tap's input: hung
# on the tap itself, its wire gave tile 0's pin 68 ps of slew at SS against
# 36 to 42 ps at the other tiles, and tile 0 was the latest.
if {![dict exists $groups west]} {
  utl::error FLW 1019 "clock trunk: no load at the west end"
}
set tap_buffer [[lindex $taps 0] getFirstOutput]
lassign [[$tap_buffer getInst] getLocation] tap_x tap_y
set west_feed [::clock_trunk::buffer $::clock_trunk::trunk_master clkwest \
  [[[$tap_buffer getInst] findITerm A] getNet] $tap_x [expr {$tap_y - 1 * $micron}]]
::clock_trunk::rule $west_feed
lassign [::clock_trunk::middle [dict get $groups west]] x y
set net [::clock_trunk::buffer $::clock_trunk::branch_master clkbranch_west $west_feed $x $y]
::clock_trunk::connect [dict get $groups west] $net
lappend branch_nets $net
utl::info FLW 1011 "clock trunk: [llength $taps] taps, [llength $branch_nets] branches, [llength $loads] loads"

# F0 delay
# Each tile's F0 gates hang on a chain of delay stages from its tap, so that
# their registers meet the tile's registers (pin plus the middle of the
# Liberty insertion delay) at both corners. The F0 registers sit right
# behind their gates, so the chains can be timed before the tree is built.
for {set index 0} {$index < 8} {incr index} {
  if {![dict exists $groups feeder$index]} {
    utl::error FLW 1013 "clock trunk: no F0 gate above tile $index"
  }
  dict set ::clock_trunk::chains $index [dict create gates [dict get $groups feeder$index] \
    net [lindex $taps $index] stages {}]
  ::clock_trunk::add_stage $index
}
::port_skew::read_insertion

# The constraints are read as for a built tree, so that the clocks propagate
# through the trunk. post_cts.tcl reads them again after the tree.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/catbird_vpc.sdc

# Each chain is timed with one stage and with two. The difference is the
# delay of a stage at each corner, from which the length is chosen: one
# stage (count -1) up to twelve.
set first [::clock_trunk::feeder_errors]
for {set index 0} {$index < 8} {incr index} {
  ::clock_trunk::add_stage $index
}
set second [::clock_trunk::feeder_errors]
for {set index 0} {$index < 8} {incr index} {
  set slow [dict get $second $index slow]
  set fast [dict get $second $index fast]
  set slow_stage [expr {$slow - [dict get $first $index slow]}]
  set fast_stage [expr {$fast - [dict get $first $index fast]}]
  set best 0
  set best_error [expr {max(abs($slow), abs($fast))}]
  for {set count -1} {$count <= 10} {incr count} {
    set error [expr {max(abs($slow + $count * $slow_stage), abs($fast + $count * $fast_stage))}]
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  if {$best < 0} {
    ::clock_trunk::remove_stage $index
  }
  for {set count 0} {$count < $best} {incr count} {
    ::clock_trunk::add_stage $index
  }
}
set misfits 0
dict for {index errors} [::clock_trunk::feeder_errors] {
  set slow [dict get $errors slow]
  set fast [dict get $errors fast]
  utl::info FLW 1016 [format "clock trunk: tile %d, %d F0 stages, F0 registers %+.1f ps slow, %+.1f ps fast from the tile" \
    $index [llength [dict get $::clock_trunk::chains $index stages]] [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
  if {max(abs($slow), abs($fast)) > $::clock_trunk::fit_limit} {
    incr misfits
  }
}
if {$misfits} {
  utl::error FLW 1017 [format "clock trunk: %d F0 chains fit their tiles worse than %.0f ps" \
    $misfits [expr {$::clock_trunk::fit_limit * 1e12}]]
}

# nets for the tree builder
# Only listed nets get a tree, so every branch and every gate's output is
# listed except those of the F0 gates, which drive their registers
# directly, and of H's gate, whose registers get one level of leaf buffers
# after the tree (feeder_gates.tcl). The pclk domain keeps its stock tree.
set tree_nets [lmap net $branch_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [::clock_trunk::slice_of $inst feeder] eq "" \
      && ![::clock_trunk::history_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets pclk
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets]]
utl::info FLW 1012 "clock trunk: [llength $tree_nets] nets for the tree builder, [llength $::clock_trunk::ruled] trunk nets at $::clock_trunk::rule"
