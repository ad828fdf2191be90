Extra bench for the first blocks after a clk reset: function runs
=================================================================

The fault ``wrap <= '1`` in place of ``wrap <= '0`` at line 44 of
``rtl/vpc_output.sv`` (the reset value of the wrap register W) passed every
test that ``make ci`` runs at commit ``29c1174``. The bench's first block after
a reset swaps in a set with no ``k = 1`` coefficient, so W's reset value,
which only ``y[0]`` of that block reads, reached no output. Commit ``55b92cd``
adds the extra bench ``catbird_first_blocks_tb`` (``tests/first_blocks_tb.sv``,
described in the verification record, First blocks after a reset). The RTL is
unchanged.

Both runs below are the function part of ``make ci`` for the top, at four
threads, each with its own ``--out``, on 2026-12-26::

    signoff run signoff/catbird_vpc.toml --only lock,design,bench,coverage,mutants --out FOLDER -j 4

On the tree of commit 55b92cd
-----------------------------

From 16:49 to 16:59 UTC, on the checkout's files as that commit then took
them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        14 of 14 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 249 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 582 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 99 (control): rtl/vpc_sync.sv:9: u_regs.u_apb_reset_sync.capture stuck at 1
            note: survivor 100 (control): rtl/vpc_sync.sv:9: u_regs.u_apb_reset_sync.q stuck at 1
            note: survivor 104 (control): rtl/vpc_feeder.sv:41: u_feeder.in_reset[1] stuck at 0
    SIGNOFF PARTIAL catbird_vpc (not signed off): 5 passed

``mutants/mutants.csv``: 30 of 30 caught in the draw over all modules (two
more set aside by rule) and 17 of 20 in control logic (one more set aside),
the same figures and survivors as release 1.3's sign-off run. No mutant of the
draw lies in W's reset value, so the extra bench catches none that the bench
missed. Both of its runs, ``seed=1`` and ``seed=2``, pass with no mutant on:
63 blocks checked, 7 of them first after a reset, 0 errors.

On the same tree with the fault
-------------------------------

A fresh clone of 55b92cd with line 44 changed as above and ``build/`` linked
to an empty folder, from 17:01 to 17:06 UTC::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        14 of 14 items passed, 276 s
    ERROR coverage     1 of 2 items passed, 277 s
            error run: run seed=1 of catbird_first_blocks_tb does not pass: BENCH FAIL t=1110.112 ns: cycle 1228: first block: y[0] 100, expected 101; ...
    ERROR mutants      0 of 1 items passed, 279 s
            error run: with no mutant on, run seed=1 of catbird_first_blocks_tb does not pass on the RTL as Yosys reads it: BENCH FAIL t=1110.112 ns: cycle 1228: first block: y[0] 100, expected 101; ...
    SIGNOFF FAIL catbird_vpc (not signed off): 3 passed; failed: coverage, mutants

The locked bench still passes on the fault; the extra bench fails it in
coverage and in mutants, so ``make ci`` fails (step ``function_top``).

Other reset values of W
-----------------------

The extra bench alone was built in Verilator (``--binary --timing``, with a
latch-and-AND model of the clock-gate cell in place of the kit's) on mutated
copies of ``rtl/vpc_output.sv``, outside the checkout, and run with
``+seed=1``:

=================================== ==========================================
W in reset                          Result
=================================== ==========================================
all ones (the fault above)          fails in rounds 1 to 3: y[0] 100, 101 due
bit 0 set (p[0] = 1)                fails in round 4: y[0] 102, 101 due
bit 7 set (p[0] = -128)             fails in rounds 1 and 4: y[0] 103
bit 8 set (p[1] = 1)                fails in round 5: y[0] 102
bit 15 set (p[1] = -128)            fails in rounds 2 and 5: y[0] 103
bit 16 set (p[2] = 1)               fails in round 6: y[0] 102
bit 23 set (p[2] = -128)            fails in rounds 3 and 6: y[0] 103
loads tile 7's products in reset    passes: they are zero by then
W's gate enable without the reset   fails in rounds 1 to 6: y[0] 120
unchanged RTL, seeds 1 and 2        passes
=================================== ==========================================
