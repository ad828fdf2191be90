set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set failures 0

proc result {name figure passed} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "flat_timing: %-5s %-4s %-14s %-58s %s" $::mode $::corner $name $figure \
    [expr {$passed ? "PASS" : "FAIL"}]]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc note {name text} {
  puts [format "flat_timing: %-5s %-4s %-14s %s" $::mode $::corner $name $text]
}

# A register's clock arrival is taken midway between its early and late
# rising edges.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      lappend times [[$iterator next] arrival]
    }
    $iterator finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {[sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]}
}

proc registers {pins} {
  set found {}
  foreach pin $pins {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::clock_pins $inst]} {
      dict set found $inst [dict get $::clock_pins $inst]
    }
  }
  return $found
}

# The clock arrival at a path's launching or capturing register, or for a
# port at the reference register of its budget.
proc clock_at {pin clock} {
  if {$pin eq "port" && [dict exists $::references $clock]} {
    set pin [dict get $::references $clock]
  }
  set time ""
  if {$pin ni {"" NULL port}} {
    set time [arrival $pin]
  }
  expr {$time eq "" ? "unknown" : [format "%.1f ps" $time]}
}

# Names a path on one line and appends its clock-expanded report. The report
# is timed again from the path's own ends, and a slack that differs from the
# path found means that the named path is not the one measured.
proc name_path {name check end {through {}}} {
  set side [dict get {setup max hold min} $check]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set slack [ps [$end slack]]
  if {[$start is_top_level_port]} {
    set from [get_ports [get_full_name $start]]
    set launch_pin port
  } else {
    set from [get_cells -of_objects $start]
    set launch_pin ""
    if {[dict exists $::clock_pins [get_full_name $from]]} {
      set launch_pin [dict get $::clock_pins [get_full_name $from]]
    }
  }
  set capture_pin [get_property $end endpoint_clock_pin]
  if {[$finish is_top_level_port]} {
    set capture_pin port
  }
  set launch_clock [get_property $end startpoint_clock]
  set capture_clock [get_property $end endpoint_clock]
  set launch_name [expr {$launch_clock eq "NULL" ? "none" : [get_name $launch_clock]}]
  set capture_name [expr {$capture_clock eq "NULL" ? "none" : [get_name $capture_clock]}]

  sta::redirect_string_begin
  set code [catch {
    report_checks -path_delay $side -from $from {*}$through -to $finish -format full_clock_expanded \
      -fields {capacitance slew fanout input_pin net} -digits 1
  } message]
  set text [sta::redirect_string_end]
  set report [open $::paths a]
  puts $report "$name, $check: slack $slack ps"
  puts $report $text
  close $report
  if {$code || ![regexp {Path Group: ([^\n]*\S)} $text -> group] || ![regexp {(-?[0-9.]+)\s+slack} $text -> timed]} {
    result $name "$check path from [get_full_name $start] has no report: $message" 0
    return
  }
  if {abs($timed - $slack) > 0.15} {
    result $name "$check path report gives $timed ps, not $slack ps" 0
    return
  }

  note $name [format "%s %s ps in group '%s', from %s (%s) to %s (%s), clock %s at launch, %s at capture" \
    $check $slack $group [get_full_name $start] $launch_name [get_full_name $finish] $capture_name \
    [clock_at $launch_pin $launch_name] [clock_at $capture_pin $capture_name]]
}

# libraries
# The kit's Liberty has timing groups on output pins, which are skipped.
suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
foreach flavour {L R SL} {
  foreach library [list AO_${flavour}VT_${process}_nldm_211120.lib.gz INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
      OA_${flavour}VT_${process}_nldm_211120.lib.gz SEQ_${flavour}VT_${process}_nldm_220123.lib \
      SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# netlists and parasitics
# Each tile instance is its own copy of the tile's netlist, annotated from
# the tile's extraction under its instance path.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design catbird_vpc
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "ref_name == vpc_tile" *]
if {[llength $tiles] != 8} {
  result tiles "[llength $tiles] vpc_tile instances, expected 8" 0
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# The SDC reads SIGNOFF_MODE, and with the tree built it measures the port
# budgets from the propagated clock's mean arrival.
set ::clock_tree_built 1
read_sdc constraints/catbird_vpc.sdc
set_propagated_clock [all_clocks]

# Drivers without loads, such as the clock tree's dummy loads, have no
# parasitics and are not counted.
set annotation_file $reports/annotation_${mode}_${corner}.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
set headers 0
set unannotated 0
set partial 0
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> kind]} {
    incr headers
    set section [expr {$kind eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$headers == 0 || $name eq ""} {
    continue
  }
  if {$section eq "partial"} {
    incr partial
    lappend missing $name
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    incr unannotated
    lappend missing $name
  }
}
result parasitics "$unannotated loaded drivers unannotated, $partial in part" \
  [expr {$headers == 2 && $unannotated == 0 && $partial == 0}]
if {[llength $missing]} {
  note parasitics "first without parasitics: [lindex $missing 0]"
}

set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

set paths $reports/paths_${mode}_${corner}.rpt
set report [open $paths w]
close $report

# slack
foreach {check side} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  result $check "worst $worst ps, total $total ps" [expr {$worst >= 0}]
}

