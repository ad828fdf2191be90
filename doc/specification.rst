Catbird-VPC specification
=========================

Catbird-VPC is the transmit second-order Volterra precompensator of one
53.125 GBd PAM4 lane. Each cycle of the 1.107 GHz sample clock it takes a block
of 48 signed 8-bit samples from the linear pre-emphasis filter and returns 48
corrected 8-bit DAC codes to the serializer, one block per cycle and without
stalls. The correction cancels the signal-signal beating that dispersion and
square-law detection cause on short-reach links.

The design is built on ASAP7 as eight identical hardened tiles (``vpc_tile``)
in one row under a top level (``catbird_vpc``). The top holds the feeder, the
kernel-set store with two SRAMs, and the register block. Each tile serves six
lanes. The ports and registers are given in the interface description.

Function
--------

Let ``x`` be the stream of valid samples, where sample ``k`` of a block is
stream position ``48b + k`` and cycles with ``in_valid`` low are not part of the
stream. For every output position ``n`` of block ``b``::

    p[j][m] = (x[m] * x[m - L_j] + 128) >>> 8                 j = 0, 1, 2
    S[n]    = sum over j = 0..2 and k = 0..P-1 of c[j][k] * p[j][n - k]
    y[n]    = sat8(x[n] + ((S[n] + 32) >>> 6))

``>>>`` is an arithmetic right shift, so both roundings are half-up (towards
plus infinity at the half). ``sat8`` clamps to -128..127.

============== ======================= =====================================
Quantity       Format                  Range
============== ======================= =====================================
x              8-bit two's complement  -128..127
p              8-bit two's complement  -63..64
c              6-bit two's complement  -32..31
c * p          12-bit two's complement -2048..2016
S (P = 2)      15-bit two's complement -12288..12096
S (P = 3)      16-bit two's complement -18432..18144
y              8-bit two's complement  -128..127
============== ======================= =====================================

``L_0`` is 0. ``L_1`` and ``L_2`` are the lag fields of the kernel set; each
is 0 to 15, and a field of 0 selects the sample itself, so that ``p[j]`` is
then the rounded square like ``p[0]``.

``P`` is the number of kernel positions per lag, the package parameter
``POSITIONS``. The design is built at ``POSITIONS = 2``, the value whose trial
synthesis came nearest the estimate of 26,000 cells a tile (24,617 cells at 2
and 31,385 at 3, with scan flops). The RTL builds at both values.

The top's own logic was planned at about 11,000 cells. With its function
complete it synthesizes to 5,853 cells, and 10,823 are placed once the tree,
repair and hold buffers are added (repair round eco3 of the whole sign-off
run). The planned size is corrected to the measured one; the logic is neither
padded nor cut to meet the estimate.

Set ownership at a swap
~~~~~~~~~~~~~~~~~~~~~~~

Each block is computed with one kernel set, the set in force when the block
enters the tiles' window registers. A product belongs to its own sample's
block: ``p[j][m]`` uses the lags of the set of the block that holds ``m``.
The coefficients ``c`` are those of output ``n``'s block. On the first block
``b`` after a swap, the terms ``c[j][k] * p[j][n - k]`` with ``n - k`` in
block ``b - 1`` therefore combine new coefficients with products made with the
old lags.

Start of stream
~~~~~~~~~~~~~~~

After a reset of the clk domain, every sample and product before the first
valid block is zero, and the set in force is all zeros (both lags 0, every
coefficient 0), so that ``y = x`` until the first swap.

Kernel set
----------

A kernel set is 64 bits.

========= ================ =========================================
Bits      Field            Meaning
========= ================ =========================================
3:0       L1               lag of j = 1
7:4       L2               lag of j = 2
8+6(3j+k) c[j][k]          coefficient, 6 bits, j and k from 0 to 2
+5 .. +0
63:62     reserved         stored and read back as written, no effect
========= ================ =========================================

The coefficient ``c[j][k]`` occupies bits ``8 + 6(3j + k) + 5`` down to
``8 + 6(3j + k)``, so ``c[0][0]`` is bits 13:8 and ``c[2][2]`` is bits 61:56.
At ``POSITIONS = 2`` the three coefficients with ``k = 2`` are stored and
read back but take no part in the sum. A build at ``POSITIONS = 3`` uses all
nine.

Kernel-set store
~~~~~~~~~~~~~~~~

