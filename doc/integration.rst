Catbird-VPC integration
=======================

Catbird-VPC is the transmit second-order Volterra precompensator of one
53.125 GBd PAM4 lane, hardened on ASAP7 as one block, ``catbird_vpc``. Each
cycle of ``clk`` it takes a block of 48 samples on its north edge and returns
48 DAC codes on its south edge in the serializer's lane order. Kernel sets are
loaded through an APB port on the west edge, on the separate clock ``pclk``.
Inside, eight identical hardened tiles (``vpc_tile``) sit in one row, and the
two kernel-set SRAMs (``fakeram7_128x64``) and the register block sit at the
west end. The chip places the top as a hard macro. The tile's views are handed
off as well, for timing the block flat.

Every measured figure below stands in a table that ``make integration-figures``
generates from the hand-off views and the last sign-off run of each level,
and names its run:

.. include:: integration_figures.rst
   :start-after: .. begin runs
   :end-before: .. end runs

Figures that rest on the SRAM's typical-only view are marked as estimates.
The kernel-set SRAM has a typical view only, which sign-off times at both
corners with a 10% derate on it. No port arc passes through an SRAM, because
the SRAMs sit behind the set store's registers and behind the APB handshake.

Changes since release 1.2
-------------------------

Release 1.3 keeps every port, budget, reset rule and the ten-cycle latency
of release 1.2, and changes no function at the ports. Five things change for
a chip that took release 1.2.

``in_samples`` is now sampled on every rising edge of ``clk``, and
``in_valid`` goes to a single register instead of the
enables of 48 clock gates along the row, so its input pin carries one
register's load. While ``in_valid`` is low the block's input registers
follow the sample pins. Their clock costs about 1 mW at TT while the stream
is idle, and pins that change during bubbles cost about 2 mW more with
random data, so a source that holds ``in_samples`` still while ``in_valid``
is low saves that part. The power figure below comes from a workload in
which every cycle carries a block, where nothing changes.

