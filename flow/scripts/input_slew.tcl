# write_timing_model gives a block's input pins no max_transition, and their
# setup, hold and insertion arcs are scalar: they hold only for the slew at
# which the block was closed. Without a limit the level above neither
# repairs nor reports a slower input (on the first trunk run 322 of 2,104
# tile inputs were over 320 ps at SS, the worst 753 ps).
# limit_input_slew gives each input pin that matches a pattern of pins and
# none of except the limit that its caller names:
# - the tile's views (flow/vpc_tile/views.tcl): the data pins the slew at
#   which the tile is timed (tile_input_slew in its constraints), the clock
#   pin the kit's default_max_transition of 320 ps;
# - the top's views (flow/handoff/liberty.tcl): each input the upper slew of
#   its class at the view's corner (clock, data, or reset and test pins), the
#   slew at which the view's setup arcs were taken.
# view_input_limit reads back the tile's data-pin limit from its slow view,
# for the top's repair after the tree and its last repair round.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc limit_input_slew {path limit {pins *} {except {}}} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set in_pin 0
  set count 0
  foreach line $lines {
    lappend out $line
    if {[regexp {^\s*pin\(\s*"?([^")]*)"?\s*\)} $line -> pin_name]} {
      set in_pin [expr {[matches $pin_name $pins] && ![matches $pin_name $except]}]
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

# the limit that the tile's views give a data pin, from the slow view
proc view_input_limit {} {
  set path $::env(TILE_VIEWS_DIR)/vpc_tile_slow.lib
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {pin\("?feed_[^)]*\)\s*\{[^\}]*?max_transition : ([0-9.]+);} $text -> limit]} {
    utl::error FLW 1051 "slew: no max_transition on a feed pin of $path"
  }
  return $limit
}