Two single-port SRAM banks (``fakeram7_128x64``) hold 128 sets each. One bank
is the serving bank, from which swaps read. The other is the load bank, which
APB writes and reads. A write of the bank register names the serving bank, so
repeating it changes nothing.

A swap names a set index in the serving bank. The store reads that set, holds
it in the set register and broadcasts it to all eight tiles through two
register stages, so every tile loads it into its set-in-force register on the
same clk edge. The first block that enters the windows after that edge is the
first block computed with the new set, in every tile. Seen from software, a
block presented after the swap's APB transfer has completed uses the new set,
and a block presented before the transfer's setup phase uses the old one.

APB accesses a set as two 32-bit words, low word first. A write of the low word
is staged; a write of the high word merges its bytes into the staging register
and then commits all 64 bits of the staging register to the load bank at the
high word's index, because the macro has no write mask. Bytes whose ``pstrb``
bit is 0 keep the staging register's previous content. A read returns the
SRAM's content, so a set whose low word has been written but not yet committed
reads back as it was before.

Pipeline
--------

Stage numbers count register stages from the input pins. Every stage register
after F0 loads only in a cycle in which the stage before it holds a valid
block, through an integrated clock gate whose enable is that valid ORed with
the clk domain's reset. The valid bits are never gated, so a bubble never
moves the stream.

F0's sample registers load on every rising edge of ``clk``, whatever
``in_valid`` is, and only ``feed_valid``, F0's valid bit, carries the stream.
Out of reset, stage 2 and H load only behind a valid F0, so a sample that F0
takes while ``in_valid`` is low reaches no output. While ``in_valid`` is low
F0 therefore holds the samples at the pins at the last edge, not the last
valid block. The ``in_valid`` pin reaches only ``feed_valid``. An enable
taken from ``in_valid`` would have to reach all 48 of F0's gates across the
row within the input budget, which counts from the mean clock arrival while
the gates are clocked earlier (release 1.2 had +3.6 ps at SS on that path).

F0 keeps one gate for each lane of eight registers (48 gates), placed among
its registers and clocking them without a tree. The gates are the lanes'
clock drivers, on which the clock trunk's F0 chains and the port balance are
built, and the scan enable enters there. A gate is open whenever the domain
is out of reset, and in reset from its second edge on, so that F0 is
cleared while the tiles load it in reset. A register in each half of the
row (``in_reset``) holds whether the last edge saw the reset, and the enable
is the OR of that register and the half's reset copy. The enable is thus
never a constant, because a gate whose enable is held at 1 passes no edge in
the flow's timing tools. The first edge of a reset is the one edge that the
gates hold.

Clocking F0 on every edge costs power while the stream is idle. The 384
sample registers and their 48 gates switch on every edge instead of only
with valid blocks, about 1 mW at TT by the kit's Liberty (about 1 fJ an edge
for each register's clock pin and wire, and about 8 fJ for each gate's
output net). If the sample pins also change during bubbles, F0 passes them
on to the 384 feeder nets into the tiles, which adds about 2 mW with random
data; a source that holds the pins while ``in_valid`` is low pays only the
clock. While blocks arrive on every edge, as in the workload of the power
figure, nothing changes.

===== ======= ============================= ==================================
Stage Where   Register                      Work before it
===== ======= ============================= ==================================
1     top     F0: in_valid, in_samples      input pins
2     tile    window (21 x 8 bits), lag     feeder wires, history H
              selects, set copy
3     tile    read capture (18 x 8 bits)    18 read multiplexers
4     tile    partial products              8 x 4 multiplies
5     tile    products p (18 x 8 bits)      final add, rounding
6     tile    own terms, exchange X         coefficient multiplies
7     tile    own sums, exchanged terms     own adder tree, sample and
                                            rounding constant; coefficient
                                            multiplies of X
8     tile    own total, exchanged sum      adder trees
9     tile    codes (48 bits)               final add, shift, saturate
10    top     O: out_valid, out_codes       tile outputs
===== ======= ============================= ==================================

``out_valid`` follows ``in_valid`` by exactly 10 cycles: a block presented in
cycle ``c`` (sampled at the rising edge that ends cycle ``c``) appears with
``out_valid`` high in cycle ``c + 10``. Inside, the tile's codes follow
``feed_valid`` by 8 cycles (the package constant ``TILE_LATENCY``). While ``out_valid`` is low,
``out_codes`` holds the codes of the last valid block, or zero after a reset.

