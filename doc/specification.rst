Canastero-XENG specification
============================

Canastero-XENG is the multi-time-scale X-engine of a transient-search correlator. It
correlates a 32-element array for seven channels and integrates the visibilities on three
time scales. The chip carries 16 of these blocks, one for each channel group. This page is
the plan of the block: its data flow, units, pipelines, clocks, resets and floorplan.
What is seen at the ports and registers is in :doc:`interface`.

The block is one top level, ``xeng_top``, that holds four copies of one hardened partition,
``xeng_tile``, and eight 256x256 SRAM macros. Each tile holds eight 256x64 macros, so the
block has 40 macros. It is built for ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C).

Data flow
---------

The corner-turn buffer sends each channel's 16-sample window nine times, once for each
block pair, so the block never stores samples. A pass is 63 slots of 16 words. Each tile
correlates one group pair in each slot with a 4x4 array of complex multiply-accumulate
lanes, so the four tiles make 64 complex MACs in every cycle that carries a word. A pass
of 1,008 words therefore takes 1,008 cycles at full rate.

At the end of each slot the 16 partial sums are added into the tile's level-1 store. The
store has two halves. One accumulates while the other, retired at the last swap, is read
out in ``v`` order as the tile's dump. The top adds each dump into level 2. Every eighth
dump is a fold: the level-2 sum plus that dump is added into level 3. After the last fold
of a level-3 integration the drain reads level 3 out to the egress.

.. list-table:: Sizes
   :header-rows: 1

   * - Quantity
     - Value
   * - Partial sum of one slot
     - 13-bit real and imaginary parts (16 products of at most 128)
   * - Visibility
     - 32-bit real and imaginary parts, wrapping modulo 2^32
   * - Visibilities per tile per pass
     - 1,008, index ``v = 16s + 4r + c``
   * - Level-1 store
     - 8 x 256x64 per tile, lanes ``2m`` and ``2m+1`` in macro ``m``
   * - Level-1 address
     - ``{half, s[5:0], lane[0]}``
   * - Level-2 and level-3 stores
     - 4 x 256x256 each, word ``v / 4`` in macro ``v % 4``
   * - Level-2 and level-3 word
     - visibility ``v`` of tiles 0 to 3, tile ``t`` in bits ``64t+63:64t``

No store is ever cleared. The first update of each integration writes its sum without
reading: the first pass of a level-1 integration, the first dump of a level-2 integration
(``d`` = 0) and the first fold of a level-3 integration (``f`` = 0). Every word is written
before it is read, so a stop or a reset leaves nothing that a later integration could add
to, and the block needs no clear cycles after reset.

Egress bandwidth
----------------

A level-1 integration lasts at least 5 x 1,008 = 5,040 cycles and gives 4,032 words. A
level-3 integration gives 4,032 more words once in at least eight level-1 integrations, so
the drain needs at most 4,032 of the 8 x 1,008 = 8,064 cycles that level 1 leaves free in
that time. The output is then at most 90% busy. The top raises ``dump_ready`` at most once in
two cycles, which is twice the rate that the egress can take.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Level
     - Job
   * - ``tile_ingress``
     - tile
     - Input register, word and slot counters, block-pair table, group select
   * - ``cmac_array``, ``cmac_lane``
     - tile
     - 16 lanes, each with a product stage and an accumulate stage
   * - ``bank_ctrl``
     - tile
     - Holding registers, update schedule, half select, dump reads of the retired half
   * - ``bank_slice``
     - tile
     - One 256x64 macro, its address register and the 64-bit add in front of its write pins
   * - ``dump_stream``
     - tile
     - Dump FIFO and the 64-bit valid/ready output register
   * - ``sample_fanout``
     - top
     - Input register at the west edge and one register stage for each tile
   * - ``integ_ctrl``
     - top
     - Start and stop, word and pass counters, the ``swap`` decision, dump, fold and level-3 counters
   * - ``cascade``
     - top
     - Join of the four dump streams, level-2 update, fold into level 3, level-3 drain
   * - ``egress_arb``
     - top
     - Level-1 and level-3 word buffers, packet arbiter, AXI4-Stream output register
   * - ``ahb_regs``
     - top
     - AHB-Lite slave and registers in the fabric domain
   * - ``cfg_cdc``
     - top
     - Crossings of configuration, status, clears and counts

