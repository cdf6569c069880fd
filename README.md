# Canastero-XENG

Canastero-XENG is the multi-time-scale X-engine of a transient-search correlator chip. It
correlates a 32-element array for seven channels, 64 complex multiply-accumulates a cycle,
and integrates the visibilities on three time scales. The block is `xeng_top`, which holds
four copies of the hardened tile `xeng_tile` and eight 256x256 SRAM macros. Each tile holds
eight 256x64 macros, so the block has 40. It is built for ASAP7 at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C).

![The top by unit, placed: the four tiles along the north, the sample fan-out in the north strip
and its channel mouths, the level-2 and level-3 memory pairs below with the fold logic between
each pair, and the AHB registers at the south edge (run top-r3)](runs/pictures/xeng_top_units.png)

**Status: not signed off.** The tile `xeng_tile` gives SIGNOFF PASS on its routed database
and GDS (runs tile-r5 and tile-r6, the second a rebuild with identical DEF, netlist and
views). The top `xeng_top` was routed again as run top-r4, on a clock tree that feeds the
north strip's sample stages from taps of their own, and went through the timing ECO, which
now repairs both modes in one session and routes every net again. Over the hierarchy the
clock skew now passes (77.2 ps at SS, 113.9 ps in top-r3), and so do the clock slew, the
port-register skew, the reset removal, every `shift` path, the static drop, DRC, LVS and
gate simulation. The ECO's full reroute lengthened a few nets, so the top's whole sign-off
run gives SIGNOFF FAIL on setup (-21.9 ps at SS on the egress port's registers), hold
(-13.2 ps at FF on one scan path) and slew (5 pins, worst 402.5 ps at the sample fan-out's
stage G), and flat timing fails on the same paths. The top's figures are not recorded, and
`make signoff` has not been run from a clean checkout on this flow. Every open item is in
`signoff/pending` with its figure, and in the table below. No release has been made.

## Targets and measured results

Runs are listed in `runs/index.rst`; a figure without a run name comes from the named check.

| Target | Limit | Measured | Run or check | Status |
|---|---|---|---|---|
| Core clock at SS, tile | 1.0 GHz, setup slack >= 0 | +22.1 ps, extracted, every mode and corner | tile-r6 `signoff` slack | met |
| Core clock at SS, top | 1.0 GHz, setup slack >= 0 | -21.9 ps at SS in `func`, 21 endpoints at the egress port's registers (top-r3, without the ECO: +19.6 ps) | top-r4 `signoff` slack | not met |
| Hold at SS and FF, tile | >= 0 | +5.6 ps, extracted | tile-r6 `signoff` slack | met |
| Hold at SS and FF, top | >= 0 | -13.2 ps at FF, one scan path; removal and every other hold path met (top-r3: -12.1 ps, removal -52.7 ps) | top-r4 `signoff` slack | not met |
| Uncertainty | setup 30 ps core, 100 ps fabric; hold 8 ps | in both levels' SDC | `signoff --early` sdc | met |
| SLVT share | at most 32% of cells | 0.41% over the hierarchy (629 of 155,221 cells) | `make check-vt` on tile-r6 and top-r4 | met |
| Clock insertion and skew over the hierarchy | 595 ps, 100 ps | insertion 487.3 ps; skew 77.2 ps at SS (63.7 ps at FF), memory clock pins included (top-r3: 113.9 ps) | `make flat-timing` on tile-r6 and top-r4 | met |
| Idle standard-cell power | at most 15% of full load | 9.07% (5.90 of 65.03 mW) | `make idle-power` on tile-r6 and top-r4, extracted | met |
| Level-1 update latency | 5 cycles | 4 cycles, every slot | `make latency` | met |
| Fold latency | 9 cycles | 6 cycles, every fold beat | `make latency` | met |
| Static IR drop, tile | 0.5% per rail | 0.41% (2.86 mV) | tile-r6 `signoff` ir | met |
| Static IR drop, top | 2.5% per rail | VSS 2.17% (15.2 mV), VDD 1.81% (12.7 mV); was VSS 3.47% in top-r2 | top-r4 `signoff` ir | met |
| Channels between tiles | at most 12 um | 10.368 um | `make check-floorplan LEVEL=xeng_top` | met |
| Throughput | 64 complex MACs a cycle | 64.000 | bench `test=workload` | met |
| Cells, tile | 48,000 ceiling (24,000 planned), 72,000 sign-off bar | 20,009 synthesized | tile-r6 `signoff` size | met |
| Cells, top's own | 98,000 ceiling (49,000 planned, as corrected at the first synthesis), 147,000 sign-off bar | 49,858 synthesized; 62,689 placed and routed | top-r4 `signoff` size | met |
| No 256x128 instance | none | none in sources, netlists, DEF or GDS | `make check-withdrawn` | met |
| Scan shift | every chain | 21 of 21 chains | `make scan-shift` on the routed netlists of tile-r6 and top-r4 | met |
| Coverage | 90% of lines and branches | tile 100% lines, 99.1% branches; top 100% lines, 99.7% branches | `signoff` coverage at b883f1f | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 90%; top 93.3% and 95% | `signoff` mutants at b883f1f | met |
| Gate-level simulation | every bench run on both netlists, random and all-ones starts | 24 of 24 runs at each level | tile-r6 and top-r4 `signoff` gatesim | met |
| Layout checks, top | DRC and LVS clean | router 0 markers; sign-off DRC and LVS pass | top-r4 `signoff` | met |
| Slew, top | 320 ps on data, 60 ps on clocks at TT | data: 5 pins at SS, worst 402.5 ps at the sample fan-out's stage G (top-r3: 49 pins, worst 1.011 ns); clocks within the limit (top-r3: 67.3 ps) | top-r4 `signoff` electrical and clocks | data not met, clocks met |
| Port-register skew, top | 50 ps | within the limit at SS, TT and FF | top-r4 `signoff` clocks | met |
| Sign-off | SIGNOFF PASS at every level | tile: SIGNOFF PASS (29 checks passed); top: SIGNOFF FAIL, 27 checks passed, open on slack and electrical (see `signoff/pending`) | tile-r6; top-r4 | tile met, top not met |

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
- `doc/integration.rst`: how to place and time the block in the chip, from its hand-off views.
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
    make handoff                        # both levels, then every hand-off view in build/handoff
    make pictures                       # the final layout pictures in runs/pictures

Each level's stages can also be run one at a time (`synth`, `floorplan`, `pdn`, `place`,
`cts`, `route`, `eco`, `finish`). At the top, `eco` is a timing ECO on the routed database
(repair on extracted parasitics in `func`, with the reset synchronizers' removal of `shift`,
then every net routed again), and finishing starts from its result. Every stage writes its database to `build/LEVEL/` and is redone only when the
content of its inputs changes. `make handoff` writes each level's database, GDS, netlist,
LEF, Liberty at SS, TT and FF, SPEF for each corner and the SDC of `func` and `shift` into
`build/handoff/`, with a manifest of sizes and checksums that it checks, and runs the
withdrawn-macro check on that folder. The integration notes (`doc/integration.rst`) say how
each view was made.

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
