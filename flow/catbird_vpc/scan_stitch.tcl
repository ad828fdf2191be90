source $::env(SHARED_FLOW_DIR)/scan_stitch.tcl

# A first placement gives the flops their places, since every pin is fixed
# and the flow skips its own placement without pins.
global_placement -density [place_density_with_lb_addon] -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set width [$die dx]

# flops by domain
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![scan::is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan::clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 948 "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops $clock $inst
}

# chain order
# Chain 16 runs east along the north band and back west along the south band,
# so that both ends lie at the west edge beside the scan pins. Chain 17 stays
# in the west end and runs north to south. The flops behind one clock gate
# stay together, ordered by place, and the groups follow one another by the
# place of their centre: a hop between two gates' branches can see their
# whole skew, and in position order alone about 1,300 hops needed hold
# buffers at the fast corner (runs/catbird_vpc_cts.rst).
proc chain_key {x y clock middle width} {
  if {$clock eq "pclk"} {
    return [expr {-$y}]
  }
  expr {$y >= $middle ? $x : 2 * $width - $x}
}

proc clock_gate {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return ""
  }
  return [$gate getName]
}

proc chain_order {insts clock middle width} {
  set groups {}
  foreach inst $insts {
    set gate [clock_gate $inst]
    if {$gate eq ""} {
      set gate "free [$inst getName]"
    }
    dict lappend groups $gate $inst
  }
  set keyed {}
  dict for {gate members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set count [llength $members]
    set group_key [chain_key [expr {$x / $count}] [expr {$y / $count}] $clock $middle $width]
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      lappend keyed [list $group_key $gate [chain_key $inst_x $inst_y $clock $middle $width] $inst]
    }
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -index 1 $keyed]
  set keyed [lsort -real -index 0 $keyed]
  utl::info FLW 952 "scan: $clock flops in [dict size $groups] groups by clock gate"
  lmap entry $keyed {lindex $entry 3}
}

foreach {chain clock} {16 clk 17 pclk} {
  set order [chain_order [dict get $flops $clock] $clock $middle $width]
  if {![llength $order]} {
    utl::error FLW 949 "scan: chain $chain on $clock has no flops"
  }

  # a synchronizer's first stage must not end the chain
  set not_last [scan::env_list SCAN_NOT_LAST]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan::matches [[lindex $order $index] getName] $not_last]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 1023 "scan: chain $chain holds only flops that may not end it"
  }
  set keeper [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $keeper]]

  set previous [scan::port_net $block "scan_in\[$chain\]"]
  set crossings 0
  set last_gate [clock_gate [lindex $order 0]]
  foreach inst $order {
    set gate [clock_gate $inst]
    if {$gate ne $last_gate} {
      incr crossings
      set last_gate $gate
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[incr ::scan::net_count]"]
      [$inst findITerm QN] connect $previous
    }
  }
  scan::drive_port $block "scan_out\[$chain\]" $previous
  utl::info FLW 951 "scan: chain $chain on $clock holds [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName], $crossings hops between clock gates"
}
