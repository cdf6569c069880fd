Interface
=========

This page gives what you see at the ports and registers of ``xeng_top``, and at the
ports of the hardened tile ``xeng_tile``. It is written so that you can verify the block
from it alone. Times are in cycles of the named clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``hclk``
     - in
     -
     - Fabric clock, 250 MHz in ``func``, 100 MHz in ``shift``, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. ``eg_tvalid`` follows it through one gate.
   * - ``hresetn``
     - in
     - async, ``hclk``
     - Fabric reset, active low, asserted asynchronously and released on an ``hclk`` edge
   * - ``smp_data[255:0]``
     - in
     - ``clk``
     - Sample word: element ``e`` is ``smp_data[8e+7:8e]``
   * - ``smp_valid``
     - in
     - ``clk``
     - The word is valid in this cycle
   * - ``smp_pass``
     - in
     - ``clk``
     - The valid word is the first word of a pass
   * - ``eg_tdata[63:0]``
     - out
     - ``clk``
     - One visibility, real part in ``[31:0]``, imaginary part in ``[63:32]``
   * - ``eg_tuser[1:0]``
     - out
     - ``clk``
     - Level of the word: 1 or 3
   * - ``eg_tlast``
     - out
     - ``clk``
     - Last word of a packet
   * - ``eg_tvalid``
     - out
     - ``clk``
     - AXI4-Stream valid
   * - ``eg_tready``
     - in
     - ``clk``
     - AXI4-Stream ready
   * - ``ahb_hsel`` ... ``ahb_hrdata[31:0]``
     - in/out
     - ``hclk``
     - AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready`` in; ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]`` out
   * - ``scan_en``
     - in
     -
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     -
     - Test mode: forces clock gates through ``scan_en`` and bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in[28:0]``
     - in
     -
     - Scan chain inputs
   * - ``scan_out[28:0]``
     - out
     -
     - Scan chain outputs

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1
   :widths: 15 45 10 30

   * - Chains
     - Flops
     - Clock
     - Length
   * - 0 to 15
     - chain ``j`` of tile ``k`` for chain ``4k+j``
     - ``clk``
     - 502
   * - 16 to 27
     - the top's own core flops
     - ``clk``
     - 452 to 552
   * - 28
     - the top's fabric flops
     - ``hclk``
     - set by the layout

The top's chains are inserted in the layout, by location, so their lengths can change at
each placement. In the RTL, ``scan_out[28:16]`` is tied low and ``scan_in[28:16]`` is
unused. Release 1.2 had 21 chains, with the fabric chain on port 20. A testbench that
connects only ``scan_in[20:0]`` leaves ``scan_in[28:21]`` at zero, which is harmless in
``func``, but note that port 20 now carries a core chain on ``clk``.

Samples
-------

A sample is a 4-bit complex number: real part in the low nibble, imaginary part in the high
nibble, both two's complement (-8 to 7). A word holds all 32 elements of one channel at one
time.

A pass is 1,008 valid words, 63 slots of 16 words. Slot ``s`` of a pass carries channel
``s / 9`` and block pair ``s % 9``. Words need not be back to back: a cycle with
``smp_valid`` low carries nothing. ``smp_pass`` is read only with ``smp_valid``.

While it runs, the core counts valid words modulo 1,008 from the word that started it, and
that count alone decides where passes and slots begin. A word whose ``smp_pass`` disagrees
with the count (high on word 1 to 1,007, or low on word 0) sets the sticky ``FRAME_ERR``
and is otherwise used as the count says.

The port has no ready. Words are ignored while the core is in reset, while it is idle or
stopping, and in its first 16 cycles after ``rst_n`` rises.

Correlation
-----------

The 32 elements form eight groups of four, group ``i`` holding elements ``4i`` to ``4i+3``.
The 36 group pairs ``(i, j)`` with ``i >= j`` are numbered ``g = i(i+1)/2 + j``. Tile ``t``
handles pairs ``g = 9t`` to ``9t+8``, and in slot ``s`` it takes pair ``g = 9t + s % 9``.
Lane ``(r, c)`` of that tile (``r``, ``c`` = 0 to 3) adds up, over the 16 words of the slot,

``x[4i+r] * conj(x[4j+c])`` = ``(ar*br + ai*bi) + j(ai*br - ar*bi)``

