# Global placement pulls the broadcast chain to the SRAMs at the west end and
# the wrap register into a channel. Each group is held midway along its
# segment by an inclusive region, so other cells may share it.

source [file join [file dirname [info script]] geometry.tcl]
floorplan_geometry

proc region_for {name pattern x_centre y_low y_high width} {
  set block [ord::get_db_block]
  set micron $::floorplan(micron)
  set members {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $plain]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 970 "region $name: no instance matches $pattern"
  }
  set x0 [snap_down [expr {$x_centre - $width / 2.0}] $::floorplan(x_step)]
  set x1 [snap_up [expr {$x_centre + $width / 2.0}] $::floorplan(x_step)]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $micron)}] [expr {round($y_low * $micron)}] \
    [expr {round($x1 * $micron)}] [expr {round($y_high * $micron)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 971 [format "region %s: %d instances in x %.3f to %.3f, y %.3f to %.3f" \
    $name [llength $members] $x0 $x1 $y_low $y_high]
}

# rows next to the tile row, in each band
set row_top [expr {$::floorplan(tile_y) + $::floorplan(tile_height)}]
set north_low [expr {$row_top + 1.35}]
set north_high [expr {$north_low + 6.48}]
set south_high [expr {$::floorplan(tile_y) - 1.35}]
set south_low [expr {$south_high - 6.48}]

# centres of the two halves of the row and of the whole row
set half_width [expr {4 * $::floorplan(pitch) - $::floorplan(channel)}]
set half0 [expr {$::floorplan(tile_x) + $half_width / 2.0}]
set half1 [expr {$half0 + 4 * $::floorplan(pitch)}]
set row_centre [expr {$::floorplan(tile_x) + $::floorplan(row_width) / 2.0}]

# The set in force sits beside the SRAMs' read pins. The middle register
# splits the longest segment, from there to the second half register.
set sram_east [expr {$::floorplan(sram_x) + $::floorplan(sram_width)}]
set middle [expr {($sram_east + $half1) / 2.0}]

region_for set_middle {^u_kset_store/(middle_|u_middle_gate/)} $middle $north_low $north_high 20.0
region_for set_half0 {^u_kset_store/g_half\[0\]\.} $half0 $north_low $north_high 20.0
region_for set_half1 {^u_kset_store/g_half\[1\]\.} $half1 $north_low $north_high 20.0

# W takes tile 7's products at the east edge of the row and gives them to
# tile 0 at its west edge, so its midpoint is the middle of the row.
region_for wrap {^u_output/(wrap\[|u_wrap_gate/)} $row_centre $south_low $south_high 12.0
