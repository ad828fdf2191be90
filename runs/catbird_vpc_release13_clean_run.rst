One-piece sign-off run of release 1.3 from an empty build folder
================================================================

Release 1.3 was first signed off on a build folder in which the tile's
stages were kept by their stamps from the views run and the top's synthesis
was kept (``catbird_vpc_release13_ports.rst``). To show that the committed
files alone rebuild it, a fresh clone of commit ``3dd920b`` (tag ``v1.3``),
laid out as the project's checkout is, had ``build/`` linked to an empty
folder and ran one command::

    make signoff SIGNOFF_RECORD=--record

It started at 22:23 UTC and ended at 01:55 UTC with exit status 0, after
3 h 32 min, at eight threads a stage. It built the tile from RTL to GDS and
its views, signed it off, built the top from synthesis through the three
repair rounds and the hand-off, signed it off, and ran every project check
and the reset simulation::

    SIGNOFF PASS vpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS catbird_vpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SCAN_SHIFT PASS: 2 chains
    check_targets: passed
    SCAN_SHIFT PASS: 18 chains
    check_targets: passed
    flat_timing: passed
    clock_spread: passed
    check_lef: PASS build/handoff/catbird_vpc/catbird_vpc.lef: catbird_vpc, 897 signal pins on their edges, M1-M7 obstructed, supply pins on M8/M9 only
    check_lef: PASS build/handoff/vpc_tile/vpc_tile.lef: vpc_tile, 337 signal pins on their edges, M1-M6 obstructed, supply pins on M6 only
    RESET_X PASS

A first try of the same command, started at 20:50 UTC from a clone of the
same commit, was stopped during the top's base run: that clone lay where
``signoff`` found no locked limits, so the tile's sign-off had passed with
26 checks and ``lock`` not applicable. The run above started again from an
empty folder, in a clone where ``lock`` applies.

The run repeats release 1.3's first sign-off run exactly, read by checksum:

- tile: the databases after detailed routing and at the end, the final
  netlist, the three Liberty views, and the hand-off abstract and Liberty
  are the same files;
- top: the databases after routing and at the end of the base run and of
  rounds eco, eco2 and eco3, their netlists, and the hand-off abstract,
  Liberty views, netlist, constraints and scan-chain list are the same
  files;
- the SPEF files differ only in their date line, and the GDS files only in
  the date fields of their library and structure records (compared record
  by record with those fields set aside);
- the sign-off excerpts of both levels are the same, line for line.

``--record`` rewrote the clone's ``signoff.csv``, which at ``3dd920b``
still held the views run's figures for the top; the file it wrote is the
same as the committed one, which the first sign-off run recorded. The
figures of release 1.3's tables therefore stand as they are.

Results
-------

=================================== ===================================
Figure                              This run
=================================== ===================================
tile sign-off                       PASS, setup +18.1 ps SS, hold +9.6 ps FF
top sign-off (round eco3)           PASS, setup +88.8 ps SS, hold +15.0 ps FF
top shift mode                      setup +584.4 ps
top cells placed, cell area         9,729, 1,397.3 um2
top power at TT (workload)          114.28 mW
top SLVT share                      13.0% (1,263 of 9,729 cells)
flat setup at SS                    +19.8 ps (inside ``u_tile[7]``)
flat setup into, out of the tiles   +125.3 ps, +116.8 ps at SS
flat hold at FF                     +11.8 ps (into the tiles +18.7 ps)
check-clock at SS, FF               24.7, 16.4 ps over 67 groups
scan shift                          18 top chains, 2 tile chains, 0 cycles wrong
=================================== ===================================

Release bars
------------

``signoff run --release`` on this build folder, each with an ``--out`` of
its own, once that level's record had been written: the tile's at three
threads beside the top's flow (23:21 to 23:37 UTC), the top's at six beside
the project checks (01:44 to 02:18 UTC)::

    SIGNOFF PASS vpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS catbird_vpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3 is signed off at both levels by one run from an empty build
folder, with and without the release bars.
