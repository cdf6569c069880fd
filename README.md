# Canastero-XENG

Canastero-XENG is the multi-time-scale X-engine of a transient-search correlator chip. It
correlates a 32-element array for seven channels, 64 complex multiply-accumulates a cycle,
and integrates the visibilities on three time scales. The block is `xeng_top`, which holds
four copies of the hardened tile `xeng_tile` and eight 256x256 SRAM macros. Each tile holds
eight 256x64 macros, so the block has 40. It is built for ASAP7 at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C).

![The top by unit, placed: the four tiles along the north, the sample fan-out in the north strip
and its channel mouths, the level-2 and level-3 memory pairs below with the fold logic between
each pair, and the AHB registers at the south edge (run top-r14)](runs/pictures/xeng_top_units.png)

**Status: release 1.2 is the last signed-off release, and the checkout's top is not signed
off.** The checkout is release 2.0 in progress: a new synthesis and layout of the top that
recovers area and power in the top's own logic and takes in design review findings P11 (in
the RTL) to P13, P16 (`eg_tvalid` low during core reset) and P17 (the SRAMs' setup and hold
checks derated by 10%). The checkout's tile, run tile-r11, passes its sign-off run: SIGNOFF
PASS xeng_tile, 29 passed. The last finished and signed-off top layout is run top-r14, of
commit 3798e85, whose RTL and constraints predate P16 and P17. The checkout's top, run
top-r18 (commit 8784830), is routed with 0 router violations; extracted before its timing
ECO, setup is -3.7 ps at SS (TNS -7.2 ps) and hold -6.1 ps at SS and -3.1 ps at FF. Its
timing ECO's first round (after its repair setup +12.8 ps at SS and hold +8.1 ps at FF on
estimates, 1,136 cells added or changed) does not route clean: its router attempts end with
one spacing marker against a VSS via stack west of tile 0, and with a routing keep-out there,
with 9 markers at tile 0's north-west corner. The layout is therefore not finished, and the
top's sign-off run, flat timing with the SRAM check derate and the project checks on its
final netlist have not run (`runs/top_reset_valid.rst`). Release 2.0 from a fresh
clone has not been run. The targets table further down gives release 1.2's figures.

## Release 2.0, in progress

Release 2.0 keeps release 1.2's tile RTL and builds the top again from new RTL. The fold
channels add the level-2 and level-3 macros' read data at the macro pins, so their data
registers are gone and the fold takes 5 cycles (release 1.2: 6). The wide registers that load
seldom are clocked through 68 slice gates in place of their hold multiplexers. The egress
word select is copied for each byte of `eg_tdata` (P12), the top's core flops form twelve
chains within 10% of the tile chain's 502 flops on 29 scan ports (P13), and the fix of P11
is in the RTL with no ECO. `eg_tvalid` is held low from the `rst_n` pin (P16), as
AXI4-Stream requires during reset, and the SRAMs' setup and hold checks are derated by 10%
at both levels (P17), so the tile is laid out again. The testbench is the locked copy, whose
egress check requires `eg_tvalid` low from the first `clk` edge after `rst_n` falls. The
specification's sections Top pipeline, Clocks and Modes give the design,
`runs/top_spin.rst` the runs up to top-r14, and `runs/top_reset_valid.rst` runs tile-r10
to tile-r11 and top-r15 to top-r18.

