# write_timing_model gives a block's input pins no max_transition, and their
# setup, hold and insertion arcs are scalar: they hold only for the slew at
# which the block was closed. Without a limit the level above neither
# repairs nor reports a slower input (on the first trunk run 322 of 2,104
# tile inputs were over 320 ps at SS, the worst 753 ps). Each input pin gets
# the kit's own limit, default_max_transition of its Liberty (320 ps at every
# corner), so that the level above holds the block's pins to what it holds
# every cell pin to.
proc limit_input_slew {path limit} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set in_pin 0
  set count 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\(} $line]} {
      set in_pin 1
    } elseif {$in_pin && [regexp {^(\s*)direction : input;} $line -> indent]} {
      lappend out "${indent}max_transition : $limit;"
      incr count
      set in_pin 0
    } elseif {[regexp {^\s*direction :} $line]} {
      set in_pin 0
    }
  }
  if {$count == 0} {
    utl::error FLW 1030 "input slew: no input pin in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  utl::info FLW 1031 "input slew: $count input pins of $path limited to $limit"
}
