# Each group (F0 with the history register H, O, each tile at its clock pin
# plus the middle of its Liberty's insertion delay) is measured at both corners against the mean
# arrival of every clk register, as the constraints' at_mean_arrival counts
# it. An early group gets a delay buffer ahead of its gate, free register or
# tile pin. A late gate moves one level up the tree.

namespace eval ::port_skew {
  variable pad_master BUFx2_ASAP7_75t_R
  variable rounds 10
  variable prefix skewpad_
  variable estimate 1
  variable count 0
  variable groups {}
  variable insertion {}
}

proc ::port_skew::plain {name} {
  string map {\\ {}} $name
}

# the clock gate, if any, between a register's clock pin and the root
proc ::port_skew::root_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getName] ne "clk"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the middle of the tile's insertion delay in each corner's Liberty
proc ::port_skew::read_insertion {} {
  variable insertion
  foreach corner {slow fast} {
    set path [file join $::env(TILE_VIEWS_DIR) vpc_tile_$corner.lib]
    set file [open $path]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      # the first values after the timing type are its rise table
      if {![regexp "timing_type : $kind;\[^0-9\]*values\\(\"(\[0-9.\]+)\"" $text -> value]} {
        utl::error FLW 980 "$path has no $kind rise value"
      }
      lappend values $value
    }
    # the views are written in ps
    dict set insertion $corner [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12}]
  }
}

# groups: {name kind object registers}, kind gate, flop or tile
proc ::port_skew::collect {} {
  variable groups
  set block [ord::get_db_block]
  set gates {}
  set total 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![regexp {^u_(feeder/(g_slice\[\d+\]\.g_lane\[\d+\]\.lane|feed_valid|history\[)|output/(g_slice\[\d+\]\.slice|out_valid))} $name]} {
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    incr total
    set gate [root_gate $inst]
    if {$gate eq ""} {
      lappend groups [list $name flop $inst [list "$name/CLK"]]
    } else {
      dict lappend gates $gate "$name/CLK"
    }
  }
  dict for {gate pins} $gates {
    lappend groups [list [plain [$gate getName]] gate $gate $pins]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vpc_tile"} {
      lappend groups [list [plain [$inst getName]] tile $inst {}]
    }
  }
  utl::info FLW 981 "port balance: $total port registers, [dict size $gates] gates, [llength $groups] groups"
  if {$total != 890} {
    utl::error FLW 982 "port balance: $total port registers, not the 890 of F0 (history included) and O"
  }
}

