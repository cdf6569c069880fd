# Canastero-XENG

Canastero-XENG is the multi-time-scale X-engine of a transient-search correlator chip. It
correlates a 32-element array for seven channels, 64 complex multiply-accumulates a cycle,
and integrates the visibilities on three time scales. The block is `xeng_top`, which holds
four copies of the hardened tile `xeng_tile` and eight 256x256 SRAM macros. Each tile holds
eight 256x64 macros, so the block has 40. It is built for ASAP7 at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C).

![Routed tile: lanes west, two facing bank columns east (run tile-r5)](runs/pictures/xeng_tile_final.png)

**Status: not signed off.** The tile `xeng_tile` gives SIGNOFF PASS on its routed database
and GDS (run tile-r5). The top's clock tree closes at global route, and the top is being
routed; it has no sign-off run yet, and the block as a whole is not signed off. The RTL is frozen (see below). Every open item is in `signoff/pending` and in the table below.

## Targets and measured results

Runs are listed in `runs/index.rst`; a figure without a run name comes from the named check.

| Target | Limit | Measured | Run or check | Status |
|---|---|---|---|---|
| Core clock at SS, tile | 1.0 GHz, setup slack >= 0 | +22.1 ps, extracted, every mode and corner | tile-r5 `signoff` slack | met |
| Core clock at SS, top | 1.0 GHz | placed with no violation (worst +37.5 ps, ideal clocks) | top-p2 | open: top not routed |
| Hold at SS and FF, tile | >= 0 | +5.6 ps, extracted | tile-r5 `signoff` slack | met |
| Uncertainty | setup 30 ps core, 100 ps fabric; hold 8 ps | in both levels' SDC | `signoff --early` sdc | met |
| SLVT share | at most 32% of cells | 0.36% tile, 0.25% hierarchy | `make check-vt` on tile-r3 and the top's clock-tree database | met |
| Clock insertion and skew over the hierarchy | 595 ps, 100 ps | tile alone: skew 57.6 ps, mean arrival 208.6 ps; over the hierarchy at global route: 513.4 ps, spread 91.3 ps | tile-r5 `signoff` clocks; top-c3 probe (`runs/top_clock_tree.rst`) | open: top not routed |
| Idle standard-cell power | at most 15% of full load | 7.64% (4.62 of 60.49 mW, top parasitics estimated) | `make idle-power` | estimate |
| Level-1 update latency | 5 cycles | 4 cycles, every slot | `make latency` | met |
| Fold latency | 9 cycles | 6 cycles, every fold beat | `make latency` | met |
| Static IR drop, tile | 0.5% per rail | 0.41% (2.86 mV) | tile-r5 `signoff` ir | met |
| Static IR drop, top | 2.5% per rail | 1.28% VDD, 1.29% VSS, estimated power | top-p2 | estimate |
| Channels between tiles | at most 12 um | 10.368 um | `make check-floorplan LEVEL=xeng_top` | met |
| Throughput | 64 complex MACs a cycle | 64.000 | bench `test=workload` | met |
| Cells, tile | 24,000 planned, 72,000 sign-off bar | 20,375 synthesized | first synthesis | recorded |
| Cells, top's own | 16,000 planned, 48,000 sign-off bar | 48,653 synthesized (46,171 without buffers and ties) | first synthesis | recorded |
| No 256x128 instance | none | none in sources, netlists, DEF or GDS | `make check-withdrawn` | met |
| Scan shift | every chain | 21 of 21 chains | `make scan-shift` (tile-r3 and the top's clock-tree netlist) | met on the pre-route top |
| Coverage, tile | 90% of lines and branches | 100% lines, 99.1% branches | tile-r5 `signoff` coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 85%; top 86.7% and 90% | tile-r5; `make bench` at ab0493d | met |
| Sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (28 checks passed); top: not run | tile-r5, run after recording | tile met, top open |

## RTL freeze

The RTL was frozen at the commit that added this section, with the bench passing at both
levels and coverage at 100% of lines at both levels (99.1% of branches at the tile, 99.7%
at the top). The freeze fixes the outlines given in the specification's floorplan section:
the tile at 88.992 x 178.200 um and the top at 429.840 x 358.020 um. From here on an RTL
change names, in its commit, the report, review finding or failing test that calls for it.

## Documents

- `doc/specification.rst`: the plan of the block, with its data flow, pipelines, clocks,
  resets, modes and floorplan.
- `doc/interface.rst`: what you see at the ports and registers.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of flow runs and a record of each run that decided something.

## Tools

You need the tools of the `chip` machine on your path: Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13, KLayout, `jq`, Python 3, ImageMagick (for `make pictures`
only), and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, configured in `signoff/` for each level. Only
its `SIGNOFF PASS` counts as signed off.

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage, driven by
make. Choose the level with `LEVEL`:

    make platform                       # run-time copy of the kit without the withdrawn macro
    make finish views LEVEL=xeng_tile   # the tile to GDS, then its abstract and timing views
    make finish LEVEL=xeng_top          # the top, with the tile's abstract as a macro, to GDS
    make pictures                       # the final layout pictures in runs/pictures

Each level's stages can also be run one at a time (`synth`, `floorplan`, `pdn`, `place`,
`cts`, `route`, `finish`). Every stage writes its database to `build/LEVEL/` and is redone
only when the content of its inputs changes.

## Testing

The test command, which CI runs, is:

    make ci

It runs the technology set-up with its check that no file names the withdrawn macro, the
latency test, the four-state reset simulation, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the tile's flow through placement with its constraint,
layout, chain and floorplan checks and their fault cases, and `signoff run --early` at both
levels. `make signoff` rebuilds both levels from the checkout to GDS, runs the sign-off command at
each level and the project's own checks, and fails if any of them fails. It takes hours and
runs outside CI. Its parts can be run one by one:

    make finish views LEVEL=xeng_tile                   # tile to GDS and its views
    signoff run signoff/xeng_tile.toml --out build/signoff/xeng_tile
    make check-vt scan-shift idle-power                 # SLVT share, scan shift, idle power
    make flat-timing LEVEL=xeng_top                     # timing over the hierarchy

Each of the project's own checks has a fault case (`make selftests`, `check-vt-selftest`,
`scan-shift-selftest`, `idle-power-selftest`, `reset-x-selftest`) on which it must fail.
