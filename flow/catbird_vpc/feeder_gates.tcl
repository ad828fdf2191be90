# F0 has one gate a lane, left without a tree by the trunk. Each gate is
# sized for its eight registers and placed at their centre, so that its clock
# pin is within the gate's own delay of them. A tree buffer found below a
# gate is taken out.
#
# H's gate is sized and placed the same way at the centre of its 120
# registers, and the leaf mend (clock_leaves.tcl) then gives them one level
# of buffers. Under the tree builder's three levels and an ICGx1 they were
# clocked 146 to 149 ps after the gate's clock pin at SS, and 22 ps after
# the mean of the top's registers even with the gate lifted by the port
# balance onto its branch's root.

namespace eval ::feeder_gates {
  variable master ICGx3_ASAP7_75t_R
}

proc ::feeder_gates::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::feeder_gates::flatten {gate registers} {
  variable master
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set gated [[$gate findITerm GCLK] getNet]

  # registers and tree buffers below the gate
  set sinks {}
  set buffers {}
  set dummies {}
  set nets [list $gated]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [$inst getMaster]
      if {[$cell isSequential]} {
        lappend sinks $iterm
      } elseif {[output_net $inst] eq "NULL"} {
        # the tree builder's dummy loads
        lappend dummies $inst
      } elseif {[string match BUF* [$cell getName]]} {
        lappend buffers $inst
        lappend nets [output_net $inst]
      } else {
        utl::error FLW 990 "feeder gate [$gate getName]: [$inst getName] ([$cell getName]) below the gate"
      }
    }
  }
  if {[llength $sinks] != $registers} {
    utl::error FLW 991 "feeder gate [$gate getName]: [llength $sinks] registers, not $registers"
  }

  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  foreach buffer $buffers {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    if {$net ne $gated} {
      odb::dbNet_destroy $net
    }
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $gated
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  $gate swapMaster [[ord::get_db] findMaster $master]
  $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $gate setPlacementStatus PLACED
  utl::info FLW 992 [format "feeder gate %s: %d tree buffers and %d dummy loads removed, %d registers on %s" \
    [$gate getName] [llength $buffers] [llength $dummies] [llength $sinks] [$gated getName]]
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_feeder/g_slice*.g_lane*.u_gate/u_icg} [string map {\\ {}} [$inst getName]]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 48} {
  utl::error FLW 993 "feeder gates: [llength $gates] found, not 48"
}
foreach gate $gates {
  ::feeder_gates::flatten $gate 8
}
set history [[ord::get_db_block] findInst u_feeder/u_history_gate/u_icg]
if {$history eq "NULL"} {
  utl::error FLW 1041 "feeder gates: no gate of H"
}
::feeder_gates::flatten $history 120
# The leaf mend takes only nets typed as clock, and the tree builder types
# none that it was not given.
[[$history findITerm GCLK] getNet] setSigType CLOCK
