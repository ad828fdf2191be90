# Catbird-VPC

Catbird-VPC is the transmit second-order Volterra precompensator of one
53.125 GBd PAM4 lane, built on ASAP7 at 1.107 GHz (903.5 ps). Each cycle it
takes a block of 48 signed 8-bit samples and returns 48 corrected 8-bit DAC
codes, one block per cycle with no stalls. Eight identical hardened tiles of
six lanes sit in one row under a top level that holds the feeder, a
kernel-set store of two 128 x 64 SRAMs and an APB register block.

![Routed top level of release 1.3 (round eco3 of the port-buffer run at commit 3dd920b): eight tiles in a row, SRAMs at the west end, F0 blue along the north band, O green along the south band, trunk buffers black, placement regions red](runs/catbird_vpc_release13_ports_final.png)

**Status: release 1.3 is the signed-off release (tag `v1.3`).** One
`make signoff SIGNOFF_RECORD=--record` from an empty build folder, in a
fresh clone of `3dd920b` (tag `v1.3`), rebuilt both levels and ended
SIGNOFF PASS for `signoff/vpc_tile.toml` and `signoff/catbird_vpc.toml`
(signoff 1.6d), with every project check passing
(`runs/catbird_vpc_release13_clean_run.rst`); `signoff run --release`
passes at both levels on its build folder (tile 28 checks, top 30). Its
databases, netlists and views are those of release 1.3's first, incremental
sign-off run (`runs/catbird_vpc_release13_ports.rst`), whose figures the
tables below give. Release 1.2 (tag `v1.2`, commit `4762e65`) was signed
off the same way (`runs/catbird_vpc_clean_run.rst`).

Release 1.3 against 1.2: F0 loads on every edge, so `in_valid` reaches only
`feed_valid`; the tile is timed and its views are written at one input slew
at its data pins (180 ps for setup, 15 ps for hold); the leaf mend caps a
buffer at 32 registers; the tree stage's hold repair may use the kit's hold
delay cells; the Liberty views carry the 5% derate in their setup and hold
arcs; the top buffers only the ports whose net would reach anything but a
single buffer or inverter (444 of them), and its last repair round swaps
the driver of any cell input near the slew limit; and the top's Liberty
views are taken at stated input slews (40 ps at SS and 20 ps at FF on the
clock, sample and APB pins, 150 and 50 ps on the reset and test pins),
which are also each pin's max_transition.

**RTL freeze.** The RTL was frozen at commit `e18f84d`. The tile's
synthesized netlist, with every flop counted as its scan twin, has 24,520
cells and 3,246.0 um2 of cell area; at 54% utilization that gives a 77.76 um
square core and a 79.92 um square die. One RTL change followed, citing the
top's sign-off report: F0 has one clock gate a lane instead of one a slice
(`runs/catbird_vpc_trunk.rst`, review findings G1 to G5). Release 1.3 makes
a second, citing the flat timing of release 1.2 and attempt seven: F0 loads
on every edge, and its gates open from registers (review findings F1 to F6).

## Targets and results

