Top spin for release 2.0
========================

Release 2.0 synthesizes and lays out the top again with three changes to its own logic:
the fold channels add the macros' read data at the macro pins, so the level-2 and level-3
data registers are gone; the wide registers that load seldom are clocked through 68 slice
gates in place of their hold multiplexers; and the egress word select is copied for each
byte of ``eg_tdata`` (design review P12). The scan chains are cut again into twelve core
chains within 10% of the tile chain's length (P13), and the fix of P11 is in the RTL. The
tile is release 1.2's. Every figure below is from the working build at eight threads
unless a row says otherwise, and each names its commit.

Baseline by unit
----------------

``make synth-units`` synthesizes the top with its hierarchy kept, with the flow's own
libraries, adder map, flop map and ABC script, and counts each unit's cells, flops and hold
multiplexers (flops with an enable before the flop map). Its sums are 4.5% above the flat
synthesis, since ABC maps each unit apart; flops and hold multiplexers compare exactly.

.. list-table:: Synthesized cells by unit, release 1.2 (commit 1b9e40f, the RTL of commit 8f90773) against release 2.0 (commit 6e0b6f9)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Hold multiplexers
     - Area (um2)
   * - ``cascade``
     - 42,046 / 32,250
     - 5,512 / 3,524
     - 3,153 / 105
     - 5,185.6 / 3,940.5
   * - ``egress_arb``
     - 5,513 / 3,268
     - 1,107 / 1,177
     - 1,099 / 119
     - 715.3 / 539.9
   * - ``sample_fanout``
     - 2,610 / 2,610
     - 1,302 / 1,302
     - 0 / 0
     - 437.1 / 437.1
   * - ``integ_ctrl``
     - 822 / 812
     - 132 / 132
     - 123 / 123
     - 105.5 / 104.4
   * - ``ahb_regs``
     - 714 / 714
     - 115 / 115
     - 112 / 112
     - 90.0 / 90.0
   * - ``cfg_cdc``
     - 536 / 536
     - 112 / 112
     - 103 / 103
     - 69.0 / 69.0
   * - Clock gates
     - 3 / 71
     - 
     - 
     - 0.8 / 19.7
   * - Top, over the hierarchy
     - 52,316 / 40,333
     - 8,306 / 6,388
     - 4,590 / 562
     - 6,615.4 / 5,212.7

The flat synthesis, which the sign-off command's ``synth_cells`` reads, went from 50,052
cells (release 1.2's reference netlist) to 37,367 in the trial of commit ceea100, and to
36,973 at commit c5fbc09, 26% fewer, with 6,388 flops for 8,306 and 71 clock gates for 3.
Commit c5fbc09 writes the egress byte selects with constant part-selects, which Icarus can
elaborate; a first form of that change, which muxed the whole 256-bit entries before the
byte select, gave 40,344 cells. The fold channels lost 2,048 data flops and the 1,024 hold
multiplexers of the level-3 data; the level-2 and level-3 sums and the egress buffers lost
3,072 hold multiplexers to the gates. The egress unit has 70 more flops, the byte copies of
the word select. The ``synth_cells`` goal in ``signoff/xeng_top.toml`` is 38,100, 2% above
the trial, which covers ABC's spread from the order of the gates alone, and below the
job's bound of 44,872 (10% under release 1.1's 49,858). The table above is commit 6e0b6f9's;
the byte selects of commit c5fbc09 change only ``egress_arb``.

Placement
---------

The first placement of the new RTL (run top-p10), with the copies still written as
replicated registers that synthesis folded back to one flop, reached -18.5 ps on the
take-beat path. With every copy in a scope of its own (run top-p11, commit 6e0b6f9) it
missed by 182.5 ps:

::

    eg_tdata[52]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.8 1128.3 -182.5 (VIOLATED)
         1   12.9   19.9   29.2  534.2 ^ wire1418/Y (BUFx12_ASAP7_75t_L)
        41   75.4   41.9   46.1  812.1 v place4568/Y (BUFx10_ASAP7_75t_L)
         1    3.0   44.7  286.6 1098.7 v _37362_/Y (OR3x1_ASAP7_75t_L)

