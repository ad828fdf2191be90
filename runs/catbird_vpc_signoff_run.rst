Whole sign-off run from an empty build folder
=============================================

Both levels were rebuilt on a new machine with ``build/`` linked to an empty
folder, and signed off with the scripts of trunk attempt six
(``catbird_vpc_trunk_attempts.rst``). The run was made in five pieces while
the clock of the history register H was fixed. Each piece kept the earlier
stages by their content stamps, and a script was changed only before the
stage that reads it started again, so every stage's inputs are those of
commit ``ab69ff9``. The last piece found every stage up to date except round
eco3's hand-off.

======= ============ ===================================================================
Piece   Commit       What it did
======= ============ ===================================================================
1       9528f6e      ``make signoff-tile`` and ``make top-synth``: the tile from RTL to
                     GDS, its views and its sign-off (SIGNOFF PASS), in 40 minutes.
2       c327e9d to   ``make top-cts`` four times, the top from its floorplan to the tree
        9c3ca26      stage, as H's gate was first balanced, then lifted, then given leaf
                     buffers (attempt six).
3       9c3ca26      ``make handoff``: global and detailed route, rounds eco, eco2 and
                     eco3 and the hand-off, in 1 h 50 min.
4       ab69ff9      ``make top-eco3-final`` three times, as round eco3 gained its slew
                     margin and its clock trim.
5       ab69ff9      ``make signoff SIGNOFF_RECORD=--record``: the hand-off again, both
                     sign-offs, the project's checks and the reset simulation, in
                     1 hour.
======= ============ ===================================================================

Causes and fixes
----------------

Release 1.1 failed flat setup by 24.5 ps at SS from ``u_feeder/history[114]``
into tile 0's window. H's registers were clocked 86 ps after the mean of the
top's registers under a gate that no balance timed. H's gate is now one of
the port balance's groups, drives its registers through one level of leaf
buffers, and may be lifted onto the tree builder's root nets. After that,
flat timing on round eco3 still failed by 27.5 ps on the same path, with
the clock mended and the data path slow: about 480 um through four placement
buffers to tile 0 at 204 ps of slew, where the tile's scalar arcs do not see
the cost. Round eco3 now swaps the cells of such a path to a faster Vt
variant::

    [INFO FLW-1044] slew margin: u_tile[0]/feed_samples[114] slack 30.7 to 128.1 ps, margin 40.1 ps, slew 180.4 ps at SS
    [INFO FLW-1045] slew margin: 1 tile inputs short of their margin, 6 cells swapped

The new placement left the clock spread at 33.9 ps at SS, which the second
round's trim could not narrow. Round eco3's trim swaps pads or unpadded
gates::

    [INFO FLW-1043] trim: 15 cells swapped, spread 33.9 to 27.7 ps slow, 20.0 to 20.0 ps fast

Results
-------

================================= ======================= ========================
Figure                            Release 1.1 (eco3)      This run (eco3)
================================= ======================= ========================
tile sign-off                     PASS, +87.1 / +9.9 ps   PASS, +87.1 / +9.9 ps
top sign-off                      PASS, 29 checks         PASS, 29 checks
top setup at SS                   +9.3 ps                 +19.4 ps
top hold at FF                    +14.2 ps                +14.4 ps
port-register skew at SS          17.4 ps (limit 45.2)    15.2 ps
clock slew at TT (limit 60)       24.2 ps                 58.6 ps (a register of H)
worst slew at SS (limit 320)      311.3 ps                298.7 ps
top cells placed                  11,356                  10,823
top power (workload, TT)          112.0 mW                111.7 mW
static drop VDD, VSS              0.77%, 1.18%            0.77%, 1.18%
check-clock at SS, FF             27.1, 21.0 ps (66)      27.7, 20.0 ps (67 groups)
flat setup at SS                  -24.5 ps (fail)         +3.6 ps
flat setup into the tiles, SS     -24.5 ps (fail)         +31.9 ps
flat hold at FF                   +9.0 ps                 +10.0 ps
flat spread at SS, FF             56.4, 35.5 ps (judged)  59.8, 31.5 ps (reported)
scan shift, targets, abstracts    pass                    pass
reset simulation                  pass                    pass
================================= ======================= ========================

``signoff run --release`` on the same build folder afterwards gave SIGNOFF
PASS at both levels, 28 checks for the tile and 30 for the top. Sign-off
excerpts are in ``catbird_vpc_signoff_excerpt.txt`` and
``vpc_tile_signoff_excerpt.txt``, and the figures in ``signoff.csv``. The
project's checks on eco3::

    clock_spread: slow mean of the clk registers 413.3 ps, spread of 67 groups 27.7 ps (aim 30) PASS
    clock_spread: fast mean of the clk registers 245.2 ps, spread of 67 groups 20.0 ps (aim 30) PASS
    flat_timing: func  slow worst_setup    setup 3.6 ps in group 'clk', from in_valid (clk) to u_feeder/g_slice[0].g_lane[5].u_gate/u_icg/ENA (clk), clock 426.5 ps at launch, 370.9 ps at capture
    flat_timing: func  slow into_tiles     setup 31.9 ps to u_tile[0]/u_window/g_entry[15].sample[0]$_DFF_P_/D PASS
    flat_timing: passed
    SCAN_SHIFT PASS: 18 chains
    check_targets: slvt           1281 of 10829 cells, 11.8%, at most 35%                          PASS
    RESET_X PASS

The placed top after the tree stage, with the trunk (``make top-pictures``),
and the routed top of round eco3 in the README:

.. image:: catbird_vpc_signoff_run_cts.png

Not done
--------

- ``make signoff`` from an empty build folder did not run in one piece here.
  It did later, at tag ``v1.2``, with the same results
  (``catbird_vpc_clean_run.rst``).
- The clock slew at H's registers, 58.6 ps at TT, is within 1.4 ps of the
  limit: one leaf buffer drives 60 of the 120 registers.
- The slew margin of round eco3 takes a quarter of the slew above 20 ps as
  the cost inside a tile. That figure is an estimate, and flat timing is the
  check on it.
