Top: clock spread, attempts two to five
=======================================

The first trunk run (``catbird_vpc_trunk.rst``) was signed off on round eco2,
but its clock arrival missed the specification's 30 ps aim: F0, O, the free
port registers and each tile's pin plus insertion spread 63.1 ps at SS and
37.8 ps at FF (``make check-clock``). Five further attempts were made on
the trunk. Attempts two to four were trials, and release 1.0 is built from
the first trunk run's scripts. Attempt five is the whole sign-off run from an
empty build folder (``catbird_vpc_signoff_run.rst``), which carries attempt
four's scripts and a changed second repair round. Attempt six mends the clock
of the history register H, which failed flat timing in attempt five.

Cause
-----

Arrival of the clock at the trunk's buffers on round eco of the first trunk
run, from a session on its own extraction (SS, rising edge)::

    buffer              A        Y      net cap (SPEF)
    clktrunk            8.4     44.4    26.0 fF
    clktrunk0_repeater 56.3     94.5    20.1 fF
    clktrunk1_repeater 55.9     93.3    10.6 fF
    clktrunk0         112.8    159.8    31.2 fF
    clktrunk1         101.9    140.9    26.0 fF
    clktrunk00        173.5    216.8
    clktrunk10        153.3    195.2
    taps 0 to 3       222 to 224 (tap 0 with the west branch: 29.4 fF)
    taps 4 to 7       196 to 201

The two halves are drawn alike, 90 um from the root's repeaters to their
next buffers, and the two repeater nets have the same resistance (1,249 and
1,227 ohm), but the west one carries twice the capacitance. Each level of the
west half is slower, and its taps came 20 to 25 ps after the east half's. Tap
0 also drove the west branch, so tile 0 was the latest tile. In the second
repair round the balance, timed on the extraction where its new wires count
as unloaded, lifted F0 slice 2's six gates (+44.8 ps at SS once routed) and
padded tiles 6 and 7 by 35 to 40 ps against the 20 ps that it expected.

Attempt two (commit 95a234f)
----------------------------

- Trunk nets named apart from their buffers (``NAME_net``).
- A rule of twice the width and spacing on the 26 trunk nets, against the
  coupling.
- The west branch fed by a BUFx12 of its own beside tap 0, on that tap's
  input.
- The F0 chain fit allowed to choose one stage, and stopped with an error
  over 15 ps.
- No lifts in the balance of the repair rounds, only pads.
- The tile's views hold every input pin to 320 ps (``max_transition``), the
  kit's own limit, so that the top repairs the nets into the tiles (review
  T1).

The whole top was run again from the floorplan. The tree stage gave a port
balance worst of 14.2 ps at SS and 12.8 ps at FF, and global route had no
overflow. Detailed routing did not converge::

    [INFO DRT-0199]   Number of violations = 4189.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 935.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 195.      (iteration 53, after 1 h 54 min)

Every violation of iteration 50 lay on a trunk net: 186 Rect Only on M5, 18
on M4, 6 on M6, and 4 spacing. The double width makes the router's jogs on
those layers into shapes that the rules allow only as plain rectangles. The
run was stopped there.

Attempt three (commits a1d8d12 and aeaee2d, branch ``trunk-trials``)
--------------------------------------------------------------------

- The rule is twice the spacing only, which addresses the coupling.
- The F0 fit limit is 25 ps (a BUFx4 stage is about 25 ps at SS and 14 ps at
  FF), since tile 6 fitted at -13.0 ps at FF in attempt two.
- A lift is never made onto a trunk net.
- The balance can take back a pad of its own. In a first tree stage of this
  attempt a pad ahead of a tile's pin gave 35 to 40 ps at SS, and four tiles
  ended 35 to 40 ps late with no move left (worst 39.6 ps).

This attempt is a trial on attempt two's placement, in a variant of its own
(``trial3``), through detailed routing and the final stage, without repair
rounds or sign-off.

