Top clock tree
==============

Runs top-c1 and top-c2 left the top's tree open, and top-c3 closed it, at global route
and again routed and extracted.
Each run of ``flow/xeng_top/cts.tcl`` was judged on the tree itself and at global route (a
probe with global-route parasitics, no detailed routing). Times are at SS unless a row
says otherwise.

top-c1: first tree
------------------

The tree builder gets the top's flops and clock gates, with the eight SRAM clock pins and
the four tile clock pins taken off. Each SRAM is hung on a leaf inside its own gated tree,
and the tiles are fed from a trunk padded so that their inner sinks (pin arrival plus the
tile view's clock-tree path) line up with the top's sinks. The first full run was stopped
at global route, because setup there read -593.9 ps on a path that had +543 ps on
placement estimates: the clock insertion rose from 598.6 ps to 829.7 ps once the clock
wires were routed. On the sample fan-out branch one leaf buffer took 274 ps into a 73 fF net
near the west-edge registers.

top-c2: west strip fed round the tile row
-----------------------------------------

The tile's abstract blocks M1 to M6, so over a tile the clock keeps only M7, which runs
north to south. Leaves in the strip west of tile 0 had been fed from the channel between
tiles 0 and 1, and their routed wire went round the tile. They are now fed from the root of
the sample fan-out's gated tree by three BUFx16f, up the first channel, west along the
north strip and down the west strip. The tile trunk's delay loop also holds the tile pins
to their 250 ps budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-c1, tree
     - top-c2, tree
     - top-c1, global route
     - top-c2, global route
     - Limit
   * - Flat spread of clk sinks
     - 298.6
     - 298.6
     - 407.2
     - 387.1
     - 100
   * - Insertion
     - 635.6
     - 635.6
     - 769.2
     - 744.6
     - 595
   * - Tile clock pins
     - 248.9
     - 249.0
     - 251.5 to 253.6
     - 251.6 to 253.7
     - 250
   * - Setup worst / total
     - -19.8 / -25.8
     - -18.5 / -23.0
     - -125.3 / -324
     - -82.2 / -229
     -
   * - Hold worst at FF
     - +6.8
     - +6.8
     - -128.7
     - -43.2
     -

Cause and next fix
------------------

With the tile pins at 250 ps and the tiles' inner path at 161 to 226 ps, every top sink
must arrive between about 376 and 511 ps for a 100 ps spread. On the tree alone the groups
are: free tree 282 to 503 ps (268 flops spread over the die), cascade 439 to 580 ps (six to
seven levels below its gate), egress 475 to 553 ps, sample fan-out 501 to 574 ps and SRAMs
up to 588 ps. The late groups are already past the window, so padding the early ones does
not help. The next tree needs the shape of the data: a trunk along the north strip with a
drop and a leaf cluster in each tile channel for the sample fan-out, fewer levels under the
cascade gate, and a reshaped free tree. A second detour of the same kind remains: a buffer in
the channel between tiles 1 and 2 drives leaves between tiles 2 and 3, across tile 2, for
189 ps.

Tried and dropped, each measured on the tree: smaller clusters with repeaters every 60 um
(groups 100 ps later), balanced levels with 20-sink clusters (cascade to 635 ps), root
chains in place of moved roots (40 ps more insertion), split wide leaf nets (no change at
global route), a buffer beside each clock gate (788 ps at global route). A non-default rule
on the clock nets has not been tried.

top-c3: gate copies on an H trunk
---------------------------------

The groups above were late because each of the top's three clock gates (cascade, egress
and sample fan-out) clocked 1,100 to 5,500 registers spread over much of the die. The
builder made one deep tree below each gate and then balanced the gated trees against the
free tree with chains of delay buffers on the main tree (five in a row under one branch).

The script now works in four steps:

#. Each gate is copied for every region of its registers, with regions split at the
   median until they are at most 50 by 70 um and 500 registers, and outlying registers
   (over 80 um from their region's centre) grouped apart. Copies share the enable and
   scan enable of the gate. 25 copies result: 13 on the cascade gate, 5 on the egress gate
   and 7 on the sample fan-out gate.
#. An H from the clock pin feeds four taps in the strip above the memories, one above
   each fold channel. Each gate copy, and a buffer for each region of free registers,
   hangs on its nearest tap, so no top clock wire crosses a tile.
#. The builder is given only the nets below the copies, the free regions and hclk.
#. Each copy and free region gets a chain of small buffers ahead of it until the middle
   of its registers' arrivals is within one buffer of the latest region's. The chains
   are rounded down, so that no region overtakes the target.

The scan enable net reached the copies with up to 938 ps of slew, since repair leaves a
net under case analysis alone; it is repaired with its case analysis lifted for that one
step.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-c2, global route
     - top-c3, tree
     - top-c3, global route
     - Limit
   * - Flat spread of clk sinks
     - 387.1
     - 72.9
     - 91.3
     - 100
   * - Top sinks
     - 
     - 414.8 to 456.5
     - 404.4 to 478.0
     -
   * - Tiles' inner sinks
     - 
     - 383.6 to 450.0
     - 386.7 to 454.0
     -
   * - Insertion
     - 744.6
     - 490.8
     - 513.4
     - 595
   * - Tile clock pins
     - 251.6 to 253.7
     - 239.7
     - 241.5 to 243.6
     - 250

The global-route column is from the probe of a tree built before outlying registers were
grouped apart (three registers in the north strip hung on a region at the south edge);
with that fix the tree's own top spread fell from 139 ps to 42 ps. The tiles' inner
sinks span 66 ps by themselves, so the top's registers are held within the tiles' window
rather than at a point.

The copies move the clock-gating checks: a copy's clock pin now sees the tree about 100
ps before its registers do, and the enable from the core reset pipeline had to cross the
die. On the probe this was the worst setup path (-159 ps at global route), which timing
repair at the routing stage works on.

Routed and extracted (run top-r2, ``make flat-timing`` over both levels' final netlists
and parasitics), the tree meets both limits: at SS the clk sinks, memory clock pins and
the tiles' own sinks included, arrive within 78.2 ps of each other (381.0 to 459.3 ps
mean arrivals), with 494.1 ps of insertion; at FF the spread is 75.0 ps. The AHB clock's
139 sinks spread 10.1 ps.
