# Catbird-VPC

Catbird-VPC is the transmit second-order Volterra precompensator of one
53.125 GBd PAM4 lane, built on ASAP7 at 1.107 GHz (903.5 ps). Each cycle it
takes a block of 48 signed 8-bit samples and returns 48 corrected 8-bit DAC
codes, one block per cycle with no stalls. Eight identical hardened tiles of
six lanes sit in one row under a top level that holds the feeder, a
kernel-set store of two 128 x 64 SRAMs and an APB register block.

![Routed and repaired top level (round eco2): eight tiles in a row, SRAMs at the west end](runs/catbird_vpc_eco2.png)

**Status: not signed off.** The tile (`vpc_tile`) passes its whole
sign-off run (SIGNOFF PASS, signoff 1.6d). The top (`catbird_vpc`) is
routed, repaired on its routed database and passes every sign-off check but
slack, where one endpoint misses setup by 32.1 ps at SS (`in_valid` to the enable of the easternmost F0 clock gate); the whole run ends SIGNOFF OPEN. Each miss stands with its figure and cause in
`signoff/pending`.

**RTL freeze.** The RTL is frozen at commit `e18f84d`. The tile's
synthesized netlist, with every flop counted as its scan twin, has 24,520
cells and 3,246.0 um2 of cell area; at 54% utilization that gives a 77.76 um
square core and a 79.92 um square die (53.7% on the outline snapped to the
grid). From the freeze, coverage runs in CI at both levels, and every later
RTL change cites a report, a review finding or a failing test.

## Targets and results

Figures come from the runs named in the last column, recorded in `runs/`.
The tile's come from its whole sign-off run (`runs/vpc_tile_signoff_excerpt.txt`,
repeated with signoff 1.6d on the same database). The top's come from its
whole sign-off run on the repair round named in the column
(`runs/catbird_vpc_eco.rst`, `runs/signoff.csv`). Figures that rest on the
SRAM's typical-only view are estimates.

| Target (SS, 0.63 V, 100 C, 5% OCV) | Specification | Measured | Run |
|---|---|---|---|
| Tile setup slack at 903.5 ps | >= 0 | +87.1 ps (SS), +230.0 (TT), +278.9 (FF) | tile sign-off |
| Tile hold slack | >= 0 | +9.9 ps (FF), +15.0 (TT), +27.5 (SS) | tile sign-off |
| Tile shift mode (10 ns) | >= 0 | setup +4,274 ps, hold +9.9 ps | tile sign-off |
| Tile static drop | 0.4% per rail | 0.25% (1.8 mV) | tile sign-off |
| Tile DRC, LVS, equivalence, gate-level simulation | clean | clean | tile sign-off |
| Tile clock skew, port-register skew, clock slew (TT) | 30 ps at ports, 60 ps slew | 45.9 ps, 28.7 ps, 37.8 ps | tile sign-off |
| Tile power (workload, TT) | | 11.58 mW | tile sign-off |
| Tile cells | about 26,000 | 24,520 synthesized, 26,488 placed | tile sign-off |
| Tile utilization | 54% at RTL freeze | 53.7% at floorplan, 57.1% routed | `vpc_tile_place`, `check_targets` |
| Window register file region | under 20% of the tile | 10.5%, north of the products | `check_targets` on the routed tile |
| SLVT share | 35% at each level | tile 26.2%, top 10.8% (routed, round eco2) | `check_targets` |
| Throughput | 100% | 100% | bench `workload` |
| Latency | 13 cycles at most | 10 cycles | bench `workload` |
| Coverage, lines and branches | 90% | 100% at both levels | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | top 30/30 and 18/20, tile 29/30 and 17/18 | sign-off `mutants` |
| Top outline | about 5:1 | 767.664 x 155.52 um, 4.94:1 | `check_targets` |
| Channels between tiles | 12 um or less | 10.368 um | `check_targets` |
| Top setup slack at 903.5 ps | >= 0 | -32.1 ps (SS, 1 of 4,989 endpoints: `in_valid` to F0 gate 7), +77.1 (TT), +141.9 (FF) | top sign-off on round eco2 |
| Top hold slack | >= 0 | +3.3 ps (FF), +12.1 (TT), +27.4 (SS) | top sign-off on round eco2 |
| Top shift mode (10 ns) | >= 0 | setup +461.4 ps, hold +3.3 ps | top sign-off on round eco2 |
| Top port-register skew, clock slew (TT) | 45.2 ps, 60 ps | 27.5 ps at SS (0 of 770 over), 32.2 ps | top sign-off on round eco2 |
| Top slew, capacitance | Liberty limits (320 ps) | 0 pins over, worst slew 270 ps at SS | top sign-off on round eco2 |
| Top static drop | 1.6% per rail | VDD 0.94%, VSS 1.18% | top sign-off on round eco2 |
| Top power (workload, TT) | | 112.7 mW (101.9 mW in the tiles) | top sign-off on round eco2 |
| Top DRC, LVS, equivalence, gate-level simulation, crossings | clean | clean, 0 router violations | top sign-off on round eco2 |
| Flat timing across the hierarchy (own script) | >= 0, port registers within 30 ps | setup -47.3 ps at SS, -3.1 ps from W into tile 0; hold passes; spread 68.8 ps at SS and 54.3 ps at FF | `scripts/flat_timing.sh` on round eco2 |
| Scan shift through every chain (own script) | every chain | 18 chains of the routed top (18,312 scan flops) and 2 of the tile shift clean | `tb/scan_shift/run.sh` |

Open items, each in `signoff/pending`: the top's one setup miss (`catbird_vpc:slack`), flat timing and the cross-level clock spread (`flat_timing`), and the locked cells figures, which are twice the requirements' estimates (`lock_cells`). The plan's designed clock trunk along the north band is not built: the top uses the stock tree with the SRAMs hung after it, a clock-leaf mend and a port-register balance (`doc/specification.rst`, Clocks).

## Documents

- `doc/specification.rst`: function, kernel set, pipeline, clocks, resets,
  modes, floorplan and power.
- `doc/interface.rst`: ports, registers, APB behaviour and the outcome of
  requests that meet.
- `doc/verification.rst`: the testbench, its results, surviving mutants and
  the project's own scripts.
- `doc/design_review.rst`: the review of the plan and what covers each
  finding.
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
| `make top-final` | the top from RTL to routed database and GDS (variant `base`) |
| `make top-eco-final` | the repair round on the routed top and its final database, parasitics and GDS (variant `eco`, which sign-off reads) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty at SS and FF (each written in a session with that corner alone, from constraints without `set_driving_cell`), netlist, SPEF and the func-mode constraints |
| `make checks` | the project's own scripts on the routed levels: scan shift, design targets, flat timing |
| `make signoff` | every level rebuilt and signed off, with the project's own scripts |

Each flow stage keeps a stamp of its inputs' content, so a fresh checkout
with an existing `build/` reruns only the stages whose inputs changed.
