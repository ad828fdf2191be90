Release 1.3's top with port buffers, and its sign-off
=====================================================

The views run (``catbird_vpc_release13_views.rst``) left the top's sign-off
OPEN on two ``electrical`` items: five ports (``presetn``, ``psel``,
``scan_out[0]``, ``scan_out[16]``, ``scan_out[17]``) met logic with no
buffer between, since the top's ports had no buffers of their own, and
``u_output/place8745/A`` came out at 324.6 ps at SS against 320 ps. This
run changes the top's flow for both and signs both levels off.

Changes
-------

- ``flow/catbird_vpc/port_buffers.tcl`` (the hook after global placement)
  buffers every port whose net reaches anything but a single buffer or
  inverter: a BUFx2 at the core's point nearest the pin, driving every pin
  that an input drove, or driven by whatever drove an output. The net
  between pin and buffer is dont_touch; the buffer may be resized and the
  net behind it repaired. The flow's own ``buffer_ports`` stays off.
- Round eco3 (``flow/eco/catbird_vpc_slew.tcl``) swaps the driver of every
  standard-cell input over 320 ps less 5% at SS for a faster Vt variant, as
  it did for tile inputs alone; the variants share their wires, so the
  extraction stays valid. On the views run's round eco2 database it took
  ``u_output/place8745/A`` from 324.6 to 304.5 ps at SS (driver
  ``u_output/wire11115`` to BUFx2_ASAP7_75t_SL).

Two first tries of the port buffers were stopped and are not part of the
result:

- At ``eeb2d4b`` the buffers were placed ahead of global placement and were
  themselves dont_touch. The placer's timing-driven repair stopped in its
  first iteration, since it must put repeaters ahead of a buffer's pin on a
  tile's long scan output::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'port_buffer_scan_out_15_/A' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net port_net_scan_out_15_

- At ``11d0802`` the net to the pin was dont_touch instead. Global
  placement then drew the tiles' scan buffers up to 497 um from their pins,
  leaving long nets that no repair may touch, and the tree stage's setup
  fell to -153.7 ps at SS on ``u_tile[5]/scan_in[0]``. The run was stopped
  in global route.

At ``3ccc0cb`` the buffers go in after global placement, which leaves every
port buffer within 3.2 um of its pin (median 1.6 um, on round eco3).

Run
---

The checkout ``/work/main`` had ``build/`` linked to a copy of the views
run's build folder, so the tile's stages were kept by their stamps; the
tile's inputs are unchanged since the views run built it from an empty
folder. The tile's views were written again, since the comment of
``flow/scripts/input_slew.tcl`` changed. At eight threads a stage::

    make handoff                          3ccc0cb   16:48 to 18:42 UTC
    make signoff SIGNOFF_RECORD=--record  3dd920b   18:45 to 19:38 UTC

``make handoff`` rebuilt the top from its floorplan (synthesis kept) through
the three repair rounds and wrote the hand-off views. ``3dd920b`` differs
from ``3ccc0cb`` only in the pending list, which it empties, and in two
documents; the hand-off stamps were removed by hand before ``make signoff``
so that the source records name that commit; they and the integration
figures name ``3dd920b``. ``make signoff`` ended with exit 0, and its
record changed only the top's rows of ``runs/signoff.csv``.

Placement, tree and repair rounds
---------------------------------

The hook buffered 444 ports::

    [INFO FLW-1085] port buffers: 444 ports buffered with BUFx2_ASAP7_75t_L

The other ports' nets already reached one buffer or inverter after the
placer's repair. On round eco3 every port but ``penable``, which nothing
reads, meets only buffers or inverters: 477 ports one buffer, 418 one
inverter, and ``pclk`` two clock buffers.

======================= ============ ============ =========== ===========
Stage (top, SS / FF)    setup SS     hold FF      cells       cell area
======================= ============ ============ =========== ===========
tree stage              +5.9 ps      +14.9 ps     1,089 hold
                                                  buffers
base, routed            +6.6 ps      +7.1 ps      9,262       1,362.1 um2
round eco               +27.6 ps     +11.6 ps     9,657       1,392.1 um2
round eco2              +26.3 ps     +15.0 ps     9,723       1,397.0 um2
round eco3              +26.3 ps     +15.0 ps     9,723       1,397.0 um2
======================= ============ ============ =========== ===========

These are the flow's own final reports. The views run's rounds gave
8,985 cells and 1,343.7 um2 on the base run and 9,517 cells and
1,384.5 um2 on round eco3. Round eco3 found nothing to swap::

    [INFO FLW-1040] slew: 0 tile inputs over 171.0 ps, 0 drivers swapped
    [INFO FLW-1090] slew: 0 cell inputs over 304.0 ps, 0 drivers swapped

The base run's worst setup path at SS runs from ``u_tile[7]/scan_out[0]``
across the die through six repeaters to ``scan_out[14]`` (+6.6 ps); round
eco's repair took it up. Every route ended with 0 violations.

Sign-off
--------

::

    SIGNOFF PASS vpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS catbird_vpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +88.8 ps at SS (+175.3 ps TT, +203.0 ps FF), hold
+15.0 ps at FF (+23.9 ps TT, +40.2 ps SS), shift setup +584.4 ps at SS,
9,729 placed cells, 1,397.3 um2 of cell area, 114.28 mW at TT (tiles and
SRAMs 103.19 mW), static drop 1.18%, clock slew 29.4 ps at TT, port
register skew 22.8 ps at SS (limit 45.2 ps), 0 router and 0 DRC
violations. ``electrical``::

    port_buffers pass 0 ports meet logic with no buffer or pad between
    slew/func/SS pass 0 pins over; worst u_tile[3]/feed_samples[7] 0.1554 ns (at most 0.18)

``signoff run --release`` on the same build folder, each with its own
``--out``, started when the top's record had been written (19:22 to 19:52
UTC, the tile at three threads and the top at six)::

    SIGNOFF PASS vpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS catbird_vpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3 is signed off at both levels, with and without the release
bars.

Excerpts: ``catbird_vpc_release13_ports_signoff_excerpt.txt`` and
``vpc_tile_release13_ports_signoff_excerpt.txt``.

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
                               4.94:1, SRAMs MY facing east, SLVT 13.0%
                               (1,263 of 9,729)
flat timing, func              setup +19.8 ps at SS (inside tile 7), into
                               the tiles +125.3 ps, out of the tiles
                               +116.8 ps; hold +36.0 ps at SS, +11.8 ps at
                               FF, into the tiles +18.7 ps at FF, out of
                               the tiles +16.2 ps at FF; W into tile 0
                               +186.9 ps at SS
flat timing, shift             setup +584.4 ps at SS, hold +11.8 ps at FF
flat clock spread (reported)   47.6 ps at SS and 31.0 ps at FF over 3,378
                               port registers
clock spread (check-clock)     24.7 ps at SS and 16.4 ps at FF over 67
                               groups (aim 30)
abstracts (check-lef)          both levels pass
reset simulation               passes
============================== ==============================================

The worst flat setup path lies inside tile 7 and is the tile's own (the
tile's sign-off gives +18.1 ps at SS). Against the views run, the top's
paths into the tiles went from +72.6 to +125.3 ps at SS and those out of
them from +96.1 to +116.8 ps.

Picture: ``catbird_vpc_release13_ports_final.png`` (round eco3, boxes).