The path runs from ``eg_tready`` through the send decision to the enables of the port
registers. The port registers and the level-1 buffer had settled in the third fold channel
(median x of 264 um and 262 um, against 349 um and 341 um in release 1.2), pulled by the
join and drain wires, so the send net crossed 165 um to the egress pins. The byte copies
added 64 flops between the buffers and the selects, and the placer moved the whole group
west with them; the egress had never been held in place by anything but its wires. The floorplan now
fences the port registers, the level-1 buffer and the byte copies (643 registers) in the
east strip beside the last memory pair. A fence against the memory's halo failed detailed
placement (DPL-0036 on six repair buffers with no legal site in reach), so a strip of 4.32
um is left between them. The placement of commit ceea100 (run top-p12) then reached -17.8 ps on the
take-beat path into the first-dump flags, which the tree stage repairs, and the chains came
out at 519 and 520 flops and 119 on ``hclk``.

Clock tree
----------

The first tree run stopped with CTS-0056: the tree builder finds no net whose name holds
escaped brackets, which every slice gate's net has. Those nets are renamed plainly first.
Each slice gate's 64 registers lie in one region, so no gate was copied, and the balancing
buffers (about 430 of BUFx4f) now stand between each gate and its tree, where they stop
with the gate. That tree (commit ceea100) met setup by 11.3 ps on placement parasitics, but
global routing then read -369 ps into the first tile's sample stage:

::

        0 |       0 |       0 |            0 |    +0.0% | -369.227 | -61173.098 | tile_data[225]$_DFF_P_/D
    final |       0 |      53 |            0 |    +0.3% | -343.014 | -33412.754 | tile_data[237]$_DFF_P_/SI

In a session of global routing alone, the clock net from the north tap at (27.1, 346.4) um
to the gate copy of the first tile's stage at (5.6, 290.3) um had 643 um of route guides: it
ran east along the north strip, down the channel between the first two tiles, west under the
first tile and up the west strip, since the strip beside the stage fence carries the 256
sample nets from the port fence. Its capture clock came 411 ps late there. The north taps now
serve only the north strip, and that copy hangs on a south tap. The same run's repair at
global route failed detailed placement on three buffers beside the egress fence (DPL-0036),
so the fence is now a column of 10 um along the pins, with about 12 um free beside the
memory's halo.

The next tree (not committed) clocked the memories 50 ps after the top's registers: top sinks
425.6 to 500.3 ps against the tiles' 385.9 to 459.3 ps, and hold repair stopped with RSZ-0060
(the buffer limit). Most of the cascade's registers now sit on slice gates, so its unit gate
clocks 89 registers and the eight memories. The tree builder had put that small tree's
branch points on the memories, and legalization left a buffer at (203.9, 38.6) um, 75 um
from its loads across a level-3 memory; the registers of the tree spread 50 ps, and each
memory's leaf copy, placed at the memory's pin, hung up to 49 um of wire on its leaf's input.
Every tree buffer is now moved to the middle of its loads, in four passes so that parents
follow their children, and each memory's copy stands beside its leaf.

With the byte selects of commit c5fbc09 the tree again stopped at the buffer limit, now in
hold repair at the memories' data pins (4,560 endpoints, worst -95.3 ps at a level-3
memory's ``wd_in``, 11,270 buffers added). The memories, hung on the cascade gate's small
trees, came up to 40 ps after the slice-gated sums that write them, and the memory wants 50
ps of hold. Fed from a buffer beside their nearest gate copy instead, they still arrived
435 to 474 ps, against sums at 430 to 442 ps that the balancing had left up to one delay
step (35 ps) below its target. Each memory now has a copy of its clock gate of its own
beside its clock pin, on the nearest tap, and the balancing sets it 20 ps ahead of the
registers. A last round with BUFx2 (a step of about 18 ps; a first guess of 8 ps made the
regions overshoot by 40 ps) leaves each region within one such step below the target.

Two regions then set the target: ``free_clock_4`` (two registers at a channel mouth, 3 um
below the north strip, which the rule for the north taps had sent to a south tap across the
tile row) at 469.5 ps, and the first tile's stage copy, 207 um from its south tap, at 464.2
ps, while every other region's mean lay at or below 432.6 ps. The north taps now serve the
20 um below the north strip too, and a point more than 150 um from its tap hangs on the
tap's input, a buffer earlier. The target fell to 456.0 ps.