| Goal | Bound | Measured | Run or check | Status |
|---|---|---|---|---|
| Top's own synthesized cells | at most 44,872 (10% under release 1.1's 49,858); `synth_cells` goal 38,100 | 37,043 (commit c5fbc09: 36,973; trial: 37,367) | synthesis of run top-r15, commit 2df5b1f (trial: ceea100) | met in synthesis |
| Top's own standard-cell power at full load, SS | at most 23.98 mW (10% under release 1.2's 26.647 mW); bound in `make idle-power` 14.5 mW | 14.123 mW on the final database, idle ratio 10.25% over the block (run top-r10, before the timing ECO sized its long-wire repeaters and clock leaves down: 15.261 mW) | `make idle-power` on run top-r14 (commit 3798e85) | met on run top-r14, at the second attempt; not measured on runs top-r15 to top-r18 |
| P12, egress port paths | setup met at SS, no skew buffer on an `eg_*` port register | +21.4 ps at `eg_tdata[13]`, the top's worst endpoint; no skew buffer on any register; egress outputs +164.7 ps | final database of run top-r14, extracted, at SS | met on run top-r14; not measured on runs top-r15 to top-r18 |
| P13, chain lengths | 452 to 552 flops for every core chain | 12 chains of 519 or 520; scan shift through 29 of 29 chains on the routed netlists | `make check-chains LEVEL=xeng_top` on run top-p13; `make scan-shift` on run top-r14 | met; scan shift not run on runs top-r15 to top-r18 |
| Tile sign-off on the new top RTL, SRAM checks derated | SIGNOFF PASS | SIGNOFF PASS xeng_tile, 29 passed (setup +19.3 ps at SS, hold +4.9 ps at FF at a bank macro input with a 55 ps requirement) | `signoff run signoff/xeng_tile.toml` on run tile-r11 (commit ee9d1c4, the tile's inputs as at 17751da), working build | met |
| Top's function checks | lock, design, bench, coverage, mutants | all pass; coverage 100% of lines and 99.7% of branches; mutants 28 of 30 and 18 of 20 | `signoff run signoff/xeng_top.toml --only lock,design,bench,coverage,mutants` at commit 2df5b1f | met |
| Top sign-off | SIGNOFF PASS | not run on the checkout's top, whose run top-r18's timing ECO does not route clean (router markers at tile 0's north-west corner); run top-r14, with the RTL and constraints from before P16 and P17: SIGNOFF PASS xeng_top, 31 passed (setup +22.3 ps, hold +4.8 ps), figures recorded in `runs/signoff.csv` | `signoff run signoff/xeng_top.toml --record` on run top-r14, working build | open |
| Flat timing over the hierarchy | every slack >= 0; clk skew 100 ps, insertion 595 ps | not run on runs top-r15 to top-r18; on tile-r9 and top-r14, without the SRAM check derate: setup +22.1 ps at SS in `func`, hold +4.8 ps at FF, clk skew 72.2 ps, insertion 482.4 ps | `make flat-timing LEVEL=xeng_top` | open |
| Project checks on the final top | floorplan, SLVT share, withdrawn macro, hand-off views, four-state reset, latency | not run on runs top-r15 to top-r18; all passed on run top-r14 (SLVT 0.43% over the hierarchy, 68 slice gates on 68 enable flops, fold 5 cycles) | `make check-floorplan`, `check-vt`, `check-withdrawn`, `handoff-views`, `reset-x` on the final netlist, `latency` | open |

## Release 1.2

Release 1.2 is release 1.1's tile and top with one functional ECO on the top's final
database, which fixes design review P11. At its commit the release's RTL, constraints and
flow are those of release 1.1, and `eco/` holds the change as patches that make applies to a
copy of the sources. From release 2.0 the change is in the RTL, and the ECO stage is gone.
Its patches and stage scripts are kept in `eco/release_1_2/`, outside the build and CI, and
run only at commit 5e85b9f, so release 1.2 is rebuilt from its own commit:

    git clone REPOSITORY xeng-1.2 && cd xeng-1.2 && git checkout 5e85b9f
    make signoff NUM_THREADS=8        # both levels, the ECO, sign-off and every project check
    make handoff NUM_THREADS=8        # the views of the tile and the ECO'd top


| | |
|---|---|
| Commit | 5e85b9f |
| Built | 2026-12-27 14:13 to 18:48 (4 h 34 min, the `--release` runs included), fresh clone, empty build folder and `HOME`, `NUM_THREADS=8`, runs tile-r9, top-r7 (release 1.1's top, built again) and top-f3 (the ECO) |
| `make signoff` | passes in 4 h 9 min: `signoff: every level and check passed` (hand-off views, tile SIGNOFF PASS with 29 checks passed, ECO'd top SIGNOFF PASS with 33 passed, flat timing, check-floorplan, check-withdrawn, check-vt, scan-shift, idle-power, reset-x-eco, latency-eco) |
| `make handoff` | passes, within `make signoff` and again after it: 22 views of the tile and the ECO'd top with a checked manifest (1,252,123,736 bytes), withdrawn-macro check passed on the folder |
| `signoff run signoff/xeng_tile.toml --release` | SIGNOFF PASS xeng_tile: 29 passed |
| `signoff run signoff/xeng_top_eco.toml --release` | SIGNOFF PASS xeng_top_eco: 33 passed |
| ECO | run top-f3: `eco_hreadyout_nand` (NAND2x1) in place of the inverter `_74857_`; 1 cell added, 1 removed, 0 moved, 3 nets rerouted, against goals of at most 4, 4, 0 and 12, and 0 resized; every other net's wiring the release's |
| New path | `hresetn` to `ahb_hreadyout`: 113.4 ps inside the block against a budget of 300 ps, slack +186.5 ps at SS in `func` (run top-f1, the same database) |
| Closed | P11: the bench's `resets` runs and the four-state cases from the P11 state fail on release 1.1's RTL and pass on the ECO's RTL and final netlist |
| Open | P12 (egress fan-out margin), P13 (scan chain balance), E3 (a write in flight when `hresetn` falls takes effect), each with its next step in the design review |

The top's databases in this run, before and after the ECO, are identical, byte for byte,
to release 1.1's and to run top-f1's in the working build. The release record, with every
verdict, time and figure, is `runs/release_1_2.rst`; the ECO itself, with its timing
before and after and the picture of its site, is `runs/top_functional_eco.rst`. The
hand-off folder of this release is what `make handoff` builds from its commit.

## Release 1.1

| | |
|---|---|
| Commit | ee37f5c |
| Built | 2026-12-26 21:13 to 2026-12-27 02:18, fresh clone, empty build folder and `HOME`, `NUM_THREADS=8`, runs tile-r8 and top-r6 |
| `make signoff` | passes: `signoff: every level and check passed` (hand-off views, both levels' sign-off runs, flat timing, check-floorplan, check-withdrawn, check-vt, scan-shift, idle-power, reset-x, latency) |
| `make handoff` | passes, within `make signoff`: 22 views with a checked manifest, withdrawn-macro check passed on the folder |
| `signoff run signoff/xeng_tile.toml --release` | SIGNOFF PASS xeng_tile: 29 passed |
| `signoff run signoff/xeng_top.toml --release` | SIGNOFF PASS xeng_top: 31 passed |
| Open | RTL fault P11 (`ahb_hreadyout` in reset after some power-up states), not in the sign-off command's checks |

The top's databases in this run are identical, byte for byte, to those of run top-e11 in the
working build. The release record, with every verdict, time and figure, is
`runs/release_1_1.rst`; release 1.0 (commit fc777ae, top not signed off) is recorded in
`runs/release_1_0.rst`. The hand-off folder of this release is what `make handoff` builds
from its commit.

## Targets and measured results

Runs are listed in `runs/index.rst`; a figure without a run name comes from the named check.

| Target | Limit | Measured | Run or check | Status |
|---|---|---|---|---|
| Core clock at SS, tile | 1.0 GHz, setup slack >= 0 | +22.1 ps, extracted, every mode and corner | tile-r9 `signoff` slack | met |
| Core clock at SS, top | 1.0 GHz, setup slack >= 0 | +11.2 ps at SS in `func` (`eg_tdata[7]`); every mode and corner met | top-f3 `signoff` slack | met |
| Hold at SS and FF, tile | >= 0 | +5.6 ps at FF, extracted | tile-r9 `signoff` slack | met |
| Hold at SS and FF, top | >= 0 | +7.6 ps at FF; removal met in `shift` | top-f3 `signoff` slack | met |
| Uncertainty | setup 30 ps core, 100 ps fabric; hold 8 ps | in both levels' SDC | `signoff` sdc, tile-r9 and top-f3 | met |
| SLVT share | at most 32% of cells | 0.41% over the hierarchy (629 of 155,233 cells) | `make check-vt` on tile-r9 and top-f3 | met |
| Clock insertion and skew over the hierarchy | 595 ps, 100 ps | insertion 487.3 ps; skew 77.2 ps at SS (63.7 ps at FF), memory clock pins included | `make flat-timing LEVEL=xeng_top_eco` on tile-r9 and top-f3 | met |
| Flat timing over the hierarchy | every slack >= 0 | setup +11.2 ps at SS in `func`; hold +5.6 ps at FF; every `shift` path met | `make flat-timing LEVEL=xeng_top_eco` on tile-r9 and top-f3 | met |
| Idle standard-cell power | at most 15% of full load | 9.05% (5.885 of 65.036 mW) | `make idle-power` on tile-r9 and top-f3, extracted | met |
| Level-1 update latency | 5 cycles | 4 cycles, every slot | `make latency-eco` at 5e85b9f (release 1.2) | met |
| Fold latency | 9 cycles | 6 cycles, every fold beat | `make latency-eco` at 5e85b9f (release 1.2) | met |
| Static IR drop, tile | 0.5% per rail | 0.41% (2.86 mV) | tile-r9 `signoff` ir | met |
| Static IR drop, top | 2.5% per rail | VSS 2.17% (15.2 mV), VDD 1.81% (12.7 mV) | top-f3 `signoff` ir | met |
| Channels between tiles | at most 12 um | 10.368 um | `make check-floorplan LEVEL=xeng_top` on the database of top-f3 | met |
| Throughput | 64 complex MACs a cycle | 64.000 | top-f3 `signoff` bench `test=workload` | met |
| Cells, tile | 48,000 ceiling (24,000 planned), 72,000 sign-off bar | 20,009 synthesized; 23,133 placed and routed | tile-r9 `signoff` size | met |
| Cells, top's own | 98,000 ceiling (49,000 planned, as corrected at the first synthesis), 147,000 sign-off bar | the layout is release 1.1's synthesis of 49,858 cells with one gate changed; the ECO's reference netlist, which the size check reads, has 50,052, or 47,455 buffers and ties aside | top-f3 `signoff` size | met |
| No 256x128 instance | none | none in sources, netlists, DEF, GDS or the hand-off folder | `make check-withdrawn` and `make handoff` at 5e85b9f (release 1.2) | met |
| Scan shift | every chain | 21 of 21 chains | `make scan-shift` on the routed netlists of tile-r9 and top-f3 | met |
| Coverage | 90% of lines and branches | tile 100% lines, 99.1% branches; top 100% lines, 99.7% branches | `signoff` coverage, tile-r9 and top-f3 | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 93.3% and 90%; top 93.3% and 95% | `signoff` mutants, tile-r9 and top-f3 | met |
| Gate-level simulation | every bench run on both netlists, random and all-ones starts | 24 of 24 runs at each level; the ECO'd top's final netlist also passes the four-state cases from the P11 power-up state, which release 1.1's netlists fail | tile-r9 and top-f3 `signoff` gatesim; `make reset-x-eco` | met |
| Layout checks, top | DRC and LVS clean | router 0 markers; sign-off routing, DRC and LVS pass | top-f3 `signoff` | met |
| Slew, top | 320 ps on data, 60 ps on clocks at TT | data: 0 pins over, worst 319.1 ps at SS; clocks 43.9 ps at TT | top-f3 `signoff` electrical and clocks | met |
| Port-register skew, top | 50 ps | 26.2 ps at SS, 29.7 ps at FF | top-f3 `signoff` clocks | met |
| Sign-off | SIGNOFF PASS at every level, from a fresh clone | tile: SIGNOFF PASS (29 checks passed); ECO'd top: SIGNOFF PASS (33 checks passed); both with `--release` too; `make signoff` passes | tile-r9 and top-f3, fresh clone of 5e85b9f | met |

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
Verilator 5, Icarus Verilog 13, KLayout, `jq`, Python 3, ImageMagick and the DejaVu
fonts (for `make pictures` only), and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.
Sign-off is the installed `signoff` command, configured in `signoff/` for each level. Only
its `SIGNOFF PASS` counts as signed off.

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage, driven by
make. Choose the level with `LEVEL`:

    make platform                       # run-time copy of the kit without the withdrawn macro
    make finish views LEVEL=xeng_tile   # the tile to GDS, then its abstract and timing views
    make finish LEVEL=xeng_top          # the top, with the tile's abstract as a macro, to GDS
    make handoff                        # both levels, then every hand-off view
    make pictures                       # the final layout pictures in runs/pictures

Each level's stages can also be run one at a time (`synth`, `floorplan`, `pdn`, `place`,
`cts`, `route`, `eco`, `finish`). At the top, `eco` is a timing ECO on the routed database
in two rounds: the long-wire repeaters and the clock tree's leaf buffers sized down to their
loads, then repair on extracted parasitics in `func`, with the reset synchronizers' removal
of `shift`, then a route of the nets that the repair changed and of the clock tree's root
nets, on an incremental global route, every other wire kept; a net that misses the slew
limit only as routed gets a buffer at its midpoint when a load is over 80 um away, and is
routed again otherwise. When the first round's extracted parasitics still show a miss, a
second round repairs at wider hold, slew and capacitance margins and routes its own changes
the same way. Finishing starts from its
result.
Every stage writes its database to `build/LEVEL/` and is redone only when the
content of its inputs changes. `make handoff` writes each level's database, GDS, netlist,
LEF, Liberty at SS, TT and FF, SPEF for each corner and the SDC of `func` and `shift` into
`build/handoff/`, with a manifest of sizes and checksums that it checks, and runs the
withdrawn-macro check on that folder. The integration notes (`doc/integration.rst`) say how
each view was made.

`make synth-units LEVEL=xeng_top` is a report, not a stage, and nothing reads it: it
synthesizes the top as `synth` does but with its hierarchy kept, and writes each module's own
cells, flops, clock gates, hold multiplexers and area to `build/xeng_top/units.tsv` (the stat
by module is `units.stat`), so that an RTL change can be compared with a baseline from the same
script. A unit's cells within a few percent of the baseline can be ABC's and not the RTL's;
its flops and hold multiplexers compare exactly.

## Testing

The test command, which CI runs, is:

    make ci

It runs the technology set-up with its check that no file names the withdrawn macro, the
latency test, the four-state reset simulation, the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the tile's flow through placement with its constraint,
layout, chain and floorplan checks and their fault cases, the top's flow through placement
on the tile's placed abstract with the same checks and the fault cases of its chain and
floorplan targets, and `signoff run --early` on each level's placed database. The lock check compares the configurations' limits with the locked
limits that the sign-off command looks for in a fixed place beside the checkout's folder;
in a checkout with none there, it reports `N/A lock` and compares nothing (as in the CI
runs of `runs/release_1_2.rst`), while the release's sign-off runs passed it. `make signoff` rebuilds both levels from the checkout to GDS, runs
the sign-off command on the tile and on the top and the project's own checks on the top,
and fails if any of them fails; a level counts only
with the verdict SIGNOFF PASS in its report (`flow/scripts/signoff_verdict.sh`), since the
sign-off command also exits 0 on OPEN and PARTIAL. It takes hours and runs outside CI. Its parts can be run one by one:

    make finish views LEVEL=xeng_tile                   # tile to GDS and its views
    signoff run signoff/xeng_tile.toml --out build/signoff/xeng_tile
    make check-vt scan-shift idle-power                 # SLVT share, scan shift, idle power
    make flat-timing LEVEL=xeng_top                     # timing over the hierarchy
    make reset-x RESET_X_NETLIST=build/xeng_top/6_final.v latency   # reset and latency tests

Each of the project's own checks has a fault case (`make selftests`, `check-vt-selftest`,
`scan-shift-selftest`, `idle-power-selftest`, `reset-x-selftest`) on which it must fail.
