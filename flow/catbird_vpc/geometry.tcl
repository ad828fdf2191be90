proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc masters_of {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc tile_index {inst} {
  if {![regexp {u_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 1028 "tile instance [$inst getName] has no index"
  }
  return $index
}

# Every size of the top follows from the tile's abstract, so that the hooks of
# each stage agree without a shared file.
proc floorplan_geometry {} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set tiles [masters_of vpc_tile]
  if {[llength $tiles] != 8} {
    utl::error FLW 942 "[llength $tiles] vpc_tile instances, not 8"
  }
  set master [[lindex $tiles 0] getMaster]
  set tile_width [expr {double([$master getWidth]) / $micron}]
  set tile_height [expr {double([$master getHeight]) / $micron}]

  # placement grid
  # Macro origins on these steps keep the tiles' and the SRAMs' pins on the
  # top's M4 and M5 tracks and on the site and row grid.
  set x_step 0.432
  set y_step 4.32

  # tile row
  set pitch [snap_up [expr {$tile_width + 10.0}] $x_step]
  set channel [expr {$pitch - $tile_width}]
  if {$channel > 12.0} {
    utl::error FLW 943 [format "tile channel of %.3f um is over 12 um" $channel]
  }
  set row_width [expr {8 * $pitch - $channel}]

  # bands and ends
  set margin 1.08
  set west_end [snap_up 45.0 $x_step]
  set east_end [snap_up $channel $x_step]

  # The north band carries about 900 feeder, history and set wires east and
  # west, which take 40 um on M2, M4 and M6 at half their tracks.
  set north_band 40.0
  set die_width [expr {$west_end + $row_width + $east_end}]
  set die_height [snap_up [expr {$die_width / 5.0}] $y_step]
  set tile_y [snap_down [expr {$die_height - $north_band - $tile_height}] $y_step]

  # sram stack
  # Both banks sit at the west end, their top flush with the tiles' top edge
  # and their pins, on the macro's west edge, turned east by mirroring.
  set sram [[lindex [masters_of fakeram7_128x64] 0] getMaster]
  set sram_width [expr {double([$sram getWidth]) / $micron}]
  set sram_height [expr {double([$sram getHeight]) / $micron}]
  set sram_x [snap_up [expr {$margin + 2.0}] $x_step]
  set sram_gap $y_step
  set sram_top [snap_down [expr {$tile_y + $tile_height}] $y_step]
  set sram_y0 [snap_down [expr {$sram_top - $sram_height}] $y_step]
  set sram_y1 [snap_down [expr {$sram_y0 - $sram_gap - $sram_height}] $y_step]

  array set ::floorplan [list \
    micron $micron margin $margin x_step $x_step y_step $y_step \
    tile_width $tile_width tile_height $tile_height pitch $pitch channel $channel \
    tile_x $west_end tile_y $tile_y row_width $row_width \
    die_width $die_width die_height $die_height \
    north_band [expr {$die_height - $tile_y - $tile_height}] south_band $tile_y \
    sram_width $sram_width sram_height $sram_height sram_x $sram_x \
    sram_y [list $sram_y0 $sram_y1]]
}
