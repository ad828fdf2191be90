Catbird-VPC verification
========================

The design is verified at its top level by one self-checking testbench
(``catbird_tb``), written from the specification and the interface
description. The testbench computes every expected code with its own
implementation of the specification's formulas, and one run also compares the
design with vectors that the Python reference model (``model/vpc_model.py``)
writes through ``model/make_cases.py`` into ``tests/cases``. The tile is tested
where it stands, through all eight instances in the top. ``signoff`` builds and
runs the testbench in Verilator, once for each run below. A second bench of the
top, ``catbird_first_blocks_tb``, checks the first blocks after a reset of the
clk domain (below).

Runs
----

================ ==============================================================
Run              What it checks
================ ==============================================================
workload         sustained PAM4-like traffic with realistic sets and swaps;
                 prints throughput and latency and fails unless they are 100%
                 and 10 cycles; gives the activity for power
bubbles          random gaps in in_valid, stream continuity, out_codes held
                 while out_valid is low
swaps            swaps with no bubble, one bubble, a long gap, two swaps in one
                 gap and during traffic (one first block for all 48 lanes,
                 between setup phase and pready); sets written in both word
                 orders and with partial strobes, read back and swapped in
flips            BANK writes and repeated flips, flips racing writes and swaps,
                 STATUS fields, write-one-to-clear of the reset bit
apb              every register, unmapped and misaligned addresses, strobes
resets_clk       rst_n alone in mid-traffic with the design review's R1 case,
                 in_valid held high from the first cycle after rst_n rises
                 (four ignored edges), an APB access right after rst_n
resets_mix       presetn alone mid-traffic and in each cycle of a flip, both
                 resets together, each at its 30 ns minimum from a random
                 start, rst_n in each cycle of a write, a flip and a swap
extremes         samples -128 and 127, coefficients -32 and 31, lags 0, 1 and
                 15, saturation both ways, reserved set bits, sets with only
                 k = 1 or k = 2 coefficients
vectors          the reference model's cases
scan_resets      scan_mode high: the reset pins bypass the synchronizers
================ ==============================================================

First blocks after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/first_blocks_tb.sv`` (module ``catbird_first_blocks_tb``) is an extra
bench of the top's sign-off configuration, with the runs ``seed=1`` and
``seed=2``. Sign-off builds it for the coverage and mutants checks, where it
counts beside the bench, and not at a release; ``make ci`` runs it through
those checks. It is written from the specification (Start of stream, Product
exchange, Resets) and the register map.

Only ``y[0]``, the first lane of tile 0, reads products of the block before
its own through the wrap register W, and after a reset of the clk domain
those products must be zero. The bench's first block after a reset has no
``k = 1`` coefficient (the R1 case), so W's reset value reaches no output
there. The extra bench runs seven rounds. Each ends traffic with a block of
100s and a gap, so that W holds 39 for every lag, and resets the clk domain
alone. In six rounds it then swaps in a set whose only ``k = 1`` coefficient
is ``c[j][1] = 31`` for one lag ``j``, with ``c[0][0]`` of 1 or 2, and sends a
first block with ``x[0] = 100``: ``S[0]`` is then 39 or 78 plus
``31 * p[j][-1]``, and the two values of ``c[0][0]`` together move ``y[0]``
for every nonzero 8-bit ``p[j][-1]`` (worked out over all 255 values with the
12-bit wrap; the values simulated are below). The coefficient is odd because ``c * p``
is 12 bits: ``-32 * -128`` wraps to 0. The seventh round swaps nothing and
expects ``y = x``. Every code of the 63 blocks of a run is compared with the
specification's formulas, and ``out_valid`` must follow ``in_valid`` by 10
cycles.

Built as mutated copies and run in Verilator
(``runs/catbird_vpc_first_blocks_bench.rst``), it failed with W reset to all
ones (``y[0]`` 100 where 101 is due, in three rounds) and with each of bits
0, 7, 8, 15, 16 and 23 of W set in reset, and passed on the unchanged RTL
with both seeds. A copy in which W loads tile 7's products in reset in place
of zeros passed. Read from the RTL, the tiles' product registers load in
reset from the cleared feeder and hold zero well within the 30 ns minimum
reset, so that change reaches no output. In the top's function
checks at commit ``55b92cd`` the fault of W reset to all ones fails coverage and
mutants, where the bench alone passed it.

Results
-------

Figures from ``signoff run --only lock,design,bench,mutants,coverage`` at both
levels on the RTL at ``POSITIONS = 2`` (the run records give the commit). The
catbird_vpc column is from the run at commit ``55b92cd``
(``runs/catbird_vpc_first_blocks_bench.rst``), the first with the extra bench.

