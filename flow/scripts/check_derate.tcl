# write_timing_model leaves set_timing_derate out of a view's setup and hold
# arcs: the tile's hold arc at rst_n came out as 59.1 ps at FF where its own
# timing with the constraints' 5% derate asks for 69.3 ps (5% of a 135 ps
# clock latency and a 71 ps data path), and the one-piece run of release 1.3
# read that path at +18.1 ps through the views and at +1.5 ps in flat timing.
# derate_checks measures, for every input port with a timed path, the worst
# hold and setup slack with the constraints' derates and without them, and
# adds the difference to the port's hold and setup arcs in the view. The
# clock-to-output arcs need nothing: the level above derates them itself.
# Call it after write_timing_model; it removes the derates from the session.

proc derate_port_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    dict set slacks $name [list [get_property $port slack_min] [get_property $port slack_max]]
  }
  return $slacks
}

# an unconstrained port reads INF, which Tcl takes for a number
proc derate_finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc derate_checks {path} {
  set derated [derate_port_slacks]
  unset_timing_derate
  set nominal [derate_port_slacks]
  set shift [dict create]
  foreach name [dict keys $derated] {
    lassign [dict get $derated $name] derated_hold derated_setup
    lassign [dict get $nominal $name] nominal_hold nominal_setup
    set hold 0.0
    set setup 0.0
    if {[derate_finite $derated_hold] && [derate_finite $nominal_hold]} {
      set hold [expr {max(0.0, $nominal_hold - $derated_hold)}]
    }
    if {[derate_finite $derated_setup] && [derate_finite $nominal_setup]} {
      set setup [expr {max(0.0, $nominal_setup - $derated_setup)}]
    }
    dict set shift $name [list $hold $setup]
  }

  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin {}
  set kind {}
  set count 0
  set worst_hold 0.0
  set worst_setup 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\(\s*"?([^")]*)"?\s*\)} $line -> pin]} {
      set kind {}
    } elseif {[regexp {^\s*timing_type\s*:\s*(hold|setup)_(rising|falling)\s*;} $line -> kind]} {
    } elseif {$kind ne {} && [dict exists $shift $pin]
              && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} $line -> head value tail]} {
      lassign [dict get $shift $pin] hold setup
      set add [expr {$kind eq "hold" ? $hold : $setup}]
      set line [format {%s%.5f%s} $head [expr {$value + $add}] $tail]
      incr count
      if {$kind eq "hold"} {
        set worst_hold [expr {max($worst_hold, $add)}]
      } else {
        set worst_setup [expr {max($worst_setup, $add)}]
      }
    } elseif {[regexp {^\s*values\(} $line] && $kind ne {} && [dict exists $shift $pin]} {
      utl::error FLW 1061 "derate: unparsed check value in $path: $line"
    }
    lappend out $line
  }
  if {$count == 0} {
    utl::error FLW 1060 "derate: no setup or hold arc changed in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  utl::info FLW 1062 [format "derate: %d check values of %s moved, hold up to %.1f, setup up to %.1f" \
    $count $path $worst_hold $worst_setup]
}