Detailed routing converged in four iterations (3,752, 293, 198, 0
violations), so the rule of twice the spacing routes clean. The flow's final
report on the routed trial (``final_report.tcl``): setup +14.7 ps at SS,
hold +1.2 ps at FF, 10,990 cells, 1,363.2 um2.

The trunk itself is now balanced. Arrival at the trunk's buffers, from a
session on the trial's own extraction (SS, rising edge)::

    buffer              A        Y
    clktrunk0_repeater 51.1     86.0
    clktrunk1_repeater 50.9     85.4
    clktrunk0          93.1    129.6
    clktrunk1          93.5    130.7
    taps 0 to 7       208.5 to 213.0 ps at their outputs

The taps spread 4.5 ps, against 28 ps on round eco of the first trunk run,
and tiles 0 to 6 (pin plus insertion) lie within 6.1 ps of one another.
``check-clock`` on the routed trial still fails::

    clock_spread: slow gate   56 groups from 393.5 to 464.7 ps
    clock_spread: slow tile    8 groups from 423.3 to 465.2 ps
    clock_spread: slow mean of the clk registers 426.7 ps, spread of 66 groups 71.7 ps (aim 30) FAIL
    clock_spread: fast mean of the clk registers 252.2 ps, spread of 66 groups 30.0 ps (aim 30) FAIL

What remains comes from the tree stage's balance, not the trunk: tile 7 is
38 ps late behind a pad that the balance left in its last round, the O gates
lie up to 33 ps early and F0 slices 1, 3 and 4 about 35 ps late. The balance
times with placement estimates and clock wires on M5, and its moves came out
larger once routed.

Attempt four (commit 8f0fbbe, branch ``trunk-trials``)
------------------------------------------------------

The repair round's balance may take back the tree stage's pads as well as
its own. One repair round (``flow/eco/catbird_vpc.tcl``) was run on attempt
three's routed database in a variant of its own (``trial4``), then the final
stage, without a second round or sign-off. The balance on the extraction went
from a worst of 38.6 to 13.5 ps at SS and from 17.1 to 10.7 ps at FF
(FLW-0984), removing the tree stage's pads ahead of F0 slices 0 to 3 and tile
7. The round added 331 cells and locked 10,944; its detailed route ended with
0 violations. The flow's final report: setup +13.8 ps at SS, hold +8.1 ps at
FF, 11,270 cells, 1,385.2 um2. ``check-clock`` on it::

    clock_spread: slow tile    8 groups from 423.1 to 430.2 ps
    clock_spread: slow mean of the clk registers 427.7 ps, spread of 66 groups 30.8 ps (aim 30) FAIL
    clock_spread: fast mean of the clk registers 252.8 ps, spread of 66 groups 21.0 ps (aim 30) PASS

That is 0.8 ps over the aim at SS and within it at FF, against 63.1 and
37.8 ps on the release database; the tiles lie within 7.1 ps. The trial was
not signed off, nor run through flat timing, so it is not released. Its
scripts are on branch ``trunk-trials`` and need a whole top run from the
floorplan, two repair rounds and sign-off before they can replace the
release's.

Attempt five (commits 1943a17 to 05db0d8)
-----------------------------------------

Attempt four's scripts were taken into the main line, and the whole design
was rebuilt from an empty build folder. The tree stage, the base route and
round eco reproduced attempts three and four exactly (2,577 hold buffers,
balance worst 13.5 ps at SS, 331 cells added and 10,944 locked, setup
+13.8 ps at SS and hold +8.1 ps at FF).

A trial of the unchanged second round on attempt four's database (variant
``trial5``) made the spread worse, 33.8 ps at SS and 22.2 ps at FF against
30.8 and 21.0 ps. Its balance started from the guessed pad delay of 20 ps at
SS and took back pads from groups 11 to 16 ps late, and those pads were worth
23 to 37 ps::

    port balance round 0: u_feeder/g_slice[2].g_lane[3].u_gate/u_icg slow  +14.5 ps, fast   +0.5 ps
    port balance round 1: u_feeder/g_slice[2].g_lane[3].u_gate/u_icg slow  -19.4 ps, fast  -17.5 ps
    port balance round 0: u_output/g_slice[2].u_gate/u_icg     slow  +10.3 ps, fast   +6.2 ps
    clock_spread: slow gate  u_output/g_slice[2].u_gate/u_icg               414.7 ps   (routed, 23.3 ps earlier)

