source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The repair rounds time their new nets as unloaded wires, so a net that a
# round buffered can come out over the tile views' input limit once it is
# routed and extracted (u_tile[0]/xchg_in[4] at 330.3 ps at SS after round
# eco2 of release 1.1, against 320 ps then). Here each tile data input over
# the limit less a margin gets its driver swapped for a faster Vt variant.
# The variants differ only in their implant layers, so every wire stays and
# the extraction stays valid. The limit is the views' own, the slew at which
# the tile is timed; the clock pin keeps the kit's limit and is not counted.
source $::env(PROJECT_DIR)/flow/scripts/input_slew.tcl
set limit [view_input_limit]
set margin 0.05
set variants {R L SL}

proc driver_of {pin} {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

set over 0
set swaps 0
foreach tile [get_cells -filter "ref_name == vpc_tile"] {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $limit * (1 - $margin)} {
      continue
    }
    incr over
    set name [get_full_name $pin]
    while {$slew > $limit * (1 - $margin)} {
      set driver [driver_of $pin]
      if {$driver eq "" || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $driver ref_name] -> stem variant]} {
        break
      }
      set next [lindex $variants [expr {[lsearch -exact $variants $variant] + 1}]]
      if {$next eq ""} {
        break
      }
      replace_cell $driver ${stem}$next
      set before $slew
      set slew [get_property $pin slew_max]
      incr swaps
      utl::info FLW 1038 [format "slew: %s driver %s to %s%s, %.1f to %.1f ps at SS" \
        $name [get_full_name $driver] $stem $next $before $slew]
    }
    if {$slew > $limit} {
      utl::warn FLW 1039 [format "slew: %s still %.1f ps, over %.0f ps" $name $slew $limit]
    }
  }
}
utl::info FLW 1040 "slew: $over tile inputs over [expr {$limit * (1 - $margin)}] ps, $swaps drivers swapped"

# The same swap serves every other cell input over the kit's limit less the
# margin: on release 1.3's views run u_output/place8745/A came out at
# 324.6 ps at SS against 320 ps, behind an 86 um wire that a repair round's
# BUFx2 drove, and no round repaired slew on ordinary cells after routing.
# The limit is the lowest default_max_transition of the slow corner's
# standard-cell libraries (320 ps; the SIMPLE libraries state 4,000 ps, and
# sign-off held the BUFx3 above to 320), which errs on the safe side for any
# cell whose own limit is higher. The tiles' and memories' pins have their
# own limits and are left out. Clock pins lie far under it.
proc kit_slew_limit {} {
  set limits {}
  foreach path $::env(SLOW_LIB_FILES) {
    if {![string match *asap7sc7p5t_* [file tail $path]]} {
      continue
    }
    if {[string match *.gz $path]} {
      set file [open $path rb]
      set text [zlib gunzip [read $file]]
    } else {
      set file [open $path]
      set text [read $file]
    }
    close $file
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
      utl::error FLW 1086 "slew: no default_max_transition in $path"
    }
    lappend limits $value
  }
  if {[llength $limits] == 0} {
    utl::error FLW 1087 "slew: no standard-cell library in SLOW_LIB_FILES"
  }
  return [lindex [lsort -real $limits] 0]
}
set kit_limit [kit_slew_limit]
set cell_over 0
set cell_swaps 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew <= $kit_limit * (1 - $margin)} {
    continue
  }
  incr cell_over
  set name [get_full_name $pin]
  while {$slew > $kit_limit * (1 - $margin)} {
    set driver [driver_of $pin]
    if {$driver eq "" || [[[ord::get_db_block] findInst [get_full_name $driver]] isDoNotTouch]
        || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $driver ref_name] -> stem variant]} {
      break
    }
    set next [lindex $variants [expr {[lsearch -exact $variants $variant] + 1}]]
    if {$next eq ""} {
      break
    }
    replace_cell $driver ${stem}$next
    set before $slew
    set slew [get_property $pin slew_max]
    incr cell_swaps
    utl::info FLW 1088 [format "slew: %s driver %s to %s%s, %.1f to %.1f ps at SS" \
      $name [get_full_name $driver] $stem $next $before $slew]
  }
  if {$slew > $kit_limit} {
    utl::warn FLW 1089 [format "slew: %s still %.1f ps, over %.0f ps" $name $slew $kit_limit]
  }
}
utl::info FLW 1090 "slew: $cell_over cell inputs over [expr {$kit_limit * (1 - $margin)}] ps, $cell_swaps drivers swapped"

