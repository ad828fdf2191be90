source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
# the flow's own stages set the cells that repair may not use; so does this one
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc slack_line {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      utl::info FLW 1002 [format "eco %s: %s %s wns %.1f ps, tns %.1f ps" $label $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  utl::info FLW 1003 "eco $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

slack_line before

# fillers leave room for the new cells, and are placed again at the end
remove_fillers
set before [snapshot]

global_route -start_incremental

# The port balance of the tree stage worked from placement estimates. It
# runs again here on the extracted parasitics, without estimation. Each
# round names its buffers after its own variant (ecopad_, eco2pad_), because
# the database already holds those of the tree stage and the rounds before.
# the mean-arrival procedures that the constraints source
source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW_DIR)/port_skew.tcl
set measured [expr {[info exists ::eco_round::measured_pads] && $::eco_round::measured_pads}]
::port_skew::balance $::env(FLOW_VARIANT)pad_ 0 $measured
slack_line balanced

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 60
slack_line repaired

# a round's own repairs, from the script that sources this one
if {[info procs ::eco_round::repair] ne ""} {
  ::eco_round::repair
  slack_line "round repairs"
}

# legalization around the unchanged cells
# The cells to lock are found by name, master and place in the snapshot.
# Handles taken before the repairs must not be used for this, because odb
# gives a destroyed instance's handle to the next instance created, and a
# lock on that or on a resized cell leaves it overlapping where it stands.
lassign $before cells nets

# A pad swapped for a Vt variant keeps its footprint and pins, so it counts
# as unchanged: it stays locked and its nets keep their wires.
if {[info exists ::eco_round::swapped]} {
  set kept_pads 0
  foreach name [lsort -unique $::eco_round::swapped] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![dict exists $cells $name]} {
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      dict set cells $name [list [[$inst getMaster] getName] $location $orient]
      incr kept_pads
    }
  }
  utl::info FLW 1037 "eco: $kept_pads pads swapped for a Vt variant keep their wires"
}
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && [dict get $cells $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set failed [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$failed || [catch {check_placement -verbose} message]} {
  utl::error FLW 994 "eco: legalization with [llength $locked] unchanged cells locked failed ($message)"
}

# cells added, resized, removed and moved
set added 0
set resized 0
set displaced 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    continue
  }
  incr kept
  lassign [dict get $cells $name] master location orient
  set new_master [[$inst getMaster] getName]
  if {$new_master ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr displaced
    if {$new_master eq $master} {
      utl::error FLW 995 "eco: $name moved in legalization but was neither added nor resized"
    }
  }
}
set removed [expr {[dict size $cells] - $kept}]
utl::info FLW 996 "eco: $added cells added, $resized resized, $removed removed; $displaced resized cells moved in legalization, [llength $locked] locked"

# nets whose pins changed or whose cells moved lose their wires
set touched 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
utl::info FLW 1004 "eco: $touched routed nets lose their wires"
global_route -end_incremental
slack_line "after global route"
if {[env_var_exists_and_non_empty ECO_STOP_BEFORE_ROUTE]} {
  utl::info FLW 1005 "eco: stopped before detailed routing"
  exit
}

# The router gives access points only to the pins of nets that it has to
# route. Kept wires near the round's cells got ripped up in its later passes,
# and round eco stopped there on a pin without one (DRT-1231) after 27
# minutes. Every wire goes, and the router works from the global route's
# guides, which the round has brought up to date.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
utl::info FLW 1001 "eco: wires of all $cleared routed nets removed for detailed routing"

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend drt_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$drt_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# A net named as an instance makes the extraction's internal nodes read as
# that instance's pins (STA-1652), and its wire resistance is lost, so such
# a net gets a suffix. The trunk of the first trunk run named its nets so.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 997 "eco: $renamed nets renamed apart from their instances"

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