Feeder and history
~~~~~~~~~~~~~~~~~~

Tile ``t`` serves lanes ``n = 6t`` to ``6t + 5`` and reads samples
``x[6t - 15]`` to ``x[6t + 5]``. The history register H holds samples 33 to 47
of the previous valid block and supplies the negative positions of tiles 0, 1
and 2. H loads from F0 with each valid block and is cleared by reset.

Window register file
~~~~~~~~~~~~~~~~~~~~

The window register file is specified as 24 entries of 8 bits, four rows of
six. Entry ``e`` holds ``x[6t - 18 + e]``. Lags 0 to 15 of six lanes address
only entries 3 to 23, so entries 0 to 2 are never read and are not built; the
register file contains 21 entries, all loaded from the feeder with each valid
block. Each lane has three read ports. The lag-0 port of lane ``i`` is wired to
entry ``18 + i``. The two programmable ports of lane ``i`` select entry
``18 + i - L`` through a one-hot select that is decoded from the set in force
and registered together with the window, so the read takes exactly one cycle
from the registered select to the captured data. An entry drives at most 13
read multiplexers. The window is built from standard-cell flip-flops and
multiplexers only, as one module placed as one region.

Product exchange
~~~~~~~~~~~~~~~~

Terms with ``n - k`` below the tile's first lane come from the tile to the
west. Each tile passes the products of its last ``P - 1`` lanes (24 bits at
``P = 2``) for all three
lags east on ``xchg_out``, and tile ``t + 1`` registers them in its exchange
register X with the same valid. Lanes with an exchanged term (lane 0 at
``P = 2``, lanes 0 and 1 at ``P = 3``) multiply it in stage 7, sum it in stage 8
and add it to their own total in stage 9. Tile 0 takes its
exchanged products from the wrap register W in the top, which loads tile 7's
``xchg_out`` with each valid block, so tile 0 receives the last lanes of the
previous valid block. X and W hold through bubbles and are cleared by reset.

Kernel set in the tiles
~~~~~~~~~~~~~~~~~~~~~~~

Each tile keeps the set in force in a register that ``kset_load`` loads in any
cycle, valid block or not, so a swap that arrives during a bubble is kept. Each
valid block copies the lag selects and the coefficients into stage 2 and
carries the coefficients with it to the MAC stages, so one block never mixes
two sets.

Clocks
------

========= ====== ========== =========== =====================================
Clock     Port   func       shift       Domain
========= ====== ========== =========== =====================================
clk       clk    903.5 ps   10 ns       samples, tiles, SRAMs, set store,
                                        clk half of the register block
pclk      pclk   10 ns,     10 ns       APB half of the register block
                 within 1%
========= ====== ========== =========== =====================================

The two clocks are asynchronous. Every APB transfer crosses to the clk domain
through one four-phase handshake. The APB half holds the request (address,
write data, strobes, direction) in pclk registers and raises a level request;
the clk half synchronizes it in two flip-flops, copies the held request into
clk registers, carries out the command, holds the response and raises a level
acknowledge, which the APB half synchronizes before it completes the transfer.
Each half then returns its level to zero. The held request and response
registers are never reset, so they keep their values through either reset.

