# from the first round's extraction, 15 ps over zero
set ::env(SETUP_SLACK_MARGIN) 15

namespace eval ::eco_round {
  # {instance registers}: a clock gate or free register, and its registers
  variable targets {
    {u_output/u_wrap_gate/u_icg u_output/wrap?*}
    {u_feeder/feed_valid$_SDFF_PN0_ u_feeder/feed_valid*}
    {u_output/out_valid$_SDFF_PN0_ u_output/out_valid*}
    {u_feeder/u_history_gate/u_icg u_feeder/history?*}
  }
  variable late_limit 15e-12
  variable lifts 3

  # With the first guess of a pad's delay (20 ps at SS) the balance of this
  # round took back pads worth 23 to 37 ps from groups 11 to 16 ps late, and
  # the spread came out 33.8 ps at SS against 30.8 ps before it. This round
  # times the pads that it may take back or copy.
  variable measured_pads 1

  # Vt variants of the balance's pad, slowest first
  variable pad_masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
  variable trim_steps 30
  variable swapped {}
}

# the mean arrival of the registers less that of every clk register
proc ::eco_round::late {pattern corner} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set all {}
  set own {}
  dict for {pin corners} $latencies {
    set time [dict get $corners $corner]
    lappend all $time
    if {[string match $pattern [string map {\\ {}} [sta::get_full_name $pin]]]} {
      lappend own $time
    }
  }
  if {![llength $own]} {
    utl::error FLW 998 "eco: no clock arrival at $pattern"
  }
  expr {[tcl::mathop::+ {*}$own] / [llength $own] - [tcl::mathop::+ {*}$all] / [llength $all]}
}

# W launches across the whole row into tile 0's exchange inputs, and its
# capture from tile 7 has over 200 ps of setup and hold slack, so W must not
# be late. H launches into tiles 0 to 2, and on the whole sign-off run of
# release 1.1 its registers were clocked 86 ps after the mean at SS, which
# failed flat setup into tile 0 by 24.5 ps. The port balance pads a free
# port register but never lifts it, and on the base run feed_valid stayed
# 41 ps late behind its pads. Each of these moves up the tree, one level a
# time (a pad ahead of a free register goes), while it is later than
# late_limit.
proc ::eco_round::repair {} {
  variable targets
  variable late_limit
  variable lifts
  set moved 0
  foreach target $targets {
    lassign $target name pattern
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 999 "eco: no $name"
    }
    for {set lift 0} {$lift <= $lifts} {incr lift} {
      set slow [late $pattern slow]
      set fast [late $pattern fast]
      utl::info FLW 1000 [format "eco: %s after %d lifts, %+.1f ps slow, %+.1f ps fast from the mean" \
        $name $lift [expr {$slow * 1e12}] [expr {$fast * 1e12}]]
      if {max($slow, $fast) <= $late_limit || $lift == $lifts || ![::port_skew::lift $inst]} {
        break
      }
      incr moved
    }
  }

  # an earlier launch can take hold slack from what these registers drive
  if {[trim] || $moved} {
    repair_timing_helper -hold -max_buffer_percent 60
  }
}

# the groups' spread, earliest and latest group at each corner
proc ::eco_round::extremes {errors} {
  set result {}
  foreach corner {slow fast} {
    set low {}
    set high {}
    foreach group $::port_skew::groups {
      set name [lindex $group 0]
      set value [dict get $errors $corner $name]
      if {![llength $low] || $value < [lindex $low 1]} {
        set low [list $name $value]
      }
      if {![llength $high] || $value > [lindex $high 1]} {
        set high [list $name $value]
      }
    }
    dict set result $corner [list [expr {[lindex $high 1] - [lindex $low 1]}] [lindex $low 0] [lindex $high 0]]
  }
  return $result
}

proc ::eco_round::spread {errors} {
  set extremes [extremes $errors]
  expr {max([lindex [dict get $extremes slow] 0], [lindex [dict get $extremes fast] 0])}
}

# The balance's steps are whole pads, 23 to 37 ps at SS, which leave the
# spread near 30 ps. A pad's Vt variant differs only in its implant layers,
# so a swap keeps every routed wire and is timed exactly on the extraction. The
# latest group's pad goes to a faster variant, or the earliest group's to a
# slower one, while that narrows the larger of the two corners' spreads.
proc ::eco_round::trim {} {
  variable pad_masters
  variable trim_steps
  variable swapped
  set swaps 0
  set errors [::port_skew::measure]
  set spread [spread $errors]
  for {set step 0} {$step < $trim_steps} {incr step} {
    set candidates {}
    dict for {corner extreme} [extremes $errors] {
      lassign $extreme corner_spread low high
      lappend candidates [list $high 1] [list $low -1]
    }
    set improved 0
    foreach candidate [lsort -unique $candidates] {
      lassign $candidate name direction
      lassign [lsearch -exact -inline -index 0 $::port_skew::groups $name] name kind object pins
      set pad [::port_skew::own_pad [::port_skew::clock_pin $kind $object]]
      if {$pad eq ""} {
        continue
      }
      set old [[$pad getMaster] getName]
      set index [lsearch -exact $pad_masters $old]
      if {$index < 0 || $index + $direction < 0 || $index + $direction >= [llength $pad_masters]} {
        continue
      }
      set new [lindex $pad_masters [expr {$index + $direction}]]
      replace_cell [$pad getName] $new
      set trial [::port_skew::measure]
      set trial_spread [spread $trial]
      if {$trial_spread < $spread - 0.5e-12} {
        utl::info FLW 1035 [format "trim: pad %s ahead of %s from %s to %s, spread %.1f to %.1f ps" \
          [$pad getName] $name $old $new [expr {$spread * 1e12}] [expr {$trial_spread * 1e12}]]
        set errors $trial
        set spread $trial_spread
        set improved 1
        incr swaps
        lappend swapped [$pad getName]
        break
      }
      replace_cell [$pad getName] $old
    }
    if {!$improved} {
      break
    }
  }
  set extremes [extremes [::port_skew::measure]]
  utl::info FLW 1036 [format "trim: %d pads swapped, spread %.1f ps slow, %.1f ps fast" $swaps \
    [expr {[lindex [dict get $extremes slow] 0] * 1e12}] [expr {[lindex [dict get $extremes fast] 0] * 1e12}]]
  return $swaps
}

source [file join [file dirname [info script]] catbird_vpc.tcl]
