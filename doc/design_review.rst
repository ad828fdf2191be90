Catbird-VPC design review
=========================

The plan was reviewed against the requirements before design work started,
with each finding worked as a concrete failing case. A second set of cases was
taken later from a reading of the plan alone. The table keeps each finding,
its severity, the fix that the specification now carries, and the test or run
that covers it. The status is that of the runs in the run records and the
verification record: the bench and reset simulation on the RTL at
``POSITIONS = 2``, the tile's whole sign-off run on its routed database, and
the top's runs as far as they went. The change of F0 to one clock gate a
lane was reviewed the same way, from the requirements and the changed
specification, and its findings are G1 to G5. The designed trunk was
reviewed in the same way once it was built, with the tree-stage and global
route databases of its first run at hand, and its findings are T1 to T6.
T7 was found at sign-off. The second and third attempts at the trunk were
reviewed from the requirements and the changed specification, and their
findings are C16 and C2 to C7 (``runs/catbird_vpc_trunk_attempts.rst``);
C16 was first numbered C1, a name that the plan review's finding already
had. C8 and C9
were found by runs: C8 by a trial of the second repair round, C9 at sign-off
of the whole sign-off run of release 1.1, which the statuses call the whole
sign-off run. C10 was found by flat timing on that run. The fix of attempt
six, the whole sign-off run of release 1.2, was reviewed from the
requirements and the changed specification, and its findings are C11 to
C15. Release 1.3's change of F0 to loading on every edge, and the one input
slew at the tile's data pins, were reviewed in the same way, with bubbles,
resets, swaps, scan shift and capture worked through the changed
specification and RTL, and a differential simulation of three enables of
F0's gates; its findings are F1 to F6. F7 was found by flat timing on
release 1.3's first one-piece run. F8 and F9 were found by reading the top's
hand-off script against the specification and the handshake's RTL against
the written crossing reasons. F10 and F11 were found by the top's sign-off
of release 1.3's release run.

======= ======================================== ======== ============================================ ============================================= ===============
Finding Failing case                             Severity Fix                                          Covered by                                    Status
======= ======================================== ======== ============================================ ============================================= ===============
R1      Gated H, W and X see no clock edge in    serious  Valid flops are never gated, and every gate  bench run ``test=resets_clk`` (reset after     passes
        reset after bubbles, so stale samples             enable is ORed with the clk reset, so a      traffic of 100s and a bubble, swap to L1=15,
        leak into the first block (y[0] = 127             synchronous reset reaches gated registers.   L2 = 1, c[1][0] = c[2][0] = 31, first block
        instead of 100)                                                                                against zero history); the four-state
                                                                                                       reset simulation, which use no k = 1
                                                                                                       coefficient, so W is covered by the extra
                                                                                                       bench ``catbird_first_blocks_tb`` (y[0] of
                                                                                                       the first block reads W with c[j][1] = 31,
                                                                                                       each lag with c[0][0] = 1 and 2)
R2      F0 accepts a block two edges before the  serious  One reset tree of equal depth to every clk   bench run ``test=resets_clk`` (in_valid high  passes
        tiles leave reset, so one out_valid is            register in the top and the tiles;           from the first cycle after rst_n rises, four
        lost while H keeps its samples                    in_valid is ignored at exactly the first     edges ignored)
                                                          four edges after rst_n rises.
R3      A short rst_n during a flip lets the     minor    Copied resets, a clk half that waits for     bench run ``test=resets_mix`` (each reset at  passes
        clk half act before the APB half sees             the request level to fall, and a 30 ns       30 ns, alone and together, from a random
        the reset, so the flip repeats                    minimum on both resets.                      start, in each cycle of a transfer)
R4      After one reset alone software cannot    minor    The bank register takes the bank number;     bench runs ``test=flips`` and                 passes
        tell the serving bank or the set in               STATUS reports the serving bank, the index   ``test=resets_mix``
        force                                             in force, the loaded flag and a sticky clk
                                                          reset bit.
R5      With scan_en held at 1 the flow sees     minor    The flow's constraints leave scan_en and     ``check_setup -unclocked`` in the flow runs;  passes (both)
        almost every register unclocked and               scan_mode free; only the sign-off func mode  shift-mode timing of the sign-off runs
        repairs no shift hold                             holds them.
R6      Two 32-bit writes into a 64-bit macro    minor    A 64-bit staging register; the high word     bench run ``test=swaps`` (both word orders,   passes
        without a write mask overwrite each               commits all 64 bits; strobes merge into      partial strobes, read back, swap, compare)
        other                                             staging; reads return the stored set.
