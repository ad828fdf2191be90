Release 1.3 candidate: F0 on every edge, one tile-pin slew, attempt seven
=========================================================================

Release 1.2 had two thin interface paths and a top that carried repair
cells a designed structure would not need. Three changes were made on top of
it, and the whole design was rebuilt:

- F0 loads on every edge, and ``in_valid`` reaches only ``feed_valid``. The
  48 lane gates are opened by two ``in_reset`` registers and the reset
  copies, so no enable crosses the row from a pin (commit ``79f950a``).
- The tile is timed, and its views are written, at one input slew at its
  data pins: 180 ps for setup and 15 ps for hold. The views give the data
  pins a max_transition of 180 ps, the top repairs the nets into the tiles
  to it after the tree too, and round eco3 lost its quarter-of-the-slew
  margin (``efca96f``, ``f6a7352``).
- Attempt seven's leaf cap of 32 registers and the hold delay cells at the
  tree stage's repair (``efca96f``, ``b82f5e2``).

Runs
----

=============================== ========== ===================================================
Run                             Commit     Outcome
=============================== ========== ===================================================
tile, flow only                 ``1d4fc42`` routed, views written; flow's slack +26.7 ps SS,
                                           +7.9 ps FF
first one-piece run             ``1d4fc42`` stopped after 1 h 12 min: tile sign-off failed ``sdc``
top on that tile (pieced)       ``a270035`` tree stage, route, rounds eco to eco3, hand-off,
                                           top sign-off and the checks, seven threads a stage
second one-piece run            ``f6a7352`` started 16:43 UTC; SIGNOFF PASS at both levels;
                                           check-targets-tile failed (see the end)
=============================== ========== ===================================================

The first one-piece run failed the tile's ``sdc`` check::

    fail driver/func: feed_samples[0], feed_samples[100], feed_samples[101] and 238 more: no set_driving_cell for both edges, min and max

The tile's data inputs had been given set_input_transition in place of their
BUFx4 driving cell. They now keep the driver, through 46 fF of wire for
setup (about 180 ps at the pin at SS) and unloaded for hold (about 15 ps),
and the views, written without drivers, take 180 and 15 ps from
set_input_transition. ``signoff run --only sdc`` then passed on the tile.

The pieced top was built against the tile of the first run, whose views
differ from the second run's only in the hold slew (10 ps against 15 ps), so
its figures forecast the second run's and are not the release's.

Tree stage
----------

On the pieced top the tree stage gave, at SS unless noted::

    [INFO FLW-1052] tile inputs after the tree: 2096 pins, worst slew 124.8 ps, 0 over 180 ps
    [INFO RSZ-0046] Found 1253 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1118 hold buffers.
    [INFO FLW-1052] tile inputs after hold repair: 2096 pins, worst slew 124.8 ps, 0 over 180 ps
    [INFO FLW-0950] cts slow max: wns 35.1 ps, tns 0.0 ps
    [INFO FLW-0950] cts fast min: wns 14.8 ps, tns 0.0 ps

``in_valid`` now ends at ``feed_valid`` (``catbird_vpc_release13_in_valid.txt``
holds the whole path at placement and after the tree)::

    placement   in_valid to u_feeder/feed_valid   setup +364.1 ps, hold +58.1 ps
    tree stage  in_valid to u_feeder/feed_valid   setup +211.4 ps, hold +57.4 ps
    tree stage  reset copy to F0 gate enable      setup +218.5 ps (u_reset_tree/g_copy[9].copy to g_slice[7].g_lane[4])
    tree stage  in_reset to F0 gate enable        hold +59.8 ps SS, +18.6 ps FF

Before, on release 1.2, the same input ended at 48 gate enables across the
row. Its tree stage read -6.8 ps at SS on ``in_valid`` to F0 slice 0's gates
(attempt six, ``catbird_vpc_trunk_attempts.rst``), its sign-off +19.4 ps
(``in_valid`` to ``u_feeder/g_slice[0].g_lane[5].u_gate/u_icg``), and flat
timing +3.6 ps; attempt seven's flat timing read -9.9 ps. The tree stage of
release 1.2 was not run again for a full report.

The placed top with its trunk is ``catbird_vpc_release13_cts.png``.

Results
-------

