# Clock insertion of the top's hand-off views, for the run records and the
# integration notes. The views' min_clock_tree_path and max_clock_tree_path
# arcs come from write_timing_model, which sets the derates aside, chooses
# the sink of least and of most latency counting a macro's own insertion
# (the tile views' clock tree arcs), and writes only the delay from the
# clock pin to that sink. This session takes the clocks as the view session
# of flow/handoff/liberty.tcl does (no driving cell, no derate, the clock
# pins at 0 ps early and at the view's upper slew late), reads the same
# choice from report_clock_latency -include_internal_latency, and prints for
# each clock and edge the sink and the delay to it that the view writes and
# the full latency at that sink.
# Run in a session of its own for each corner (CORNERS=slow, CORNERS=fast),
# with CLOCK_INSERTION_RESULTS the folder of the database and its parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_INSERTION_RESULTS)/6_final.odb
read_spef $::env(CLOCK_INSERTION_RESULTS)/6_final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/constraints/catbird_vpc.sdc
rename set_driving_cell ""
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_INSERTION_RESULTS)/6_final.spef
unset_timing_derate

set corner [lindex $::env(CORNERS) 0]
set clock_slews {slow 40 fast 20}
if {![dict exists $clock_slews $corner]} {
  utl::error FLW 1091 "clock insertion: no clock slew for corner $corner"
}
set_input_transition -max [dict get $clock_slews $corner] [get_ports {clk pclk}]
set_input_transition -min 0 [get_ports {clk pclk}]

# Parse report_clock_latency: each edge block holds a network latency line
# for the min and for the max sink, an optional internal clock latency line
# and the latency line; any other line stops the session.
proc insertion_blocks {text} {
  set blocks {}
  set block {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Clock *" $line] || [string match {*min*max} $line]
        || [string match "---*" $line] || [string match "*skew" $line]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set block [dict create edge "$from->$to"]
    } elseif {[regexp {^[-0-9.]+\s+[-0-9.]+\s+source latency$} $line]} {
      # the clocks have no source latency; a figure other than 0 stops below
      if {![regexp {^0\.0\s+0\.0\s} $line]} {
        utl::error FLW 1097 "clock insertion: source latency not 0: $line"
      }
    } elseif {[regexp {^([-0-9.]+)\s+network latency (\S+)$} $line -> value pin]} {
      # the report gives the min sink first and the max sink second
      if {![dict exists $block min_pin]} {
        dict set block min_delay $value
        dict set block min_pin $pin
      } elseif {![dict exists $block max_pin]} {
        dict set block max_delay $value
        dict set block max_pin $pin
      } else {
        utl::error FLW 1096 "clock insertion: a third network latency line: $line"
      }
    } elseif {[regexp {^network latency (\S+)$} $line]} {
      utl::error FLW 1092 "clock insertion: network latency line without a figure: $line"
    } elseif {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency$} $line -> lo hi]} {
      dict set block min_internal $lo
      dict set block max_internal $hi
    } elseif {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> lo hi]} {
      dict set block min_latency $lo
      dict set block max_latency $hi
      lappend blocks $block
      set block {}
    } else {
      utl::error FLW 1093 "clock insertion: unparsed line of report_clock_latency: $line"
    }
  }
  return $blocks
}

foreach clk {clk pclk} {
  sta::redirect_string_begin
  report_clock_latency -clock $clk -include_internal_latency -digits 1
  set text [sta::redirect_string_end]
  set blocks [insertion_blocks $text]
  if {[llength $blocks] != 2} {
    utl::error FLW 1094 "clock insertion: $clk gave [llength $blocks] edge blocks, not 2"
  }
  foreach block $blocks {
    foreach key {edge min_pin min_delay max_pin max_delay min_latency max_latency} {
      if {![dict exists $block $key]} {
        utl::error FLW 1095 "clock insertion: $clk block without $key"
      }
    }
    set max_internal [expr {[dict exists $block max_internal] ? [dict get $block max_internal] : 0.0}]
    puts [format "clock insertion %s %-4s %s: min arc %.1f ps at %s (latency %.1f); max arc %.1f ps at %s, latency %.1f with the sink's own insertion of %.1f ps" \
      $corner $clk [dict get $block edge] [dict get $block min_delay] [dict get $block min_pin] \
      [dict get $block min_latency] [dict get $block max_delay] [dict get $block max_pin] \
      [dict get $block max_latency] $max_internal]
  }
}