.. list-table:: After the tree, placement parasitics
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0 (commit bdca69e)
     - Release 2.0 (commit 3082298)
   * - Cells, cell area
     - 61,491, 8,154.5 um2
     - 58,764, 7,284.4 um2
     - 50,428, 6,680.8 um2
   * - Setup at SS, hold at SS and FF
     - +10.3, +16.0, +9.2 ps
     - +7.3, +15.5, +9.0 ps
     - -1.3, +14.0, -0.6 ps
   * - Top's sinks, tiles' inner sinks (SS mean arrivals)
     - 422.6 to 465.6 ps, 385.9 to 459.2 ps
     - 423.5 to 474.8 ps, 385.9 to 459.3 ps
     - 427.5 to 468.7 ps, 385.9 to 459.3 ps
   * - Spread over both
     - 79.7 ps
     - 88.9 ps
     - 82.8 ps
   * - Tile clock pins
     - up to 239.7 ps
     - up to 239.7 ps
     - up to 239.7 ps

Idle and full-load power on the tree's database of commit ceea100 (``make idle-power``,
placement parasitics): the top's own cells 13.114 mW at full load (sequential 3.684,
combinational 5.811, clock 3.619) and 3.363 mW in idle; over the block 5.325 mW against
51.503 mW, 10.34%. Release 1.2's final database read 26.647 mW and 3.923 mW for the top, and
9.05% over the block.

Scan chains
-----------

The flow first cut the top's core flops into twelve horizontal bands of the die, each a
serpentine from the south edge, as release 1.2 had cut four. The chains came out at 519 or
520 flops, but the upper chains ended up to 300 um north of their scan ports on the south
edge, across the tile row, and at global route (run top-r8, commit bdca69e) the path from the
last flop of chain 25 to ``scan_out[25]`` missed by 129.6 ps in ``func``:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -255.075 |   -56830.2 |     -932.7 |     34 | scan_out[25]
    final |      11 |      86 |        3 |      0 |     4 |    +0.0% |  -89.871 |   -56397.1 |      -89.9 |      2 | scan_out[25]

That route was stopped in its first detailed iteration. Each chain now takes an upright
stripe with an equal share of the flops, runs up the stripe's west half and down its east
half, and so starts and ends at the south edge (run top-p13, commit 58202e2). Its longest
wire to a port runs along the AHB strip, which no macro crosses. ``make check-chains`` and
``make check-floorplan`` pass on that placement.

Routing: the west strip
-----------------------

The route of commit 3082298 (run top-r9) read -119.7 ps at SS after the repair at global
route, on the sample port's valid. Its port register sits with the integration control in
the south of the die, 390 um from the ``smp_valid`` pin at the top of the west edge, and in a
session of global routing alone the net from the pin's buffer at (1.2, 355.3) um to the next
buffer at (2.2, 286.7) um had 600 um of route guides, east along the north strip, down the
channel between the first two tiles, west under the first tile and up the west strip:

::

         1   94.5   22.8   36.2 1027.0 v wire1674/Y (BUFx12_ASAP7_75t_L)
         1   23.5   84.7  801.5 1828.5 v place8309/Y (BUFx6f_ASAP7_75t_L)
                                 -714.4   slack (VIOLATED)

This is the same cause as the clock net of run top-r8: beside the first tile, between 243
and 338 um, the west strip carries the sample pins' nets up to the port fence and the 256
nets from the port fence down to the first tile's stage, and any other net into that part of
the strip is routed round the tile. The pins of ``smp_valid`` and ``smp_pass`` belong on the
west edge, but not at its top: placed at the lowest place that the pin plan allows, below
the tile row, the same session of global routing (on placement and tree of the same commit
with only the pins moved) read +179.1 ps on that path. It then showed the next net into the
strip, the enable of the first tile's stage gate at (8.2, 292) um, at -1,034 ps before
repair, with 127 fF on its last wire. Release 1.2 had the same strip and the same nets; its
global route happened to leave these nets direct. With ``-critical_nets_percentage 10`` the
global router's result on the valid's net was the same.

The route of run top-r9 ended with no router violation after 93 minutes. Extracted, before
the timing ECO, it read:

