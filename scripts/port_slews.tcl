# Slew at each input port of the top under the func constraints' driving
# cell (a BUFx4 through the port's own net), at the one corner loaded, for
# the run records: the largest late slew and the smallest early slew over
# each class of pin, beside the slews at which the hand-off views are taken.
# Run in a session of its own for each corner (CORNERS=slow, CORNERS=fast),
# with PORT_SLEWS_RESULTS the folder of the database and its parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_SLEWS_RESULTS)/6_final.odb
read_spef $::env(PORT_SLEWS_RESULTS)/6_final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/catbird_vpc.sdc
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set classes {
  clock {clk pclk}
  sample {in_samples* in_valid}
  apb {psel penable pwrite paddr* pwdata* pstrb*}
  reset {rst_n presetn}
  test {scan_in* scan_en scan_mode}
}
set counted 0
foreach {class patterns} $classes {
  set late {}
  set early {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    lappend late [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
    lappend early [expr {min([get_property $port slew_min_rise], [get_property $port slew_min_fall])}]
  }
  if {[llength $late] == 0} {
    utl::error FLW 1070 "port slews: no input port of class $class"
  }
  incr counted [llength $late]
  set late [lsort -real $late]
  puts [format "port slews %s %-6s %4d pins: late %.1f to %.1f ps (median %.1f), early from %.1f ps" \
    $corner $class [llength $late] [lindex $late 0] [lindex $late end] \
    [lindex $late [expr {[llength $late] / 2}]] [tcl::mathfunc::min {*}$early]]
}
set inputs [llength [all_inputs]]
if {$counted != $inputs} {
  utl::error FLW 1071 "port slews: $counted of $inputs input ports fall in a class"
}