The SRAMs, clock gates, synchronizers and reset synchronizers are used through the wrappers
``sram_256x64``, ``sram_256x256``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

The tile has 16 lanes. The requirements accept 12 to 16, but a 4x4 group pair has no
12-lane form. A smaller count would need a new slot schedule, sample interface and level-1
address map.

Tile pipeline
-------------

The tile's data ports are registered in ``tile_ingress`` (stage I). The word counter counts
valid words from the one marked ``smp_pass`` and gives slot ``s``, word ``k`` in the slot and
block pair ``b = s % 9`` (kept as its own counter). The block-pair table gives the group
pair ``(i, j)`` for ``g = 9 * tile_id + b``. Stage S registers the four elements of group
``i`` and of group ``j`` with the slot flags (first word, last word, slot number, half and
first-pass flag).

Each lane registers its complex product in stage P (9-bit parts) and accumulates in stage
A (13-bit parts). The first word of a slot loads the accumulator and the others add to it.
Call T the cycle in which the accumulators hold the final sums of a slot. The holding
registers in ``bank_ctrl`` take the sums at the end of T, the same edge at which the next
slot's first product can load the accumulators.

Every bank slice then updates its two lanes on a fixed schedule:

.. list-table:: Level-1 update
   :header-rows: 1

   * - Cycle
     - Macro pins
   * - T+1
     - read lane A at ``{half, s, 0}``
   * - T+2
     - write lane A: registered read data plus the partial sum, or the partial sum alone on the first pass
   * - T+3
     - read lane B at ``{half, s, 1}``
   * - T+4
     - write lane B

The last write of a slot lands four cycles after the partial sum is final, inside the
limit of five. The add from the macro's registered output to its write pins is the one
single-cycle path through a macro. At 1.0 GHz it has about 680 ps for the adder and its
wires after the macro's clock-to-output (218 ps, derated by 10%), its setup and the
uncertainty. A slot lasts at least 16 cycles, so slots never overlap at a macro.

The half and the first-pass flag travel with each word. A word marked ``swap`` flips the
accumulating half and sets the first-pass flag for its pass, so the last slot of the
previous pass still updates the old half. A pass start without ``swap`` clears the flag.
If the tile held a complete integration at the swap, the swap starts the dump of the
retired half.

The dump reads ``v`` = 0 to 1,007 of the retired half in order, one read a cycle at most,
at macro ``(v % 16) / 2`` and address ``{retired half, s, v[0]}``. A read is issued only in a
cycle in which its macro has no update (cycles T+1 to T+4 belong to the update) and the FIFO
has room for it with the reads in flight. The update always wins. The FIFO feeds the output
register, which loads when it is empty or when it is transferred (``dump_valid`` and
``dump_ready`` high). ``dump_last`` marks visibility 1,007. The dump of one integration ends
long before the next swap is due, unless the egress holds it back.

The tile's flops have a synchronous reset from the tile's own reset register. The datapath
flops (sample, product and holding registers, read data) have none. The tile's root clock
gate is enabled by ``run``, reset and ``busy`` (an update or a dump under way), each taken
from flops on the free-running ``clk``, so that reset and the last dump always get clock
edges.

Top pipeline
------------

``sample_fanout`` registers the sample port (stage F) and then drives each tile from a
register stage of its own in the mouth of that tile's channel (stage G), with the valid,
pass and swap flags that ``integ_ctrl`` decides on the word in stage F. A word reaches the
tile's input register three cycles after it is at the port.

``integ_ctrl`` holds the core's state: idle, armed (``ENABLE`` seen, waiting for a pass
start), running and stopping. It counts valid words and passes, decides ``swap``, keeps the
dump counter ``d`` (0 to 7) and the fold counter ``f`` (0 to ``L3_LEN`` - 1), counts the
integrations, and sets ``LATE`` and ``FRAME_ERR``. A dump is under way from the swap that
starts it until its last beat has crossed the tile ports.

