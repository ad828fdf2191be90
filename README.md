# Catbird-VPC

Catbird-VPC is the transmit second-order Volterra precompensator of one
53.125 GBd PAM4 lane, built on ASAP7 at 1.107 GHz (903.5 ps). Each cycle it
takes a block of 48 signed 8-bit samples and returns 48 corrected 8-bit DAC
codes, one block per cycle with no stalls. Eight identical hardened tiles of
six lanes sit in one row under a top level that holds the feeder, a
kernel-set store of two 128 x 64 SRAMs and an APB register block.

![Routed top level of release 1.3 (round eco3 of the views run at commit 5b6f4df): eight tiles in a row, SRAMs at the west end, F0 blue along the north band, O green along the south band, trunk buffers black, placement regions red](runs/catbird_vpc_release13_views_final.png)

**Status: release 1.2 is the signed-off release (tag `v1.2`); the main line
holds release 1.3's changes, which are not yet signed off.** Release 1.2 was
signed off at both levels by one `make signoff` from an empty build folder:
a fresh clone of commit `4762e65`, with `build/` linked to an empty folder,
ran `make signoff SIGNOFF_RECORD=--record` in one piece in 3 h 58 min and
ended SIGNOFF PASS for `signoff/vpc_tile.toml` and `signoff/catbird_vpc.toml`
(signoff 1.6d), with every project check passing
(`runs/catbird_vpc_clean_run.rst`). `signoff run --release` on its build
folder passes at both levels (tile 28 checks, top 30). The table below gives
release 1.2's figures.

**Release 1.3, in progress, not signed off.** F0 loads on every edge, so
`in_valid` reaches only `feed_valid`; the tile is timed and its views are
written at one input slew at its data pins (180 ps for setup, 15 ps for
hold); the leaf mend caps a buffer at 32 registers; the tree stage's hold
repair may use the kit's hold delay cells; the Liberty views carry the 5%
derate in their setup and hold arcs; the top's ports have no buffers of
their own; and the top's Liberty views are taken at stated input slews
(40 ps at SS and 20 ps at FF on the clock, sample and APB pins, 150 and
50 ps on the reset and test pins), which are also each pin's
max_transition. Its last run (`runs/catbird_vpc_release13_views.rst`, a
fresh clone with an empty build folder: the flow at `bf03c5b`, then
`make signoff SIGNOFF_RECORD=--record` at `5b6f4df`, which kept every flow
stage) signed the tile off, also with `--release`. The top's sign-off reads
SIGNOFF OPEN: `electrical` fails on the two items in `signoff/pending`,
five ports (`presetn`, `psel`, `scan_out[0]`, `scan_out[16]`,
`scan_out[17]`) that meet logic without a buffer and one buffer input of
324.6 ps at SS against 320 ps; every other check passed (setup +42.2 ps at
SS, hold +14.5 ps at FF, clock slew 31.1 ps at TT, 9,523 cells,
1,384.8 um2, 114.2 mW), and so did every project check. The top's
`signoff run --release` fails on the two pending items alone.

**RTL freeze.** The RTL was frozen at commit `e18f84d`. The tile's
synthesized netlist, with every flop counted as its scan twin, has 24,520
cells and 3,246.0 um2 of cell area; at 54% utilization that gives a 77.76 um
square core and a 79.92 um square die. One RTL change followed, citing the
top's sign-off report: F0 has one clock gate a lane instead of one a slice
(`runs/catbird_vpc_trunk.rst`, review findings G1 to G5). Release 1.3 makes
a second, citing the flat timing of release 1.2 and attempt seven: F0 loads
on every edge, and its gates open from registers (review findings F1 to F6).

## Targets and results