The tile's tree starts at its clock pin on the north edge. The top's tree is
a trunk of BUFx12 buffers along the north band, halfway between the tiles and
the core's north edge. From the clock pin at the middle of the north edge it
halves the row at every level, with a repeater on any segment over 100 um, and
ends in one tap above each tile's clock pin, so that every tap sees the same
wire from the pin. The trunk's own nets, from the pin's first buffer to the
taps and down the drops, are routed at twice the default spacing, so that
their delay does not depend on their neighbours. Each tile's clock
pin hangs on its tap. From each tap
three branches leave: a chain of BUFx4 delay stages to the tile's six F0
gates, a BUFx8 branch for the other north-band registers nearest that tile,
and a BUFx12 drop down the channel east of the tile (the last tile's down the
core's east edge), which clocks the tile's O gate and, through a BUFx8 at the
channel's south end, the other south-band registers. The register block and
the set store at the west end hang on a BUFx8 branch fed by a BUFx12 of its
own beside the first tap, on that tap's input, so that tile 0's tap drives
the same loads as every other tap. The net above taps 0 and 1 then carries
one buffer input more than its siblings, about 1 ps at SS. The
tree builder then builds local trees only on the branch nets and on the
outputs of every clock gate except those of F0 and H.

The length of each F0 chain, one stage or more, is chosen before the tree is
built, by timing it with one stage and with two at the slow and fast corners,
so that the F0 registers meet the tile's clock pin plus the middle of the
tile's insertion delay from its Liberty; the tree stage stops if any chain
is left more than 25 ps off at either corner. Each F0 gate, sized up to
ICGx3, is placed at the centre of its eight registers and drives them
without a tree. H's gate is sized and placed in the same way at the centre
of its 120 registers, which then get one level of leaf buffers, because
under a local tree of three levels H was clocked about 60 ps after the
tiles' registers that it feeds. The SRAMs are taken off the clock before the
trunk is built, and each is then fed by a buffer of its own from the nearest
ungated register leaf. After the tree,
leaf drivers far from their registers get a buffer for each cluster of at
most 32 registers, at the cluster's centre (of the nets that clock gates
drive, only H's), since one buffer driving 60 of H's registers reached
58.6 ps of clock slew at TT on release 1.2, and every clock gate
of F0 (H's included, since H launches into tiles 0 to 2) and O, the free port
registers (``feed_valid``, ``out_valid``) and each tile's clock pin (counted
at the pin plus the middle of the tile's insertion delay) is moved towards
the mean arrival of the top's registers at the slow and fast corners, by a
delay buffer ahead of it or, for a late gate, by moving the gate one level
up the tree onto any net but the trunk's. These two steps remain because the trees below the O gates and
the other gates, and the free port registers, can only be timed once the
tree builder has built them. The tree stage's hold repair may use the kit's
hold delay cells (HB1xp67 to HB4xp67), which the flow bars everywhere else:
its misses are the sample inputs, held from the mean arrival, and scan hops
a few ps short of the 15 ps margin, and one delay cell mends either with
fewer cells than a chain of buffers. The repair rounds on the routed top repeat the
balance on the extraction by adding delay buffers or taking out those of an
earlier balance, since a lifted gate's new wire has no extraction until it is
routed. The second round times each existing pad on the extraction instead of
guessing its delay, and judges each group against the middle of the groups'
range, because its aim is the 30 ps spread. It then trims the spread by
swapping the pad of the latest group for a faster Vt variant, or that of the
earliest for a slower one, while the larger of the two corners' spreads
narrows. The variants differ only in their implant layers, so a swapped pad
keeps its place and its nets keep their wires. A last round times the tile
inputs on the second round's extraction and gives the driver of any data
input over the views' limit less 5% (171 ps) a faster Vt variant, because
the rounds time the nets that they make as unloaded wires. The same round
trims the clock spread by Vt swaps of the pads or, for a gate without a pad,
of the gate itself, while every slack stays positive. The one exception is
the second round's lift of W's gate, H's gate, ``feed_valid`` and
``out_valid`` while they are more than 15 ps late, which flat timing and
sign-off's port skew judge after routing. Port budgets count from that mean. The groups of F0 and O
and each tile's clock pin plus the middle of its insertion delay are held
within 30 ps of one another at SS and FF. The tiles' own port registers keep
the spread of the signed-off tile's tree, which no top tree removes: flat
timing reports the spread over all port registers beside the groups', and
judges the interface paths by their slack.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the APB half. Each is asserted
asynchronously into a two-stage synchronizer of its own clock, whose output
drives the domain's synchronous resets. In the clk domain the synchronizer
feeds a register tree of two further stages, replicated so that every
clk-domain register, in the top and in all tiles, leaves reset on the same
edge.

Each domain's reset state is also copied into the other domain through a
two-stage synchronizer, asserted and released on the receiving clock, where it
clears that domain's half of the handshake. The clk half accepts no request
after either reset until it has seen the request level low.

========================== ===================================================
Item                       Value
========================== ===================================================
rst_n low, minimum         30 ns, with clk and pclk running
presetn low, minimum       30 ns, with clk and pclk running
in_valid after rst_n rises ignored at the first 4 rising edges of clk,
                           sampled from the 5th
out_valid after rst_n      may still be high until the third rising edge of
falls                      clk that follows rst_n's fall by at least 900 ps,
                           then low until new blocks arrive
APB after rst_n            a transfer that the APB half takes (at its setup
                           edge, or at the later edge at which the
                           acknowledge has returned low) from the 5th pclk
                           edge after rst_n falls up to the 2nd pclk edge
                           after the clk domain leaves reset completes with
                           pslverr and no effect; one taken from the 4th pclk
                           edge after it completes normally; between, either.
                           The clk domain leaves reset at the 4th counted clk
                           edge after rst_n rises
APB after presetn rises    a transfer may start in the first cycle; pready
                           stays low until the APB half has left reset
========================== ===================================================

``rst_n`` must rise at least 900 ps before a clk edge for that edge to count
as the first; an edge that follows the rise by less may count or not. The
900 ps are the wire delay that the constraints allow from the pin to the
synchronizer, and the counts above hold for any delay within it. A reset of the clk domain alone clears the pipeline, H, W, X,
the set in force (to all zeros), the serving bank (to 0), the index in force,
and sets the sticky reset bit. It does not change the SRAM contents. A reset of
the APB half alone ends any transfer in progress and leaves every clk-domain
register as it was; a command that the clk half had already carried out
stays done, so software reads the status register to learn the serving bank
and the set in force.

Modes
-----

================= ======= ========= ============================================
Mode              scan_en scan_mode Clocks
================= ======= ========= ============================================
func              0       0         clk 903.5 ps, pclk 10 ns
shift             0 or 1  1         clk and pclk 10 ns
================= ======= ========= ============================================

Every flip-flop is on a scan chain except the flip-flops of the asynchronous
reset synchronizers, which have an asynchronous clear and no scan twin. Every
clock gate takes ``scan_en`` on its test enable, so all registers shift while
``scan_en`` is high. ``scan_mode`` high selects the reset pins, not the
synchronizer outputs, as the domain resets, and holds the copied resets
inactive. Each tile has two chains of the clk domain. The top has its own two
chains, 16 in the clk domain and 17 in the pclk domain, so no chain mixes
clocks. The chains run from ``scan_in[i]`` to ``scan_out[i]``; chains ``2t``
and ``2t + 1`` run through tile ``t``. ASAP7's scan flip-flop has only an
inverted output, so the data seen at ``scan_out`` depends on the number of
inversions along the chain; the shift test checks each chain against its
netlist.

Floorplan
---------

The tile is square and sized from its synthesized cell area with scan flops
at 54% utilization: 3,246 um2 of cells give a core of 77.76 um and a die of
79.92 um. The window register file is placed as one region directly south of
the feeder pins, with the product generators below it (lane 0 west to lane 5
east), the kernel sums further south and the code registers along the south
edge. Feeder, set and scan pins are on the north edge, code pins on the south
edge in lane order, and ``xchg_in`` and ``xchg_out`` at matching heights on
the west and east edges. The tile routes on M1 to M6 and has its supply pins
on M6.

The tile's timing views have scalar setup, hold and insertion arcs, which
hold only for the input slew at which they were taken. The tile and the top
therefore agree on one input slew: 180 ps at every data pin of a tile. The
top's longest nets into a tile, an F0 bit to the fourth tile that reads it
(about 270 um) and W's wires to tile 0, take about 370 ps of slew at SS over
their whole length unbuffered, and are cut by the top's repair into
segments of 100 to 150 um, about 130 ps at SS; 180 ps leaves room for the
routed nets, which came out up to 26% slower than placement estimated them.
For its own timing the tile drives each data pin from a BUFx4 through
46 fF of wire for setup, about 180 ps at the pin at SS, and from the BUFx4
alone for hold, about 15 ps, so the driver's delay through the wire, about
80 ps, is counted on top of the input budget. Its views are written without
the drivers, whose delay would enter every arc, at 180 ps for setup and
15 ps for hold, since a slower input delays the tile's first stages: each
arc then errs on the safe side for any input between the two. The views give each data pin a
max_transition of 180 ps, and the clock pin, which the trunk drives, the
kit's 320 ps. The top repairs the nets into the tiles to 180 ps at
placement and after the tree, before and after its hold repair, with its
30% slew margin; sign-off judges the tile pins by the views' limits, and
flat timing across the hierarchy times the slew that remains.

The views' setup and hold arcs carry the tile's 5% derate. OpenROAD's model
writer leaves the derate out, which made the hold arc of ``rst_n`` 10 ps
short at FF (59.1 ps against the 69.3 ps that the tile's own timing asks
for), so each input's arcs are raised by the difference between its worst
slack with the derate and without it: up to 11.5 ps of hold at FF and
22.7 ps of setup at SS. The fast view is written with the clock pin at
23 ps, the slew that the trunk gives it at FF, which adds about 5 ps to the
hold arcs; the slow and typical views take the clock pin at 0 ps, which errs
on the safe side for the setup arcs but leaves their clock-to-output arcs
short by what the trunk's slew adds to the tile's clock tree. Flat timing
across the hierarchy, which times the trunk's own slew, covers the paths out
of the tiles.

The top's hand-off views are written from its func constraints without the
drivers in the same way, and carry the derate in the same way. Each input is
taken at a stated slew of its class: the setup arcs, the late clock paths
and the clock-to-output tables at the upper slew, and the hold arcs and the
early clock paths at 0 ps, so that each arc errs on the safe side for any
input slew up to the upper one, which is the pin's max_transition. The upper
slews are 40 ps at SS and 20 ps at FF on ``clk`` and ``pclk`` and on the
sample and APB pins, and 150 ps at SS and 50 ps at FF on the reset and test
pins (``rst_n``, ``presetn``, ``scan_in``, ``scan_en``, ``scan_mode``), which
fan out across the die. Each lies above the slew that the constraints' BUFx4
gives at every input of its class at that corner, so the views also cover
the drive at which the top is signed off.

Each of the top's ports meets only buffers or inverters at its pin. After
global placement, every port whose net reaches anything else (a gate, a
register, a tile, or more than one cell) gets a buffer at the core's point
nearest its pin, and the net between pin and buffer is kept from repair;
the other ports' nets reach a single buffer or inverter already, placed by
synthesis or by the placer's repair. Longer nets behind a port's first
cell are repaired like any other net.

The top is derived from the tile's outline.

=========== ========== ===================================================
Item        Size       Derivation
=========== ========== ===================================================
tile pitch  90.288 um  tile plus a channel, on the 0.432 um track grid
channel     10.368 um  12 um or less, from the lane's area budget
west end    45.36 um   two stacked SRAMs (16.72 um wide) and the register
                       block
north band  41.04 um   F0, H and the set broadcast; about 900 wires cross
                       each channel
south band  34.56 um   O above the output pins
die         767.664 x  width from the row, height a fifth of it (4.94:1)
            155.52 um
=========== ========== ===================================================

Both SRAMs are mirrored so that their pins face east, towards the set store.
The top routes on M1 to M7; M8 and M9 carry power only.

The repeater registers stand where the pipeline puts them, each group held
to a placement region in the rows next to the tile row: the middle set
register midway between the SRAMs' read pins and the second half register,
each half register over the middle of its four tiles, and W in the south
band below the channel between tiles 3 and 4, midway between tile 7's east
edge and tile 0's west edge. The rows within 1.35 um of a tile are left
empty, one row more than the tiles' halo, because the core grid's M5 straps
stop at the halo and would not reach the VSS rail of the first row.

Power
-----

Each tile has M1 and M2 followpin rails and M5 and M6 straps, and brings its
grid out as M6 pins. The top joins them with M7 straps and carries a mesh on
M8 and M9. The static drop budget of 2% per rail is split into 1.6% for the
top and 0.4% for the tile, because a tile draws about 10 mW (about
1.9 W/mm2) and most of the drop lies between the bumps and the tiles' pins.

Bumps are modelled as one 16 um pad per rail every 40 um in x and y, VDD and
VSS staggered by 20 um, each pad feeding the M9 straps of its rail beneath it
at points 2 um apart. At a 50 um pitch the estimate exceeded the top's 1.6%
share, so 40 um is the stated pitch. Each SRAM is counted at 1.5 mW.

RTL freeze
----------

The RTL is frozen at commit ``e18f84d``. The tile's synthesized netlist, with
every flop counted as its scan twin, has 24,520 cells and 3,246.0 um2 of cell
area (the outline step of the tile's flow); at 54% utilization that gives a
core of 77.76 um square and a die of 79.92 um square, 53.7% on the outline
snapped to the placement grid. From the freeze, coverage runs in CI at both
levels, and every later RTL change cites a report, a review finding or a
failing test.