The second round was changed in three ways.

- Its balance times every existing pad on the extraction, from the pad's
  input to the group's clock pin, and a group without a pad takes the mean
  of its kind (FLW-1033: 56 gate pads, 37.4 ps at SS and 18.2 ps at FF).
- Each group is judged against the middle of the groups' range, since the
  aim is the spread rather than the distance to the mean. With whole pads
  no move then gains, and the balance leaves the round's database alone.
- A trim swaps the pad of the latest group for a faster Vt variant, or that
  of the earliest for a slower one, while the larger of the two corners'
  spreads narrows. The R, L and SL variants of BUFx2 differ only in their
  implant layers in the kit's LEF, so a swapped pad keeps its place, its
  nets keep their wires, and its effect is timed exactly on the extraction.

The first round and the tree stage balance as before. In the run, round eco2
gave::

    trim: pad ecopad_12 ahead of u_feeder/g_slice[2].g_lane[5].u_gate/u_icg from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, spread 30.8 to 29.6 ps
    trim: pad skewpad_46 ahead of u_feeder/g_slice[7].g_lane[0].u_gate/u_icg from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, spread 29.6 to 28.5 ps
    trim: pad skewpad_30 ahead of u_feeder/g_slice[7].g_lane[1].u_gate/u_icg from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, spread 28.5 to 26.8 ps
    eco: 3 pads swapped for a Vt variant keep their wires

Round eco2 routed clean in seven iterations, and round eco3 (a driver swap
into tile 0, ``catbird_vpc_signoff_run.rst``) left the clock alone.
``check-clock`` on eco3::

    clock_spread: slow gate   56 groups from 417.6 to 444.7 ps
    clock_spread: slow mean of the clk registers 427.5 ps, spread of 66 groups 27.1 ps (aim 30) PASS
    clock_spread: fast mean of the clk registers 252.7 ps, spread of 66 groups 21.0 ps (aim 30) PASS

The spread meets the aim at both corners, and the whole top was signed off
on this database. The trim's 26.8 ps at SS on eco2's extraction came out
27.1 ps once routed and extracted again.

Attempt six (commits c327e9d to ab69ff9)
----------------------------------------

Attempt five failed flat setup by 24.5 ps at SS from ``u_feeder/history[114]``
into tile 0's window. H's 120 registers hung below their gate on a local tree
of three levels and an ICGx1, and the port balance did not time that gate.
The whole design was rebuilt from an empty build folder on a new machine,
and the tree stage was tried four times on the same placement:

======================================== ================ ============= ========
Tree stage                               H from the mean  spread        setup
                                         SS, FF           SS, FF        SS
======================================== ================ ============= ========
H among the balance's groups             +57.6, +35.5 ps  76.0, 54.2 ps -0.2 ps
lifts onto the tree builder's root nets  +22.4, +13.3 ps  33.5, 37.2 ps -0.2 ps
H's gate without a tree (net not typed   +62.2, +29.3 ps  83.1, 43.7 ps +2.5 ps
as clock, so the leaf mend skipped it)
H's gate without a tree, leaf buffers    +4.0, +2.6 ps    26.7, 40.4 ps -6.8 ps
======================================== ================ ============= ========

The lift had refused every net with a non-default rule, and the tree
builder gives its root nets one (``CTS_NDR_29``), so H's gate could not move.
With lifts allowed it reached its branch's root, where a session on the
second trial's database still read, at SS::

    u_feeder/u_history_gate/u_icg/CLK       366.0 ps
    u_feeder/u_history_gate/u_icg/GCLK      409.9 ps
    u_feeder/history[114]$_SDFF_PN0_/CLK    512.0 ps