.. list-table:: Run top-r9, routed and extracted, before the timing ECO
   :header-rows: 1

   * - Check
     - Figure
   * - Setup at SS, worst
     - -33.0 ps, ``u_integ_ctrl.word_valid`` (the valid's port register, its net round the first tile)
   * - Egress port registers, setup at SS
     - +1.9 ps at ``eg_tdata[4]``, with no clock buffer of the skew round on any of them
   * - Egress outputs, setup at SS
     - +269.6 ps at ``eg_tdata[59]``
   * - Hold at FF, worst
     - -11.4 ps, a scan input of a level-3 sum
   * - Slew, worst
     - 750.8 ps at the scan enable of the first tile's stage gate and stage registers, in the
       west strip; 382 ps at the clock pins of slice gates that share a tap with up to 25
       other gates

The ECO's first round was then run on this database. It split 16 long nets and buffered
one clock leaf, and stopped in its setup repair with an error of the incremental global
route, which release 1.2's ECO never met:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -33.010 |   -55387.1 |      -33.0 |     13 | u_integ_ctrl.word_valid$_SDFF_PN0_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The error comes from the move that takes a buffer out of a net: it merges the routes of
the buffer's two nets under the incremental global route, and found no segment ending at a
pin of the merged net. The ECO's later setup repairs already skip that move
(``-skip_buffer_removal``); with the first one skipping it too (commit 9c76723), the same
round on a copy of run top-r9's routed database ran through its repairs: setup at SS -143.5
ps, only on ``u_integ_ctrl.word_valid``, whose net still went round the first tile; hold
+8.3 ps at SS and +8.0 ps at FF after 174 hold buffers; and the only slew misses left were
the clock pins of slice gates, at up to 381.6 ps against 320 ps. That copy was stopped in
its ECO routing, since with the next route beside it the machine had 6 GB left. The pins of
``smp_valid`` and ``smp_pass`` are moved below the tile row at the commit after this run,
which no layout has run yet. Three items stand before the next route: the west strip's
congestion (the scan enable and the stage gate's enable, which the ECO's slew repair may or
may not mend), the taps' fan-out to the slice gates (a buffer for each cluster of gates on a
tap, so that no gate's clock pin sees more than the clock slew limit), and the ECO's second
round, whose skew buffers now leave the port registers out, once the first round's GRT-0703
is understood.


Run top-r10
-----------

Run top-r10 is commit 9c76723 from the floorplan on: the pins of ``smp_valid`` and
``smp_pass`` below the tile row, the tree's gate copies on each tap grouped by region with a
BUFx16f of their own (19 such buffers, clocking 1 to 12 gates each), the memories' gate
copies with their enable and scan enable nets repaired once they stand, and the ECO's first
setup repair without the buffer removal move.

.. list-table:: Run top-r10 up to the timing ECO, SS and FF in ``func``
   :header-rows: 1

   * - Stage
     - Figures
   * - Tree, placement parasitics
     - setup +6.4 ps, hold +10.2 ps at SS and +3.0 ps at FF, no slew or load miss; the top's
       sinks at 417.8 to 454.3 ps and the tiles' inner sinks at 385.9 to 459.2 ps at SS
       (73.3 ps apart; run top-r9: 82.8 ps); the tiles' clock pins at up to 239.7 ps against
       their budget of 250 ps
   * - Global route
     - no overflow on any layer (usage 11.2%), setup +9.7 ps, hold +12.5 ps at SS and +8.0 ps
       at FF after the stage's repair; one slew miss left, 1,118.8 ps at the scan enable of
       the first tile's stage gate copy, a constant net that the stage does not repair
   * - Detailed route
     - 0 router violations after 74 minutes (4,467 s at eight threads); 745,906 um of wire
   * - Extracted, before the timing ECO
     - setup +33.4 ps at SS; hold +2.3 ps at SS and -6.6 ps at FF (TNS -45.8 ps); slew up to
       670.7 ps at the same scan enable pin and up to 400.7 ps on the enable nets of the
       slice gates, and no clock pin of a gate over the limit (run top-r9: 382 ps)
   * - Timing ECO, first round, after its repair
     - setup +14.1 ps at SS; hold +16.1 ps at SS and +8.0 ps at FF, removal met at both
       corners; no slew miss; 425 cells added or changed (40 repair buffers, 16 long-net
       buffers, 38 hold buffers, 226 and 28 delay cells on port paths in ``func`` and removal)
   * - Extracted after the first round's route
     - 0 router violations after the ECO's route of every signal net (3,630 s for the round);
       setup +13.9 ps at SS; hold +16.0 ps at SS and +3.4 ps at FF; three slew misses, up
       to 369.2 ps at ``place5193/A``; no register took a clock buffer of the skew round
   * - Timing ECO, second round, after its repair
     - setup +13.9 ps, hold +16.0 ps at SS and +8.0 ps at FF; 1 resize, 2 repair buffers and
       18 hold buffers (25 cells changed, wires taken off 50 nets)

The second round's route did not stay on its 50 nets. Its router read 765 markers on the
first pass and kept 650 through the twentieth, none of which it worked on (no processor time
in the later passes): 645 are spacing markers on M1 and M2 between a clock net and the power
rails or a gate's own pins, and every one of them names a net that carries a non-default
rule, which the tree builder gives to each tree's root nets (184 nets of 92 trees). The
first round's router had routed those same wires with no marker in its own session. The
route's fallback then took the wires off the 37,296 nets within 3 um of the markers and
routed them again.

The same 650 markers, at the same places, came back after those nets were routed again
(653 after twenty more passes), so they do not come from the first round's wires. Their
cause in the router is not found: every one of them lies on a net with the tree builder's
non-default rule, the routing stage and the first round routed those nets with no marker,
and both of those route every signal net in one session. The second round was stopped
before its fourth attempt, and now takes the wires off every signal net as the first round
does (commit 506edb9), at the cost of its repair being judged on wires that the route
then changes; in the first round that change moved setup at SS from +14.1 ps to +13.9 ps.

With every signal net routed again, the second round's router read 16,879 markers on its
first pass, 4 of them on M1 (against 200 when it kept the other nets' wires), and ended
with none after its tenth pass; the round took 3,562 s. Finishing then extracted the
final database:

.. list-table:: Run top-r10, final database (commit 506edb9), extracted
   :header-rows: 1

   * - Check
     - Figure
   * - Setup at SS, worst
     - +15.0 ps at ``eg_tdata[14]`` (the worst endpoint of the whole top), then +20.3 ps
       at ``eg_tdata[13]``; ``u_integ_ctrl.word_valid`` +252.8 ps
   * - Egress outputs, setup at SS
     - +217.8 ps at ``eg_tvalid``
   * - Hold, worst
     - +15.7 ps at SS, +5.7 ps at FF
   * - Skew buffers of the ECO
     - none on any register
   * - Clock sinks at SS
     - insertion up to 462.5 ps over the top's registers and memories (flat figures over
       the hierarchy come from ``make flat-timing``)

The egress figures are from an OpenROAD session on the final database and its parasitics
at the slow corner (``find_timing_paths`` to the D pins of the 64 ``eg_tdata`` registers);
the sign-off run's own figures follow.

Sign-off of run top-r10
-----------------------

``signoff run signoff/xeng_top.toml --record`` on run top-r10's final database (commit
3625e36's flow, the database of commit 506edb9), eight threads, 07:23 to 08:07 on
2026-12-28: **SIGNOFF PASS xeng_top, 31 passed**; not applicable: frozen, antenna, and
record, whose 14 figures were written to ``runs/signoff.csv`` in that run and are committed
with this record. Beside it the machine ran the project's checks on the same build, each of
which passed except ``make idle-power`` (listed in ``signoff/pending``): ``make
handoff-views``, ``make flat-timing LEVEL=xeng_top``, ``make check-floorplan`` on the final
database, ``make check-withdrawn``, ``make check-vt``, ``make scan-shift``, ``make reset-x``
on the final netlist and ``make latency``. This is the working build, not the fresh clone
that release 2.0 needs.

Power recovery, second attempt: runs top-r11 and top-r12
--------------------------------------------------------

Run top-r10 read 15.261 mW for the top's own standard cells at full load at SS, over the
bound of 14.5 mW. An OpenROAD session on its final database, with its parasitics and the
full-load activity of ``make idle-power``, split that power by cell and by the name prefix
that each flow step gives its cells. Leakage is about 0.7 mW of it; buffers and inverters
carry 8.9 mW. The largest shares:

.. list-table:: Run top-r10's final database, the top's own power at full load at SS, by cell kind
   :header-rows: 1

   * - Cells
     - Count
     - Power
   * - Clock-tree buffers (``clkbuf``), all BUFx16f, about 700 of them leaves that clock 5 to
       13 registers each
     - 808
     - 2.184 mW
   * - Placement's buffers, BUFx2
     - 2,792
     - 1.858 mW
   * - Long-wire repeaters of the routing stage's slew repair (``wire``), BUFx12f, BUFx16f
       and BUFx24, on the 256-bit beat bus and the sample buses
     - 551
     - 1.848 mW
   * - Inverters INVx1
     - 5,313
     - 1.052 mW
   * - Hold buffers on register data inputs
     - 1,978
     - 0.809 mW

Two of these are larger than their loads need. The routing stage's repair fixes 162 slew and
84 capacitance misses on wires estimated from the global route and picks its repeaters
from the strongest; the tree builder puts a BUFx16f at every leaf. The same session swapped
masters on the final database and timed it on the same parasitics: the repeaters as BUFx6f
read 14.786 mW with no slew miss; the register-only leaves sized by their load as well read
14.008 mW (clock power 3.855 to 3.052 mW), with the top's sink arrivals at 103.0 to 468.8
ps against 104.5 to 462.5 ps. The timing ECO's first round now makes both changes before
its repair (commit a8eb5de), as the specification's *Timing ECO* describes.

Run top-r11 is commit a8eb5de from run top-r10's routed database. Its first round sized
544 repeaters to BUFx6f and put the leaves on BUFx4f (667), BUFx6f (30), BUFx12f (21) and
BUFx16f (3). Extracted before the sizing: setup +33.4 ps at SS and hold -6.6 ps at FF;
after it, on the placement estimates of the changed nets, setup +36.1 ps at SS and hold
-7.9 ps at FF (TNS -18.1 ps); after the repair setup +16.8 ps at SS and hold +8.0 ps at FF,
with 227 and 26 delay cells on port paths and 1,721 cells added or changed. Two earlier
tries of the same session had stopped at the incremental global route with EST-0104, since
a bare master swap left the changed nets without parasitics; the session now estimates
every net again and reads the extracted parasitics back over them after the sizing.

The route of every signal net ended its first pass set with one marker and then, through
three rounds of taking the wires off the 60 to 63 nets around them, with the same two: M6
spacing between ``dump_data[251]`` and ``dump_data[229]`` and tile 3's M6 obstruction, at
its east side (x = 398.736 um), where those nets climb from their M4 pins. The tile bands
were on M6's south and north sides only, since M6 runs east and west. The run stopped on
the ECO's check that the route ends clean. M6 carries no tile signal pin (the tile's pins
are on M4 and M5 and its M6 carries only the power straps, 1.08 um in from its sides), so
the bands were put on all four sides of each tile on M6 (56 bands, 48 before) in commit
8370e80.

