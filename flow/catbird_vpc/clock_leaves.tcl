# The tree builder can leave a leaf driver 100 um from its registers at the
# west end, where the slow corner's clock slew reached 219 ps. A net with a
# register over slew_limit gets one buffer per cluster of registers no wider
# than leaf_span and no larger than leaf_sinks, and its old driver drives
# those buffers. The cap on registers keeps a buffer's load, and with it the
# clock slew, bounded where registers stand dense: on release 1.2 one of H's
# leaf buffers drove 60 registers at 58.6 ps of slew at TT (limit 60).

namespace eval ::clock_leaves {
  variable master BUFx8_ASAP7_75t_L
  variable slew_limit 50.0
  variable leaf_span 30.0
  variable leaf_sinks 32
  variable count 0
  variable dry 0
}

# split a list of {iterm x y} until each part spans leaf_span or less and
# holds leaf_sinks registers or fewer
proc ::clock_leaves::split_sinks {sinks} {
  variable leaf_span
  variable leaf_sinks
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $leaf_span && [llength $sinks] <= $leaf_sinks) \
      || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_sinks [lrange $sorted $half end]]]
}

proc ::clock_leaves::centre {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

proc ::clock_leaves::mend {} {
  variable master
  variable slew_limit
  variable count
  variable dry
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $master]
  set mended 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # The F0 gates drive their lanes without a tree on purpose, and the
    # other gates' nets hold the roots of their trees. H's gate alone
    # drives its registers through the buffers of this mend.
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]] \
        && [string map {\\ {}} [$gate getName]] ne "u_feeder/u_history_gate/u_icg"} {
      continue
    }
    # the registers and clock gates on the net; buffers of the tree, the
    # tree builder's dummy loads and macros stay where they are
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [[$iterm getInst] getMaster]
      if {![$cell isSequential] || [$cell getType] ne "CORE"} {
        continue
      }
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
    if {![llength $sinks]} {
      continue
    }
    set worst 0.0
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      set pin [lindex [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 0]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_limit} {
      continue
    }
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set clusters [split_sinks $sinks]
    lassign [centre $sinks] x y
    set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    utl::info FLW 975 [format "clock leaf %s: %d registers %.0f um from the driver, slew %.0f ps, %d buffers" \
      [$net getName] [llength $sinks] $reach $worst [llength $clusters]]
    incr mended
    if {$dry} {
      continue
    }
    foreach cluster $clusters {
      lassign [centre $cluster] x y
      set name "clkleaf_[incr count]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set leaf_net [odb::dbNet_create $block "${name}_clk"]
      $leaf_net setSigType CLOCK
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $buffer setPlacementStatus PLACED
    }
  }
  utl::info FLW 976 "clock leaves: $mended nets mended, $count buffers"
}

::clock_leaves::mend
