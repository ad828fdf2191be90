Catbird-VPC design review
=========================

The plan was reviewed against the requirements before design work started,
with each finding worked as a concrete failing case. A second set of cases was
taken later from a reading of the plan alone. The table keeps each finding,
its severity, the fix that the specification now carries, and the test or run
that covers it. The status is that of the runs in the run records and the
verification record: the bench and reset simulation on the RTL at
``POSITIONS = 2``, the tile's whole sign-off run on its routed database, and
the top's runs as far as they went.

======= ======================================== ======== ============================================ ============================================= ===============
Finding Failing case                             Severity Fix                                          Covered by                                    Status
======= ======================================== ======== ============================================ ============================================= ===============
R1      Gated H, W and X see no clock edge in    serious  Valid flops are never gated, and every gate  bench run ``test=resets_clk`` (reset after     passes
        reset after bubbles, so stale samples             enable is ORed with the clk reset, so a      traffic of 100s and a bubble, swap to L1=15, 
        leak into the first block (y[0] = 127             synchronous reset reaches gated registers.   L2 = 1, c[1][0] = c[2][0] = 31, first block
        instead of 100)                                                                                against zero history); the four-state
                                                                                                       reset simulation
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
======= ======================================== ======== ============================================ ============================================= ===============
