# from the first round's extraction, 15 ps over zero
set ::env(SETUP_SLACK_MARGIN) 15

namespace eval ::eco_round {
  # {instance registers}: a clock gate or free register, and its registers
  variable targets {
    {u_output/u_wrap_gate/u_icg u_output/wrap?*}
    {u_feeder/feed_valid$_SDFF_PN0_ u_feeder/feed_valid*}
    {u_output/out_valid$_SDFF_PN0_ u_output/out_valid*}
  }
  variable late_limit 15e-12
  variable lifts 3

  # With the first guess of a pad's delay (20 ps at SS) the balance of this
  # round took back pads worth 23 to 37 ps from groups 11 to 16 ps late, and
  # the spread came out 33.8 ps at SS against 30.8 ps before it. This round
  # times the pads that it may take back or copy.
  variable measured_pads 1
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
# be late. The port balance pads a free port register but never lifts it,
# and on the base run feed_valid stayed 41 ps late behind its pads. Each of
# these moves up the tree, one level a time (a pad ahead of a free register
# goes), while it is later than late_limit.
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
  if {$moved} {
    repair_timing_helper -hold -max_buffer_percent 60
  }
}

source [file join [file dirname [info script]] catbird_vpc.tcl]