Run top-r12 is that commit: the same first round, up to the same 1,721 changed cells. Its
router ended its first pass set with seven markers in place of one, all on dump-data nets at
the bands themselves: five at tile 3's east side between y = 157.7 and 162.5 um (M6 spacing,
end-of-line spacing and a short with the M6 band, and M5 spacing to the M5 band at the
tile's corner) and one at tile 0's east side. The run was stopped in its second round of
taking wires off. The markers lie where the 64 dump-data pins of each tile leave its east
side on M4, 96 nm apart over its lowest 7 um, towards their level-1 registers
placed straight below the tile's corner; that pin group is the same in run top-r10, whose
routing stage and ECO rounds routed it with no marker. What the sizing changed is the guides:
the first round kept the routing stage's guides for the unchanged nets and added those of
the changed nets incrementally. Commit 6cf6a97 takes the M6 bands back and routes every
signal net globally again before the detailed route, as the routing stage does. The same
session on run top-r10's routed database (every wire taken off, pin access, global route)
took 25 s and read no overflow on any layer, with 827,675 um of global wire.

Run top-r13 is commit 6cf6a97 from run top-r10's routed database: the same first round up to
its 1,721 changed cells, then a global route of every signal net (no overflow on any layer,
usage 11.24%, M6 the fullest at 18.0%) and the detailed route, which ended with 0 router
violations in its first pass set (3,774 s for the round, 748,180 um of wire).