Figures come from release 1.3's sign-off run, `make signoff` at commit
`3dd920b` (`runs/catbird_vpc_release13_ports.rst`): the sign-off of both
levels (`runs/vpc_tile_release13_ports_signoff_excerpt.txt`,
`runs/catbird_vpc_release13_ports_signoff_excerpt.txt`, `runs/signoff.csv`)
and the project's checks that `make signoff` runs after them. The one-piece
run from an empty build folder at the same commit
(`runs/catbird_vpc_release13_clean_run.rst`) gave the same figures. Figures
that rest on the SRAM's typical-only view are estimates.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Specification | Measured | Run |
|---|---|---|---|
| Tile setup slack at 903.5 ps | >= 0 | +18.1 ps (SS) | tile sign-off |
| Tile hold slack | >= 0 | +9.6 ps (FF) | tile sign-off |
| Tile static drop | 0.4% per rail | 0.23% | tile sign-off |
| Tile die area | 6,400 um2 at most | 6,387.2 um2 | tile sign-off |
| Tile DRC, LVS, equivalence, gate-level simulation | clean | clean | tile sign-off |
| Tile power (workload, TT) | | 11.75 mW | tile sign-off |
| Tile cells | about 26,000 | 24,520 synthesized, 26,392 placed | tile sign-off |
| Tile utilization | 54% at RTL freeze | 57.0% routed | `check_targets` |
| Window register file region | under 20% of the tile | 10.5% | `check_targets` |
| SLVT share | 35% at each level | tile 26.3%, top 13.0% | `check_targets` |
| Throughput | 100% | 100% | bench `workload` |
| Latency | 13 cycles at most | 10 cycles | bench `workload` |
| Coverage, lines and branches | 90% | 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 30/30 and 17/20, tile 29/30 and 17/18 | sign-off `mutants` |
| Top outline | about 5:1 | 767.664 x 155.52 um, 4.94:1 | `check_targets` |
| Top die area | 119,400 um2 at most | 119,387 um2 | top sign-off |
| Channels between tiles | 12 um or less | 10.368 um | `check_targets` |
| Top cells | about 11,000 (corrected to the measured size) | 5,896 synthesized, 9,729 placed | top sign-off, final report |
| Top setup slack at 903.5 ps | >= 0 | +88.8 ps (SS), +175.3 (TT), +203.0 (FF) | top sign-off |
| Top hold slack | >= 0 | +15.0 ps (FF), +23.9 (TT), +40.2 (SS) | top sign-off |
| Top shift mode (10 ns) | >= 0 | setup +584.4 ps, hold +15.0 ps | top sign-off |
| Top port-register skew, clock slew (TT) | 45.2 ps, 60 ps | 22.8 ps at SS (0 of 770 over), 29.4 ps at a register of H | top sign-off |
| Top slew, capacitance | Liberty limits (320 ps; tile data inputs 180 ps) | 0 pins over, worst 155.4 ps at SS at a tile input | top sign-off |
| Top static drop | 1.6% per rail | VDD 0.78%, VSS 1.18% (estimate) | top sign-off |
| Top power (workload, TT) | | 114.3 mW (estimate) | top sign-off |
| Top DRC, LVS, equivalence, gate-level simulation, crossings | clean | clean, 0 router violations | top sign-off |
| Flat timing across the hierarchy (own script) | >= 0 | setup +19.8 ps at SS in func (inside tile 7), +210.1 ps at FF; into the tiles +125.3 ps and out of them +116.8 ps at SS; hold +36.0 ps at SS, +11.8 ps at FF; shift passes; W into tile 0 +186.9 ps; spread over all port registers 47.6 ps at SS and 31.0 ps at FF (reported) | `make check-flat` |
| F0, H, O and tile pins plus insertion (own script) | within 30 ps | 24.7 ps at SS, 16.4 ps at FF | `make check-clock` |
| Scan shift through every chain (own script) | every chain | 18 chains of the top (18,314 scan flops) and 2 of the tile, 0 cycles wrong | `make check-scan-top` |
| Hand-off abstracts (own script) | pins on their edges and layers | both levels pass | `make check-lef` |
| Reset simulation, four-state (own script) | no control output unknown after reset | passes | `tb/reset_x/run.sh` |

## Release history

| Figure | Release 1.2 (`v1.2`, `4762e65`) | Release 1.3 (`v1.3`, `3dd920b`) |
|---|---|---|
| Sign-off | PASS at both levels, `--release` PASS | PASS at both levels, `--release` PASS |
| Tile setup SS / hold FF | +87.1 / +9.9 ps | +18.1 / +9.6 ps |
| Top setup SS / hold FF | +19.4 / +14.4 ps | +88.8 / +15.0 ps |
| Hold cells at the tree stage | 2,138 | 1,089 |
| Top cells, cell area | 10,823, 1,349.6 um2 | 9,729, 1,397.3 um2 |
| Top port buffers | every port | 444 ports |
| Clock slew at TT | 58.6 ps | 29.4 ps |
| Power at TT (workload) | 111.7 mW | 114.3 mW (tiles and SRAMs 103.2) |
| Flat setup SS, into the tiles | +3.6, +31.9 ps | +19.8 ps (inside a tile), +125.3 ps |
| Flat hold FF | +10.0 ps | +11.8 ps (into the tiles +18.7 ps) |
| Clock spread, check-clock (aim 30 ps) | 27.7 ps SS, 20.0 ps FF | 24.7 ps SS, 16.4 ps FF |
| Top views' input max_transition | 320 ps, arcs taken at 0 ps | 40 / 20 ps (SS / FF), reset and test pins 150 / 50 ps |

## Open items

