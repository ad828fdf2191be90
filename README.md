# Catbird-VPC

Catbird-VPC is the transmit second-order Volterra precompensator of one
53.125 GBd PAM4 lane, built on ASAP7 at 1.107 GHz (903.5 ps). Each cycle it
takes a block of 48 signed 8-bit samples and returns 48 corrected 8-bit DAC
codes, one block per cycle with no stalls. Eight identical hardened tiles of
six lanes sit in one row under a top level that holds the feeder, a
kernel-set store of two 128 x 64 SRAMs and an APB register block.

![Routed top level (round eco2): eight tiles in a row, SRAMs at the west end, F0 blue along the north band, O green along the south band, trunk buffers black, placement regions red](runs/catbird_vpc_final.png)

**Status: release 1.0, signed off at both levels, with two of the project's
own checks failing.** `signoff run signoff/vpc_tile.toml` and
`signoff run signoff/catbird_vpc.toml --record` both end SIGNOFF PASS
(signoff 1.6d), the top on repair round eco2 of the first run with the
designed clock trunk (commit `cc7f451` for the flow and RTL, run record
`runs/catbird_vpc_trunk.rst`). Release 1.0 is built from those scripts. Two
of the project's own checks still fail and stand in `signoff/pending`: the
clock spread across the hierarchy (`flat_timing`, whose setup and hold pass)
and the 30 ps aim for F0, O and the tiles' pins (`clock_spread`). Three more
attempts at the trunk are recorded in `runs/catbird_vpc_trunk_attempts.rst`
(scripts on branch `trunk-trials`): none reached sign-off, and the release
does not contain them.

**RTL freeze.** The RTL was frozen at commit `e18f84d`. The tile's
synthesized netlist, with every flop counted as its scan twin, has 24,520
cells and 3,246.0 um2 of cell area; at 54% utilization that gives a 77.76 um
square core and a 79.92 um square die. One RTL change followed, citing the
top's sign-off report: F0 has one clock gate a lane instead of one a slice
(`runs/catbird_vpc_trunk.rst`, review findings G1 to G5).

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`:
the tile's whole sign-off run (`runs/vpc_tile_signoff_excerpt.txt`) and the
top's whole sign-off run on round eco2 of the trunk run
(`runs/catbird_vpc_signoff_excerpt.txt`, `runs/signoff.csv`) at commit
`cc7f451`, and `make checks` on the same databases. Figures that rest on the
SRAM's typical-only view are estimates.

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
| SLVT share | 35% at each level | tile 26.2%, top 12.5% | `check_targets` |
| Throughput | 100% | 100% | bench `workload` |
| Latency | 13 cycles at most | 10 cycles | bench `workload` |
| Coverage, lines and branches | 90% | 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 30/30 and 18/20 | top sign-off |
| Top outline | about 5:1 | 767.664 x 155.52 um, 4.94:1 | `check_targets` |
| Top die area | 119,400 um2 at most | 119,387 um2 | top sign-off |
| Channels between tiles | 12 um or less | 10.368 um | `check_targets` |
| Top cells | about 11,000 (corrected to the measured size) | 5,893 synthesized, 10,151 placed | top sign-off |
| Top setup slack at 903.5 ps | >= 0 | +32.6 ps (SS), +121.8 (TT), +174.8 (FF) | top sign-off |
| Top hold slack | >= 0 | +3.4 ps (FF), +10.3 (TT), +22.3 (SS) | top sign-off |
| Top shift mode (10 ns) | >= 0 | setup +540.2 ps, hold +11.4 ps | top sign-off |
| Top port-register skew, clock slew (TT) | 45.2 ps, 60 ps | 45.0 ps at SS (0 of 770 over), 24.8 ps | top sign-off |
| Top slew, capacitance | Liberty limits (320 ps) | 0 pins over, worst slew 288 ps at SS | top sign-off |
| Top static drop | 1.6% per rail | VDD 0.77%, VSS 1.18% (estimate) | top sign-off |
| Top power (workload, TT) | | 111.6 mW, 101.9 mW in the tiles (estimate) | top sign-off |
| Top DRC, LVS, equivalence, gate-level simulation, crossings | clean | clean, 0 router violations | top sign-off |
| Flat timing across the hierarchy (own script) | >= 0, port registers within 30 ps | setup +14.8 ps at SS, hold +7.9 ps at FF, W into tile 0 +59.8 ps; spread 82.5 ps at SS and 56.3 ps at FF (fails) | `make check-flat` |
| F0, O and tile pins plus insertion (own script) | within 30 ps | 63.1 ps at SS, 37.8 ps at FF (fails) | `make check-clock` |
| Scan shift through every chain (own script) | every chain | 18 chains of the top (18,312 scan flops) and 2 of the tile | `make check-scan-top` |
| Hand-off abstracts (own script) | pins on their edges and layers | both levels pass | `make check-lef` |

## Open items

- `flat_timing` and `clock_spread` in `signoff/pending`: 63.1 ps at SS and
  37.8 ps at FF against the 30 ps aim on the release database. The third
  attempt balanced the trunk's taps to 4.5 ps at SS (against 28 ps) with a
  rule of twice the spacing, a buffer of its own for the west branch and
  trunk nets named apart, but the tree stage's balance pads left 71.7 ps at
  SS on its routed base. The fourth, one repair round that takes back the
  tree stage's pads, came to 30.8 ps at SS and 21.0 ps at FF on a routed
  database that was not signed off; its scripts need a whole top run, two
  repair rounds and sign-off before they replace the release's.
- The tile's views carry no input slew limit in the release (review T1), so
  1,264 of 2,104 tile input pins see over 200 ps at SS and 322 over the
  kit's 320 ps (a timing session on round eco2's extraction), which the
  top's sign-off does not judge; flat timing times them. A limit of 320 ps
  in the views was built in attempt two only.
- Review findings still open in `doc/design_review.rst`: T1, T3, T5, T6, and
  C1 to C7 from the review of the later attempts (among them hold buffers
  at the tree stage rising from 889 to over 2,000 with the new placement,
  cause not found).
- The port-register skew passes with 0.2 ps to spare (45.0 of 45.2 ps).
- Message numbers FLW-0941, 0950, 0960, 0961, 0970 and 0989 to 0993 are each
  used by two scripts in the release; attempt two made them unique.
- A whole `make signoff` from an empty build folder has not been run in one
  piece; each level's figures come from its own whole sign-off run on the
  databases that the committed scripts build.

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
| `make top-eco-final`, `make top-eco2-final` | the two repair rounds on the routed top, each with its final database, parasitics and GDS (sign-off reads eco2) |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL`: GDS, abstract LEF, netlist, SPEF, per-mode constraints, Liberty (top at SS and FF, tile at SS, TT and FF), scan chains and a source record |
| `make top-pictures` | the pictures of the top after the tree and of the last round, in the reports folders |
| `make checks` | the project's own scripts on the routed levels: scan shift, design targets, flat timing, clock spread, hand-off abstracts |
| `make integration-figures` | the figure tables of `doc/integration.rst`, after `make signoff` |
| `make signoff` | every level rebuilt and signed off, with the project's own scripts |

Each flow stage keeps a stamp of its inputs' content, so a fresh checkout
with an existing `build/` reruns only the stages whose inputs changed.