.. list-table:: Run top-r13, timing ECO and final database, SS and FF in ``func``
   :header-rows: 1

   * - Stage
     - Figures
   * - Second round, extracted before its repair
     - setup +29.6 ps at SS; hold +9.9 ps at SS and +0.1 ps at FF; 23 slew misses, up to
       376.7 ps at ``_31535_/Y``, an INVx1 that drives a tile's ``tile_data`` input
   * - Second round, after its repair
     - setup +29.6 ps at SS; hold +15.7 ps at SS and +8.0 ps at FF; two slew misses of
       0.5 ps and 0.01 ps (``_32026_/Y``, ``_31501_/Y``); 102 cells added or changed; every
       signal net routed again (50,317), 0 router violations in the first pass set (3,550 s)
   * - Final database, extracted
     - setup +32.9 ps at SS; hold +16.6 ps at SS and **-3.3 ps at FF** (TNS -6.4 ps), from
       the third fold channel's level-3 sum registers into its level-3 macro's data inputs;
       **six slew misses**, up to 378.6 ps at ``_31538_/Y`` and 329.4 ps at ``_31501_/Y``,
       each an INVx1 driving a ``tile_data`` net to a tile's input; the top's clock sinks at
       98.5 to 448.3 ps at SS, insertion up to 483.5 ps
   * - ``make idle-power``
     - **13.902 mW** for the top's own cells at full load at SS (sequential 3.699,
       combinational 7.253, clock 2.950), against 15.261 mW in run top-r10 and the bound of
       14.5 mW: PASS; idle 5.344 of 52.291 mW over the block, 10.22% (limit 15%)