``cascade`` takes the four dump streams. With ``dump_ready`` from one flop, a beat (the four
tiles' words of one ``v``) moves as follows. Cycle C0 is the first in which all four
``dump_valid`` are high.

.. list-table:: Level-2 update and fold
   :header-rows: 1

   * - Cycle
     - Action
   * - C0
     - all four ``dump_valid`` seen; ``dump_ready`` and the channel's address and flags are registered
   * - C1
     - transfer at the tile ports
   * - C2
     - beat in the join register; level-2 read of word ``v / 4`` in macro ``v % 4`` (none when ``d`` = 0); beat copied into the fold channel's beat register
   * - C3
     - level-2 sum of the beat register and the level-2 macro's output registered (the beat alone when ``d`` = 0); on a fold (``d`` = 7), level-3 read of the same word (none when ``f`` = 0)
   * - C4
     - level-2 write when ``d`` < 7; on a fold, level-3 sum of the level-2 sum and the level-3 macro's output registered (the level-2 sum alone when ``f`` = 0)
   * - C5
     - level-3 write on a fold

The fold latency is therefore five cycles from C0, against the limit of nine. Each read's
data is added at the macro's output pins in the cycle after the read, which is the only
cycle in which the macro holds it, so the fold channel has no data registers. The
256x256 macro's clock-to-output is 218 ps in its typical view, which leaves about 600 ps
for the 32-bit add, the wire to the adders between the pair's macros and the setup of the
sum register. The level-2 and level-3 words of ``v`` sit in macro ``v % 4``, and beats come
at most once in two cycles, so a macro sees at most one beat in eight cycles: level 2 is read
in C2 and written in C4, level 3 read in C3 and written in C5, and the next beat on that
pair reads in C10 at the earliest. No queue lies between the tile ports and the level-2
read.

``dump_ready`` rises for C1 only if the cascade and the egress can take the beat at once:
the level-1 buffer has room for it, counted with the beats in flight, when ``L1_EMIT`` is set,
and on a fold the drain has already read word ``v`` if a drain is under way. A fold that waits
for the drain sets ``DRAIN_LATE``.

After the fold that ends a level-3 integration has written its last word, the drain reads
``v`` = 0 to 1,007 from level 3 into the level-3 buffer when ``L3_EMIT`` is set. A drain read
never uses a macro that the fold pipeline uses in that cycle.

``egress_arb`` holds a level-1 buffer of two beats and a level-3 buffer of two beats and
sends one word a cycle through the AXI4-Stream output register. It changes level only at a
packet boundary, and level 1 goes first. The word select (the word count, the packet flags
and the buffers' read pointers) is kept in eight copies, one for each byte of
``eg_tdata``, so that no register drives the multiplexers of the whole output word.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - core, tiles, SRAMs
   * - ``hclk``
     - ``hclk``
     - 4.0 ns
     - 10 ns
     - AHB-Lite registers

The two clocks are asynchronous. Clock gates sit high in the tree: one at each tile's root,
one for each top unit's datapath (``sample_fanout``, ``cascade`` with its eight macros, and
``egress_arb``). ``integ_ctrl``, the reset logic and the core side of ``cfg_cdc`` run on the
free clock. A gate's enable includes its domain's reset, so every synchronous reset gets
clock edges. A tile's root gate is open while the tile runs, is busy or is in reset, and
for one cycle after ``run`` falls, so that the ingress sees every stop. The
``sample_fanout`` gate is open while the core is armed, running or in reset, and the
``cascade`` and ``egress_arb`` gates while the core runs, stops or is in reset.

The kit has no flop with an enable, so a register that holds needs a multiplexer on every
bit. The top's wide registers that load seldom are therefore clocked through gates of their
own, one for each 64-bit slice. The gates take the place of the multiplexers of the sums and
of the egress buffers (3,072 bits), and they stop the clock of the join and beat registers
(1,280 bits), which had no multiplexer and loaded in every cycle:

.. list-table:: Slice clock gates
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
     - Loads
   * - Join register
     - 4
     - copy of ``dump_ready``
     - in C1 of every beat
   * - Beat register of each fold channel
     - 16
     - copy of stage C1 of the channel
     - in C2 of every beat on the channel
   * - Level-2 sum of each fold channel
     - 16
     - copy of stage C2
     - in C3 of every beat on the channel
   * - Level-3 sum of each fold channel
     - 16
     - copy of stage C3 on a fold
     - in C4 of every fold beat on the channel
   * - Level-1 and level-3 egress buffers, two entries each
     - 16
     - the entry's load flag
     - one cycle after each announced beat

Each enable is a flop with a reset, one copy for each gate, and each gate takes the free
``clk``, so no register of the top has more than one gate between it and the clock pin. The
gated registers have no reset and need none, since each loads before it is read. The unit
gates stay open while a stage of the fold pipeline or a buffer load is pending, so the
enable flops are never left high while their unit's clock stops. The egress output register
is the port's register and is not gated. At full load (``L1_LEN`` = 5) a fold channel sees
one beat in 20 cycles, so the slice registers are clocked in about 5% of the cycles.

In layout each top gate is copied once for every region of its registers, and every copy
takes the gate's enable. This changes no function and keeps each gated tree local. A slice
gate's 64 registers lie in one region, so it is not copied.

The insertion budget of 595 ps from the ``clk`` port to every sink, SRAM clock pins
included, is split as at most 300 ps inside a tile and at most 250 ps from the top's port to
the tile's clock pin. The top's own flops and SRAMs are balanced to the tiles' sinks within
the skew limit of 100 ps, measured flat over the hierarchy.

As built, the tile's tree is the tree builder's, with the root gate fed straight from the
root buffer and each 256x64 macro hung on a copy of its nearest leaf buffer, so that the
macros are clocked level with the registers. At the top, an H of BUFx16f runs from the
``clk`` pin to the centre of the die and out to four taps just above the fold channels. A
spine from the centre runs up the channel between the middle tiles to four more taps in the
north strip, one beside each channel mouth and one at the west end, for the sample stages
that are fenced there. Each gate copy and each group of ungated registers hangs on its
nearest tap, except that the north taps serve only the north strip and the 20 um below it
and that one more than 150 um from its tap hangs on the tap's input, a region of a few
registers far from the rest keeps a gate copy of its own, the gate copies on one tap are
grouped by region and each group takes a BUFx16f of its own on the tap, so that no gate's
clock pin shares one long tap wire with twenty others, the tree builder builds only the
trees below them, each of its buffers is then moved to the middle of its loads, each 256x256
macro gets a copy of its clock gate of its own beside its clock pin, aligned 20 ps ahead of
the registers since its input pins want 55 ps of hold with the constraints' derate, and chains of BUFx4f bring every region's mean arrival within one buffer of the
latest region's. Below a gate the chain stands between the gate and its tree, so that it
stops with the gate in idle; ahead of a group of ungated registers it stands on the free
clock. The tiles' clock pins are fed by a trunk of their
own from the pin, mirrored between the tile pairs, and padded so that each tile's inner sinks
line up with the top's.

Crossings
---------

Configuration lives in the fabric domain and is copied by the core only at a start, when it
has not changed since ``ENABLE`` was set. ``ENABLE`` crosses by a two-flop synchronizer, and
the configuration bits are a qualified crossing behind it. ``RUNNING``, ``LATE``,
``DRAIN_LATE`` and ``FRAME_ERR`` cross to the fabric by two-flop synchronizers. Sticky-bit
clears cross as a four-phase request and acknowledge that carries the clear mask, and the
counts cross as a snapshot under a core-side request and fabric-side acknowledge. Each
action is idempotent, so a reset of either side alone leaves the handshake consistent.

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric. Each goes through ``reset_sync``: two
flops that assert at once and release on the second edge, then two ordinary flops that
carry both edges to the logic on a clock edge. In ``test_mode`` the reset comes from the pin.
All other core flops, tiles included, use synchronous resets, so every flop maps to a scan
flop. The tile's reset passes through a top register and the tile's own reset register.
The longest path, from ``rst_n`` to a flop behind a tile's root gate, takes 7 cycles, and
the minimum length of 16 cycles covers it with the gate latches and the handshake flops.
The AHB address-phase flops have no reset and load in every cycle of ``ahb_hready``, so that
a transfer in the first cycle after ``hresetn`` rises is captured. The data phase waits
until the registers leave reset. The wait is overridden while the ``hresetn`` port itself
is low, so that ``ahb_hreadyout`` is high in every cycle of the reset whatever the
address-phase flops and the wait counter powered up with. The path from ``hresetn`` to
``ahb_hreadyout`` passes one gate and is timed as an AHB input. For the same reason
``eg_tvalid`` is the egress output register gated by the ``rst_n`` port, since the
synchronized reset clears that register only at the third ``clk`` edge after the port falls.
That path has the 1.0 ns bound on ``rst_n`` less the egress output budget.

Modes
-----

``func`` is the functional mode. In ``shift``, ``scan_en`` and ``test_mode`` are 1, both clocks
run at 100 MHz, the clock gates are held open through their test pin by ``scan_en``, and the
reset synchronizers are bypassed. Each tile has four chains of 502 flops. The top brings
every tile chain to a scan port of its own, cuts its own core flops by location into twelve
chains and puts its fabric flops on one chain, 29 chains in all. Tile chains are joined
straight to the top's scan ports, and ``scan_en`` and ``test_mode`` reach the tiles as
buffered nets with no register on the way. No chain mixes clock domains, and synchronizer
flops are left out of the chains. Scan flops are swapped in and stitched by location by the
flow's own script.

Every chain that the top stitches on ``clk`` must lie within 10% of the tile chain's
length, 452 to 552 flops, so that the tile chains set the shift time. The top of release
2.0 has 6,234 core scan flops, 519 or 520 on each of twelve chains. Each chain takes an
upright stripe of the die with an equal share of the flops, runs up the west half of its
stripe and down the east half, so that both of its ends lie at the south edge with the
scan ports. Release 1.2 put the top's 8,152 core flops on four chains of 2,038, four times the
tile chain's length. The twelve chains cost eight more scan pins in each direction. Sharing the
tile chains' ports instead would add about 380 top flops to each of the 16 tile chains,
about 880 flops a chain, which is outside the band. The fabric chain (119 flops in release
1.2) shifts on ``hclk`` and is held to no length.

Floorplan
---------

Tile: twice as tall as wide at 53% starting utilization, routed on M1 to M6. The eight
macros stand in two columns of four in the east half. The west column is mirrored so that
both columns' pin edges face a bank channel between them, where the eight bank slices sit
beside their pins. The lanes fill the west half, with the sample pins on the north part of
the west edge. Partial sums cross the west column on M5 and M6. The dump FIFO sits at the
south end of the channel, near the dump pins on the south part of the east edge. The
configuration, clock and test pins are on the south edge, and the supply pins are M6
straps.

Top: 1.2 times as wide as tall, routed on M1 to M7, with M8 and M9 for the power mesh. The
four tiles stand in a row along the north side, unmirrored, with 10 um channels and a
16 um strip west of the first. The sample trunk runs along a strip north of the tiles and
drops into each tile's west edge through the channel, with that tile's register stage in
the channel mouth. The dump streams leave
the tiles' east edges into a join strip below the tiles. Below it the eight macros stand as
four pairs, level-2 macro ``k`` mirrored and facing level-3 macro ``k`` across a fold channel
that holds that pair's adders. The egress buffers sit at the east end near the egress pins,
and the AHB registers and crossings in a strip at the south edge.

Over a tile the top has only M7, which runs north and south, so a sample net can cross the
tile row only through the strip north of the tiles. Placement fences hold the sample stages
to that plan. The port's 256 data registers sit in the strip's west end, stage G of tile 0
in the west strip level with that tile's sample pins, and stage G of each other tile in the
strip above its channel, each register with its output inverter. The trunk then runs east
along the strip and drops once into each channel, which carries the 256 nets from stage G to
the tile's pins. The stage-G control flops and the port's valid and pass flops are not
fenced, because they take their inputs from ``integ_ctrl`` in the middle of the die. The
sample pins cover the west edge from the strip down to a quarter of the tile height. About
three quarters of them send a net up the west strip, which also carries tile 0's sample
nets, so the strip is wider than a channel.

The outlines were derived from the first synthesis and are fixed by the RTL freeze:

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die width
     - Die height
     - Die area
   * - ``xeng_tile``
     - 88.992 um
     - 178.200 um
     - 15,858.4 um2
   * - ``xeng_top``
     - 429.840 um
     - 358.020 um
     - 153,891.3 um2

The tile's core is 86.832 x 176.040 um, 1.08 um inside its die on every side. The top's
width gives four tiles at a 99.36 um pitch, so the channels between them are 10.368 um,
inside the limit of 12 um.

Power
-----

An idle block (``ENABLE`` low, both clocks running, sample words arriving) must draw at
most 15% of the standard-cell power that it draws at full load, because most blocks of a
chip sit idle in narrow-band observations and the site's power budget counts them. The
clock gates at the tile roots and the top units' roots stop every datapath flop when the
core is idle, so what remains is the free-running control, the clock tree above the gates
and leakage. Macro power is not part of the ratio.

The static IR drop of 3% per rail is shared as 0.5% inside a tile, from its M6 pins, and
2.5% at the top. The top is fed from bumps at a 50 um pitch on each rail, each modelled as
several source points on the M9 straps under its 16 um pad. Macro power for the IR analysis
is 2 mW for each 256x64 and 6 mW for each 256x256.

As built, the tile's grid has M1 and M2 rails and M5 straps every 2.7 um for each net under
its M6 supply pins. The top's grid has M1 and M2 rails, M5 and M6 straps every 5.4 um for
each net, M7 straps every 10.8 um, and M8 and M9 straps 1.6 um wide every 8 um for each net,
so that a 16 um pad covers two straps of its net each way. The M7 straps cross the tiles and
land on their M6 pins, and M5 straps over each 256x256 macro land on its M4 supply rails.
The bumps stand on a 50 um grid centred on the die, the ground grid shifted by half a pitch
in both directions: 63 VDD and 48 VSS bumps. At a 10.8 um pitch the M5 and M6 straps left
the west strip with one ground strap, at the die edge, and the drop there over the top's
share.

Timing ECO
----------

At the top the routing stage's slew repair on global-route parasitics also lifts the scan
enable's case analysis, as placement and the clock tree do. Otherwise the enable's nets,
which the case holds constant, keep whatever wire the global route gives them, and the ECO's
repair, which rebuilds a net from its placement estimate, sees a miss without its cause.

The top's routed database goes through a scripted timing ECO before finishing, in one
OpenROAD session. It times the routed database on parasitics extracted just before, at SS
and FF. Each net that the repair changes loses its extracted parasitics and takes a
placement estimate until it is routed.

Before any repair, the ECO sizes down two kinds of buffer that the routing stage leaves
larger than their loads need, to recover power at full load. The long-wire repeaters that
the slew repair at global route puts on the 256-bit beat and sample buses, BUFx12f and up,
become BUFx6f. Each leaf buffer of the clock tree that clocks only registers starts at BUFx4f
and steps up through BUFx6f, BUFx12f and BUFx16f while any of its registers sees more than
40 ps of clock slew at SS. A leaf that also clocks a macro or a clock gate keeps the tree
builder's BUFx16f, since the tree balances those to a set lead. The repair that follows takes back any path or slew
that a smaller buffer breaks.

In ``func`` the ECO repairs slew and capacitance (with the
scan enable's case analysis lifted, so that the enable's own net is repaired too) and
legalizes the new cells. Each net that a new cell drives or loads is then split wherever a
load lies more than 80 um from its driver, with a buffer halfway, or beside the tile or SRAM
that covers the halfway point, on the side that the wire must pass anyway. The placement
estimate cannot see a wire that must go round a tile, or one that runs its whole length on
M2 and M3. The ECO then puts a buffer ahead of the far registers of any clock leaf over 50
ps of slew at SS, and repairs setup to 10 ps and hold to 8 ps. Each pin that an input port
reaches with less than 30 ps of hold slack then gets delay cells of its own, while its setup
slack leaves 60 ps, because flat timing over the hierarchy reads the port budgets against a
mean clock arrival that includes the tiles' earlier inner sinks. The reset ports' removal,
which only ``shift`` times, is then timed in the same session on a view of ``func`` with the
resets' hold exceptions lifted and the ``shift`` minimum input delay, and its pins get delay
cells the same way. Setup is then repaired once more without removing buffers, and hold
after it, since the hold buffers and delay cells load the nets that they join. Only new and
resized cells are legalized, and every other cell stays where it was. Every signal net is
then routed again, since a detailed route of the changed nets alone stopped on pins that no
change had touched: first globally, for every net at once as in the routing stage, and then
in detail. With the routing stage's guides and those of the changed nets added to them
incrementally, the router kept spacing markers through four rounds among the nets that leave
a tile's densest pin group (run top-r11). The new global route can also send a net that no
change touched far round a crowded strip where the routing stage's route went direct (in run
top-r15, 20 sample nets at about 500 um each), so a net whose pins, cells and places are
unchanged gets its routing stage's guides back when the new ones are over 100 um longer.
For the detailed route, each side of every tile gets a
band of routing obstruction 0.15 um wide on the layers that run along that side. The band
keeps vias out of the last tracks beside a tile, where a wire's end would stand within the
72 nm that M4 keeps from wide metal, and it leaves the tile's pins open, which are on M4 at
the west and east sides and on M5 at the south side. The bands are taken off once the routes
are done. A pin without an access point has its net's wires taken off and the router runs
again. Where the router ends with markers, the wires of the nets at each marker and of every
cell and tile pin within 3 um of it are taken off, and the router runs again. Antennas are
checked and repaired after it.