# {corner {group error}} against the mean of all clk registers
proc ::port_skew::measure {} {
  variable groups
  variable insertion
  variable estimate
  if {$estimate} {
    estimate_parasitics -placement
  }
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set by_name {}
  set sums {}
  dict for {pin corners} $latencies {
    set name [plain [sta::get_full_name $pin]]
    dict for {corner time} $corners {
      dict set by_name $name $corner $time
      dict lappend sums $corner $time
    }
  }
  set errors {}
  foreach corner {slow fast} {
    set times [dict get $sums $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    foreach group $groups {
      lassign $group name kind object pins
      if {$kind eq "tile"} {
        set pin [lindex [get_pins "[$object getName]/clk"] 0]
        if {$pin eq ""} {
          utl::error FLW 987 "port balance: no clock pin on [$object getName]"
        }
        set vertex [lindex [$pin vertices] 0]
        set at [::clock_arrival::at_vertex $vertex rise 1]
        set time [expr {[dict get $at clk $corner] + [dict get $insertion $corner]}]
      } else {
        set values {}
        foreach pin $pins {
          lappend values [dict get $by_name $pin $corner]
        }
        set time [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      }
      dict set errors $corner $name [expr {$time - $mean}]
    }
    dict set errors $corner mean $mean
  }
  return $errors
}

# a buffer of pad_master between the pin and its net
proc ::port_skew::pad {iterm {y_offset 0}} {
  variable pad_master
  variable prefix
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $pad_master]
  set name "$prefix[incr count]"
  if {[$block findInst $name] ne "NULL" || [$block findNet "${name}_clk"] ne "NULL"} {
    utl::error FLW 988 "port balance: $name is taken, so the prefix $prefix has been used on this database before"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [$iterm getNet]
  set padded [odb::dbNet_create $block "${name}_clk"]
  $padded setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $padded
  $iterm connect $padded
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 + $y_offset}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $name
}

# the group's clock pin
proc ::port_skew::clock_pin {kind object} {
  $object findITerm [expr {$kind eq "tile" ? "clk" : "CLK"}]
}

# the pad of any balance that drives the pin, or ""
# A repair round can take back the tree stage's pads, whose effect on the
# routed top came out up to twice the estimate (tile 7 +38 ps at SS).
proc ::port_skew::own_pad {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {pad_\d+$} [[$driver getInst] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# the pin back onto the pad's input net; the pad goes
proc ::port_skew::unpad {iterm} {
  set buffer [own_pad $iterm]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $input_net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  return 1
}

# rising clock arrival at a pin, {slow fast}
proc ::port_skew::pin_arrival {name} {
  set pin [lindex [get_pins $name] 0]
  if {$pin eq ""} {
    utl::error FLW 1032 "port balance: no pin $name"
  }
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  list [dict get $at clk slow] [dict get $at clk fast]
}

# delay from the input of a group's pad to the group's clock pin, {slow fast}
proc ::port_skew::pad_delay {kind object} {
  set iterm [clock_pin $kind $object]
  set buffer [own_pad $iterm]
  lassign [pin_arrival "[$object getName]/[[$iterm getMTerm] getName]"] pin_slow pin_fast
  lassign [pin_arrival "[$buffer getName]/A"] pad_slow pad_fast
  list [expr {$pin_slow - $pad_slow}] [expr {$pin_fast - $pad_fast}]
}

# On the routed top a pad's delay is measured rather than guessed: the
# default of 20 ps at SS came out 23 to 40 ps, so that taking a pad back
# from a group 15 ps late left it 19 ps early. A group's own pad gives its
# effect, and a group without one takes the mean of the pads ahead of its
# kind of group.
proc ::port_skew::measured_pads {effects_name} {
  variable groups
  upvar $effects_name effects
  set by_kind {}
  foreach group $groups {
    lassign $group name kind object pins
    if {[own_pad [clock_pin $kind $object]] eq ""} {
      continue
    }
    set delay [pad_delay $kind $object]
    dict set effects $name pad $delay
    dict lappend by_kind $kind $delay
  }
  dict for {kind delays} $by_kind {
    set slow [tcl::mathop::+ {*}[lmap delay $delays {lindex $delay 0}]]
    set fast [tcl::mathop::+ {*}[lmap delay $delays {lindex $delay 1}]]
    set mean [list [expr {$slow / [llength $delays]}] [expr {$fast / [llength $delays]}]]
    utl::info FLW 1033 [format "port balance: %d pads ahead of %s groups, mean delay %.1f ps slow, %.1f ps fast" \
      [llength $delays] $kind [expr {[lindex $mean 0] * 1e12}] [expr {[lindex $mean 1] * 1e12}]]
    foreach group $groups {
      lassign $group name group_kind object pins
      if {$group_kind eq $kind && [own_pad [clock_pin $kind $object]] eq ""} {
        dict set effects $name pad $mean
      }
    }
  }
}

# the middle of the groups' range at each corner, {slow fast}
proc ::port_skew::middle {errors} {
  variable groups
  set middle {}
  foreach corner {slow fast} {
    set values [lmap group $groups {dict get $errors $corner [lindex $group 0]}]
    lappend middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $middle
}

# the gate onto the input net of the buffer that drives its clock
proc ::port_skew::lift {gate} {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set buffer [$driver getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set parent [$input getNet]
  # The trunk's own nets carry its rule and take no gates. The tree builder
  # gives its root nets a rule of its own (CTS_NDR_*), and those may: the
  # gate of H hung two buffer levels below such a root, and taking every
  # rule as the trunk's left it 57.6 ps late at SS after the tree stage.
  set rule [$parent getNonDefaultRule]
  if {[$parent getName] eq "clk" || ($rule ne "NULL" && [string match CLK_TRUNK* [$rule getName]])} {
    return 0
  }
  $iterm disconnect
  $iterm connect $parent
  # a buffer left without loads goes
  set loads 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

proc ::port_skew::report {round errors} {
  variable groups
  set worst_slow 0
  set worst_fast 0
  foreach group $groups {
    set name [lindex $group 0]
    set slow [dict get $errors slow $name]
    set fast [dict get $errors fast $name]
    set worst_slow [expr {max($worst_slow, abs($slow))}]
    set worst_fast [expr {max($worst_fast, abs($fast))}]
    utl::info FLW 983 [format "port balance round %d: %-36s slow %+6.1f ps, fast %+6.1f ps" \
      $round $name [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
  }
  utl::info FLW 984 [format "port balance round %d: means %.1f and %.1f ps, worst %.1f ps slow, %.1f ps fast" \
    $round [expr {[dict get $errors slow mean] * 1e12}] [expr {[dict get $errors fast mean] * 1e12}] \
    [expr {$worst_slow * 1e12}] [expr {$worst_fast * 1e12}]]
  set spreads {}
  foreach corner {slow fast} {
    set values [lmap group $groups {dict get $errors $corner [lindex $group 0]}]
    lappend spreads [expr {([tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]) * 1e12}]
  }
  utl::info FLW 1034 [format "port balance round %d: spread %.1f ps slow, %.1f ps fast" $round {*}$spreads]
}

proc ::port_skew::score {slow fast} {
  expr {max(abs($slow), abs($fast))}
}

# Each group takes the move whose predicted error, the larger of the two
# corners', is lowest, and only if it gains at least gain_limit. A move's
# effect is first guessed and then taken from what the group's last move of
# that kind did.
#
# The added buffers are named pad_prefix with a count, and their nets take
# _clk after that. With estimation at 1 each measure estimates the parasitics
# from placement, and at 0 it times with those already loaded, on which the
# new nets count as unloaded wires; it then makes no lifts.
proc ::port_skew::balance {pad_prefix estimation {measured 0}} {
  variable groups
  variable rounds
  variable prefix
  variable estimate
  variable count
  if {$pad_prefix eq "" || $estimation ni {0 1} || $measured ni {0 1} || ($measured && $estimation)} {
    utl::error FLW 989 "port balance: give a buffer prefix, estimation 0 or 1 and measured 0 or 1 (measured only without estimation), not '$pad_prefix' '$estimation' '$measured'"
  }
  set prefix $pad_prefix
  set estimate $estimation
  set count 0
  set groups {}
  read_insertion
  collect
  set gain_limit 3e-12
  set effects {}
  set last {}
  foreach group $groups {
    set name [lindex $group 0]
    dict set effects $name pad {20e-12 11e-12}
    dict set effects $name lift {-25e-12 -13e-12}
  }
  if {$measured} {
    measure
    measured_pads effects
  }
  set changed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set errors [measure]
    report $round $errors

    # With measured pads the groups' spread is the aim, so each group is
    # judged against the middle of their range rather than the mean.
    set centre_slow 0
    set centre_fast 0
    if {$measured} {
      lassign [middle $errors] centre_slow centre_fast
    }
    set changed 0
    foreach group $groups {
      lassign $group name kind object pins
      set slow [dict get $errors slow $name]
      set fast [dict get $errors fast $name]
      # learn from the last move
      if {[dict exists $last $name]} {
        lassign [dict get $last $name] move before_slow before_fast
        dict set effects $name $move [list [expr {$slow - $before_slow}] [expr {$fast - $before_fast}]]
        dict unset last $name
      }
      set best none
      set best_score [expr {[score [expr {$slow - $centre_slow}] [expr {$fast - $centre_fast}]] - $gain_limit}]
      # A lift hangs a gate on a net whose wire may run far from it. Timed
      # without estimation that wire counts as unloaded, and in the second
      # repair round of the first trunk run lifts timed so put F0 slice 2
      # 44.8 ps late at SS once routed. Without estimation only pads are
      # made, whose new net is a stub beside the pin.
      set moves pad
      if {$kind eq "gate" && $estimate} {
        lappend moves lift
      }
      # A pad can overshoot: one ahead of a tile's pin gave 35 to 40 ps at SS
      # against the 20 ps first guessed, and with no way back the balance
      # ended with four tiles 35 to 40 ps late. A pad of this balance can go.
      if {[own_pad [clock_pin $kind $object]] ne ""} {
        lassign [dict get $effects $name pad] pad_slow pad_fast
        dict set effects $name unpad [list [expr {-$pad_slow}] [expr {-$pad_fast}]]
        lappend moves unpad
      }
      foreach move $moves {
        lassign [dict get $effects $name $move] step_slow step_fast
        set predicted [score [expr {$slow + $step_slow - $centre_slow}] [expr {$fast + $step_fast - $centre_fast}]]
        if {$predicted < $best_score} {
          set best $move
          set best_score $predicted
        }
      }
      switch $best {
        pad {
          if {$kind eq "tile"} {
            # beside the tile's clock pin, outside the tile
            set added [pad [$object findITerm clk] 1500]
          } else {
            set added [pad [$object findITerm CLK]]
          }
          utl::info FLW 985 "port balance round $round: $added ahead of $name"
        }
        lift {
          if {![lift $object]} {
            continue
          }
          utl::info FLW 986 "port balance round $round: $name lifted one level"
        }
        unpad {
          unpad [clock_pin $kind $object]
          utl::info FLW 1029 "port balance round $round: a pad ahead of $name removed"
        }
        none {
          continue
        }
      }
      dict set last $name [list $best $slow $fast]
      set changed 1
    }
    if {!$changed} {
      break
    }
  }
  if {$changed} {
    report $round [measure]
  }
}