The power bound is met, with the clock power 0.905 mW and the combinational power 0.461 mW
below run top-r10's. The final database misses hold at FF and the slew limit, which the
sign-off command's timing and electrical checks hold at 0 ps and 320 ps, so its sign-off was
not run. The second round's repair is judged on the first round's wires, and its route of
every net then moves them: hold at FF by -11.3 ps, where run top-r10 moved it by -2.3 ps,
and the slew of ``_31501_``, just repaired, by +9.4 ps over the limit; ``_31538_`` was not
among the misses before the route. The second round now has margins of its own (hold 15 ps,
slew and capacitance 20% under their limits, in the top's second-round settings); run
top-r14 is that round again on run top-r13's first-round database.

Run top-r14 is commit 3798e85: run top-r13's first-round database, and the second round with
its own margins. Its repair found 150 slew and capacitance misses at 20% under the limits
(51 cells resized, 63 buffers) and 2,260 endpoints under 15 ps of hold at FF; the final
netlist has 8,391 hold buffers against 6,216 in run top-r13. The round's route of every
signal net ended with 0 router violations in its first pass set (3,596 s).

.. list-table:: Run top-r14, second round and final database, SS and FF in ``func``
   :header-rows: 1

   * - Stage
     - Figures
   * - Second round, after its repair
     - setup +29.6 ps at SS; hold +19.1 ps at SS and +15.0 ps at FF; no slew or
       capacitance miss
   * - Final database, extracted
     - setup +21.4 ps at SS at ``eg_tdata[13]``, the top's worst endpoint, with no clock
       buffer of the skew round on any register; egress outputs +164.7 ps at ``eg_tvalid``;
       hold +19.6 ps at SS and +4.8 ps at FF; no slew miss; the top's clock sinks at 98.5 to
       447.1 ps at SS, insertion up to 482.4 ps
   * - ``make idle-power``
     - **14.123 mW** for the top's own cells at full load at SS (sequential 3.721,
       combinational 7.450, clock 2.952): PASS against the 14.5 mW bound; idle 5.381 of
       52.512 mW over the block, 10.25% (limit 15%)

