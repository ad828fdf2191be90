source [file join [file dirname [info script]] geometry.tcl]
floorplan_geometry

# tiles, west to east, unmirrored
foreach inst [masters_of vpc_tile] {
  set index [tile_index $inst]
  set x [expr {$::floorplan(tile_x) + $index * $::floorplan(pitch)}]
  place_macro -macro_name [$inst getName] -location [list $x $::floorplan(tile_y)] -orientation R0
}

# sram banks, bank 0 on top, mirrored so that their pins face east
set banks [lsort -dictionary [lmap inst [masters_of fakeram7_128x64] {$inst getName}]]
foreach name $banks y $::floorplan(sram_y) {
  place_macro -macro_name $name -location [list $::floorplan(sram_x) $y] -orientation MY
}

# check the grid
foreach inst [concat [masters_of vpc_tile] [masters_of fakeram7_128x64]] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $::floorplan(micron)}]
  set y [expr {double([$box yMin]) / $::floorplan(micron)}]
  utl::info FLW 946 [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] $x $y]
}

# repeater registers of the set broadcast and the wrap
source [file join [file dirname [info script]] regions.tcl]