Figures come from the one-piece sign-off run at commit `4762e65`
(`runs/catbird_vpc_clean_run.rst`), which gave the same figures as the
pieced run at `ab69ff9`: the sign-off of both levels
(`runs/vpc_tile_signoff_excerpt.txt`, `runs/catbird_vpc_signoff_excerpt.txt`,
`runs/signoff.csv`) and the project's checks that `make signoff` runs after
them. Figures that rest on the SRAM's typical-only view are estimates.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Specification | Measured | Run |
|---|---|---|---|
| Tile setup slack at 903.5 ps | >= 0 | +87.1 ps (SS) | tile sign-off |
| Tile hold slack | >= 0 | +9.9 ps (FF) | tile sign-off |
| Tile static drop | 0.4% per rail | 0.25% | tile sign-off |
| Tile die area | 6,400 um2 at most | 6,387.2 um2 | tile sign-off |
| Tile DRC, LVS, equivalence, gate-level simulation | clean | clean | tile sign-off |
| Tile power (workload, TT) | | 11.58 mW | tile sign-off |
| Tile cells | about 26,000 | 24,520 synthesized, 26,488 placed | tile sign-off |
| Tile utilization | 54% at RTL freeze | 57.1% routed | `check_targets` |
| Window register file region | under 20% of the tile | 10.5% | `check_targets` |
| SLVT share | 35% at each level | tile 26.2%, top 11.8% | `check_targets` |
| Throughput | 100% | 100% | bench `workload` |
| Latency | 13 cycles at most | 10 cycles | bench `workload` |
| Coverage, lines and branches | 90% | 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 30/30 and 18/20, tile 29/30 and 17/18 | sign-off `mutants` |
| Top outline | about 5:1 | 767.664 x 155.52 um, 4.94:1 | `check_targets` |
| Top die area | 119,400 um2 at most | 119,387 um2 | top sign-off |
| Channels between tiles | 12 um or less | 10.368 um | `check_targets` |
| Top cells | about 11,000 (corrected to the measured size) | 5,893 synthesized, 10,823 placed | top sign-off, final report |
| Top setup slack at 903.5 ps | >= 0 | +19.4 ps (SS), +119.0 (TT), +171.8 (FF) | top sign-off |
| Top hold slack | >= 0 | +14.4 ps (FF), +23.6 (TT), +39.1 (SS) | top sign-off |
| Top shift mode (10 ns) | >= 0 | setup +553.7 ps, hold +14.4 ps | top sign-off |
| Top port-register skew, clock slew (TT) | 45.2 ps, 60 ps | 15.2 ps at SS (0 of 770 over), 58.6 ps at a register of H | top sign-off |
| Top slew, capacitance | Liberty limits (320 ps, tile inputs too) | 0 pins over, worst 298.7 ps at SS | top sign-off |
| Top static drop | 1.6% per rail | VDD 0.77%, VSS 1.18% (estimate) | top sign-off |
| Top power (workload, TT) | | 111.7 mW (estimate) | top sign-off |
| Top DRC, LVS, equivalence, gate-level simulation, crossings | clean | clean, 0 router violations | top sign-off |
| Flat timing across the hierarchy (own script) | >= 0 | setup +3.6 ps at SS in func (in_valid to F0 slice 0's gate), +163.4 ps at FF; into the tiles +31.9 ps at SS; hold +33.2 ps at SS, +10.0 ps at FF; shift passes; W into tile 0 +115.1 ps; spread over all port registers 59.8 ps at SS and 31.5 ps at FF (reported) | `make check-flat` |
| F0, H, O and tile pins plus insertion (own script) | within 30 ps | 27.7 ps at SS, 20.0 ps at FF | `make check-clock` |
| Scan shift through every chain (own script) | every chain | 18 chains of the top (18,312 scan flops) and 2 of the tile, 0 cycles wrong | `make check-scan-top` |
| Hand-off abstracts (own script) | pins on their edges and layers | both levels pass | `make check-lef` |
| Reset simulation, four-state (own script) | no control output unknown after reset | passes | `tb/reset_x/run.sh` |

## Release history

| Figure | Release 1.2 (`v1.2`, `4762e65`) | Release 1.3 views run (`5b6f4df`, not signed off) |
|---|---|---|
| Sign-off | PASS at both levels | tile PASS, `--release` PASS; top OPEN, `electrical` pending (port buffers, one slew) |
| Tile setup SS / hold FF | +87.1 / +9.9 ps | +18.1 / +9.6 ps |
| Top setup SS / hold FF | +19.4 / +14.4 ps | +42.2 / +14.5 ps |
| Hold cells at the tree stage | 2,138 | 1,150 |
| Top cells, cell area | 10,823, 1,349.6 um2 | 9,523, 1,384.8 um2 |
| Clock slew at TT | 58.6 ps | 31.1 ps |
| Power at TT (workload) | 111.7 mW | 114.2 mW (tiles and SRAMs 103.2) |
| Flat setup SS, into the tiles | +3.6, +31.9 ps | +19.8 ps (inside a tile), +72.6 ps |
| Flat hold FF | +10.0 ps | +11.8 ps (into the tiles +18.4 ps) |
| Clock spread, check-clock (aim 30 ps) | 27.7 ps SS, 20.0 ps FF | 25.7 ps SS, 17.1 ps FF |
| Top views' input max_transition | 320 ps, arcs taken at 0 ps | 40 / 20 ps (SS / FF), reset and test pins 150 / 50 ps |

## Open items

- Release 1.3 is not signed off. The top's `electrical` check fails on five
  ports that meet logic without a buffer (the port-buffer change removed
  theirs) and on one slew 4.6 ps over the limit; both stand in
  `signoff/pending`. The fix changes the layout: buffer the ports whose net
  reaches anything but a register and repair the one slew, then one
  `make signoff` from an empty build folder, `signoff run --release` on both
  levels, the integration figures and the tag `v1.3`.
- The tile's slow and typical views take its clock pin at 0 ps, so their
  clock-to-output arcs are short by what the trunk's slew adds to the
  tile's own tree; the top's sign-off reads the tiles'
  outputs through them. Flat timing, which times the trunk's slew, covers
  those paths (out of the tiles +96.1 ps at SS on the views run). Taking the
  views at a stated clock slew rebuilds the top.
- Cell area (1,384.8 um2 against 1,300) and power (114.2 mW against
  111.7 mW) stay missed after three attempts
  (`runs/catbird_vpc_release13_attempts.rst`): the one-piece run at
  `f6a7352`, the port-buffer change, and lower repair margins, which global
  route's repair could not take (GRT-0183 at 15% and 20%) or put back (15%
  then 30%). The cause is the repeaters on the feeder's and the kernel-set
  store's long nets into the tiles, 5.4 mW and 380 um2. The tiles draw
  11.75 mW each against 11.58 mW before.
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
- `doc/verification.rst`: the testbench, its results, surviving mutants and
  the project's own scripts.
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
| `make top-pictures` | the pictures of the top after the tree and of the last round, in the reports folders |
| `make checks` | the project's own scripts on the routed levels: scan shift, design targets, flat timing, clock spread, hand-off abstracts |
| `make integration-figures` | the figure tables of `doc/integration.rst`, after `make signoff` |
| `make signoff` | every level rebuilt and signed off, with the project's own scripts; `SIGNOFF_RECORD=--record` writes the figures to `runs/signoff.csv` |

Each flow stage keeps a stamp of its inputs' content, so a fresh checkout
with an existing `build/` reruns only the stages whose inputs changed.
