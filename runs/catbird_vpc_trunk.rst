Top: lane gates in F0 and the designed clock trunk
===================================================

On repair round eco2 of the previous top run, the one setup miss at sign-off
was ``in_valid`` to the enable of F0 gate 7 (-32.1 ps at SS). One clock gate
clocked each tile slice's 48 F0 registers, the stock tree put two buffer levels
below it, and its clock pin sat about 150 ps ahead of its registers, which
the port budget counts from. Two repair rounds had traded this path against
hold without moving that earliness::

    Startpoint: in_valid (input port clocked by clk)
    Endpoint: u_feeder/g_slice[7].u_gate/u_icg (rising clock gating-check end-point clocked by clk)
      0.4070    1.0921 ^ input external delay
      0.0236    1.3683 ^ u_feeder/g_slice[7].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
      0.0001    1.4385 ^ u_feeder/g_slice[7].u_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
     -0.0753    1.3362   library setup time
     -0.0321   slack (VIOLATED)

Flattening the tree below a slice gate and sizing the gate up does not help:
on the previous tree-stage database, an ICGx5 driving its 48 registers over
the slice's 85 um came out at 100 to 115 ps of clock slew and moved them only
10 ps. The structure was changed instead, at two places.

- F0 has one gate a lane of eight registers (48 gates, ``rtl/vpc_feeder.sv``).
  The enable and the reset are those of the slice gate, so function, latency
  and reset behaviour are unchanged, and the bench, coverage and mutants at
  the top pass as before. After the tree, ``flow/catbird_vpc/feeder_gates.tcl``
  sizes each gate to ICGx3 and places it at the centre of its registers, and
  the leaf mend leaves the lanes alone.
- The top's tree is the specification's trunk (``flow/catbird_vpc/clock_trunk.tcl``):
  BUFx12 along the north band to one tap above each tile's clock pin, a BUFx4
  delay chain for each tile's F0 gates whose length is fitted by timing at
  both corners, a channel drop for O and the south band, a north branch and a
  west branch. The tree builder builds only the local trees that the trunk
  lists.

Both were reviewed from the requirements and the changed specification
(findings G1 to G5 in the design review; the trunk's findings are listed
below).

Tree stage
----------

Figures from each run's own tree-stage session (``4_1_cts`` log, FLW-0950 and
FLW-0984, placement estimates with the clock wires at M5):

=========================== ================== ================== ==================
Tree stage                  stock, slice gates stock, lane gates  trunk, lane gates
=========================== ================== ================== ==================
setup WNS at SS             -46.6 ps           +0.1 ps            -1.0 ps
hold WNS at SS, FF          +23.5, +14.8 ps    +11.7, +13.1 ps    +30.6, +14.6 ps
hold buffers                3,332              2,802              889
port balance worst SS, FF   18.9, 19.4 ps      19.9, 19.5 ps      13.2, 15.5 ps
mean arrival SS, FF         642.6, 394.9 ps    611.7, 367.3 ps    490.4, 301.5 ps
balance pads, lifts         16, 6              109, 12            10, 2
leaf mend                   15 nets, 42 bufs   13 nets, 27 bufs   16 nets, 21 bufs
=========================== ================== ================== ==================

The first column is the previous run's placement with slice gates; the
other two share one placement with lane gates. Scan chains ordered by
clock-gate group (90 hops between gates on chain 16, against 207 in position
order) are in both.

.. image:: catbird_vpc_trunk.png

The picture (``make top-pictures``, from ``4_cts.odb``) shows the trunk's
buffers as black squares: taps above the tiles, F0 chains, the north
branches, the drops at the channels' north ends and the west branch beside
the SRAMs. F0 is blue along the north band, O green along the south band,
the set store orange, the register block and APB port purple and pink, and
the placement regions red.

Base run
--------

Global route had no overflow; its repair took setup from -21.6 to +7.4 ps and
added 29 hold buffers. Detailed route ended with 0 violations. The flow's
final report gave setup +16.4 ps at SS, hold +9.6 ps at FF, 9,699 cells and
1,266.3 um2 (against 12,061 cells and 1,453.4 um2 on eco2 of the previous
run). Sign-off's timing group on the base run (``--only timing``) gave setup
+46.2 ps at SS and hold -3.3 ps at FF (``in_samples[48]`` into an F0 lane),
four slew misses (worst 369 ps), and failed ``parasitics``: 74 nets had no or
partial parasitics, all of them the trunk's::

    fail SS: 74 of 10811 loaded nets have no or partial parasitics (unrouted or open?): clkfeeder7_3, clkfeeder6_4, ...
    [WARNING STA-1652] .../6_final.spef line 580519, pin clktrunk001:28 not found.