R7      A swap pulse that meets a bubble is      minor    Each tile loads its set-in-force register on bench run ``test=swaps`` (no bubble, one      passes
        never loaded by the gated set register            kset_load whatever the valid.                bubble, long gap, two swaps in one gap)
R8      At three positions lane 1 also needs an  minor    Every lane with an exchanged term adds it in not applicable at POSITIONS = 2; the tile's   rule only
        exchanged term                                    stage 7.                                     RTL is parameterized and the rule stands in
                                                                                                       the specification
R9      One feed point per bump drops about      serious  Bumps are feed points on the M9 straps       sign-off ``ir`` at both levels with the       tile 0.25%,
        3.2% at the tile's power density, over            under each pad, at a stated pitch; the       workload's activity and the SRAMs at 1.5 mW   top 1.18%
        the whole 2% budget                               budget is split 1.6% top, 0.4% tile.
R10     The area estimate is low once scan       minor    The outline follows from the first           trial synthesis at POSITIONS 2 and 3 with     done
        flops are counted                                 synthesis with scan flops at 54%.            scan flops (run records)
C1      The output budget is spent on clock      rejected Port budgets count from the mean clock       top timing at the slow corner with            passes (top)
        insertion                                         arrival at the top's registers, so a common  propagated clocks, paths to out_codes and
                                                          insertion does not count against them.       the port registers' arrival against the mean
S1      The shift sign-off mode holds scan_en at minor    The shift sign-off mode leaves scan_en free, sign-off shift mode at slow and fast          passes (both)
        1, so no clock passes the clock gates             so clocks pass the gates and scan-input      corners; the scan shift simulation of the
        and scan hold is never timed                      paths are timed; only func holds it at 0.    routed netlists
S2      A copied reset asserted asynchronously   serious  Both copies are synchronized at assertion    bench run ``test=resets_mix``; the crossing   passes
        into live logic can corrupt a transfer            and release in the receiving clock, and the  check of the sign-off run
        or an SRAM write                                  request and response data registers are
                                                          never reset.
G1      The flow step for the lane gates counted serious  The step expects 48 gates of eight registers top tree stage: 48 FLW-0992 lines, each with  passes
        64 gates, but the RTL has 8 x 6 = 48, so          each, as the specification states.           8 registers
        the tree stage stopped (FLW-0993)
G2      The port balance became a procedure that serious  post_cts.tcl calls the balance with its      top tree stage log (FLW-0984); sign-off       passes, tree
        the tree stage no longer called, so each          buffer prefix after sourcing it.             ``clocks``
        lane's registers would stay 15 to 25 ps
        early and port skew exceed 45.2 ps
G3      ICGx2 has ICGx1's output transition (86  minor    The lane gates are sized to ICGx3, and the   top tree stage log (no FLW-0975 line for an   passes, tree
        ps at 11.5 fF, SS), so a lane could               leaf mend leaves nets driven by a clock gate F0 lane); sign-off ``clocks`` clock slew
        exceed the 50 ps leaf limit and get a             alone.
        tree buffer back from the leaf mend
G4      Six processes on six gated clocks wrote  minor    Each lane has its own 8-bit register,        netlist names                                 passes
        parts of one slice vector (lint                   assigned into the slice.                     ``g_slice[t].g_lane[l].lane[b]``; bench at
        MULTIDRIVEN), and synthesis named the F0                                                       the top
        flops after feed_samples
G5      Comments still described one gate a      minor    Comments corrected.                          reading                                       done
        slice and sixteen gates of F0 and O
T1      Tile inputs take slews that the tile's   serious  Write a max_transition at the slew the tile  flat timing; a slew check of the tile pins     passes at sign-off of attempt six: 0 pins over 320 ps, worst 298.7 ps at SS
        view ignores: it has no max_transition            was closed with on every input of the tile's
        and scalar setup arcs. On the base run            views, so that the top's repair buffers
        1,297 of 2,104 tile input pins were over          those nets. Not done: the views are inputs
        200 ps at SS (worst 753 ps at tile 0's            of the top's floorplan, and the change needs
        xchg_in[11]), and a 674 ps slew adds              a whole top run.
        about 110 ps inside the tile
T2      W's gate hangs behind tile 4's south     medium   The second repair round lifts W's gate while round eco2 log (FLW-1000); flat timing W into passes
        branch and two tree levels, about 50 ps           it is more than 15 ps late (and feed_valid   tile 0
        after the mean at the tree stage, and W           and out_valid likewise).
        launches into tile 0 across the row
