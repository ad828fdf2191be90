Release 1.3's sign-off run
==========================

Release 1.3 adds two changes to the one-piece run at ``f6a7352``
(``catbird_vpc_release13_run.rst``), both from the trials in
``catbird_vpc_release13_attempts.rst``:

- the Liberty views carry the 5% derate in their setup and hold arcs, and
  the tile's fast view is written at the trunk's 23 ps clock slew
  (``5cfcdc5``, review F7);
- the top's ports connect straight to their registers (``ca6578a``).

A fresh clone of commit ``ca6578a`` had ``build/`` linked to an empty folder
and ran::

    make signoff SIGNOFF_RECORD=--record

at eight threads a stage, from 22:04:26 UTC. It built and signed off the
tile and built the top through round eco3, then stopped at 01:36:18 UTC,
after 3 h 32 min, in the top's hand-off, before the top's sign-off::

    Error: liberty.tcl, 30 domain error: argument not in valid range

The top has ports that no clock times, whose slack reads INF, and Tcl takes
INF for a number, so the derate step subtracted infinity from infinity. The
tile's views had passed because every tile input is timed. The fix
(``ca32592``) skips those ports. The clone was moved to ``ca32592`` and
``make signoff SIGNOFF_RECORD=--record`` was run again in the same build
folder from 02:12:53 UTC. The stamps kept every stage whose inputs' content
was unchanged. The tile's views and the top's floorplan, placement and tree
stage list the changed script among their inputs, so they ran again; the
tree stage gave the same database, and global route, detailed route and the
three repair rounds were kept. The hand-off, both sign-off runs and the
project's checks ran again. The release's figures therefore come from one
build folder but not from one uninterrupted command.

Sign-off
--------

The tile signed off as on the run at ``f6a7352``, with the same tile files;
``signoff run --release`` on this build folder (own ``--out``, at
``ca6578a``, the same tile files) passed too::

    SIGNOFF PASS vpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top failed one check, ``electrical``, at 02:54 UTC::

    fail slew/func/SS: 1 pins over; worst u_output/place8745/A 0.3246 ns (at most 0.32)
    fail port_buffers: 5 ports meet logic with no buffer or pad between: presetn, psel, scan_out[0], scan_out[16], scan_out[17]
    SIGNOFF FAIL catbird_vpc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The second failure is caused by the port-buffer change. Sign-off accepts a
port wired straight to a register, and every other port is, but not a port
that meets logic: ``presetn`` and ``psel`` reach gates, and three scan outputs
are driven through inverters from their chains' last flops. Those five ports
need their buffers back. The slew failure is one placement buffer in the
output stage, 4.6 ps over the kit's 320 ps at SS on extraction, which the
repair rounds, at their 30% margin on their own extraction, did not see.
Because ``signoff-top`` failed, ``make signoff`` stopped before the project's
checks. Flat timing was run by hand afterwards (below), and the other checks
and ``signoff run --release`` for the top were not run.

Results
-------

=================================== ==================== ====================
Figure (SS unless noted)            run at ``f6a7352``   this run, eco3
=================================== ==================== ====================
hold cells at the tree stage        1,104                1,150
top cells placed                    10,071               9,523
top cell area                       1,412.9 um2          1,384.8 um2
top sign-off setup SS / hold FF     +76.8 / +14.9 ps     +42.2 / +14.5 ps
top shift mode setup SS             +599.4 ps            +583.4 ps
clock slew at TT (limit 60)         29.3 ps              31.1 ps
power at TT, workload               114.3 mW             114.2 mW
  of it the tiles and SRAMs         103.2 mW             103.2 mW
  of it the top's clock, registers  1.8, 1.9, 7.3 mW     1.9, 1.9, 7.2 mW
  and logic
static drop, worst rail             1.18%                1.18%
DRC, router violations              0, 0                 0, 0
tile setup / hold (sign-off)        +18.1 / +9.6 ps      +18.1 / +9.6 ps
=================================== ==================== ====================

The tree stage put ``in_valid`` to ``feed_valid`` at +232.4 ps setup and
+40.4 ps hold at SS, and a reset copy to F0's gate enables at +119.0 ps
(``catbird_vpc_release13_release_in_valid.txt``); the tile pins' worst slew
was 125.8 ps. The placed top is ``catbird_vpc_release13_release_cts.png``,
the last round ``catbird_vpc_release13_final.png``. Removing the port
buffers took 548 cells and 28 um2 from the routed top but only 0.1 mW, since
the ports' wires still switch; the top's own logic and clock stay at
11.0 mW. The power, cell-area and flat-hold aims are judged below and in
the README's open items.

Flat timing
-----------

``make check-flat`` was run by hand on the same build folder after the
sign-off had failed::

    flat_timing: func  slow setup          worst 19.8 ps, total 0.0 ps                                PASS
    flat_timing: func  slow into_tiles     setup 72.6 ps to u_tile[0]/u_window/g_lane[4].u_column_gate/u_icg/ENA PASS
    flat_timing: func  fast hold           worst 11.8 ps, total 0.0 ps                                PASS
    flat_timing: func  fast into_tiles     hold 18.4 ps to u_tile[3]/valid[8]$_SDFF_PN0_/D            PASS

Flat hold at FF rose from +1.5 to +11.8 ps, and into the tiles from +1.5 to
+18.4 ps, which meets the aim of +10 ps (review F7). Only the func corners
were read for this record; the shift corners were still running at the
landing. Scan shift, check-clock, check-lef, the design targets and the
reset simulation were not run on this build.