H's gate now drives its registers through one level of leaf buffers, and is
sized ICGx3 at their centre (FLW-0975: six buffers). The last trial's -6.8 ps
is ``in_valid`` to the enables of F0 slice 0, whose budget now counts from a
register of H, which is nearest the mean. The base route gave +17.3 ps at SS.

On the routed top, rounds eco and eco2 kept H within 5.4 ps of the mean.
Flat timing on round eco3 as it then stood still failed, by 27.5 ps, on the
same path. The clock was mended (launch 427.5 ps, capture 454.7 ps), but the
data path crosses about 480 um from H to tile 0 through four placement
buffers at 154 to 205 ps of slew, and the first buffer inside tile 0 took
82.4 ps at 204 ps. The top timed the path at +30.7 ps. Round eco3 now swaps
every cell of such a path one Vt step faster wherever a tile input's slack is
less than a quarter of its slew above 20 ps (FLW-1044: one input, six cells,
+30.7 to +128.1 ps in the top's view).

check-clock on that database failed at 33.9 ps at SS (20.0 ps at FF). Five
F0 groups lay within 2 ps of the latest, which had no pad, and the earliest
O gates had no slower variant left, so the second round's trim swapped
nothing. Round eco3's own trim swaps a group's pad or, without one, its
gate::

    trim: ecopad_19 of u_feeder/g_slice[1].g_lane[5].u_gate/u_icg from BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L, spread 33.4 ps slow, 20.0 ps fast
    trim: u_feeder/g_slice\[2\].g_lane\[5\].u_gate/u_icg of u_feeder/g_slice[2].g_lane[5].u_gate/u_icg from ICGx3_ASAP7_75t_R to ICGx3_ASAP7_75t_L, spread 32.5 ps slow, 20.0 ps fast
    trim: 15 cells swapped, spread 33.9 to 27.7 ps slow, 20.0 to 20.0 ps fast

The whole design was then signed off on round eco3 (SIGNOFF PASS at both
levels, ``catbird_vpc_signoff_run.rst``). check-clock gave 27.7 ps at SS and
20.0 ps at FF over 67 groups, and flat timing passed, with +31.9 ps into the
tiles at SS and +3.6 ps at worst (``in_valid`` to F0 slice 0's gates). The
clock slew at H's registers is 58.6 ps at TT against sign-off's 60 ps,
because one of H's six leaf buffers drives 60 registers.

Attempt seven (commits 02daaa0 and 6b7904e, branch ``hold-cells``)
-------------------------------------------------------------------

Two changes at the tree stage, each first tried there on release 1.2's
placement, then run together through the whole top from the tree stage to
sign-off and the project's checks, beside the release's one-piece run
(``catbird_vpc_clean_run.rst``):

- The leaf mend caps a leaf buffer at 32 registers as well as 30 um of span
  (review C14). H's 120 registers got seven leaf buffers instead of six, and
  the fullest went from 60 to 30 registers. At the tree stage (the cap alone
  at four threads, against the release's stage at eight) its estimated
  clock slew at SS went from 69.8 to 39.2 ps and H's arrival range from 21.6
  to 8.0 ps.
- The tree stage frees the kit's hold delay cells (HB1xp67 to HB4xp67) for
  its one hold repair (review C7, ``catbird_vpc_hold_buffers.rst``)::

      [INFO RSZ-0046] Found 1315 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 1175 hold buffers.

The changed lines, against commit ``4762e65``::

    # clock_leaves.tcl: split_sinks also splits a cluster of over leaf_sinks registers
    variable leaf_sinks 32
    if {($width + $height <= $leaf_span && [llength $sinks] <= $leaf_sinks) \
        || [llength $sinks] < 2} {

    # post_cts.tcl: around the tree stage's repair
    set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* \
      */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing_helper -max_buffer_percent 60
    set_dont_use $delay_cells

The top's sign-off passed every check but ``record``, which compares the
figures with ``signoff.csv`` and fails on a changed design until the run is
recorded (cell area 1,291.2 against 1,349.6 um2). Flat timing failed setup at
SS in func mode, so the attempt is not merged::

    flat_timing: func  slow worst_setup    setup -9.9 ps in group 'clk', from in_valid (clk) to u_feeder/g_slice[0].g_lane[0].u_gate/u_icg/ENA (clk), clock 427.4 ps at launch, 370.4 ps at capture
    flat_timing: func  slow into_tiles     setup -5.4 ps in group 'clk', from u_feeder/history[114]$_SDFF_PN0_/QN (clk) to u_tile[0]/u_window/g_entry[17].sample[2]$_DFF_P_/D (clk)

=================================== ================== ==================
Figure (round eco3, SS unless noted) release 1.2        attempt seven
=================================== ================== ==================
hold buffers at the tree stage      2,138              1,175
top cells placed                    10,829             9,550
cell area                           1,349.6 um2        1,291.2 um2
top setup, sign-off                 +19.4 ps           +3.9 ps
top hold at FF, sign-off            +14.4 ps           +14.9 ps
clock slew at TT (limit 60)         58.6 ps            30.8 ps
H's arrival range (flat)            26.9 ps            12.3 ps
check-clock at SS, FF               27.7, 20.0 ps      28.5, 20.6 ps
flat setup                          +3.6 ps            -9.9 ps (fail)
flat setup into the tiles           +31.9 ps           -5.4 ps (fail)
flat hold at FF                     +10.0 ps           +9.0 ps
power (workload, TT)                111.7 mW           111.3 mW
=================================== ================== ==================

Both changes did what they were made for: the clock slew at H halved, and
1,279 fewer cells were placed. The new placement of repair cells moved the
two thin paths of the release. ``in_valid`` to F0 slice 0's enables had
+3.6 ps of flat margin and now misses by 9.9 ps, against +3.9 ps in the
top's own sign-off, whose port budget counts from a register of the top near
the mean arrival, where flat timing counts from one inside the tiles
(427.4 ps at SS). H's bit 114
into tile 0 again misses flat timing, by 5.4 ps, while round eco3's slew
margin found no tile input short of its margin::

    [INFO FLW-1045] slew margin: 0 tile inputs short of their margin, 0 cells swapped

So the quarter of the slew above 20 ps that round eco3 takes as the cost
inside a tile is too small for this path (review C16). The next attempt
should keep both changes and give the ``in_valid`` distribution a designed
margin at the tree stage instead of what repair leaves, and derive the slew
margin from the tile's own slack loss against input slew. The trial was run
at eight threads, as the flow is, so it repeats.

Tree stage
----------

========================== ============= ============= =============
Tree stage                 first run     attempt two   attempt three
========================== ============= ============= =============
setup WNS at SS            -1.0 ps       -0.1 ps       +1.8 ps
hold WNS at FF             +14.6 ps      +14.8 ps      +13.9 ps
hold buffers               889           2,049         2,577
port balance worst SS, FF  13.2, 15.5 ps 14.2, 12.8 ps 23.3, 18.7 ps
mean arrival SS, FF        490.4, 301.5  460.5, 268.3  501.8, 305.9
F0 stages                  5 each        4 to 5        4 to 5
========================== ============= ============= =============

The hold buffers more than doubled in both attempts against the first run,
with about as many failing endpoints (1,308 and 1,295 against 1,335), the
worst at a scan input of an F0 lane (-111.2 ps in attempt two). Both
attempts share the new placement, in which the tile views' slew limit added
136 buffers on 76 nets. The cause was not found.

Not done
--------

Attempts two to four were not carried through sign-off or flat timing, and
attempts two and three had no repair round. Attempt five's sign-off and
checks are in ``catbird_vpc_signoff_run.rst``. The review findings of the changed trunk (C16 and C2 to C7 in the
design review) stand as recorded there.