========================= ================ ================
Figure                    catbird_vpc      vpc_tile
========================= ================ ================
bench runs                10 of 10 pass    10 of 10 pass
extra bench runs          2 of 2 pass      none
throughput                100%
latency                   10 cycles
line coverage             100%             100 of 100
branch coverage           100%             9 of 9
mutants, all modules      30 of 30         29 of 30
mutants, control logic    17 of 20         17 of 18
========================= ================ ================

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor below was built as a mutated copy and passed every run with two
seeds. None of them changes what the ports show under the specification, so
no test can catch it. They stay listed here.

============================== =================================================
Mutant                         Why no port shows it
============================== =================================================
clk half's copy of presetn     The APB half's own reset clears the request level
stuck inactive (two bits)      at its next pclk edge, and the acknowledge then
                               falls within three clk edges, well before the APB
                               half leaves reset. A request that rose before
                               presetn fell reaches the clk half no later than
                               the copied reset.
tile lane 1 code clock gate    The top's output register loads code_out only
always enabled                 with its own last-stage valid, when the code
                               register holds the same block either way.
tile valid bits not reset      They drive only clock-gate enables. Extra loads
                               after a short reset are overwritten by the next
                               block before anything reads them.
============================== =================================================

The review of release 1.3's feeder change (finding F1) found one more
weakness of the same kind by reasoning and a differential simulation outside
the project. F0's gates open in reset from its second edge on, through the
``in_reset`` registers, only so that F0 is cleared while the tiles load it.
The tiles' pipeline is flushed by every reset and the window is loaded
whole by the next valid block, so a gate enabled by the reset copy alone
gave the same ports through three resets. A mutant of ``in_reset`` or of the
OR in the enable therefore survives any test at the ports, and the mutants
check of the top's sign-off on the pieced release 1.3 top drew one
(``u_feeder.in_reset[1] stuck at 0``, survivor 104 of the control group,
``runs/catbird_vpc_release13_run.rst``); the check passed. The bench is
locked for this release, and no test was added.

Project scripts
---------------

The sign-off command covers the bench, coverage, mutants, gate-level
simulation, equivalence, crossings, timing, layout and decks. The project's
own scripts cover what it does not measure.

============================== ============================================ ====================
Script                         Checks                                       Status
============================== ============================================ ====================
``tb/reset_x/run.sh``          four-state Icarus simulation from an all-X   passes
                               start: no control output is unknown after
                               both resets, and the R1 case
``scripts/check_floorplan.sh`` the placed tile and the flow settings        passes
                               against the floorplan and scan targets
``tb/scan_shift/run.sh``       scan shift in Icarus through every chain of  passes at both
                               a routed netlist, with each chain's length   routed levels
                               and inversion traced from ``scan_in`` to
                               ``scan_out``: every output stays X until
                               exactly that many edges, then follows the
                               pattern
``scripts/check_targets.sh``   the tile's utilization, window box and its   passes at both
                               position, SLVT share; the top's tile row,    routed levels
                               channels, aspect ratio, macro orientations,
                               SRAM position and SLVT share
``scripts/flat_timing.sh``     both levels' routed netlists and extraction  passes
                               flat in sta, each mode at SS and FF: slack,
                               worst paths across tile edges, the worst
                               setup and hold path of each session and of
                               each failing figure by name, and a report of
                               the clock arrival at F0, H, O and the tiles'
                               port registers
``scripts/clock_spread.tcl``   clock arrival at the top's F0, H and O       passes
                               gates, free port registers and each tile's
                               clock pin plus the middle of its insertion
                               delay,
                               at SS and FF, against 30 ps
``scripts/check_lef.py``       each hand-off abstract: signal pins on their passes at both
                               stated edges and layers, M1 to M7 (M1 to M6  levels
                               in the tile) obstructed over the die,
                               supply pins only above
============================== ============================================ ====================

Each script was seen to fail on a bad input: ``tb/reset_x/run.sh`` on a copy with the
reset synchronizer's clear removed (20 unknown outputs) and on a copy with the
history clock gate's reset removed (the R1 failure, 127 where 100 is due), and
``check_floorplan.sh`` on a settings copy with the routing layer raised to M7.

