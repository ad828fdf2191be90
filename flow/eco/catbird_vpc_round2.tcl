# Second repair round
#
# The first round's repair saw the in_valid path to the easternmost F0 gate
# at +11.9 ps with the base run's parasitics, and sign-off found it 11.9 ps
# short after the round's own routing (runs/catbird_vpc_eco.rst). This round
# starts from the first round's extraction and aims 15 ps over zero.
set ::env(SETUP_SLACK_MARGIN) 15

source [file join [file dirname [info script]] catbird_vpc.tcl]
