source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The repair rounds time their new nets as unloaded wires, so a net that a
# round buffered can come out over the tile views' 320 ps input limit once
# it is routed and extracted (u_tile[0]/xchg_in[4] at 330.3 ps at SS after
# round eco2). Here each tile input over the limit less a margin gets its
# driver swapped for a faster Vt variant. The variants differ only in their
# implant layers, so every wire stays and the extraction stays valid.
set limit 320.0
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

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