The egress figures are from an OpenROAD session on the final database and its parasitics
(the slack of the 64 ``eg_tdata`` registers' D pins and of the ``eg_*`` outputs). The
wider margins of the second round cost 0.221 mW of the 1.359 mW that the sizing recovered.

Sign-off of run top-r14
-----------------------

``signoff run signoff/xeng_top.toml --record`` on run top-r14's final database (commit
3798e85), eight threads, 19:31 to 20:17 on 2026-12-28: **SIGNOFF PASS xeng_top, 31
passed**; not applicable: frozen, antenna, and record, whose 14 figures were written to
``runs/signoff.csv`` in that run and are committed with this record (setup +22.3 ps, hold
+4.8 ps, cell area 6,585 um2, wire 753,684 um; IR drop 2.025%, clock slew 38.4 ps at TT and
port-register skew 25.4 ps from its report). Beside it the machine ran the project's checks
on the same build, and each passed: ``make idle-power``, ``make flat-timing
LEVEL=xeng_top``, ``make check-floorplan`` on the placed and on the final database (13
chains stitched, 68 slice gates), ``make check-withdrawn``, ``make check-vt`` (SLVT 0.43%
over the hierarchy), ``make scan-shift`` (29 chains), ``make reset-x`` on the final
netlist, ``make latency`` (fold 5 cycles, level-1 update 4) and ``make handoff-views`` (22
views, manifest check passed). This is the working build, not the fresh clone that release
2.0 needs.

``make pictures`` on run top-r14 wrote the final and by-unit pictures of the top and the
tile byte for byte as committed from run top-r10: at their scale the resized buffers and the
added hold buffers do not show.

Before and after
----------------

Release 1.2 is commit 5e85b9f (runs top-f3, top-e11 and top-r7 of its fresh clone). Runs
top-r10 and top-r14 are in the working build; run top-r14, with the power recovery of the
timing ECO, is what release 2.0 is to rebuild.

.. list-table:: Top, release 1.2 against runs top-r10 and top-r14
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run top-r10
     - Run top-r14
   * - Top's own synthesized cells (flat)
     - 50,052 (the ECO's reference netlist)
     - 36,973
     - 36,973
   * - Top's own flops
     - 8,306
     - 6,388
     - 6,388
   * - Top's standard-cell area after layout
     - 8,348 um2
     - 6,626 um2 (sign-off ``cell_area_um2``)
     - 6,585 um2 (sign-off ``cell_area_um2``)
   * - Top's own power at full load, SS
     - 26.647 mW
     - 15.261 mW (bound 14.5 mW missed; ceiling 23.98 mW met)
     - 14.123 mW (bound 14.5 mW met)
   * - Idle power over the block
     - 9.05% (5.885 of 65.036 mW)
     - 10.61% (5.694 of 53.649 mW)
     - 10.25% (5.381 of 52.512 mW)
   * - Setup, sign-off, worst over modes and corners
     - +11.2 ps at SS in ``func``
     - +18.6 ps
     - +22.3 ps
   * - Hold, sign-off, worst
     - +7.6 ps at FF
     - +5.7 ps at FF
     - +4.8 ps at FF
   * - Flat timing at SS, ``func`` (setup, hold)
     - +11.2 ps, +19.8 ps
     - +22.1 ps, +15.7 ps
     - +22.1 ps, +17.5 ps
   * - Flat timing at FF, ``func`` (setup, hold)
     - +177.6 ps, +5.6 ps
     - +194.8 ps, +5.6 ps
     - +196.6 ps, +4.8 ps
   * - Flat timing in ``shift``, setup at SS and FF
     - +743.8 ps, +864.8 ps
     - +671.7 ps, +816.7 ps
     - +664.8 ps, +813.3 ps
   * - ``clk`` skew over the hierarchy, SS and FF
     - 77.2 ps, 63.7 ps
     - 62.8 ps, 70.9 ps
     - 72.2 ps, 60.9 ps
   * - ``clk`` insertion over the hierarchy, SS
     - 487.3 ps
     - 476.1 ps
     - 482.4 ps
   * - Port-register skew, sign-off
     - 26.2 ps at SS
     - 18.3 ps
     - 25.4 ps
   * - Clock slew at TT, sign-off
     - 43.9 ps
     - 39.3 ps
     - 38.4 ps
   * - Wire length
     - 758,632 um
     - 748,946 um
     - 753,684 um
   * - Static IR drop, worst rail
     - 2.17% (VSS, 15.2 mV)
     - 2.185% (15.3 mV)
     - 2.025% (14.2 mV)
   * - Longest scan chain
     - 2,038 flops (four top chains)
     - 520 flops (twelve core chains of 519 or 520)
     - 520 flops (the same chains)
   * - Fold latency
     - 6 cycles
     - 5 cycles
     - 5 cycles
   * - Skew buffers of the timing ECO
     - on two egress port registers
     - none
     - none
