One-piece sign-off run from an empty build folder
=================================================

Release 1.2 was signed off in five pieces (``catbird_vpc_signoff_run.rst``).
To show that the committed files alone rebuild it, a fresh clone of commit
``4762e65`` (tag ``v1.2``) had ``build/`` linked to an empty folder and ran
one command::

    make signoff SIGNOFF_RECORD=--record

It started at 04:46 and ended at 08:44 UTC with exit status 0, after 3 h 58
min (1,156 CPU minutes), at eight threads a stage, while a tree-stage trial
of the top ran beside it. It built the tile from RTL to GDS and its views,
signed it off, built the top from synthesis through the three repair rounds
and the hand-off, signed it off, and ran every project check and the reset
simulation::

    SIGNOFF PASS vpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS catbird_vpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check_targets: passed
    SCAN_SHIFT PASS: 2 chains
    SCAN_SHIFT PASS: 18 chains
    flat_timing: passed
    clock_spread: passed
    check_lef: PASS build/handoff/catbird_vpc/catbird_vpc.lef: catbird_vpc, 897 signal pins on their edges, M1-M7 obstructed, supply pins on M8/M9 only
    check_lef: PASS build/handoff/vpc_tile/vpc_tile.lef: vpc_tile, 337 signal pins on their edges, M1-M6 obstructed, supply pins on M6 only
    RESET_X PASS

The run repeats the pieces exactly. The databases after the tile's and the
top's detailed routing have the same checksums as those of the pieced run,
the top's final netlist and its hand-off Liberty are the same files, and the
SPEF of round eco3 differs only in its date line. ``--record`` rewrote
``signoff.csv`` with no change. The sign-off excerpts now name this run.

Results
-------

Every figure equals release 1.2's, so the README's table stands as it is.

=================================== ===================================
Figure                              This run
=================================== ===================================
tile sign-off                       PASS, setup +87.1 ps SS, hold +9.9 ps FF
top sign-off (round eco3)           PASS, setup +19.4 ps SS, hold +14.4 ps FF
top shift mode                      setup +553.7 ps, hold +14.4 ps
clock slew at TT (limit 60)         58.6 ps at a register of H
top cells placed, SLVT share        10,829, 11.8%
flat setup at SS                    +3.6 ps (``in_valid`` to F0 slice 0's gate)
flat setup into the tiles at SS     +31.9 ps
flat hold at FF                     +10.0 ps
check-clock at SS, FF               27.7, 20.0 ps over 67 groups
scan shift                          18 top chains, 2 tile chains, 0 cycles wrong
=================================== ===================================

Release bars
------------

``signoff run --release`` on this build folder afterwards, each with an
``--out`` of its own::

    SIGNOFF PASS vpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS catbird_vpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
