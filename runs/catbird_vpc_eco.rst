Top: third run and the repair rounds on the routed database
===========================================================

The third top run (``make top-final``, variant ``base``) carries the changes
of ``catbird_vpc_regions.rst`` and adds the clock-leaf mend and
``SLEW_MARGIN = 30``. Two repair rounds on the routed database follow, each a
variant of its own (``make top-eco-final``, ``make top-eco2-final``; script
``flow/eco/catbird_vpc.tcl``).

Base run
--------

From the logs of ``4_1_cts``, ``5_2_route`` and the final report (the flow's
own constraints, which also time the scan inputs at 903.5 ps)::

    clock leaves: 15 nets mended, 42 buffers
    port balance round 0: means 646.2 and 396.3 ps, worst 63.9 ps slow, 36.7 ps fast
    port balance round 4: means 642.6 and 394.9 ps, worst 18.9 ps slow, 19.4 ps fast
    Inserted 3332 hold buffers.
    detailed route: 28 min, 0 violations, peak 21.3 GB, 106,648 vias
    slow setup wns 18.4 ps, tns 0.0 ps
    fast hold wns -17.3 ps, tns -1293.1 ps

Repair round ``eco``
--------------------

The round reads the base run's ``5_route.odb`` and ``6_final.spef``, runs the
port balance again on the extracted parasitics, repairs slew, setup and hold
(margin 15 ps), legalizes, takes the wires off every net whose pins changed or
whose cells moved, and routes again. Locked legalization left new cells
overlapping in the crowded rows at the west end (DPL-0033), so the fallback
let every cell move; 982 nets lost their wires. Detailed routing then took
as long as a full route (about 25 minutes on 8 threads), since its first
pass visits the whole die.

The first attempt set no dont_use list: repair took HB1xp67 delay cells as
long-wire repeaters, and one (504 ps slew) put the reset copy into the second
half register at -100.5 ps. It was dropped (``catbird_vpc_eco_dontuse`` in
``runs.csv``); the round now sets the flow's list.

Port balance on the extraction (worst group of 26 against the mean of the
top's clk registers)::

    port balance round 0: means 641.4 and 396.6 ps, worst 42.9 ps slow, 41.1 ps fast
    port balance round 3: means 642.2 and 395.6 ps, worst 21.3 ps slow, 22.3 ps fast

Whole sign-off run on round ``eco`` (``signoff run
signoff/catbird_vpc.toml --record`` with the configuration's variant then
set to ``eco``): every check met its limits but slack, which missed at one
endpoint each (ir, clocks, electrical and record were reported as failing
only because their pending rows, now removed, were still listed):

- setup -11.9 ps at SS, ``in_valid`` to the enable of F0 gate 7. The round's
  repair saw this path at +11.9 ps, because the constraints it reads were
  written at the tree stage, with the input delays referenced to a register
  whose arrival was then the mean; after the round's balance the mean moved.
- hold -1.7 ps at FF, the scan hop from ``u_output/g_slice[5].slice[0]`` to
  ``g_slice[4].slice[47]/SI``, in both modes.

Electrical (0 slew misses, 320 ps limit), clocks (port-register skew and
clock slew) and ir now pass; so do drc, lvs, routing, gatesim and the rest.

Repair round ``eco2``
---------------------

Round ``eco2`` repairs ``eco`` from its own extraction with a setup margin
of 15 ps (``flow/eco/catbird_vpc_round2.tcl``). Names that the first round's
balance buffers had taken stopped its first attempt (odb returns NULL for a
taken name); a taken name now gets the suffix ``_r2``. From its log::

    eco before: slow max wns 8.0 ps; fast min wns -7.4 ps, tns -95.4 ps
    port balance round 0: means 644.0 and 397.8 ps, worst 28.2 ps slow, 22.6 ps fast
    port balance round 2: means 642.0 and 395.4 ps, worst 25.1 ps slow, 21.5 ps fast
    eco balanced: slow max wns -26.2 ps
    eco repaired: slow max wns 12.3 ps; fast min wns 15.0 ps
    eco: 123 routed nets lose their wires

The balance first lifted F0 gates 4 to 7 one level and then padded them
again, and these moves cost the in_valid path more than repair won back
with the margin. The whole sign-off run on ``eco2`` (``signoff run
signoff/catbird_vpc.toml --record``) has one failing item:

- setup -32.1 ps at SS, ``in_valid`` to the enable of F0 gate 7 (1 of 4,989
  endpoints). The data path takes 276 ps from the pin at the middle of the
  north edge, through the input buffer, an inverter, the enable NAND and four
  buffers, to the easternmost gate.

Hold now passes in both modes, and clocks, electrical, ir, drc, lvs,
routing, gatesim and the rest pass. The run ends SIGNOFF OPEN (28 passed,
slack open), and its figures are recorded in ``runs/signoff.csv``:

=============================== ==========================================
Item                            Round eco2
=============================== ==========================================
setup SS, TT, FF                -32.1, +77.1, +141.9 ps
hold SS, TT, FF                 +27.4, +12.1, +3.3 ps (both modes)
shift setup, SS                 +461.4 ps
port-register skew, SS          27.5 ps, 0 of 770 over 45.2 ps
clock slew, TT                  32.2 ps (limit 60)
slew over 320 ps                none; worst 270 ps at SS
static drop VDD, VSS            0.94%, 1.18%
power (workload, TT)            112.7 mW, 101.9 mW of it in the tiles
cells, cell area                12,061, 1,453.4 um2
wire                            340,623 um, 0 router violations, 0 DRC
=============================== ==========================================

Not done: the port balance moves a gate's clock without looking at the slack
of its enable path. Aiming gate 7's clock later by that slack, or a repeater
for ``in_valid`` held to a region midway to the east end, then one more
round, is the next step.
