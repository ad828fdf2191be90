Top with placement regions, row halo and port balance
=====================================================

The second top run changes what the first routed run
(``catbird_vpc_route.rst``) showed to be wrong, and goes from placement to
GDS with ``make top-final`` on 8 threads. Sign-off ran only on slack,
clocks, electrical and ir (``signoff run signoff/catbird_vpc.toml --only
slack,clocks,electrical,ir -D variant=base``, ``build/signoff/top_r1``).

Changes and their causes
------------------------

============================== ==============================================================
Change                         Cause in the first routed run
============================== ==============================================================
placement regions for the set  Global placement put the whole set broadcast at the west end:
broadcast and W                the middle register at x = 33 to 41 um and the second half
(``regions.tcl``)              register at x = 130 um, 280 to 590 um from the tiles it
                               drives, and W in the channel between tiles 4 and 5, 445 um
                               from tile 0. Inclusive regions now hold the middle register
                               at x = 291 to 311 um, each half register over the middle of
                               its four tiles, and W at the middle of the south band.
``MACRO_ROWS_HALO_Y`` 1.35 um  The core grid's M5 straps end 1.08 um from the tiles, 0.28 um
                               past the VSS rail of the first row beyond the halo (y = 115.56
                               and 33.48 um), which then reached VSS only in the channels:
                               24.4% drop. One more row is left out.
``SKIP_BUFFER_REMOVAL`` 1      Repair at global route removed the broadcast's repeaters.
port balance after the tree    The 48 registers behind each F0 and O gate sat within 3 ps of
(``port_skew.tcl``)            one another, but the gates' groups spread from -61 to +56 ps
                               about the mean at the slow corner, and the tiles' registers
                               sat 40 to 85 ps ahead of it.
scan_en and scan_mode on clk   Their second input delay, on pclk, asked for 522 ps of hold at
alone                          the clk registers in shift mode.
============================== ==============================================================

Port balance at the tree stage, from ``4_1_cts.log`` (placement
parasitics; each group's mean arrival against the mean of the top's clk
registers, worst group of 26)::

    port balance round 0: means 637.3 and 391.1 ps, worst 62.9 ps slow, 41.1 ps fast
    port balance round 1: means 636.1 and 391.2 ps, worst 27.2 ps slow, 24.1 ps fast
    port balance round 4: means 633.7 and 390.0 ps, worst 29.6 ps slow, 25.3 ps fast

The later rounds moved single groups by a predicted gain and lost 2 ps
overall. Hold repair after the tree added 1,984 buffers (3,342 in the first
run).

Result
------

=============================== ====================== ======================
Item                            First run              This run
=============================== ====================== ======================
placed WNS (slow, ideal clocks) +76.2 ps               +45.3 ps
detailed routing                23 min, 0 violations   24 min, 0 violations,
                                                       21.9 GB peak
sign-off setup, SS              -168.2 ps              +19.0 ps
sign-off hold, FF               -29.0 ps               -6.5 ps (92 endpoints)
shift-mode hold, SS             -522 ps                +29.3 ps
port-register skew, SS          63.1 ps (241 over)     51.9 ps (out_valid
                                                       only)
clock slew at TT                178 ps (42 pins)       100.5 ps (37 pins)
slew over 320 ps, SS            140 pins               147 pins, worst 404 ps
static drop VDD, VSS            passes, 24.4%          0.91%, 1.18%
cells, area                     11,013, 1,333.1 um2    10,662, 1,313.6 um2
=============================== ====================== ======================

The worst setup path is now ``in_valid`` to the enable of F0 gate 0
(+19.0 ps). The fast-corner hold misses run from ``in_samples`` to F0, whose
minimum input delay is 0.

Two causes remain:

- Slew. The half registers' inverters drive their four tiles' pins over
  about 350 um with no repeater (``u_kset_store/_1313_``, INVx3, 404 ps at
  its output), and the feeder's slices reach four tiles the same way. The
  placement estimate put these nets under the 320 ps limit. Repair now aims
  30% under the limit (``SLEW_MARGIN = 30``).
- Clock slew. The tree builder left some leaf drivers far from their
  registers on the 5:1 die: at the west end one buffer at x = 101 um drove
  16 registers at x = 15 to 29 um (219 ps at the slow corner by the
  placement estimate). ``flow/catbird_vpc/clock_leaves.tcl`` now puts a
  buffer at the centre of each cluster of registers on a leaf whose slow
  clock slew is over 50 ps, before the port balance.

The repair round on the routed database (``flow/eco/catbird_vpc.tcl``) was
first tried on this run's database: it repaired hold at the fast corner to
+15 ps by the flow's estimate, and 94 of the 147 slew misses stayed, since
repair judged them with its own estimate.