=================================== ==================== ====================
Figure (SS unless noted)            release 1.2          pieced top, eco3
=================================== ==================== ====================
hold buffers at the tree stage      2,138                1,118
top cells placed                    10,823               10,051
top cell area                       1,349.6 um2          1,411.0 um2
tile inputs, worst slew             298.7 ps (any pin)   124.8 ps (tree stage)
top sign-off setup SS / hold FF     +19.4 / +14.4 ps     +87.3 / +13.2 ps
clock slew at TT (limit 60)         58.6 ps              32.5 ps (H's bit 32)
port-register skew at SS            15.2 ps              19.8 ps
check-clock SS, FF                  27.7, 20.0 ps        26.6, 22.3 ps
flat setup, worst                   +3.6 ps              +26.7 ps (inside tile 4)
flat setup into the tiles           +31.9 ps             +94.7 ps
flat hold at FF                     +10.0 ps             +4.0 ps
scan shift                          18 + 2 chains        18 + 2 chains, 0 wrong
tile setup / hold (sign-off)        +87.1 / +9.9 ps      +18.1 / +9.6 ps (second run)
=================================== ==================== ====================

The pieced top's sign-off (``signoff run`` with its own ``--out``, four
threads) passed 28 checks and failed two that it could not pass there:
``levels``, because no run of the tile's own had judged that tile's GDS in
this build folder, and ``record``, on the changed figures::

    SIGNOFF FAIL catbird_vpc (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Without the tile's run the power check counts only the top's own cells and
what Liberty gives the macros: 20.3 mW at TT on the workload, of which the
top's clock, registers and logic are 1.8, 1.9 and 7.4 mW. The tiles' share
comes with the second run, which signs the tile off first. The mutants check
passed, and among its survivors is the one that review F1 foresaw::

    note: survivor 104 (control): rtl/vpc_feeder.sv:41: u_feeder.in_reset[1] stuck at 0

The tile's setup fell from +87.1 to +18.1 ps because its worst path now
starts at an input: ``feed_valid`` to the window's column gate, with the
BUFx4's 80 ps through 46 fF counted on top of the input budget. Its hold at
FF is ``kset_data[50]`` to ``coefficients[30]`` at +9.6 ps.

Aims missed
-----------

- Top cells (9,600) and cell area (1,300 um2). The tree stage left 9,405
  cells. Global route's repair then found 299 slew violations and inserted
  368 buffers (130 of them driving a tile pin directly), and round eco's
  repair 126 more on 130 nets, both with the 30% slew margin. On the same
  nets the routed slew at a tile pin was up to 1.9 times global route's
  estimate (median 1.09, worst 161.6 ps against 180), so the margin at
  global route is needed as it stands. Attempt seven reached 9,550 cells
  with the kit's 320 ps at the tile pins; the 180 ps limit costs about 500
  cells. This is the first attempt at these two aims.
- Flat hold at FF, +4.0 ps against +10 ps: ``u_reset_tree/g_copy[1].copy``
  into ``u_tile[1]/valid[8]``, launched at 179.5 ps and captured at
  263.3 ps. Release 1.2 read +10.0 ps on the same kind of path (review C13).
- The tile's window target failed on the first run's tile: three clock delay
  buffers under ``u_window`` lay 0.5 um below the window region and moved
  the box's south edge over 16 product cells. The target now counts storage
  and read multiplexers only (``90209e2``), and passes on the second run's
  tile (46.7 x 14.3 um, 0 inside). The second run checks out its commit
  before that change, so its ``check-targets-tile`` will fail.

At the landing
--------------

The second one-piece run (commit ``f6a7352``, build folder
``/var/cache/catbird-vpc/clean/build``, eight threads a stage) had signed
the tile off and was in the top's repair rounds::

    SIGNOFF PASS vpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

It then signed the top off on round eco3, at 20:45 UTC::

    SIGNOFF PASS catbird_vpc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ==================== ====================
Figure (SS unless noted)            release 1.2          second run, eco3
=================================== ==================== ====================
hold cells at the tree stage        2,138                1,104
top sign-off setup SS / hold FF     +19.4 / +14.4 ps     +76.8 / +14.9 ps
clock slew at TT (limit 60)         58.6 ps              29.3 ps (H's bit 19)
port-register skew at SS            15.2 ps              17.6 ps
top cell area                       1,349.6 um2          1,412.9 um2
power at TT, workload               111.7 mW             114.3 mW
  of it the tiles and SRAMs         101.9 mW             103.2 mW
  of it the top's clock, registers  9.8 mW               1.8, 1.9, 7.3 mW
  and logic
=================================== ==================== ====================

The power aim (no higher than 111.7 mW) is missed by 2.6 mW: each tile draws
11.75 mW against 11.58 mW, and the top's own cells 11.1 mW against 9.8 mW,
with about 500 more repair buffers.

The run ended at 21:05:50 UTC, after 4 h 22 min, with exit status 2, because
``check-targets-tile`` failed on the window target as foreseen (its commit
predates the target's change); ``make signoff`` ran every other check::

    check_targets: position       south edge at y 64.0 um, products centred at y 55.6 um, 16 inside, 1660 beside FAIL
    SCAN_SHIFT PASS: 2 chains
    SCAN_SHIFT PASS: 18 chains
    check_targets: passed
    flat_timing: func  slow setup          worst 19.8 ps, total 0.0 ps                                PASS
    flat_timing: func  slow into_tiles     setup 101.0 ps to u_tile[7]/u_window/g_lane[4].u_column_gate/u_icg/ENA PASS
    flat_timing: func  fast hold           worst 1.5 ps, total 0.0 ps                                 PASS
    flat_timing: func  fast into_tiles     hold 1.5 ps to u_tile[6]/valid[8]$_SDFF_PN0_/D             PASS
    clock_spread: slow mean of the clk registers 415.4 ps, spread of 67 groups 28.1 ps (aim 30) PASS
    clock_spread: fast mean of the clk registers 245.9 ps, spread of 67 groups 18.5 ps (aim 30) PASS
    check_lef: both levels PASS
    RESET_X PASS

Flat setup (+19.8 ps, aim +15) and flat setup into the tiles (+101.0 ps)
meet the aims; flat hold at FF (+1.5 ps, aim +10) does not, again from a
reset copy into a tile's valid bits. ``signoff run --release``, the
regenerated figures and the tag were not run. Release 1.3 is therefore not
signed off, and release 1.2 (tag ``v1.2``) stays the release. The next steps are a second attempt at
the cell, area and power aims (the tile-pin limit against the repair margins
at global route and in the repair rounds) and at flat hold into tile 1's
reset, then one ``make signoff`` from an empty build folder for the release.