The reroute gives every net a new wire, so the slack and slew that the first round reached
change once more. A second round, a stage of its own, therefore extracts the rerouted
database. Where that shows no setup or hold miss at either corner and no slew or
capacitance over its limit, the round keeps the first round's database as it is. Otherwise
each register that captures below the setup margin there, and keeps at least 33 ps
of hold on its data input and 60 ps of setup on the paths that it launches, first gets a
buffer of its own ahead of its clock pin. A register that drives an output port is left out,
so that the port registers stay on the ordinary tree. In release 1.2 (run top-e11) this round
delayed two of the egress port's registers by 15 and 22 ps (design review P12); from
release 2.0 the egress word select is copied for each byte instead. The round then repairs slew,
setup and hold again on those parasitics, without removing buffers, at margins of its own:
setup to 10 ps as in the first round, hold to 15 ps and slew and capacitance to 20% under
their limits, since its own route moves what it repaired (in run top-r13, hold at FF from
+8.0 ps to -3.3 ps and one tile input driver's slew from under 320 ps to 329.4 ps). It then
legalizes the changed cells, and takes the wires off every signal net. Its global route
adds the changed nets' guides to the first round's, and every net is then routed in detail
with the same bands and the same handling of missing access points and markers; finishing
starts from this round's database. A detailed route of the changed nets alone, with every
other net keeping the wire that its parasitics came from, kept 650 markers on the clock
tree's root nets through twenty passes in run top-r10, whose cause in the router is not
found. The tile needs no ECO.

Flops, clock buffers and most logic use LVT. SLVT goes only on paths that need it, at most
32% of cells at every level and over the hierarchy.

Release 1.2
-----------

Release 1.2 (commit 5e85b9f) carried the fix of design review P11 as a functional ECO on
release 1.1's final database: one ``NAND2x1`` in place of the inverter at ``ahb_hreadyout``
and three nets routed again, with the RTL, constraint and bench changes kept as patches
beside the released sources. From release 2.0 the change is part of the RTL and the
constraints, and the ECO stage, its patches and its sign-off configuration are gone.
Release 1.2's databases are rebuilt from its own commit, as the README says.
