Release 1.3's top views at stated input slews, and the top signed off again
===========================================================================

The top's Liberty views were taken with every input at a slew of 0 ps and
allowed each input the kit's 320 ps (review F8), and the two qualified APB
crossings gave a reason that the RTL does not bear out (review F9). This run
rebuilt release 1.3's layout from its committed flow, wrote the top's views
with the mended script and signed both levels off again. Neither change
touches the RTL or the layout.

Run
---

The build folder of the release run (``catbird_vpc_release13_release_run.rst``)
was gone, so the layout was rebuilt. A fresh clone of ``bf03c5b`` had
``build/`` linked to an empty folder and ran, at eight threads a stage::

    make tile-views      09:38 to 10:43 UTC
    make top-final       10:43 to 11:36 UTC
    make top-eco3-final  11:36 to 12:57 UTC

``make top-synth`` ran beside the tile at 09:38. While these
ran, the views' script, the figure scripts and the pending rows were
committed, and the clone was moved to ``5b6f4df`` before the next command;
none of the changed files is an input of a flow stage. From 12:57:24 to
13:57:48 UTC the clone then ran::

    make signoff SIGNOFF_RECORD=--record

The stamps kept every flow stage, since their inputs' content was the same.
The command signed off the tile, wrote the hand-off views of both levels,
signed off the top and ran every project check and the reset simulation,
and ended with exit 0. The tile's record wrote ``runs/signoff.csv`` in the
checkout before the hand-off, so the views' source record and the
integration figures name the commit as ``5b6f4df-dirty``; the only change
in the checkout was that file.

The layout is the release run's: the top has 9,523 placed cells and
1,384.8 um2 of cell area, setup +42.2 ps at SS and hold +14.5 ps at FF, the
same figures as that run, and the tile the same setup, hold, power and die.

Views
-----

Each view takes every input at a stated slew in place of the constraints'
BUFx4 (``flow/handoff/liberty.tcl``): its setup arcs, late clock paths and
clock-to-output tables at the class's upper slew, and its hold arcs and early
clock paths at 0 ps, and it limits the pin to the upper slew. The views'
logs (``7_handoff_slow.log``, ``7_handoff_fast.log``)::

    [INFO FLW-1074] liberty: slow view takes 2 clock pins at 0 to 40 ps
    [INFO FLW-1074] liberty: slow view takes 22 control pins at 0 to 150 ps
    [INFO FLW-1074] liberty: slow view takes 436 data pins at 0 to 40 ps
    [INFO FLW-1074] liberty: fast view takes 2 clock pins at 0 to 20 ps
    [INFO FLW-1074] liberty: fast view takes 22 control pins at 0 to 50 ps
    [INFO FLW-1074] liberty: fast view takes 436 data pins at 0 to 20 ps

The 438 data pins that ``limit_input_slew`` counts are the 436 inputs and
the two supply pins, which the model writer lists as inputs without arcs.

The slews that the constraints' BUFx4 gives at the inputs of round eco3,
through each port's routed net (``make top-port-slews``, one session a
corner), lie under the stated slews in every class::

    port slews slow clock     2 pins: late 19.0 to 25.0 ps (median 25.0), early from 17.6 ps
    port slews slow sample  385 pins: late 14.9 to 32.2 ps (median 15.3), early from 12.8 ps
    port slews slow apb      51 pins: late 13.4 to 26.4 ps (median 18.5), early from 11.3 ps
    port slews slow reset     2 pins: late 19.2 to 52.2 ps (median 52.2), early from 18.1 ps
    port slews slow test     20 pins: late 18.4 to 102.3 ps (median 29.9), early from 16.9 ps
    port slews fast clock     2 pins: late 9.5 to 12.2 ps (median 12.2), early from 8.5 ps
    port slews fast sample  385 pins: late 6.6 to 15.4 ps (median 6.9), early from 6.4 ps
    port slews fast apb      51 pins: late 5.8 to 12.9 ps (median 8.9), early from 5.6 ps
    port slews fast reset     2 pins: late 9.6 to 21.6 ps (median 21.6), early from 8.6 ps
    port slews fast test     20 pins: late 8.7 to 43.2 ps (median 14.4), early from 8.3 ps

The upper slews were chosen from the same report on the base run's routed
database (at most 32.2 ps at SS and 15.4 ps at FF on a sample or APB pin,
101.9 and 43.0 ps on a reset or test pin), rounded up with room for the
repair rounds; the test pins' 43.2 ps at FF sits closest to its 50 ps.

Arcs before and after
---------------------

