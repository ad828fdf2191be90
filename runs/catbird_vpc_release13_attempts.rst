Release 1.3: flat hold at the tiles' reset, and the top's cells, area and power
===============================================================================

The one-piece run at ``f6a7352`` signed off both levels but missed four of
release 1.3's aims: flat hold at FF (+1.5 ps against +10), top cells (10,071
against 9,600), cell area (1,412.9 um2 against 1,300) and power (114.3 mW
against 111.7). The trials below were made on copies of that run's build
folder, so every top in them stands on the same tile (commit ``f6a7352``),
each with its own ``TOP_NUM_CORES``. Their figures are the flow's, and only
the release run's are sign-off figures.

Flat hold at the tiles' reset
-----------------------------

Flat timing's worst hold at FF was a reset copy into tile 6::

    worst_hold, hold: slack 1.5 ps
    Startpoint: u_reset_tree/g_copy[6].copy$_DFF_P_
    Endpoint: u_tile[6]/valid[8]$_SDFF_PN0_

Through the tile's views the top's sign-off read the same path at +18.1 ps,
so the views were 16.6 ps optimistic. The tile's fast view gave ``rst_n`` a
hold arc of 59.1 ps, where the tile's own timing at FF asks for 69.3 ps
(135.6 ps of clock latency and 4.6 ps of hold time, less 70.9 ps of data
path). The difference is the 5% derate: without it the same sum is
129.1 + 4.6 - 74.6 = 59.1 ps. OpenROAD's ``write_timing_model`` ignores
``set_timing_derate`` in the setup and hold arcs, which was confirmed by
writing the view four times in one session: with the clock pin's slew at
23 ps the arc rose by 5.0 ps, while a hold uncertainty of 0 and a fixed
input slew left it unchanged.

``flow/scripts/check_derate.tcl`` now raises each input's arcs by its worst
slack with the derate less its worst slack without it, and the fast view is
written with the clock pin at 23 ps, the slew that the trunk gives it at FF
(23.4 ps in flat timing). On the same tile database::

    [INFO FLW-1062] derate: 968 check values of .../vpc_tile_fast.lib moved, hold up to 11.5, setup up to 17.0
    [INFO FLW-1062] derate: 968 check values of .../vpc_tile_slow.lib moved, hold up to 21.2, setup up to 22.7
    [INFO FLW-1062] derate: 968 check values of .../vpc_tile_typical.lib moved, hold up to 14.8, setup up to 19.3

The hold arc of ``rst_n`` went from 59.1 to 74.6 ps at FF, against 74.0 ps
worked out from flat timing. On two damaged copies of the fast view the
script stopped as it should::

    [ERROR FLW-1061] derate: unparsed check value in /tmp/h/bad.lib:           values("53.1, 54.2");
    [ERROR FLW-1060] derate: no setup or hold arc changed in /tmp/h/bad.lib

Port buffers
------------

The flow buffered every port of the top: 443 inputs and 423 outputs, each a
port buffer between the pin and the port's own register. Their nets are a
median of 37.6 um (inputs) and 31.9 um (outputs) long, and the workload gave
them 0.56 mW at TT. The power split of the one-piece run shows where the
top's own 11.0 mW go::

    placement buffers        2,345 cells   3.94 mW
    registers                1,454 cells   1.95 mW
    global route and eco buffers 796 cells 1.44 mW
    clock buffers              221 cells   1.21 mW
    logic                    2,938 cells   1.13 mW
    port buffers               866 cells   0.56 mW
    hold delay cells         1,103 cells   0.23 mW

Three tops were built from floorplan to the tree stage with the new views:

=============================== =========== ============== =========== ===========
Top (new views)                 placed      tree stage     area, tree  hold cells
=============================== =========== ============== =========== ===========
ports buffered (8 threads)      7,981       9,421          1,312.8     1,082
input ports buffered only (3)   7,439       8,889          1,262.4     1,083
no port buffers (4)             7,054       8,562          1,261.9     1,148
=============================== =========== ============== =========== ===========

Without port buffers the inputs need 66 more hold cells, and the worst
output setup at the tree stage rose from +18.3 to +24.8 ps. At global route
that top has 8,991 cells and 1,343.9 um2, against 9,786 and 1,390.4 um2 on
the one-piece run. The release run takes this change (``ca6578a``).

Repair margin
-------------

About 2,280 of the placement buffers come from the global placer's
timing-driven pass, which repairs the design at an overflow of 0.63 and
keeps the result (``keep resizer changes at: 1``). It found 845 slew
violations and inserted 3,311 buffers, whatever the flow's ``SLEW_MARGIN``.
Two further trials on the top without port buffers, four threads:

- Without keeping the placer's repair (``GPL_KEEP_OVERFLOW = 0``), the
  placement stage's own repair inserted 3,558 buffers on the spread
  placement: 8,029 cells and 1,502.9 um2 at placement, against 7,054 and
  1,084.2. Rejected.
- A slew margin of 15% in place of 30% gave 6,920 cells and 1,061.5 um2 at
  placement and 8,431 cells and 1,237.6 um2 at the tree stage, but global
  route's repair stopped at once, at 15% and again at 20%::

      [ERROR GRT-0183] Net net10079: heap underflow during 3D maze routing.

  Both nets had been made by the repair itself. With 15% up to the tree and
  30% at global route, global route's repair found 365 violations and put
  back 452 buffers: 8,984 cells and 1,349.3 um2, no better than 8,991 and
  1,343.9 at 30% throughout.

The buffers that remain serve the feeder's and the kernel-set store's long
nets into the tiles, which the 180 ps limit at the tile pins cuts into
segments of 100 to 150 um.