The trunk names each buffer and its output net alike, so the extraction's
internal nodes of such a net (``clktrunk001:28``) read as pins of the
instance and are dropped with their resistors. The repair round now renames
every net that shares a name with an instance (``_net``), so the round's own
extraction is whole. The base run's figures above, and its first repair
round's balance, rest on that partial extraction.

Repair rounds
-------------

Round ``eco`` repaired the base run on that extraction: it added 164 cells,
resized 113, removed 13 and legalized with 9,579 cells locked (70 resized
cells moved). Its first detailed route stopped after 27 minutes on a pin of
an untouched F0 register without an access point (DRT-1231), because the
router gives access points only to the pins of nets that it routes. The round
now removes every wire and routes from its updated guides (25 minutes, 0
violations). With the trunk's nets renamed, sign-off's timing group on round
eco passed parasitics, electrical and clocks and left one hold miss of
-3.0 ps at FF on a scan hop between two O gates. Flat timing showed -6.2 ps
from ``feed_valid`` into tile 7, with ``feed_valid`` 24 ps late behind its
balance pads, and W 22 ps late.

Round ``eco2`` started from round eco's whole extraction, aimed 15 ps over
zero and lifted W's gate and ``feed_valid`` one level each (FLW-1000: W from
+22.4 to -0.7 ps at SS, ``feed_valid`` from +24.4 to +0.2 ps). It added 302
cells, resized 22 and locked 9,827.

The balance in both rounds times new wires as unloaded. In round eco2 it
lifted F0 slice 2's six gates onto nets whose routed wires then made them
late, so the port-register skew at sign-off came to 45.0 ps against the
45.2 ps limit, on ``u_feeder/g_slice[2].g_lane[5].lane[0]``.

Sign-off on round eco2
----------------------

``signoff run signoff/catbird_vpc.toml --record`` (excerpt in
``catbird_vpc_signoff_excerpt.txt``)::

    SIGNOFF PASS catbird_vpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================== ======================== ========================
Figure                     eco2, previous run       eco2, trunk run
========================== ======================== ========================
setup at SS                -32.1 ps                 +32.6 ps
hold at FF                 +3.3 ps                  +3.4 ps
shift setup, hold          +461.4, +3.3 ps          +540.2, +11.4 ps
port-register skew SS      27.5 ps                  45.0 ps (limit 45.2)
clock slew at TT           32.2 ps                  24.8 ps
worst data slew SS         270 ps                   288 ps
static drop VDD, VSS       0.94%, 1.18%             0.77%, 1.18%
power (workload, TT)       112.7 mW                 111.6 mW
placed cells, cell area    12,061, 1,453.4 um2      10,151, 1,299.6 um2
die area                   119,387 um2              119,387 um2 (goal 119,400)
========================== ======================== ========================

The project's own checks on round eco2 (``make checks``): scan shift passes
through all 18 chains, design targets pass (top SLVT 12.5%), both hand-off
abstracts pass ``check_lef.py``. Flat timing passes setup (+14.8 ps at SS,
from ``in_valid`` to F0 lane 0 of slice 0) and hold (+7.9 ps at FF) in both
modes, and W into tile 0 has +59.8 ps; its clock spread fails, 82.5 ps at SS
and 56.3 ps at FF over 3,258 port registers. ``check-clock`` fails the 30 ps
aim, 63.1 ps at SS and 37.8 ps at FF: the tiles' pins plus insertion spread
35.6 ps at SS (tile 0 latest, tiles 4 to 7 earliest, the west half of the
trunk being longer and tap 0 also driving the west branch), and F0 slice 2
sits 44.8 ps late after round eco2's lifts.

Not done in this run: the tile views' input slew limit (review T1), a
buffer of its own for the west branch (T3), the F0 fit's checks (T5), the
drops' repeaters (T6) and trunk net names apart from their buffers' in the
trunk script itself (T7 is mended in the repair round). Each needs a new tree
stage and a whole top run.
