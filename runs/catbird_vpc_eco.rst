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
signoff/catbird_vpc.toml --record -D variant=eco`` as committed then): every
check passed but slack, with one endpoint each:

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
of 15 ps (``flow/eco/catbird_vpc_round2.tcl``). Its figures are in the
README's table and ``runs.csv`` (``catbird_vpc_eco2``).