where ``a`` is element ``4i+r`` and ``b`` element ``4j+c`` of the same word. This is a slot's
partial sum. Its visibility index is ``v = 16s + 4r + c`` (0 to 1,007).

A level-1 visibility is the sum of the partial sums of one visibility index over the passes
of one level-1 integration, in 32-bit two's complement real and imaginary parts that wrap
modulo 2^32. A level-3 visibility is the sum, modulo 2^32, of the level-1 visibilities of the
same tile and index over ``8 * L3_LEN`` consecutive level-1 integrations. Level 2 (eight
level-1 integrations) is internal and is not emitted.

Integrations
------------

The core starts from idle at the first pass start (a valid word with ``smp_pass`` high) that
reaches the port at least 16 cycles after ``ENABLE`` is written to 1, with the core idle. A
pass start inside those 16 cycles may or may not start it. The register values in force are
the ones that the fabric holds at that moment, and they stay in force until the core is
idle again.

A level-1 integration normally lasts ``L1_LEN`` passes. At each pass start at which the
integration has lasted ``L1_LEN`` passes or more, the integration ends and the next begins
with that pass, unless the dump of the integration before is still under way. In that case
the integration goes on for another pass and the sticky ``LATE`` bit is set. No data is lost.

Every eighth level-1 integration ends a level-2 integration, and every ``L3_LEN``-th level-2
integration ends a level-3 integration. All counts start at the first pass after the core
starts.

Egress
------

The egress port is AXI4-Stream. Once ``eg_tvalid`` is high, it and the word stay unchanged
until ``eg_tready`` is high in the same cycle.

A packet is four words, the visibility of one index ``v`` from tiles 0, 1, 2 and 3 in that
order, with ``eg_tlast`` on the fourth. Every word of a packet has the same ``eg_tuser``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Level
     - ``eg_tuser``
     - Stream
   * - 1
     - 1
     - When ``L1_EMIT`` is set: 1,008 packets after each level-1 integration, ``v`` = 0 to 1,007
   * - 3
     - 3
     - When ``L3_EMIT`` is set: 1,008 packets after each level-3 integration, ``v`` = 0 to 1,007

Packets of one level leave in ``v`` order, and the integrations of one level leave in
order. The two levels interleave only at packet boundaries. When both levels have a packet
ready at a boundary, level 1 goes first, so that a level-1 packet waits at most for the
rest of one level-3 packet.

A level-1 integration's packets start within 60 cycles after the pass start that ends it, if
``eg_tready`` is held high. The port sustains one word a cycle. A level-3 integration's
packets follow the dump that ends it.

If the sink holds ``eg_tready`` low long enough, the level-1 dump stops, and the next
integration ends late (``LATE``). If a level-3 drain is still under way when the first
fold of the next level-3 integration reaches a word that the drain has not read yet, that fold
waits and the sticky ``DRAIN_LATE`` bit is set. Both delay data and never drop it.

``eg_tvalid`` is low while the core is in reset and after it, until new data is ready.

Latencies
---------

These are exact, and are checked by assertions in the RTL and by a latency test. From
release 2.0 the fold takes one cycle less than in release 1.2 (6 cycles), since the fold
pipeline adds each macro's read data at the macro's pins.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Path
     - Latency
     - Counted
   * - Level-1 update
     - 4 cycles
     - From the cycle in which a lane's accumulator holds the final partial sum of a slot to
       the cycle in which the later of that lane pair's two writes is at the macro's pins.
       The limit is 5.
   * - Fold
     - 5 cycles
     - From the first cycle in which all four tiles show a word at their ``dump_*`` ports with
       ``dump_valid`` high to the cycle in which that word's level-3 write is at the macro's
       pins, when nothing downstream holds it back. The limit is 9.

Registers
---------

