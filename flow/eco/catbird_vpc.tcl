# Repair round on the routed top
#
# Reads the routed database of the base run with its extracted parasitics,
# repairs slew, capacitance, setup and hold there, and routes the changed
# nets again. Cells that the round neither adds nor resizes keep their place;
# every net whose pins changed or moved loses its wires and is routed anew.
# The result is this variant's 5_route.odb, from which the stock final
# stage writes the database, the parasitics and the GDS.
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
      utl::info FLW 990 [format "eco %s: %s %s wns %.1f ps, tns %.1f ps" $label $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  utl::info FLW 991 "eco $label: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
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
set unchanged {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}

global_route -start_incremental

# The port balance of the tree stage worked from placement estimates. It
# runs again here on the extracted parasitics, so estimation is switched
# off while it runs; its few new nets count as unloaded wires.
# the mean-arrival procedures that the constraints source
source /opt/signoff/sdc.tcl
rename estimate_parasitics estimate_parasitics_kept
proc estimate_parasitics {args} {}
# Its buffers take the prefix ecopad_, since the tree stage's skewpad_
# names are taken.
set file [open $::env(TOP_FLOW_DIR)/port_skew.tcl]
set text [string map {skewpad_ ecopad_} [read $file]]
close $file
uplevel #0 $text
rename estimate_parasitics ""
rename estimate_parasitics_kept estimate_parasitics
slack_line balanced

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 60
slack_line repaired

# Only new and resized cells move in legalization, where they fit. Where a
# crowded spot leaves one without room, every cell may move, and the nets of
# the moved ones are routed again below.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
set locked_failed [catch {detailed_placement} message]
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
if {$locked_failed || [catch {check_placement} message]} {
  utl::warn FLW 994 "eco: legalization with the old cells locked failed ($message), so all cells may move"
  detailed_placement
}
check_placement -verbose

# nets whose pins changed or whose cells moved lose their wires
lassign $before cells nets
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
utl::info FLW 992 "eco: $touched routed nets lose their wires"
global_route -end_incremental
slack_line "after global route"
if {[env_var_exists_and_non_empty ECO_STOP_BEFORE_ROUTE]} {
  utl::info FLW 993 "eco: stopped before detailed routing"
  exit
}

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

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
