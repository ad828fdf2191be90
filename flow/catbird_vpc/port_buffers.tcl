# Port buffers, after global placement.
# Every port that switches needs a buffer or pad of its own between its pin
# and the logic. The flow's buffer_ports is off (DONT_BUFFER_PORTS in
# config.mk), since on release 1.3's first one-piece run its 866 buffers
# added only cells and power where a port's net already reached a single
# buffer or inverter. Every port whose net reaches anything else (a gate, a
# register, a tile, or more than one cell) gets a buffer here, at its pin:
# an input's buffer drives every pin that the port drove, and an output's
# buffer is driven by whatever drove the port. The clock ports are left to
# the tree. Each buffer goes to the core's point nearest its pin after
# global placement, for detailed placement to legalize: placed before it,
# the placer drew the tiles' scan buffers up to 497 um from their pins. The
# net between pin and buffer is dont_touch, so that no repair
# removes the buffer or buffers that net; the buffer itself may be resized
# and the net on its far side repaired (a dont_touch buffer stops the
# placer's repair, which must put repeaters before its pin: RSZ-3006).
set block [ord::get_db_block]
set core [$block getCoreArea]
set cell BUFx2_ASAP7_75t_L
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  utl::error FLW 1080 "port buffers: no master $cell"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength $clock_ports] == 0} {
  utl::error FLW 1081 "port buffers: no clock port in the constraints"
}

# a buffer or inverter of the kit, hold buffers included
proc is_buffer {master_name} {
  regexp {^(BUF|HB[0-9]|INV)[^_]*_ASAP7_75t_(R|L|SL)$} $master_name
}

set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set port [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $port in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength [$net getBTerms]] != 1} {
    utl::error FLW 1082 "port buffers: net [$net getName] of $port joins [llength [$net getBTerms]] ports"
  }
  set logic [expr {[llength $iterms] > 1}]
  foreach iterm $iterms {
    if {![is_buffer [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set io [$bterm getIoType]
  if {$io ni {INPUT OUTPUT}} {
    utl::error FLW 1083 "port buffers: $port is $io"
  }
  set stem [regsub -all {[^A-Za-z0-9_]} $port _]
  set inner [odb::dbNet_create $block port_net_$stem]
  if {$inner eq "NULL"} {
    utl::error FLW 1084 "port buffers: net port_net_$stem exists"
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [odb::dbInst_create $block $master port_buffer_$stem]
  if {$io eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  lappend buffered $inst
}
source $::env(TOP_FLOW_DIR)/supplies.tcl
utl::info FLW 1085 "port buffers: [llength $buffered] ports buffered with $cell"