- The tile's slow and typical views take its clock pin at 0 ps, so their
  clock-to-output arcs are short by what the trunk's slew adds to the
  tile's own tree; the top's sign-off reads the tiles'
  outputs through them. Flat timing, which times the trunk's slew, covers
  those paths (out of the tiles +116.8 ps at SS on release 1.3's sign-off
  run). Taking the views at a stated clock slew rebuilds the top.
- The top views' `max_clock_tree_path` on `clk` is the delay to a tile's
  clock pin without the tile's own insertion: 217.8 ps at SS, where the
  latency at that sink is 450.5 ps (274.1 ps at FF against 133.1). The model
  writer chooses the sink by its full latency and writes only the part up to
  the pin (`make top-clock-insertion` on release 1.3's sign-off run;
  integration notes, Clocks). The views are not corrected.
- Cell area (1,397.3 um2 against 1,300) and power (114.3 mW against
  111.7 mW) stay missed after three attempts
  (`runs/catbird_vpc_release13_attempts.rst`): the one-piece run at
  `f6a7352`, the port-buffer change, and lower repair margins, which global
  route's repair could not take (GRT-0183 at 15% and 20%) or put back (15%
  then 30%). The cause is the repeaters on the feeder's and the kernel-set
  store's long nets into the tiles, 5.4 mW and 380 um2. The tiles draw
  11.75 mW each against 11.58 mW before. The 444 port buffers of release
  1.3's sign-off run brought the top from 9,523 cells and 1,384.8 um2 on
  the views run to 9,729 cells and 1,397.3 um2.
- The tile's setup is +18.1 ps at SS (release 1.2: +87.1 ps), because its
  input paths now count a BUFx4 through 46 fF on top of the budget.
- Review findings still open in `doc/design_review.rst`: C4, C6 and T6; F1
  (the `in_reset` mutants cannot be seen at the ports; sign-off's mutants
  drew it again as survivor 104).

## Documents

- `doc/specification.rst`: function, kernel set, pipeline, clocks, resets,
  modes, floorplan and power.
- `doc/interface.rst`: ports, registers, APB behaviour and the outcome of
  requests that meet.
- `doc/verification.rst`: the testbench and the extra bench, their results,
  surviving mutants and the project's own scripts.
- `doc/design_review.rst`: the review of the plan and what covers each
  finding.
- `doc/integration.rst`: views, clocks, resets, port budgets, power, scan
  and keep-outs for chip integration, with tables generated from the
  hand-off views (`make integration-figures`).
- `runs/`: the run table (`runs/runs.csv`), a record of each run that decided
  something, layout pictures and report excerpts.

## Tools

The build needs the tools of the `chip` machine image: OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3. Sign-off is the installed
`signoff` command, which the project needs and does not carry. Results go to
`build/`, which may be a link to a cache folder.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it uses, then `make ci` |
| `make ci` | bench, mutants and early sign-off at both levels, the tile to global placement, the top's synthesis, the reset simulation |
| `make tile-final` | the tile from RTL to routed database and GDS |
| `make tile-views` | the tile's LEF and Liberty (SS, TT, FF) for the top |
| `make top-final` | the top from RTL to routed database and GDS (variant `base`), after the tile and its views; `TOP_EARLY_VIEWS=1` places the top against an abstract of the tile after its tree instead |
| `make top-eco-final`, `make top-eco2-final`, `make top-eco3-final` | the repair rounds on the routed top, each with its final database, parasitics and GDS (sign-off reads eco3) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL`: GDS, abstract LEF, netlist, SPEF, per-mode constraints, Liberty (top at SS and FF, tile at SS, TT and FF), scan chains and a source record |
| `make top-port-slews` | the slews that the constraints' BUFx4 gives at the top's inputs on the last round, at SS and FF, for the run records |
| `make top-clock-insertion` | the clock insertion that the top's views write and the full latency at the sink that each arc chooses, at SS and FF, for the run records and the integration notes |
| `make top-pictures` | the pictures of the top after the tree and of the last round, in the reports folders |
| `make checks` | the project's own scripts on the routed levels: scan shift, design targets, flat timing, clock spread, hand-off abstracts |
| `make integration-figures` | the figure tables of `doc/integration.rst`, after `make signoff` |
| `make signoff` | every level rebuilt and signed off, with the project's own scripts; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv` |

Each flow stage keeps a stamp of its inputs' content, so a fresh checkout
with an existing `build/` reruns only the stages whose inputs changed.