The registers are 32 bits wide at word-aligned addresses. ``ahb_haddr[1:0]``,
``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are ignored and every access is taken as a
full word. ``ahb_htrans`` NONSEQ or SEQ with ``ahb_hsel`` and ``ahb_hready`` high starts a
transfer. ``ahb_hresp`` is always OKAY. Reads of unused addresses return 0 and writes to
them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``, bit 1 ``L1_EMIT``, bit 2 ``L3_EMIT``
   * - 0x004
     - ``L1_LEN``
     - RW
     - 5
     - bits 15:0, passes in a level-1 integration. A value below 5 in bits 15:0 is stored as 5.
   * - 0x008
     - ``L3_LEN``
     - RW
     - 1
     - bits 15:0, level-2 integrations in a level-3 integration. 0 in bits 15:0 is stored as 1.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``RUNNING`` (read only), bit 1 ``LATE``, bit 2 ``DRAIN_LATE``, bit 3 ``FRAME_ERR``,
       bit 4 ``CFG_ERR``. Writing 1 to a sticky bit clears it.
   * - 0x010
     - ``L1_COUNT``
     - RO
     - 0
     - Level-1 integrations completed since the core reset, modulo 2^32
   * - 0x014
     - ``L3_COUNT``
     - RO
     - 0
     - Level-3 integrations completed since the core reset, modulo 2^32
   * - 0x018
     - ``ID``
     - RO
     - 0x58454E47
     - Block identifier

``RUNNING`` is 1 from the start of the core until it is idle again after a stop, as seen
through a synchronizer, so it follows the core by up to three ``hclk`` cycles.

Configuration writes
--------------------

A write to ``L1_LEN`` or ``L3_LEN`` while ``ENABLE`` or ``RUNNING`` reads 1 is ignored and
sets ``CFG_ERR``. A write to ``CTRL`` always sets ``ENABLE`` as written. Its ``L1_EMIT`` and
``L3_EMIT`` bits are taken only when ``ENABLE`` and ``RUNNING`` both read 0 before the
write. Otherwise they keep their values, and ``CFG_ERR`` is set if the written values
differ from them. This makes clearing ``ENABLE`` with the same emit bits a clean stop.

Counts
------

The core copies its two counts at each end of a level-1 integration and once after each
core reset, and the fabric takes the copy as one snapshot. ``L1_COUNT`` therefore steps by
exactly one between two snapshots, and a read never sees a mix of two counts. ``L3_COUNT``
counts level-3 integrations whose last fold has been written, as seen at the snapshot. A
snapshot reaches the registers within 20 ``hclk`` cycles. After a core reset the counts read
zero once the first snapshot has arrived.

Stop and idle
-------------

Writing ``ENABLE`` to 0 while the core runs requests a stop. Within 16 cycles of ``clk``
after the write completes, the core stops taking samples. Words that arrive later are
ignored, and the integrations under way at all three levels are discarded. The core then
finishes the work of every integration that ended before the stop: the level-1 dump under
way, the level-2 and level-3 updates that it makes, and, if one of its folds ended a
level-3 integration, that drain. Every word of these leaves the egress port. Only then is
the core idle and ``RUNNING`` read as 0. A stop does not wait for a pass start, so the core
stops whether or not samples still arrive.

When idle, the core's datapath clocks are stopped by clock gates. The next start begins
fresh integrations at all three levels, and no earlier sum is added to them.

Writing ``ENABLE`` to 0 while the core is armed disarms it. A pass start in the same
cycles may still start the core, which then stops at once with nothing to send, so
``RUNNING`` can read 1 up to 6 ``hclk`` cycles after the write.

Writing ``ENABLE`` to 1 again before ``RUNNING`` has fallen does not cancel the stop. The core
finishes it and then starts at the first pass start after it is idle.

Sticky bits
-----------

``LATE``, ``DRAIN_LATE`` and ``FRAME_ERR`` are set in the core and read through
synchronizers. A write of 1 clears them through a request and acknowledge handshake, within
20 ``hclk`` cycles. An event in the same cycle as the clear leaves the bit set. ``CFG_ERR``
lives in the fabric and clears at once. Setting and clearing never drop an event that comes
after the clear has taken effect.

Resets
------

Both clocks run during reset. Each reset must be held low for its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Resets the core and the tiles. Samples are ignored, ``eg_tvalid`` falls, every
       integration and every word in flight is discarded, the core's sticky bits and counts
       clear and ``RUNNING`` falls. The fabric registers keep their values. If ``ENABLE`` is
       still 1, the core starts again at a pass start as from idle. A clear or a snapshot
       handshake under way completes correctly.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - Resets the registers to their reset values, so ``ENABLE`` falls and the core stops as
       after a write of 0. The core's sticky bits and counts are kept and can be read again
       once the next snapshot arrives. ``RUNNING``, ``LATE``, ``DRAIN_LATE`` and
       ``FRAME_ERR`` read 0 until 6 ``hclk`` cycles after ``hresetn`` rises. A handshake
       under way completes correctly.