The tile's Liberty views now give each data pin a max_transition of 180 ps
(it was the kit's 320 ps), and their arcs are taken at 180 ps for setup and
15 ps for hold, the slews between which they hold. The clock pin keeps
320 ps. Inside the block the top holds every net into a tile to that limit.
A chip that times the block flat with the tile's views must do the same on
any net of its own that it adds into a tile.

The block's ports are no longer all buffered. Each port meets only buffers
or inverters at its pin, as the specification's Floorplan gives, where
release 1.2 gave every port a buffer of its own; an output's delay rises
with its load as its driving cell's does. The block's Liberty views give both the input
loads and the output delays, and its output budgets hold at the 5 fF load
that its constraints set on every output.

The setup and hold arcs of the Liberty views, the block's and the tile's,
now include the 5% derate that sign-off applies inside the block, as Views
below describes. Release 1.2's arcs left it out and were up to 11.5 ps
optimistic for hold at FF and 22.7 ps for setup at SS.

The block's own Liberty views are now taken at stated input slews and limit
each input to the slew at which its arcs hold, as Views below gives. Release
1.2's views took every input at 0 ps and allowed the kit's 320 ps.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder a level (``build/handoff/catbird_vpc`` and ``build/handoff/vpc_tile``).
The top's views come from its last repair round, the tile's from its routed
run. Each stage keeps a stamp of its inputs' content and reruns only when they
change.

================ ================================ ==========================================================
View             Top file                         How it is made
================ ================================ ==========================================================
GDS              ``catbird_vpc.gds``              The final stage's stream, with the tiles' layout merged
                                                  in. The SRAM cells are empty, because the platform's
                                                  ``fakeram7_128x64`` has no layout.
abstract LEF     ``catbird_vpc.lef``              Written from the database by ``flow/handoff/abstract.tcl``
                                                  with every signal pin, the M8 and M9 supply straps as
                                                  pins, and M1 to M7 obstructed over the whole die.
netlist          ``catbird_vpc.v``                The final stage's netlist, without fill, tap and decap
                                                  cells. Tiles and SRAMs are instances.
SPEF             ``catbird_vpc.spef``             The final stage's extraction of the top's own nets. The
                                                  tiles' nets are in the tile's SPEF.
constraints      ``catbird_vpc_func.sdc``,        ``constraints/catbird_vpc.sdc`` read as sign-off reads the
                 ``catbird_vpc_shift.sdc``        mode, with the extraction loaded at both corners and the
                                                  tree counted as built, then written back by ``write_sdc``.
                                                  Driving cells and loads are kept.
Liberty          ``catbird_vpc_slow.lib`` (SS),   ``write_timing_model`` on the func constraints with stated
                 ``catbird_vpc_fast.lib`` (FF)    input slews in place of their driving cells, in a session
                                                  with that corner alone (``flow/handoff/liberty.tcl``).
scan chains      ``catbird_vpc_scan_chains.txt``  One line a chain (chain, flops, 1 if ``scan_out`` shows
                                                  the data inverted), traced through the hand-off netlists.
source record    ``catbird_vpc_source.txt``       The flow variant, the commit of the checkout and the
                                                  sha256 of the database files that the views came from.
================ ================================ ==========================================================

The tile's folder holds the same files under ``vpc_tile``, except that its
abstract LEF and its Liberty at SS, TT and FF are those of ``make tile-views``,
against which the top was built. The SRAM's own views are the platform's
(``lef/fakeram7_128x64.lef`` and ``lib/NLDM/fakeram7_128x64.lib`` under
``$FLOW_HOME/platforms/asap7``).

The Liberty views model the block from its pins. ``write_timing_model`` sets
the port delays, loads and derates of the constraints aside. Each input's
setup and hold arcs then get the block's 5% derate back, as the difference
between the input's worst slack with the derate and without it, so the check
arcs carry the on-chip variation inside the block and the chip must not
derate them again. The clock-to-output tables and the insertion delays carry
no derate, and the chip derates those as it does its own cells. No arc
carries clock uncertainty.

Each view takes every input at a stated slew of its class in place of the
constraints' BUFx4: its setup arcs, late clock paths and clock-to-output
tables at the upper slew, and its hold arcs and early clock paths at 0 ps.
Each arc then errs on the safe side for any input slew up to the upper one,
which the view gives the pin as its max_transition. The chip must keep every
input within it; a slower input makes the arcs optimistic. Each upper slew
lies above what the constraints' BUFx4 gives at that corner on every pin of
its class, so the block's own budgets, which assume that driver, fit within
it. The specification, Floorplan, states the slews:

.. include:: integration_figures.rst
   :start-after: .. begin slews
   :end-before: .. end slews

Each output has one clock-to-output table
against load, the late one, so a hold check at the chip's capture of
``out_codes`` or ``prdata`` must not rely on it. The block's constraints hold
every output to a minimum output delay of 0, which sign-off checks.

``make check-lef`` holds both abstracts to the pin sides of the interface
description and to the layers below. ``make integration-figures`` then
rewrites ``doc/integration_figures.rst``, and stops without writing it when an
input or a figure is missing or the sign-off report is of another database.
It is run after ``make signoff``.

Clocks
------

``clk`` is the sample clock and ``pclk`` the APB clock. The two are
asynchronous in the func mode, and every APB command crosses between them
through one four-phase handshake. Each clock enters on one pin and is buffered
inside the block, ``clk`` to the tiles' clock pins, the SRAMs and the top's
registers, ``pclk`` to the APB half of the register block.

.. include:: integration_figures.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The insertion delays are the Liberty views' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs as the model writer gives them: the first taken
at the clock pin's lower slew and the second at its upper one, both without
the 5% derate. The writer chooses the sink of least and of most latency,
counting at a tile's clock pin the tile view's own insertion, and writes
only the delay from the block's clock pin to that sink. On ``clk`` the sink
of most latency is a tile's clock pin, so the max arc leaves out the tile's
own insertion and comes out below the min arc; the latency at that sink,
rising edge, is 450.5 ps at SS and 274.1 ps at FF (``make
top-clock-insertion`` on release 1.3's sign-off run). On ``pclk``, whose
sinks are all the top's registers, the two arcs are the least and the most
latency. The port budgets count from the mean arrival at the top's own
registers, not from the pin. In the constraints each budget names the clock pin of the
register nearest that mean at both corners (``-reference_pin``). The chip
meets a budget when its register at the far end of the path sees the clock at
the block's mean arrival and its own wire and logic fit the input or output
delay. The Liberty views state the same paths from the clock pin: a setup
figure is the time the data must arrive before the edge at ``clk`` or
``pclk``, a negative one a time after it.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the APB half. Both are active
low and may be asserted asynchronously. Each is released inside the block
through a two-stage synchronizer of its own clock, so the chip needs no
synchronizer of its own in front of them.

=============================== ===============================================
Rule                            Value
=============================== ===============================================
``rst_n`` low                   at least 30 ns, with ``clk`` and ``pclk``
                                running
``presetn`` low                 at least 30 ns, with ``clk`` and ``pclk``
                                running
``rst_n`` release               the specification, Resets, gives how ``clk``
                                edges count from the release
order                           either reset alone, or both, asserted and
                                released in any order
``in_valid`` and ``out_valid``   the specification, Resets
around a reset
wire delay from the pin         at most 900 ps to the synchronizer, no hold
                                check (the constraints' set_max_delay)
=============================== ===============================================

A reset of the clk domain alone keeps the SRAM contents. APB transfers made
while the APB half sees the clk domain in reset complete with ``pslverr``, as
the specification, Resets, describes. ``scan_mode`` must be held low in
functional operation. While it is high, ``rst_n`` and ``presetn`` act on their
domains directly, past the synchronizers, so the tester holds them high except
when it means to reset.

Samples and codes
-----------------

``in_samples`` carries sample k at bits 8k+7 to 8k with ``in_valid``, and
``out_codes`` carries code k at bits 8k+7 to 8k with ``out_valid``, ten cycles
later. Both buses run from west to east in lane order, each tile's 48 bits
lying directly above and below it. The budgets are 45% of the period from the
pre-emphasis filter, which is adjacent, and 65% to the serializer's retiming
flops, which sit across the die. The ports are timed against ``clk`` alone.

.. include:: integration_figures.rst
   :start-after: .. begin lanes
   :end-before: .. end lanes

.. include:: integration_figures.rst
   :start-after: .. begin inputs
   :end-before: .. end inputs

.. include:: integration_figures.rst
   :start-after: .. begin outputs
   :end-before: .. end outputs

The setup and hold figures are the largest over the bits and both data
edges. The clock-to-output figures are the least and the most over the bits,
at the load of the constraints.

APB
---

The APB port is an APB slave on ``pclk`` with a 12-bit byte address, 32-bit
data and byte strobes. Its registers and their behaviour are given in the
interface description. The port takes a transfer in its setup phase and holds
``pready`` low until the clk domain has acknowledged it or the APB half sees
the clk domain in reset, so ``penable`` is never read. The interface description, APB timing, gives the length of a
transfer. The APB ports'
budgets count from the mean arrival of ``pclk``, and stand with their Liberty
figures in the tables of input and output budgets above. The APB pins lie on
the west edge below the SRAMs, and the scan pins at the height of the north
band.

.. include:: integration_figures.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid ends in a
mesh on M8 and M9, which the abstract gives as pins, and the chip feeds it from
bumps above the block.

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The drop analysis takes one 16 um bump per rail every 40 um in x and y, VDD
and VSS staggered by 20 um, each feeding the M9 straps of its rail beneath it.
At a 50 um pitch the top exceeded its share, so the chip must bump the block
at 40 um or closer. Of the 2% static drop allowed per rail, the block takes
all of it between the bumps and the cells, 1.6% in the top's grid and 0.4% in
the tiles. The chip's package and bump drop come on top of that. Each SRAM is
counted at 1.5 mW, so the top's drop is an estimate.

.. include:: integration_figures.rst
   :start-after: .. begin drop
   :end-before: .. end drop

Scan
----

Every flip-flop of the block is on a scan chain except those of the two reset
synchronizers. Chains ``2t`` and ``2t + 1`` run through tile ``t``, chain 16
holds the top's clk registers and chain 17 its pclk registers, so no chain
mixes clocks. Every chain starts at ``scan_in[i]`` and ends at
``scan_out[i]`` on the west edge.

.. include:: integration_figures.rst
   :start-after: .. begin chains
   :end-before: .. end chains

The tester shifts at 100 MHz with ``scan_mode`` high for the whole test and
``scan_en`` high while it shifts. ``clk`` and ``pclk`` both run at 10 ns from
one tester edge, which is what the shift constraints time. The sample and code
ports are held still while the tester shifts and are not timed in the shift
mode. ASAP7's scan flip-flop has only an inverted output, so the data seen at
``scan_out`` depends on the inversions along the chain, as the table gives.

.. include:: integration_figures.rst
   :start-after: .. begin shift
   :end-before: .. end shift

Floorplan and layers
--------------------

The abstract obstructs every routing layer of the top over the whole die, so
no signal of the chip can cross the block on any layer. M8 and M9
carry the block's mesh and are given as supply pins. Every signal pin lies on
the die edge, on M5 on the north and south edges and on M4 on the west edge,
and is reached from outside the outline on its own layer. The east edge has
no pins. The block sets no keep-out outside its outline. The tile's
abstract leaves M7 to M9 free, where the top's M7 straps and its mesh pass
over the tiles.

.. include:: integration_figures.rst
   :start-after: .. begin layers
   :end-before: .. end layers

Sign-off
--------

The sign-off verdict of each level stands in the table of runs. The block is
handed off from the best routed database until the top's verdict reads PASS,
and the worst paths below show what is still open.

.. include:: integration_figures.rst
   :start-after: .. begin slack
   :end-before: .. end slack
