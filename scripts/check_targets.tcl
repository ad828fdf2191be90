set database $::env(CHECK_DB)
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "check_targets: $level from $database"

proc target {name figure passed} {
  if {!$passed} {
    incr ::failures
  }
  puts [format "check_targets: %-14s %-64s %s" $name $figure [expr {$passed ? "PASS" : "FAIL"}]]
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

# Fill and decap cells are spacers, and taps are well taps. Both are left
# out of the cell count, and so out of the SLVT share.
proc is_logic {inst} {
  set type [[$inst getMaster] getType]
  expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}
}

# slvt share
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    if {![is_logic $inst]} {
      continue
    }
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    target slvt "no standard cells" 0
    return
  }
  set share [expr {100.0 * $slvt / $cells}]
  target slvt [format "%d of %d cells, %.1f%%, at most 35%%" $slvt $cells $share] [expr {$share <= 35.0}]
}

proc bounding_box {insts} {
  set first [[lindex $insts 0] getBBox]
  lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [odb::Rect box $x0 $y0 $x1 $y1]
}

if {$level eq "vpc_tile"} {

  # utilization
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
    }
  }
  set utilization [expr {100.0 * $cell_area / [area $core]}]
  target utilization [format "%.1f um2 of cells and taps, %.1f%% of the core, at least 54%%" \
    $cell_area $utilization] [expr {$utilization >= 54.0}]

  # window region
  # Storage and read multiplexers are counted, not the clock gates and tree
  # buffers under u_window, which the tree builder places where the clock
  # needs them (delay buffers at 64.0 um, below the region, on one run).
  set window {}
  set products {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_window/* $name]} {
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {!$clock} {
        lappend window $inst
      }
    } elseif {[string match g_product* $name]} {
      lappend products $inst
    }
  }
  if {![llength $window] || ![llength $products]} {
    target window "[llength $window] window cells, [llength $products] product cells" 0
  } else {
    set box [bounding_box $window]
    set share [expr {100.0 * [area $box] / [area $die]}]
    target window [format "%d cells in %.1f x %.1f um, %.1f%% of the tile, under 20%%" \
      [llength $window] [microns [$box dx]] [microns [$box dy]] $share] [expr {$share < 20.0}]

    # The product generators must lie south of the window, with none inside
    # its box. Those that fill the strips east and west of it are counted.
    set beside 0
    set inside 0
    set total 0.0
    foreach inst $products {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
      set total [expr {$total + $y}]
      if {$y > [$box yMin] && $y < [$box yMax] && $x > [$box xMin] && $x < [$box xMax]} {
        incr inside
      } elseif {$y > [$box yMin]} {
        incr beside
      }
    }
    set centre [microns [expr {$total / [llength $products]}]]
    target position [format "south edge at y %.1f um, products centred at y %.1f um, %d inside, %d beside" \
      [microns [$box yMin]] $centre $inside $beside] \
      [expr {$centre < [microns [$box yMin]] && $inside == 0}]
  }

  slvt_share

} elseif {$level eq "catbird_vpc"} {

  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      vpc_tile { lappend tiles $inst }
      fakeram7_128x64 { lappend srams $inst }
    }
  }
  if {[llength $tiles] != 8 || [llength $srams] != 2} {
    target macros "[llength $tiles] tiles and [llength $srams] SRAMs, expected 8 and 2" 0
  }

  # tile row
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
  set order [lmap inst $row {
    regexp {u_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    set index
  }]
  set heights [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
  target row "tiles [join $order { }] from west to east, [llength $heights] row" \
    [expr {$order eq {0 1 2 3 4 5 6 7} && [llength $heights] == 1}]

  set channels {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend channels [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  }
  if {[llength $channels]} {
    set widest [tcl::mathfunc::max {*}$channels]
    set narrowest [tcl::mathfunc::min {*}$channels]
    target channels [format "%d channels of %.3f to %.3f um, at most 12 um" \
      [llength $channels] $narrowest $widest] [expr {$widest <= 12.0 && $narrowest > 0.0}]
  }

  # outline
  set ratio [expr {double([$die dx]) / [$die dy]}]
  target aspect [format "die %.2f x %.2f um, %.2f:1, 4.5:1 to 5.5:1" \
    [microns [$die dx]] [microns [$die dy]] $ratio] [expr {$ratio >= 4.5 && $ratio <= 5.5}]

  # macro orientations
  set turned [lmap inst $tiles {
    if {[$inst getOrient] eq "R0"} { continue }
    $inst getName
  }]
  target tiles "[expr {[llength $tiles] - [llength $turned]}] of [llength $tiles] tiles unmirrored (R0)" \
    [expr {![llength $turned]}]

  # The SRAM's pins lie on its west edge as drawn, so a bank whose pins face
  # east is mirrored about the y axis (MY).
  set row_west [expr {[llength $row] ? [[[lindex $row 0] getBBox] xMin] : 0}]
  foreach inst $srams {
    set box [$inst getBBox]
    set pins_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![llength [[$iterm getMTerm] getMPins]]} {
        continue
      }
      set pin [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      incr pins
    }
    set east [expr {$pins && $pins_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
    target sram [format "%s %s at x %.1f to %.1f um, pins %s, tiles from x %.1f um" \
      [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box xMax]] \
      [expr {$east ? "east" : "west"}] [microns $row_west]] \
      [expr {$east && [$box xMax] <= $row_west}]
  }

  slvt_share

} else {
  target level "no targets for $level" 0
}

if {$failures} {
  puts "check_targets: $failures failed"
  exit 1
}
puts "check_targets: passed"
