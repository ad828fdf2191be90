# Second repair round
#
# The first round's repair saw the in_valid path to the easternmost F0 gate
# at +11.9 ps with the base run's parasitics, and sign-off found it 11.9 ps
# short after the round's own routing (runs/catbird_vpc_eco.rst). This round
# starts from the first round's extraction and aims 15 ps over zero.
set ::env(SETUP_SLACK_MARGIN) 15

# The first round's balance buffers hold the names this round would give its
# own, and odb returns NULL for a name that is taken, so a taken instance or
# net name gets the suffix _r2.
rename odb::dbInst_create odb::dbInst_create_kept
proc odb::dbInst_create {block master name args} {
  if {[$block findInst $name] ne "NULL"} {
    set name "${name}_r2"
  }
  odb::dbInst_create_kept $block $master $name {*}$args
}
rename odb::dbNet_create odb::dbNet_create_kept
proc odb::dbNet_create {block name args} {
  if {[$block findNet $name] ne "NULL"} {
    set name "${name}_r2"
  }
  odb::dbNet_create_kept $block $name {*}$args
}

source [file join [file dirname [info script]] catbird_vpc.tcl]