proc slack_kept {} {
  foreach {corner side} {slow max fast min} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} {
      return 0
    }
  }
  return 1
}

# clock spread trim
# The second round's trim swaps only pads and only while a swap narrows the
# spread, and on the run of attempt six five F0 groups lay within 2 ps of
# the latest (+20.3 ps at SS) while the earliest O gates had no slower
# variant left, so the spread stayed 34.6 ps at SS. Here every group more
# than target after the earliest, at either corner, gets its pad (or, for a
# gate group without one, its own gate) swapped for a faster variant, and
# the earliest group a slower one, while that lowers the total excess and
# no slack at either corner turns negative.
source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW_DIR)/port_skew.tcl
set ::port_skew::estimate 0
::port_skew::read_insertion
::port_skew::collect
set target 28e-12

# {corner {earliest {group error} ...}} with the groups latest first
proc ranking {} {
  set errors [::port_skew::measure]
  set result {}
  foreach corner {slow fast} {
    set ranked [lsort -real -decreasing -index 1 [lmap group $::port_skew::groups {
      list [lindex $group 0] [dict get $errors $corner [lindex $group 0]]
    }]]
    dict set result $corner $ranked
  }
  return $result
}

# the sum over both corners of each group's lateness beyond target after the
# earliest group
proc excess {ranking} {
  set sum 0.0
  dict for {corner ranked} $ranking {
    set earliest [lindex $ranked end 1]
    foreach entry $ranked {
      set sum [expr {$sum + max(0.0, [lindex $entry 1] - $earliest - $::target)}]
    }
  }
  return $sum
}

proc spread {ranking corner} {
  set ranked [dict get $ranking $corner]
  expr {([lindex $ranked 0 1] - [lindex $ranked end 1]) * 1e12}
}

# the cell whose variant moves the group: its pad, else a gate group's gate
proc trim_cell {name} {
  lassign [lsearch -exact -inline -index 0 $::port_skew::groups $name] name kind object
  set pad [::port_skew::own_pad [::port_skew::clock_pin $kind $object]]
  if {$pad ne ""} {
    return $pad
  }
  if {$kind eq "gate"} {
    return $object
  }
  return ""
}

set ranking [ranking]
set before [list [spread $ranking slow] [spread $ranking fast]]
set trims 0
for {set pass 0} {$pass < 10 && [excess $ranking] > 0} {incr pass} {
  set candidates {}
  dict for {corner ranked} $ranking {
    set earliest [lindex $ranked end 1]
    foreach entry $ranked {
      if {[lindex $entry 1] - $earliest > $target} {
        lappend candidates [list [lindex $entry 0] 1]
      }
    }
    lappend candidates [list [lindex $ranked end 0] -1]
  }
  set improved 0
  foreach candidate [lsort -unique $candidates] {
    lassign $candidate name direction
    set cell [trim_cell $name]
    if {$cell eq "" || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$cell getMaster] getName] -> stem variant]} {
      continue
    }
    set index [expr {[lsearch -exact $variants $variant] + $direction}]
    if {$index < 0 || $index >= [llength $variants]} {
      continue
    }
    set old [[$cell getMaster] getName]
    set new $stem[lindex $variants $index]
    replace_cell [$cell getName] $new
    set trial [ranking]
    if {[excess $trial] < [excess $ranking] - 0.1e-12 && [slack_kept]} {
      utl::info FLW 1042 [format "trim: %s of %s from %s to %s, spread %.1f ps slow, %.1f ps fast" \
        [$cell getName] $name $old $new [spread $trial slow] [spread $trial fast]]
      set ranking $trial
      set improved 1
      incr trims
    } else {
      replace_cell [$cell getName] $old
    }
  }
  if {!$improved} {
    break
  }
}
utl::info FLW 1043 [format "trim: %d cells swapped, spread %.1f to %.1f ps slow, %.1f to %.1f ps fast" $trims \
  [lindex $before 0] [spread $ranking slow] [lindex $before 1] [spread $ranking fast]]

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