T3      Tile 0's tap also drives the west        medium   Give the west branch a BUFx12 of its own at  check-clock on the routed top (tile 0 against  fixed; check-clock on the whole sign-off run 27.1 ps at SS, tiles within 7.1 ps
        branch, so its clock pin sees 68 ps of            the tap. Not done in this run.               the others)
        slew at SS against 36 to 42 ps at the
        others, and the tile's insertion grows
        by 17 ps there
T4      The balance is judged on placement       medium   Each repair round runs the balance again on  check-clock on the last round                 passes the aim in the whole sign-off run (27.1 ps at SS)
        estimates with M5 clock wires, while the          the extraction.
        router puts the trunk on M6 and the
        drops on M7
T5      The F0 chain fit never chooses one       minor    Allow one stage and stop with an error when  tree stage with the tile's views shifted by    fixed in the whole sign-off run
        stage, reports its residue only as a              the fit is over 15 ps off. Not done.         90 ps
        note, and the leaf mend then buffers the
        fitted chains (58 to 81 ps)
T6      The drops are 145 to 149 um without a    minor    Apply the repeater rule to the drops and the sign-off clocks (clock slew)                  open
        repeater, against the specification's             west branch. Not done; clock slew at the
        100 um rule for the trunk                         registers passes at sign-off.
T7      The trunk names each buffer and its net  serious  The repair round renames every net that      sign-off parasitics on the last round         passes; the trunk script names its nets apart in attempts two and three
        alike, so the extraction's internal               shares an instance's name; the trunk script
        nodes read as the buffer's pins                   should name its nets apart.
        (STA-1652) and 74 nets lost their
        parasitics at sign-off
C16     The views' 320 ps input limit is the     medium   Flat timing is the guard for those nets; a   flat timing; slew histogram of the tile pins  fixed in release 1.3: the tile is timed and its views written at 180 ps for setup and 15 ps for hold, and the top holds its data pins to 180 ps (worst 161.6 ps routed); flat setup into the tiles +94.7 ps on the pieced top
        kit's table limit, not the slew at which          limit from the tile's own slack loss against
        the tile was closed (about 20 ps), so             input slew is not derived.
        nets between 200 and 320 ps (942 of
        2,104 on the first trunk run) stay and
        the scalar setup arcs are up to about 50
        ps optimistic
C2      A 15 ps F0 fit limit stops the tree      medium   Limit of 25 ps (attempt three).              tree stage of attempt three (FLW-1016)        fixed in the whole sign-off run (tree stage FLW-1016)
        stage for 2 ps of drift: a BUFx4 stage
        is 24.7 ps at SS and 14.3 ps at FF, and
        tile 6 fitted at -8.5 and -13.0 ps
C3      A rule of twice the width on every layer serious  Twice the spacing only (attempt three).      detailed route of attempt two: 195 violations fixed; the whole sign-off run routed clean (7 iterations in round eco2)
        gives the trunk's pin escapes and M4 to                                                        after 53 iterations, all on trunk nets
        M6 jogs shapes the rules take only as
        rectangles
C4      The second repair round still lifts W's  minor    The specification names these lifts as the   flat timing W into tile 0; sign-off port skew open; attempt six's round eco2 lifted W's gate once, W into tile 0 +115.1 ps flat
        gate, feed_valid and out_valid on the             exception, judged after routing by flat
        extraction, where the new wire counts as          timing and port skew.
        unloaded
C5      A lift can climb onto a trunk net,       minor    No lift onto a net with the trunk's rule     tree stage of attempt three                   fixed in the whole sign-off run
        putting a gate on the tap that also               (attempt three); the tree builder's root
        clocks a tile                                     nets may take a lift (attempt six).
C6      The west branch's own buffer loads the   minor    Accepted and stated.                         check-clock on a routed top                   open
        net above taps 0 and 1 with one more
        BUFx12 input, about 1 ps
C7      Hold buffers at the tree stage rose from medium   Cause found on release 1.2's placement: the  tree-stage replays on release 1.2's placement fixed at the tree stage; release 1.3 frees the hold delay cells there: 1,089 hold cells at the tree stage, signed off by the one-piece run at v1.3 (runs/catbird_vpc_release13_clean_run.rst)
        889 to 2,049 (attempt two) and 2,577              sample inputs' hold check (1,029 buffers)    (hold buffers record)
        (attempt three) with as many failing              and scan hops short of the 15 ps margin
        endpoints, the worst -111 ps at an F0             (474). Proposed: free the kit's hold delay
        lane's scan input                                 cells for the tree stage's repair.
