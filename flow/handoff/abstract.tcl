# Written here rather than by write_abstract_lef, which obstructs each used
# layer only up to the outermost shape (1.08 um short of the east edge) and
# also obstructs M8 and M9 over the power pins. This one obstructs M1 to M7
# over the whole die, and gives M8 and M9 to the grid's straps as pins.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(HANDOFF_RESULTS)/6_final.odb

set block [ord::get_db_block]
set design [$block getName]
set ::die [$block getDieArea]
set ::dbu [$block getDbUnitsPerMicron]

proc microns {value origin} {
  format %.3f [expr {double($value - $origin) / $::dbu}]
}

proc rectangle {shape} {
  set x0 [$::die xMin]
  set y0 [$::die yMin]
  return "RECT [microns [$shape xMin] $x0] [microns [$shape yMin] $y0]\
    [microns [$shape xMax] $x0] [microns [$shape yMax] $y0] ;"
}

set lef [open $::env(HANDOFF_DIR)/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $::dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns [$::die xMax] [$::die xMin]] BY [microns [$::die yMax] [$::die yMin]] ;"

# signal pins
set terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    dict set terms [$term getName] $term
  }
}
foreach name [lsort -dictionary [dict keys $terms]] {
  set term [dict get $terms $name]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$term getIoType] ;"
  puts $lef "    USE SIGNAL ;"
  foreach pin [$term getBPins] {
    puts $lef "    PORT"
    foreach box [$pin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rectangle $box]"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# supply pins, the straps of the mesh
set supply_layers {M8 M9}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN [$net getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer $supply_layers {
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend straps [rectangle $box]
        }
      }
    }
    if {![llength $straps]} {
      utl::error FLW 1022 "[$net getName] has no straps on $layer"
    }
    puts $lef "      LAYER $layer ;"
    foreach strap $straps {
      puts $lef "        $strap"
    }
  }
  puts $lef "    END"
  puts $lef "  END [$net getName]"
}

# routing layers of the top
set routing_top [string range $::env(MAX_ROUTING_LAYER) 1 end]
puts $lef "  OBS"
for {set number 1} {$number <= $routing_top} {incr number} {
  puts $lef "    LAYER M$number ;"
  puts $lef "      [rectangle $::die]"
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