# Port budgets count from a reference register that the SDC picks at the
# clock's mean arrival.
set references {}
foreach {key pin} [lsort -stride 2 [array get ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  dict set references $clock $pin
  note reference "$clock port budgets count from [get_full_name $pin], clock [clock_at $pin $clock]"
}

# worst paths
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    result worst_$check "no $check path" 0
    continue
  }
  name_path worst_$check $check [lindex $ends 0]
}

# paths across tile boundaries
set tile_inputs {}
set tile_outputs {}
foreach pin [get_pins -of_objects $tiles] {
  set direction [get_property $pin direction]
  if {$direction eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
    lappend tile_inputs $pin
  } elseif {$direction eq "output"} {
    lappend tile_outputs $pin
  }
}
set exchange_inputs [lmap pin $tile_inputs {
  if {![string match xchg_in* [get_property $pin lib_pin_name]]} { continue }
  set pin
}]
foreach {name through} [list \
    into_tiles [list -through $tile_inputs] \
    out_of_tiles [list -through $tile_outputs] \
    exchange [list -through $exchange_inputs]] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side {*}$through -sort_by_slack -group_path_count 1]
    if {![llength $ends]} {
      result $name "no $check path" 0
      continue
    }
    set end [lindex $ends 0]
    set passed [expr {[$end slack] >= 0}]
    result $name [format "%s %s ps to %s" $check [ps [$end slack]] [get_full_name [$end pin]]] $passed
    if {!$passed} {
      name_path $name $check $end $through
    }
    set report [open $paths a]
    puts $report "$name, $check"
    close $report
    report_checks -path_delay $side {*}$through -group_path_count 3 -format full_clock_expanded >> $paths
  }
}

# clock arrival at port registers
# F0 takes the samples, O drives the codes, H feeds tiles 0 to 2, and the
# tiles' port registers are those behind their data inputs and ahead of
# their outputs.
set tile_data_inputs [lmap pin $tile_inputs {
  if {![regexp {^(feed_|kset_|xchg_in)} [get_property $pin lib_pin_name]]} { continue }
  set pin
}]
set groups [list \
  F0 [registers [get_fanout -from [get_ports {in_valid in_samples*}] -flat -endpoints_only]] \
  H [dict filter $clock_pins key {u_feeder/history\[*}] \
  O [registers [get_fanin -to [get_ports {out_valid out_codes*}] -flat -startpoints_only]] \
  tile_inputs [registers [get_fanout -from $tile_data_inputs -flat -endpoints_only]] \
  tile_outputs [registers [get_fanin -to $tile_outputs -flat -startpoints_only]]]

set everything {}
set earliest {}
set latest {}
set report [open $reports/arrival_${mode}_${corner}.txt w]
foreach {group members} $groups {
  set times {}
  dict for {inst pin} $members {
    set time [arrival $pin]
    if {$time eq ""} {
      result arrival "$inst has no clock arrival" 0
      continue
    }
    lappend times $time
    puts $report [format "%-12s %8.1f %s" $group $time $inst]
    if {![llength $earliest] || $time < [lindex $earliest 0]} {
      set earliest [list $time $group $inst]
    }
    if {![llength $latest] || $time > [lindex $latest 0]} {
      set latest [list $time $group $inst]
    }
  }
  if {![llength $times]} {
    result $group "no registers found" 0
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note $group [format "%d registers, arrival %.1f to %.1f ps (%.1f ps), mean %.1f ps" \
    [llength $times] $low $high [expr {$high - $low}] $mean]
  lappend everything {*}$times
}
close $report
if {[llength $everything]} {
  set low [tcl::mathfunc::min {*}$everything]
  set high [tcl::mathfunc::max {*}$everything]
  set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
  set spread [expr {$high - $low}]
  # Reported, not judged. The tiles' own port registers keep the spread of
  # the signed-off tile's tree, which no top tree removes. The 30 ps aim
  # holds for the top's groups and each tile's pin plus insertion, which
  # check-clock judges, and the paths across the tile edges are judged by
  # their slack above.
  note spread [format "%.1f ps over %d port registers (mean %+.1f ps, %+.1f ps), reported" \
    $spread [llength $everything] [expr {$low - $mean}] [expr {$high - $mean}]]
  foreach {label extreme} [list earliest $earliest latest $latest] {
    lassign $extreme time group inst
    note spread [format "%s %s in %s, clock %.1f ps, %+.1f ps from the mean of %.1f ps" \
      $label $inst $group $time [expr {$time - $mean}] $mean]
  }
}

puts "flat_timing: $mode $corner finished with $failures failures"