C8      The second repair round's balance took   medium   The round times each existing pad on the     check-clock on the last round of the whole    fixed; check-clock 27.1 ps at SS on release 1.1; attempt six trims in round eco3 (27.7 ps)
        back pads by their guessed delay (20 ps           extraction, judges groups against the middle sign-off run
        at SS) from groups 11 to 16 ps late; the          of their range, and trims the spread by Vt
        pads were worth 23 to 37 ps, and the              swaps of pads, which keep their wires.
        spread went from 30.8 to 33.8 ps at SS
C9      A repair round times the nets that it    medium   Round eco3 times the tile inputs on the last  sign-off electrical on round eco3             fixed; sign-off electrical passes on round eco3 (311.3 ps)
        makes as unloaded wires, so a repeater            extraction and swaps the driver of any input
        net into tile 0 (xchg_in[4]) came out             over 304 ps for a faster Vt variant.
        at 330.3 ps against the views' 320 ps
C10     H's 120 registers hung below their gate  serious  H's gate joins the port balance, sized ICGx3 tree-stage balance log (FLW-0983); flat       fixed; flat setup into the tiles +31.9 ps at SS; clock slew at H 58.6 ps at TT (limit 60)
        on a local tree of three levels and an            at the centre of its registers with one      timing on the last round
        ICGx1, which no balance timed, so on              level of leaf buffers, and a lift may climb
        release 1.1 they were clocked 86 ps               onto the tree builder's root nets (attempt
        after the mean at SS and flat setup from          six).
        history[114] into tile 0 failed by 24.5
        ps
C11     Flat timing judged the spread over every minor    The 30 ps aim is judged on the top's groups  check-clock; flat timing's arrival report     changed; check-clock 27.7 ps at SS, flat spread 59.8 ps reported
        port register against 30 ps, tiles' own           and each tile's pin plus insertion (check-
        included, though no top tree can narrow           clock), and flat timing reports the spread
        the signed-off tile's own spread (56.4            over every port register, H as a group of
        ps at SS on release 1.1)                          its own.
C12     The specification still said the trunk   minor    Specification corrected to the scripts.      reading of the specification against          fixed
        is routed at twice the width and that                                                          clock_trunk.tcl
        the F0 fit stops the tree stage at 15
        ps, where the scripts use twice the
        spacing and 25 ps
C13     H now launches about 60 ps earlier into  medium   Flat hold at FF is the guard.                flat timing hold at SS and FF on the last     passes; flat hold +10.0 ps at FF, into the tiles +10.0 ps
        tiles 0 to 2, and the top's hold repair                                                        round
        sees only the tile's scalar hold arcs
C14     The balance judges H by its registers'   minor    Flat timing reports H's registers as a group flat timing arrival report; tree-stage log    fixed; release 1.3 caps a leaf buffer at 32 registers: clock slew 29.4 ps at TT, signed off by the one-piece run at v1.3 (runs/catbird_vpc_release13_clean_run.rst)
        mean, and the leaf mend acts only above           with their range; the mend's log names H's   (FLW-0975)
        50 ps of slew, so H's own spread and its          net.
        leaf buffers are not checked
C15     With lifts allowed onto the tree         minor    Stated in the specification; flat timing and flat timing W into tile 0; sign-off port skew passes; W into tile 0 +115.1 ps, port skew 15.2 ps at SS
        builder's root nets, the second round's           port skew judge the result.
        lift of W's gate, feed_valid and
        out_valid can climb onto them too
F1      The ``in_reset`` register and the OR of  minor    None in the design: a mutant is answered by  nothing at the ports; the scan shift check    open; listed among the weaknesses in the verification record
        F0's enable change nothing at the ports,          a test, and the bench is locked for this     and sign-off's equivalence see the netlist
        since F0 is cleared in reset only for             release.
        the tiles' flush, so their mutants
        survive
F2      On the first edge of a reset F0's gates  none     Stated in the specification. The tiles'      bench runs ``test=resets_clk`` (reset in a    passes
        hold, and the window loads a held bubble          pipeline is flushed with zeros by the tenth  bubble), ``test=resets_mix``,
        sample in reset                                   reset edge, and a 30 ns reset has 33.        ``test=scan_resets``; the reset simulation