Both may be asserted together or in any order, in any cycle, also in mid-traffic.

The core ignores samples from the cycle in which ``rst_n`` falls until it rises. Words in
the first 16 cycles after ``rst_n`` rises are ignored, and one in the 17th may or may not be
taken, because the release passes through a synchronizer.

``eg_tvalid`` is low while ``rst_n`` is low and after reset until new data is ready. It
follows the ``rst_n`` port through one gate and reaches the sink within one ``clk`` period of
the fall, so a word can still be transferred only at the first ``clk`` edge at which
``rst_n`` is low.

``ahb_hreadyout`` is high in every ``hclk`` cycle while ``hresetn`` is low, from the first,
whatever state the port powered up in. It follows ``hresetn`` through one gate, so
``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires, within the AHB input
delay of 1.8 ns. The path from ``hresetn`` to ``ahb_hreadyout`` then has 300 ps in ``func``
(the 4.0 ns period less 1.8 ns at each end and the 100 ps uncertainty), and the shift budget
of 2 ns at each end in ``shift``. Release 1.1 breaks the first rule after some power-up
states, and the integration notes give its workaround.

The AHB port accepts a transfer in any cycle after ``hresetn`` rises, including the first.
While the registers are still held in reset, the slave holds ``ahb_hreadyout`` low in the
data phase and completes the transfer once they leave reset, at most 6 ``hclk`` cycles after
``hresetn`` rises.

A master must keep ``ahb_htrans`` at IDLE while ``hresetn`` is low. A transfer that is
started anyway completes with OKAY. If its address phase is sampled at the last ``hclk``
edge at which ``hresetn`` is low, it is held and completed as a transfer in the first cycle
after reset. Otherwise it ends while ``hresetn`` is low. A write sampled at the first such edge still
takes effect, and a read sampled at the first or second returns the value from before the
reset, because the registers enter reset two edges after the port. Later ones have no
effect, and a read returns 0 or a register's reset value.

A write whose data phase is under way when ``hresetn`` falls still takes effect at the next
``hclk`` edge, because the registers enter reset two edges after the port. The registers are
then reset, but a write of 1 to a sticky bit of ``STATUS`` has already cleared that bit in the
core.

Tile ports
----------

The tile is a hardened partition. Its ports are registered inside the tile, except where
noted, and the top drives them from registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Edge
     - Function
   * - ``smp_data[255:0]``
     - in
     - west
     - Sample word
   * - ``smp_valid``
     - in
     - west
     - The word is valid and accepted by the core
   * - ``smp_pass``
     - in
     - west
     - The valid word is word 0 of a pass, as the core counts
   * - ``swap``
     - in
     - west
     - With ``smp_pass``: this pass starts a new level-1 integration
   * - ``dump_data[63:0]``
     - out
     - east
     - Level-1 visibility, from the output register
   * - ``dump_last``
     - out
     - east
     - The word is visibility 1,007
   * - ``dump_valid``
     - out
     - east
     - From the output register
   * - ``dump_ready``
     - in
     - east
     - Advances the output register in the same cycle, not registered again
   * - ``clk``
     - in
     - south
     - Core clock, free running
   * - ``rst_n``
     - in
     - south
     - Synchronous reset, active low
   * - ``tile_id[1:0]``
     - in
     - south
     - Tile number, tied at the top
   * - ``run``
     - in
     - south
     - The core is armed or running
   * - ``sts_busy``
     - out
     - south
     - The tile has a slot update or a dump word under way
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - As at the top, not registered
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in/out
     - south
     - The tile's four chains, not registered

The top raises ``run`` at least two cycles before the first valid word reaches the tile and
lowers it no earlier than the cycle after the last. A fall of ``run`` discards the tile's
integration under way, and a dump under way still finishes. ``swap`` on the first pass
after ``run`` rises starts the first integration and dumps nothing.

The tile sends each dump as 1,008 words in ``v`` order. The top raises ``dump_ready`` to all
four tiles at once, for one cycle, only when all four ``dump_valid`` were high in the cycle
before and no transfer took place then. The four tiles therefore move in step.
