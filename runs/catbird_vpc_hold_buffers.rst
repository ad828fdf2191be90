Hold buffers at the top's tree stage
====================================

The top's tree stage inserts 2,138 hold buffers on release 1.2's placement,
against 889 on the first trunk run (design review C7). The stage was replayed
on release 1.2's ``3_place.odb`` in a scratch variant, through the stage's
own scripts up to the hold repair, at two threads. The replay gave the
stage's figures exactly::

    [INFO RSZ-0046] Found 1315 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2138 hold buffers.

Before the repair, hold stands at -100.4 ps at SS and -59.4 ps at FF.
A debug log of the repair (``set_debug_level RSZ repair_hold 3``) ties each
buffer to the endpoint that was being repaired when it went in.

Cause
-----

The trunk, the lane gates and the scan order do not cause the count. Two
classes of endpoint take 70% of the buffers.

The 384 sample inputs into F0's lane registers take 1,029 buffers, 2.7 an
input, and 352 of them are bound at SS. Their minimum input delay of 0 counts
from the early clock arrival of the mean-arrival reference register
(``u_feeder/history[66]``, 451.2 ps at SS), and the lane register captures
on its late arrival, 508 to 525 ps. The two clock paths are derated in
opposite directions with no common path credited, which accounts for about
48 ps of the 57 to 73 ps of skew at SS. The data path is a port buffer and an
AND2x4, 45 to 65 ps. The repair puts a BUFx2_R at each driver of the path,
because the kit's hold delay cells (HB1xp67 to HB4xp67) fall under the
platform's ``*xp*`` dont-use pattern::

    Startpoint: in_samples[142] (input port clocked by clk)
    Endpoint: u_feeder/g_slice[2].g_lane[5].lane[6]$_SDFF_PN0_
      0.79  451.24 ^ u_feeder/history[66]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     21.15  473.49 v input56/Y (BUFx2_ASAP7_75t_L)
     19.52  493.06 v u_feeder/_1982_/Y (AND2x4_ASAP7_75t_SL)
     54.84  521.48 ^ u_feeder/g_slice[2].g_lane[5].u_gate/u_icg/GCLK (ICGx3_ASAP7_75t_R)
            -43.83   slack (VIOLATED)

The 527 scan hops inside one gate group (QN straight to SI) sit at +10 to
+15 ps at FF and fail only the flow's 15 ps hold margin. They take 474
buffers. With a margin of 0 the whole repair needs 765 buffers.

======================================== ========= ========= ========= =======
Class                                    Endpoints Worst FF  Worst SS  Buffers
======================================== ========= ========= ========= =======
``in_samples`` into F0 lane registers    384       -23.0 ps  -43.8 ps  1,029
scan hops inside one gate group          527       +4.8 ps             474
SRAM inputs from the set store           128       -6.9 ps             169
tile ``code_out`` into O                 113       -15.9 ps            161
APB inputs                               49        -15.5 ps  -15.1 ps  131
scan hops between gate groups            68        -59.4 ps  -100.4 ps 120
other                                    46                            54
======================================== ========= ========= ========= =======

The worst endpoints are ten hops from a reset-tree copy register, a free
register at 337 to 351 ps at SS, into the first flop of an F0 slice at 508 to
524 ps. They take 42 buffers. Chain 16 still has 90 hops between gates, as on
the first trunk run.

Against the first trunk run
---------------------------

The first trunk run's tree-stage scripts (commit ``cc7f451``), replayed on
the same placement, give 1,297 endpoints and 2,047 buffers, with 960 on the
sample inputs. The rise therefore came with attempt two's placement or its
inputs, not with a later change to the tree stage. That placement was built
against tile views that hold every input to 320 ps, and the tool build may
differ. No database of the first run is left, so which input took away the
sample inputs' hold margin was not found.

Proposed fix
------------

Release the four hold delay cells from dont-use for the tree stage's one
``repair_timing`` call only. In the replay the repair then chose HB4xp67_R
for all but one cell and closed the same 1,315 endpoints to +15 ps with
1,176 cells instead of 2,138 (120.0 against 155.9 um2 of cell area). The
repair rounds and the placement repair would still not take them as
repeaters.

======================= ========== ======== ===========
Tree-stage replay       Endpoints  Buffers  Cell area
======================= ========== ======== ===========
release 1.2's scripts   1,315      2,138    155.9 um2
first run's scripts     1,297      2,047
hold margin 0           600        765
hold delay cells freed  1,315      1,176    120.0 um2
======================= ========== ======== ===========

The margin-0 replay is a measure only, not a proposed setting. The sample
inputs' check comes from the constraints that sign-off reads, so it stands.

Not done
--------

The delay-cell replay stops at the end of the tree stage's repair. Routing,
the repair rounds, sign-off electrical on the xp67 cells and hold on the
extraction were not run, so the fix is not in the flow. Nominal arrivals were
worked out from the derated reports, not from a session without derates.