F3      F0 follows the pins in bubbles, so the   minor    The specification states the clock cost      nothing: the power figure uses the            stated
        feeder's 384 nets into the tiles toggle           (about 1 mW) and the data cost (about 2 mW   workload, in which every cycle is valid
        with random bubble data                           with random data) while the stream is idle.
F4      Random samples in every bubble, long     none     None needed: only ``feed_valid`` carries     bench runs ``test=bubbles``, ``test=swaps``   passes
        gaps and a swap in a bubble could leak            the stream, and the window and H load only
        into a block                                      behind it out of reset.
F5      A gate whose enable is a constant, or    medium   The enable is the OR of two registers per    the top's synthesized netlist (48 gates, two  passes; 48 gates and two in_reset registers in the netlist, F0 enables +218.5 ps at SS at the tree stage
        two merged registers, would leave F0              half, which synthesis keeps apart from the   ``in_reset`` registers); the tree stage's
        untimed in the flow                               reset copies.                                timing of F0
F6      The tile's views are closed at 180 ps    medium   The tile is rebuilt and signed off at 180    the tile's sign-off; flat timing into the     tile SIGNOFF PASS in the second one-piece run (setup +18.1 ps SS, hold +9.6 ps FF); flat hold at FF +4.0 ps on the pieced top
        for setup and 15 ps for hold; a real              ps and 15 ps, and the top repairs every      tiles; tile-pin slews at the tree stage
        input faster than 15 ps at FF would               data pin to 180 ps with its 30% margin.
        make the hold arc optimistic by under 1
        ps
F7      The views' setup and hold arcs leave out medium   Each input's arcs are raised by its slack    flat timing hold at FF on the last round; the fixed; rst_n hold arc 59.1 to 74.6 ps at FF; flat hold at FF +11.8 ps, into the tiles +18.4 ps (release 1.3 run, by hand)
        the 5% derate, and the fast view takes            difference with and without the derate, and  views' log (FLW-1062)
        the clock pin at 0 ps, so the top's hold          the fast view takes the clock pin at the
        repair read tile 6's reset path at +18.1          trunk's 23 ps.
        ps where flat timing read +1.5 ps at FF
F8      The top's views took every input at 0 ps medium   Each view takes every input at a stated slew the views' log (FLW-1074); make               fixed; views taken at 40 ps (SS) and 20 ps (FF) on the clock, sample and APB pins and 150 and 50 ps on the reset and test pins, above the BUFx4's 32.2 and 15.4 ps and 102.3 and 43.2 ps on round eco3; setup and hold arcs up 12.2 to 12.5 ps at SS and 4.8 to 6.1 ps at FF, clock to output up 11.6 to 11.8 ps at SS (release 1.3 views run)
        and gave it the kit's 320 ps, so the              of its class, setup and late paths at the    top-port-slews on the last round; the arcs
        setup arcs of the sample and APB pins,            upper slew and hold and early paths at 0 ps, before and after (scripts/view_arcs.py)
        the fast view's hold arcs and the slow            and limits the pin to that slew.
        view's clock-to-output arcs held only
        for an ideal edge
F9      The crossing reasons said that the held  minor    The reasons and the constraints' comment     sign-off crossings on the top; reading of     fixed; crossings passes on the top (release 1.3 views run)
        command and response are held from                give the argument that the RTL bears: the    vpc_apb_port and vpc_regs
        before their level rises, where the RTL           data is read two receiving periods after its
        loads each at the edge that raises its            level, and its delay is bounded to 900 ps.
        level
F10     With the flow's port buffers off, five   medium   A hook after global placement buffers every  sign-off electrical (port_buffers) on round   fixed; 0 ports meet logic; 444 port buffers, within 3.2 um of their pins (release 1.3 sign-off run)
        of the top's ports (presetn, psel,                port whose net reaches anything but a single eco3; the hook's log (FLW-1085)
        scan_out[0], [16] and [17]) met a gate,           buffer or inverter, at the core's point
        a register or a tile with no buffer               nearest its pin, and keeps the net to the
        between                                           pin from repair.
F11     No repair round after routing repaired   minor    Round eco3 swaps the driver of any           sign-off electrical (slew) on round eco3;     fixed; 0 pins over, worst 155.4 ps at SS at a tile input (release 1.3 sign-off run)
        slew on ordinary cells, so an input               standard-cell input over the kit's limit     round eco3's log (FLW-1090)
        behind a long wire that a repair round            less 5% at SS for a faster Vt variant, which
        had buffered came out at 324.6 ps at SS           keeps every wire.
        against 320 ps
======= ======================================== ======== ============================================ ============================================= ===============
