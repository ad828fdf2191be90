Whole sign-off run from an empty build folder
=============================================

Both levels were rebuilt by ``make signoff`` in a fresh clone of the
repository, with ``build/`` linked to an empty folder, and signed off with
the scripts of trunk attempt four and a changed second repair round
(``catbird_vpc_trunk_attempts.rst``, attempt five). The run was made in four
pieces. Each later piece kept the earlier stages by their content stamps.
Between and during the pieces, the clone was brought up to a later commit
only where the changed scripts belonged to stages that had not yet started
(the second round's balance, for example, was pulled in before round eco
began), so every stage's inputs are those of commit 05db0d8.

======= ============ ===================================================================
Piece   Commit       What it did and why it stopped
======= ============ ===================================================================
1       2b59ff5      The tile from RTL to GDS, its views and its sign-off (SIGNOFF PASS),
                     and the top's synthesis, in 53 minutes. It stopped at
                     ``top-tile-views`` (No rule to make target ``top-do-tile-views``).
2       9b91951 to   The top from the floorplan to round eco2 and the hand-off, in 2 h 6
        861bf93      min. Stopped at the start of the top's sign-off, to record its
                     figures.
3       83f21cf      Both sign-offs with ``SIGNOFF_RECORD=--record``. The tile passed; the
                     top failed electrical on one tile pin and was stopped.
4       05db0d8      Both sign-offs, the hand-off, the project's checks and the reset
                     simulation, in 56 minutes. Round eco3 and its final stage were
                     built beside it by ``make top-eco3-final`` in the same clone,
                     and kept by their stamps.
======= ============ ===================================================================

The placed top after the tree stage, with the trunk (``make top-pictures``,
boxes drawn from ``4_cts.odb``), and the routed top of round eco3 in the
README:

.. image:: catbird_vpc_signoff_run_cts.png

Causes and fixes
----------------

The top chose between the routed tile's views and an early abstract by
looking into the build folder when make read its file. In an empty folder it
took the early branch for the whole run, and once the tile was routed the
sub-make no longer had the early rule. The top now always reads the routed
tile's views, and ``TOP_EARLY_VIEWS=1`` asks for the early abstract
(commit 9b91951). A dry run (``make -n``) also rewrote two stage stamps in
the working build folder while this was examined, so the stamp script now
leaves stamps alone under ``-n``.

The record check compares a run's figures with ``runs/signoff.csv``, which
held release 1.0's figures, so the top's new database could not pass it
without recording. ``make signoff SIGNOFF_RECORD=--record`` now records both
levels.

On round eco2 the top's sign-off failed one item::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_tile[0]/xchg_in[4] 0.3303 ns (at most 0.32)

The limit is the tile views' 320 ps on every input (review T1), new in this
run. The pin's net was made by round eco2's repair, which times the nets that
it creates as unloaded wires, so the slew appeared only on the extraction
after routing. Round eco3 times the tile inputs on eco2's extraction and
swaps the driver of any input over 304 ps (the limit less 5%) for a faster Vt
variant, which keeps every wire::

    [INFO FLW-1038] slew: u_tile[0]/xchg_in[4] driver wire11678 to BUFx2_ASAP7_75t_SL, 330.3 to 311.3 ps at SS
    [INFO FLW-1040] slew: 1 tile inputs over 304.0 ps, 1 drivers swapped

Results
-------

================================= ======================= ========================
Figure                            Release 1.0 (eco2)      This run (eco3)
================================= ======================= ========================
tile sign-off                     PASS, +87.1 / +9.9 ps   PASS, +87.1 / +9.9 ps
top sign-off                      PASS, 29 checks         PASS, 29 checks
top setup at SS                   +32.6 ps                +9.3 ps
top hold at FF                    +3.4 ps                 +14.2 ps
port-register skew at SS          45.0 ps (limit 45.2)    17.4 ps
tile inputs over 320 ps at SS     322 (not judged)        0 (worst 311.3 ps)
top cells placed                  10,151                  11,356
top power (workload, TT)          111.6 mW                112.0 mW
static drop VDD, VSS              0.77%, 1.18%            0.77%, 1.18%
check-clock at SS, FF             63.1, 37.8 ps (fail)    27.1, 21.0 ps (pass)
flat setup at SS                  +14.8 ps                -24.5 ps (fail)
flat hold at FF                   +7.9 ps                 +9.0 ps
flat spread at SS, FF             82.5, 56.3 ps (fail)    56.4, 35.5 ps (fail)
scan shift, targets, abstracts    pass                    pass
reset simulation                  pass                    pass
================================= ======================= ========================

The flow's final report on eco3 gives setup +17.6 ps at SS and hold +14.2 ps
at FF; sign-off's setup is lower, +9.3 ps, on ``in_valid`` to the enable of
F0 slice 0 lane 1.

Sign-off excerpts are in ``catbird_vpc_signoff_excerpt.txt`` and
``vpc_tile_signoff_excerpt.txt``, and the figures in ``signoff.csv``.

The project's checks on eco3::

    clock_spread: slow mean of the clk registers 427.5 ps, spread of 66 groups 27.1 ps (aim 30) PASS
    clock_spread: fast mean of the clk registers 252.7 ps, spread of 66 groups 21.0 ps (aim 30) PASS
    flat_timing: func  slow setup          worst -24.5 ps, total -164.5 ps                            FAIL
    flat_timing: func  slow worst_setup    setup -24.5 ps in group 'clk', from u_feeder/history[114]$_SDFF_PN0_/QN (clk) to u_tile[0]/u_window/g_entry[17].sample[2]$_DFF_P_/D (clk), clock 483.3 ps at launch, 455.0 ps at capture
    flat_timing: func  slow spread         56.4 ps over 3258 port registers (mean -29.2 ps, +27.1 ps), at most 30 ps FAIL
    SCAN_SHIFT PASS: 18 chains
    RESET_X PASS

The flat setup miss starts at the feeder's history registers. They hang below
``u_feeder/u_history_gate`` on the north branch, with three tree levels after
the gate, and their clock pins see 514 ps at SS against the tile's capture at
455 ps (the flat report prints the clock at the launching tree's last buffer
input, 483.3 ps). The port balance times F0, O, the free port registers and
the tiles, not this gate. The data path then crosses four placement buffers
and reaches tile 0 at 191 ps of slew, ahead of three hold buffers inside the
tile. The top's sign-off times the tile by its Liberty, whose arcs are scalar
and were taken near 20 ps of slew (review C1), and passes the path.

Not done
--------

- Flat setup fails, as above. The history gate is not yet among the port
  balance's groups, and the slew into the tiles is not yet held below the
  slew at which the tile was closed.
- ``make signoff`` ended with the failure of ``check-flat``; every other check
  and the reset simulation ran after it and passed.
- The run was made in four pieces. A run in one piece since the last fixes to
  the build was not made.
- Round eco3's swap was tried on eco2's database before the run (variant
  ``slewprobe``, since removed) and gave the same 311.3 ps.
