Sample fan-out detours at the top
=================================

Run top-r2 lost 2.4 ns of setup between global routing after repair (+11.5 ps) and the
reroute after legalizing (-2,419.4 ps), on sample fan-out nets of about 500 um between
pins 70 um apart. This record gives the measurements that found the cause, the fix, and
the run that followed it. The measurements were made on the inputs of top-r2: its clock
tree database was taken through the routing stage's steps up to the incremental reroute
in a scratch session, with the global-route guides, the cell positions before and after
legalizing, and each net's guide length written out.

Measurements
------------

Legalizing is not the cause. It moved 3,419 cells by 2,988 um in all, the largest by
29.4 um (a slew buffer pushed out of a memory's halo), and the sample nets' cells by
under 4 um::

    total displacement       2988.1 u
    max displacement           29.4 u

The detours were there before any repair. At the first global route, before repair, the
worst slack was already -1,135 ps, and 215 nets had guides over 150 um longer than their
half-perimeter. Nearly all of them were the sample trunk: the port registers sat by their
pins on the west edge at y = 265 um, and the placer had put each tile's stage-G registers,
and the placement's slew buffers between them, at the same height halfway down the
channels. Over a tile the top has M7 alone, which runs north and south, so each hop of the
trunk from one channel to the next went up the channel to the strip north of the tiles,
east, and down the next channel:

.. list-table:: Trunk nets at the first global route (top-r2 inputs)
   :header-rows: 1

   * - Net
     - Pins at x (um)
     - Half-perimeter
     - Guide length
   * - ``u_sample_fanout.data_q[52]``
     - 3.7 to 105.9, all at y = 265
     - 104.0
     - 322.6
   * - ``net5590`` (slew buffer ``place5590``)
     - 205.5 to 305.7, all at y = 265
     - 100.2
     - 319.8

The vertical demand that this left in each channel's mouth, counted from the guides on
M3, M5 and M7 that cross y = 335 um inside the channel, filled the channels (10.36 um
wide, about 290 M3, 215 M5 and 160 M7 tracks before the 20% layer adjustment and the
supply straps):

.. list-table:: Nets crossing y = 335 um, first global route
   :header-rows: 1

   * - Place
     - M3
     - M5
     - M7
     - In all
   * - West strip
     - 218
     - 123
     - 14
     - 355
   * - Channel 1
     - 218
     - 151
     - 100
     - 469
   * - Channel 2
     - 216
     - 153
     - 94
     - 463
   * - Channel 3
     - 146
     - 78
     - 1
     - 225

Each channel carried every trunk net twice (up and down) besides the 256 nets from its
stage G to the tile's sample pins. Repair then added 1,216 buffers on 551 nets, placed on
straight Steiner segments that cross the tiles, and legalizing left them in the channels.
The incremental reroute of the new segments found the channel mouths full and took them
round the tile row: after it, 44 nets ran over 150 um beyond their half-perimeter, each by
about 420 um.

.. list-table:: Worst nets after the incremental reroute
   :header-rows: 1

   * - Net
     - Half-perimeter
     - Guide length, first route
     - Guide length, after repair
   * - ``net5627`` (``place5627``)
     - 65.5
     - 254.8
     - 505.0
   * - ``net17581`` (``wire17586``, added by repair)
     - 85.6
     -
     - 514.1
   * - ``net17608`` (``wire17613``, added by repair)
     - 119.3
     -
     - 535.2

The routed top-r2 kept them: ``net18005`` ran 493.5 um (M2 187, M3 277, M4 7, M5 23) from
a buffer in the north strip at (95.5, 339.4) to one in channel 1 at (105.8, 269.5).

Fix
---

The sample stages' data registers are fenced where the floorplan in the specification puts
them (``flow/xeng_top/regions.tcl``), so that every net between two fenced groups has one
shape that can be routed:

- the port's 256 data registers in the strip north of the tiles, at its west end;
- the first tile's stage G in the west strip, against the tile's halo and level with its
  sample pins;
- each other tile's stage G in the strip above its channel.

The trunk then runs east along the north strip and drops once into each channel, where 256
nets go down to the tile's pins. Each flop's output inverter joins its flop's fence, a
column along the west edge is left free for the port buffers, and a gap of about 4 um in
the west strip for the scan enable, clock and repair buffers. The sample pins moved up to
the top quarter of the tile height (291.3 to 356.0 um), so that fewer of them send a net up
the west strip. The placement groups now survive the scan flop swap, which had replaced
each flop without its group.

Getting there took these runs (slow corner; placement with ideal clocks):

.. list-table::
   :header-rows: 1

   * - Run
     - Fences and pins
     - Result
   * - top-p3
     - data and control registers, the port's valid and pass flops; stage G of tile 0
       across the whole west strip
     - detailed placement failed on 217 cells: the flops' output inverters and the port
       buffers had no legal site outside the fences
   * - top-p4
     - as top-p3, inverters joined to their flops, 1.35 um columns left free
     - detailed placement failed on three scan-enable buffers (BUFx12f and larger) inside
       the west strip's fence, too wide for the columns
   * - top-p5
     - as top-p4, stage G of tile 0 narrowed to 2.97 um against the tile's halo
     - legal; WNS -96.6 ps on the stage-G control flops of tiles 2 and 3, fed from the
       port's valid and pass flops in the north-west corner through the integration control
   * - top-p6, top-c4
     - data registers only; stage G of tiles 1 to 3 in the strip above the channel and in
       the channel's top 24 um
     - WNS -26.9 ps at placement, +2.6 ps after the clock tree
   * - top-g1
     - routing of top-c4
     - stopped in global routing after 25 minutes and 35 extra rounds against overflow:
       the registers had gone to the channel's top, pulled by their tile's pins, and the
       trunk's buffers with them (``place5634`` at (105.3, 310.2)), so the trunk again went
       up and down the channels
   * - top-p7, top-c5
     - stage G of tiles 1 to 3 in the strip above the channel only; sample pins packed into
       the top tenth of the tile height
     - the trunk ran along the strip (buffers at y = 345 um), and the channel mouths carried
       257 nets each; the clock tree's hold repair put 9,696 buffers in, and 80 of them found
       no site beside the packed port buffers (detailed placement failed)
   * - top-p8, top-c6
     - as top-p7, pins back over the top quarter
     - WNS +7.4 ps at placement; +10.4 ps setup and +9.5 ps FF hold after the tree

Nets that cross each cut: before, from the global-route guides on M3, M5 and M7 of the
top-r2 inputs; after, from the pins of every net on the placed top, a net counting where it
has pins on both sides of the cut within the strip:

.. list-table::
   :header-rows: 1

   * - Cut
     - top-r2 inputs (guides, first global route)
     - top-p7 (pins)
     - top-p8 (pins)
   * - West strip at y = 338 um
     - 355
     - 338
     - 372
   * - Channel 1 at y = 336 um
     - 469
     - 258
     - 258
   * - North strip at x = 150 um
     -
     - 242
     - 244

Run top-c6 went on to routing as run top-r3.