The views of the previous script (every input at 0 ps, 320 ps allowed) were
written from the same round eco3 database in sessions of their own, and
``scripts/view_arcs.py`` set both side by side: the worst arc over each
port's bits and both edges, the clock-to-output delay at the constraints'
5 fF, and the insertion arcs of each clock. Every arc moved::

    arc (ps)                           view           before            after
    in_samples setup                   SS              -71.6            -59.4
    in_samples hold                    SS              335.8              348
    in_valid setup                     SS               -195           -182.8
    in_valid hold                      SS              338.4            350.6
    psel setup                         SS               86.9             99.1
    psel hold                          SS               11.9             24.2
    pwrite setup                       SS               14.8             27.1
    pwrite hold                        SS                 61             73.3
    paddr setup                        SS               35.2             47.4
    paddr hold                         SS               63.4             75.7
    pwdata setup                       SS               50.7             63.2
    pwdata hold                        SS               54.1             66.4
    pstrb setup                        SS                 59             71.5
    pstrb hold                         SS               31.1             43.5
    out_codes clock to output          SS     513.7 to 556.8   525.3 to 568.4
    out_valid clock to output          SS              523.4              535
    prdata clock to output             SS     234.6 to 302.5   246.3 to 314.3
    pready clock to output             SS              277.3              289
    pslverr clock to output            SS              246.7            258.5
    clk insertion                      SS         277 to 206     277 to 217.6
    pclk insertion                     SS     119.1 to 126.5   119.1 to 138.2
    in_samples setup                   FF              -79.1            -73.3
    in_samples hold                    FF              208.1            212.9
    in_valid setup                     FF             -131.9           -126.2
    in_valid hold                      FF              207.7            212.5
    psel setup                         FF               27.1             32.9
    psel hold                          FF               17.8             22.8
    pwrite setup                       FF               -5.8               -0
    pwrite hold                        FF               42.4             47.4
    paddr setup                        FF                3.6              9.4
    paddr hold                         FF               43.2             48.2
    pwdata setup                       FF               11.3             17.3
    pwdata hold                        FF               39.5             44.6
    pstrb setup                        FF               15.4             21.5
    pstrb hold                         FF               29.3             34.3
    out_codes clock to output          FF       295 to 322.9   299.6 to 327.4
    out_valid clock to output          FF                308            312.6
    prdata clock to output             FF     127.5 to 162.7   132.3 to 167.5
    pready clock to output             FF              152.4            157.2
    pslverr clock to output            FF              134.5            139.3
    clk insertion                      FF     168.6 to 128.1   168.6 to 132.7
    pclk insertion                     FF       68.8 to 73.8     68.8 to 78.7

Setup arcs rose by 12.2 to 12.5 ps at SS and 5.7 to 6.1 ps at FF, hold arcs
by 12.2 to 12.4 ps and 4.8 to 5.1 ps, and the clock-to-output delays by 11.6
to 11.8 ps and 4.5 to 4.8 ps. The hold arcs rise with the clock pin's upper
slew, which delays the capturing registers, and the setup arcs with the data
pins' upper slew. The min insertion arcs, taken at 0 ps, did not move. The
max_transition of every input went from 320 ps to 40 ps (SS) and 20 ps (FF),
150 and 50 ps on the reset and test pins.

The insertion columns print ``min_clock_tree_path`` first and
``max_clock_tree_path`` second, as the model writer gives them. On ``clk``
the first exceeds the second at both corners, so the pair is not a range;
the integration figures now name the two arcs instead of calling them the
least and the most.

Crossings
---------

The two ``qualified`` entries now give the argument that the RTL bears: the
held data loads at the edge that raises its level, is read only after the
receiving side's two-flop synchronizer, at least two clk periods (1,807 ps)
or two pclk periods (20 ns) later, and every path between the clocks is
bounded to 900 ps. The top's ``crossings`` check passes with them::

    qualified/u_apb_port.req_addr   49 crossings
    qualified/u_regs.resp_data      33 crossings

Sign-off
--------

::

    SIGNOFF PASS vpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN catbird_vpc (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``electrical`` check fails on the two items that the release run
found, now listed in ``signoff/pending``: five ports that meet logic with no
buffer (``presetn``, ``psel``, ``scan_out[0]``, ``scan_out[16]``,
``scan_out[17]``) and one slew of 324.6 ps at SS against 320 ps at
``u_output/place8745/A``. Both need a layout change, which this run does not
make. ``signoff run --release`` on this build folder, each with its own
``--out``::

    SIGNOFF PASS vpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL catbird_vpc (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's ``--release`` fails only on the two pending items, which the
release bars do not let stand open; its ``record`` check passes on the
figures that this run recorded.

Excerpts: ``catbird_vpc_release13_views_signoff_excerpt.txt`` and
``vpc_tile_release13_views_signoff_excerpt.txt``.

Project checks
--------------

``make signoff`` ran every check after the sign-off; all passed.

============================== ==============================================
Check                          Result
============================== ==============================================
scan shift, tile               2 chains of 1,054 flops, 0 of 1,310 cycles
                               wrong
scan shift, top                18 chains, 18,314 scan flops, 0 of 1,618
                               cycles wrong
targets, tile                  utilization 57.0%, window 10.5% of the tile,
                               SLVT 26.3% (6,933 of 26,392)
targets, top                   one row of 8 tiles, channels 10.368 um,
                               4.94:1, SRAMs MY facing east, SLVT 13.3%
                               (1,262 of 9,523)
flat timing, func              setup +19.8 ps at SS (inside tile 1), into
                               the tiles +72.6 ps; hold +36.0 ps at SS,
                               +11.8 ps at FF, into the tiles +18.4 ps at
                               FF; W into tile 0 +190.1 ps at SS
flat timing, shift             setup +583.4 ps at SS, hold +11.8 ps at FF
flat clock spread (reported)   48.7 ps at SS and 31.4 ps at FF over 3,378
                               port registers
clock spread (check-clock)     25.7 ps at SS and 17.1 ps at FF over 67
                               groups (aim 30)
abstracts (check-lef)          both levels pass
reset simulation               passes
============================== ==============================================

Picture: ``catbird_vpc_release13_views_final.png`` (round eco3, boxes).