The scan shift simulation failed on three copies of the routed tile netlist:
with one chain flop's ``SE`` tied low (686 of 1,310 cycles wrong on chain 0),
with one clock gate's ``SE`` tied low (256 cycles wrong), and with one ``SI``
cut, where the trace stops after 580 flops. ``check_targets.sh`` failed on a
copy of the routed tile with one window cell moved to the corner of the core
(window box 75.7% of the tile) and on a copy of the placed top with SRAM bank 0
turned to R0 and tile 7 moved 5 um east (pins facing west, a 15.4 um channel).
``flat_timing.sh`` failed on the placed top, which has no clock tree
(arrival spread 2,085.6 ps at SS), and on a tile extraction with ten nets
removed (80 loaded drivers unannotated), and again, once it named its worst
paths, on a tile extraction with 0.3 pF added to one product net (setup
-477.7 ps at SS, with the path named). ``check_lef.py`` failed on a copy of
the top's abstract with one pin moved to the wrong layer and another off its
edge, a supply pin on M7 and the M7 obstruction removed. ``clock_spread.tcl``
failed on the base run of the top with the trunk (82.1 ps at SS), whose
extraction had lost the trunk's wires. Every script also fails when one of
its input files is missing.

Script results
~~~~~~~~~~~~~~

The targets follow the specification's physical requirements. Utilization
counts cells and taps over the core, without fill and decap. The SLVT share
counts cells whose master ends in ``_SL``, without fill, decap and taps. The
window figures take the bounding box of every cell under ``u_window``.

====================== ================================================ ==================
Figure                 Result                                           Database
====================== ================================================ ==================
tile scan chains       2 chains of 1,054 flops, not inverting, all      vpc_tile
                       2,108 scan flops, 0 of 1,310 cycles wrong        ``6_final.v``
top scan chains        18 chains, none inverting: 0 to 15 of 1,054      catbird_vpc round
                       flops through the tiles, 16 of 1,360 and 17      eco3 and vpc_tile
                       of 88, all 18,312 scan flops, 0 of 1,616         ``6_final.v``
                       cycles wrong
tile utilization       57.1% (3,450.4 um2), against 54% at the          vpc_tile
                       floorplan                                        ``6_final.odb``
window region          46.7 x 14.3 um, 10.5% of the tile                vpc_tile
                                                                        ``6_final.odb``
window position        south edge at y 64.5 um, product generators      vpc_tile
                       centred at y 55.7 um, none inside the window's   ``6_final.odb``
                       box, 1,577 of 8,500 beside it
tile SLVT              6,931 of 26,488 cells, 26.2%                     vpc_tile
                                                                        ``6_final.odb``
tile row               tiles 0 to 7 west to east in one row, all R0     catbird_vpc round
                                                                        eco3 ``6_final.odb``
channels               seven of 10.368 um                               same
aspect ratio           767.66 x 155.52 um, 4.94:1                       same
SRAMs                  both MY, pins facing east, x 3.5 to 20.2 um,     same
                       west of the tiles at x 45.4 um
top SLVT               1,281 of 10,829 cells, 11.8%                     same
flat setup             +3.6 ps at SS in func (``in_valid`` to F0 slice  both levels'
                       0's gates), +31.9 ps into the tiles, +163.4 ps   ``6_final.v`` and
                       at FF; +553.7 ps at SS in shift                  ``6_final.spef``
flat exchange          +115.1 ps at SS, W into tile 0's exchange        same
                       register
flat hold              +33.2 ps at SS and +10.0 ps at FF in func and    same
                       in shift
flat clock spread      59.8 ps at SS and 31.5 ps at FF over 3,378 port  same
                       registers, reported
clock spread           27.7 ps at SS and 20.0 ps at FF over the 67      catbird_vpc round
                       groups of F0, H, O, free port registers and      eco3
                       tiles, against 30 ps
====================== ================================================ ==================

These figures are from the checks of the one-piece sign-off run at tag
``v1.2`` (commit ``4762e65``) on repair round eco3
(``runs/catbird_vpc_clean_run.rst``), which repeated the pieced run at commit
``ab69ff9`` exactly. On release 1.3's views run (``5b6f4df``, round eco3,
``runs/catbird_vpc_release13_views.rst``) and on its sign-off run
(``3dd920b``, round eco3, ``runs/catbird_vpc_release13_ports.rst``) every
script passed again, and those records give their figures; the one-piece
run from an empty build folder at tag ``v1.3``
(``runs/catbird_vpc_release13_clean_run.rst``) gave the same figures as the
sign-off run.
On release 1.1's database flat setup failed by 24.5 ps at SS, from the
history register H into tile 0, and the spread over every port register was
judged against 30 ps. H's clock and the slow data path into tile 0 were
fixed in attempt six. The spread over every port register is set mostly
inside the tiles, whose own tree no top tree can narrow, so it is reported
beside the groups' spread, which the clock check judges.

