Integration notes
=================

``xeng_top`` is hardened as one block, with its four ``xeng_tile`` partitions and eight
256x256 SRAMs inside, and you place it on the chip as a single macro. Samples enter on the
west edge, visibilities leave on the east edge, and the AHB-Lite port, clocks, resets and
test pins are on the south edge. What the ports and registers do is given in *Interface*,
and the plan of the block in the *Canastero-XENG specification*.

Each figure on this page names the run that measured it, and they are figures of release
1.2 and earlier until the top is built again for release 2.0. From release 2.0 the fix of
P11 is in the RTL, and ``make`` builds no functional ECO. Runs tile-r8 and top-r6 are the
two levels as built for release 1.1 (commit ee37f5c) from a fresh clone, and both give
SIGNOFF PASS. Release 1.2 is release 1.1's top with the functional ECO of the
specification's section Functional ECO (run top-f1), which changes one gate and three nets
and leaves every other figure on this page as it was, unless a row names run top-f1.
Release 1.2 (commit 5e85b9f) was built from a fresh clone as runs tile-r9, top-r7 and
top-f3, with SIGNOFF PASS for the tile and the ECO'd top; its top databases before and after
the ECO are those of runs top-r6 and top-f1, byte for byte, and its tile's final DEF and views
those of run tile-r8, so figures that name those runs hold for release 1.2 too. Run top-r6 is the same database, byte for byte, as run top-e11 of the working
build, and runs tile-r5 to tile-r7 built the same tile before, so figures that name those
runs hold for release 1.1 too. Runs top-r2 to top-r5 are earlier layouts of the top, whose
figures are given only where they were not measured again. Times are at SS (0.63 V, 100 C)
unless a row says otherwise.

.. figure:: ../runs/pictures/xeng_top_units.png
   :width: 100%

   Standard cells of the top by unit, without routing (run top-r3).

Views
-----

``make handoff`` builds both levels from the checkout to GDS and gathers the views of the
tile and of the top in ``build/handoff/``. A manifest in that folder lists every file with its level,
its corner or mode, its size and its checksum. Each view is made as follows:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - View
     - Corners, modes
     - How it is made
   * - Routed database
     -
     - The finishing stage's OpenROAD database, with fill cells
   * - GDS
     -
     - Streamed by KLayout from the final DEF with the kit's cell layouts. The top's GDS has
       the tile's GDS merged. The kit ships no layout for its SRAM models, so the 40 SRAMs
       are empty cells.
   * - LEF abstract
     -
     - Written from the final database in the SS session. It blocks every layer that the
       block uses over the whole outline.
   * - Liberty
     - SS, TT, FF
     - Written with OpenROAD's ``write_timing_model`` from the final database, with
       propagated clocks and extracted parasitics. Each corner is written in a session of
       its own, from the block's constraints without their port driving cells.
   * - Verilog netlist
     -
     - Written at finishing, without fill and tap cells. The top's netlist instantiates
       ``xeng_tile``, whose netlist is the tile's own.
   * - SPEF
     - SS, FF
     - One extraction with the kit's only rule set, so both corners' files hold the same
       parasitics.
   * - SDC
     - ``func``, ``shift``
     - The block's constraints as the timer holds them on the routed database, one file for
       each mode, with each port budget tied to its reference register (see below).

From release 1.2 the slave's ready is forced high through one gate while ``hresetn`` is low,
so ``hresetn`` is timed as an input of ``hclk`` and must be released on an ``hclk`` edge
within the AHB input delay of 1.8 ns. The path takes 113.4 ps inside the block at SS in
``func`` (run top-f1), against the 300 ps that *Interface* allows it. The top's Liberty
views carry it as a non-unate combinational arc from ``hresetn`` to ``ahb_hreadyout``. Its
tables give the longer path through the reset synchronizer's test-mode bypass, since the
views keep the test pins free: 268.0 ps at SS into the smallest load, where release 1.1's
views had a positive-unate arc of 228.6 ps through that bypass alone.

The Liberty views carry no derate and no clock uncertainty, so you apply your own once.
A driving cell on the clock port would add about 25 ps to every arc, which your clock tree
would then count again, so the views are written without one. Drive the block's ports from
your own cells.

The hand-off folder of release 1.1 was built by ``make handoff`` from commit ee37f5c in
runs tile-r8 and top-r6: 22 views, 1,231,108,167 bytes, every size and checksum as its
manifest lists, and the withdrawn-macro check passed on the folder.

Clock latency
-------------

The timing views count every arc from the clock pin. The block's clock tree is inside
them, with no source latency, and the views also give its insertion as the clock tree
path of ``clk`` and ``hclk``, which your clock tree tool can balance to.

The port budgets count from the clock edge at the block's own registers, taken at the
register nearest the mean arrival. You meet a budget when your register at the other end
of the path is clocked together with the block's registers, that is, one mean arrival after
the edge at the block's clock pin.

.. table:: Clock arrival from the block's clock pins

   ================================================  ========  ========  ========  ==========================
   Figure                                            SS        TT        FF        Run
   ================================================  ========  ========  ========  ==========================
   ``clk``, mean arrival at the top's registers      413.0 ps  322.0 ps  269.9 ps  top-r6, ``signoff`` clocks
   ``hclk``, mean arrival at the top's registers     102.0 ps  81.0 ps   69.3 ps   top-r6, ``signoff`` clocks
   ``clk``, latest sink (limit 595 ps)               487.3 ps  not run   336.4 ps  top-r6 and tile-r8, flat
   ``clk``, spread of the sinks (limit 100 ps)       77.2 ps   not run   63.7 ps   top-r6 and tile-r8, flat
   ================================================  ========  ========  ========  ==========================

The ``clk`` sinks include the 40 SRAM clock pins. ``clk`` and ``hclk`` are asynchronous.
Every crossing between them ends in a two-flop synchronizer or in data held behind one,
and the block's constraints bound each crossing path to 1.0 ns with no hold check.

Port budgets
------------

A budget is the share of the path that lies outside the block. On an input it runs from
the clock edge at the reference register to the data at the pin, and on an output from the
pin to the capturing edge. Every minimum is 0 ps. In the block's runs each input is driven
by ``BUFx2_ASAP7_75t_L`` and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``smp_data``, ``smp_valid``, ``smp_pass`` in
     - ``clk``
     - 450 ps
     - 2.0 ns
   * - ``eg_tready`` in, and ``eg_tdata``, ``eg_tuser``, ``eg_tlast``, ``eg_tvalid`` out
     - ``clk``
     - 500 ps
     - 2.0 ns
   * - ``ahb_*`` in and out
     - ``hclk``
     - 1.8 ns
     - 2.0 ns
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - ``clk``
     - 200 ps
     - 2.0 ns
   * - ``scan_in[28]``, ``scan_out[28]``
     - ``hclk``
     - 800 ps
     - 2.0 ns
   * - ``rst_n``
     - none
     - 1.0 ns to the reset synchronizer, and to ``eg_tvalid`` with the egress output
       budget of 500 ps within it, no hold check
     - 2.0 ns on ``clk``
   * - ``hresetn``
     - ``hclk``
     - 1.8 ns, hold checked to ``ahb_hreadyout`` and not into its synchronizer's first two
       flops
     - 2.0 ns on ``hclk``
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1, 2.0 ns on ``clk``

The sample, egress, AHB and ``shift`` budgets and the 1.0 ns bound on ``rst_n`` are limits
of the specification. The scan ports carry nothing in ``func``, and the block's own constraints
time them there at a fifth of their clock's period. Inside the block the constraints take 30 ps of setup uncertainty on
``clk``, 100 ps on ``hclk`` and 8 ps of hold uncertainty on both.

Resets
------

Both clocks must run while a reset is held. Each reset is synchronized inside the block,
so it can be asserted in any cycle and the two can be released in any order.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Asserted alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Resets the core and the tiles and discards every integration and every word in
       flight. The fabric registers keep their values.
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - Resets the registers, so ``ENABLE`` falls and the core stops as after a write of 0.
       The core's counts and sticky bits are kept. Assert it in any cycle, and release it on
       an ``hclk`` edge, as AHB-Lite requires.

The full behaviour, with the handshakes and the first accepted transfer, is in the Resets
section of *Interface*. The 16 cycles cover the longest reset path in the block, which is
derived in the Resets section of the *Canastero-XENG specification*. In ``shift`` the
reset synchronizers are bypassed and each reset comes straight from its pin.

Scan
----

The block has 29 chains, each from ``scan_in[k]`` to ``scan_out[k]``. To shift, hold
``scan_en`` and ``test_mode`` at 1 and run both clocks at 100 MHz. The clock gates are then
held open and the reset synchronizers bypassed. Hold both pins at 0 in ``func``.

==========  ===================================  ========  ==================
Chains      Flops                                Clock     Length
==========  ===================================  ========  ==================
0 to 15     chain ``k % 4`` of tile ``k / 4``    ``clk``   502
16 to 27    the top's core flops                 ``clk``   452 to 552
28          the top's fabric flops               ``hclk``  119 in release 1.2
==========  ===================================  ========  ==================

A full load or unload takes as many shift cycles as the longest chain, at most 552 on
``clk``, where release 1.2 took 2,038. Every scan flop passes on its inverted output, so a
chain of odd length delivers its input inverted. Synchronizer flops are in no chain. The
top's chains are stitched by location in the layout, so their lengths can change at each
placement of the top, and ``make check-chains LEVEL=xeng_top`` fails any core chain
outside the band in the table. In the working builds of runs top-r10 and top-r14, ``make scan-shift``
shifted all 29 chains of release 2.0 correctly on the routed netlists; release 2.0's fresh
clone has not run it yet. Release 1.2's 21 chains all shifted correctly
on the routed netlists of runs tile-r8 and top-r6. No capture cycle and no test patterns
have been run.

Power
-----

The supply pins are the VDD and VSS straps on M9, 1.6 um wide at an 8 um pitch for each
net. M8 carries the same mesh across them, and nothing else uses M8 or M9. The block was
analysed with bumps at a 50 um pitch on each rail, with the VSS bumps offset by half a
pitch in both directions. Each bump is modelled as source points where its net's M8 and M9
straps cross under its 16 um pad. ``flow/xeng_top/bumps.tcl`` finds the points on the
top's grid and writes them to ``signoff/xeng_top.bumps.toml``, which gives 63 VDD bumps
with 180 points and 48 VSS bumps with 192 points (runs top-r2 to top-r6).

The static drop limit of 3% per rail (18.9 mV) is shared as 0.5% inside a tile, measured
from the tile's M6 supply pins, and 2.5% at the top. The analysis holds every bump point
at the ideal supply, so the limit leaves nothing for drop in your bumps or grid above the
block.

===================  =====  ================  ===============================
Level                Limit  VDD               VSS
===================  =====  ================  ===============================
Tile (run tile-r5)   0.5%   0.41% (2.86 mV)   0.34% (2.40 mV)
Top (run top-r6)     2.5%   1.81% (12.7 mV)   2.17% (15.2 mV)
===================  =====  ================  ===============================

=============================================  ==========================  ==========================================
Power                                          Value                       Run
=============================================  ==========================  ==========================================
Standard cells at full load, SS                65.04 mW                    ``make idle-power`` on tile-r8 and top-r6
Standard cells idle, SS                        5.89 mW (9.05%, limit 15%)  ``make idle-power`` on tile-r8 and top-r6
SRAMs at full load and idle                    113.0 mW and 5.2 mW         ``make idle-power`` on tile-r8 and top-r6
Whole block on the bench's workload run, TT    304.1 mW                    top-r6, ``signoff`` power
=============================================  ==========================  ==========================================

Idle means ``ENABLE`` low with both clocks running and samples arriving. The sign-off
figure counts each tile at the 50.22 mW of its own run (tile-r5).

Outline and pins
----------------

The outline is 429.840 x 358.020 um, and each tile is 88.992 x 178.200 um. Both are
fixed. From north to south the block holds the 20 um sample strip, the row of four tiles at
a 99.36 um pitch with 10.368 um channels between them, a 30 um join strip, the row of four
level-2 and level-3 SRAM pairs facing each other across 30 um fold channels, and the AHB
strip along the south edge. The tile row starts 16.2 um from the core's west edge, and the
24.4 um at its east end is the egress strip.
Signals are routed on M2 to M7, and M1 holds only the cells' pins.

.. list-table:: Pins (run top-p9)
   :header-rows: 1
   :widths: 50 12 10 28

   * - Ports
     - Edge
     - Layer
     - Span
   * - ``smp_data``, ``smp_valid``, ``smp_pass``
     - west
     - M4
     - y = 291.5 to 355.9 um
   * - ``eg_*``
     - east
     - M4
     - y = 41.9 to 156.8 um
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_in[28]``, ``scan_out[28]``
     - south
     - M5
     - x = 2.7 to 142.6 um
   * - ``rst_n``, ``scan_en``, ``clk``, ``test_mode``
     - south
     - M5
     - x = 211.9 to 217.9 um
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - south
     - M5
     - x = 287.8 to 426.6 um, each input beside its output, at a 2.523 um pitch

The north edge has no pins. Each pin is 0.024 x 0.24 um on a routing track at the die
edge. The block uses every layer from M1 to M9 and its abstract blocks them all over the
whole outline, so you can route nothing across the block and place no cells inside it.
The block's runs assume no keep-out outside the outline.

Timing the block flat
---------------------

The views time each tile through its Liberty view. To time the block flat, with each
tile's netlist and parasitics linked inside the top, run::

    make flat-timing LEVEL=xeng_top

The target runs OpenSTA on the final netlists and SPEF of both levels, in a session of its
own for each corner (SS, FF) and mode (``func``, ``shift``), with the top's constraints on
the built clock tree. It reports the insertion and spread of ``clk`` and ``hclk`` over
every register and SRAM clock pin and the worst setup and hold, and it fails when the
``clk`` insertion is over 595 ps, the spread over 100 ps or a slack negative. To time
other files, such as those of the hand-off folder, set ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_TILE_NETLIST`` and ``FLAT_TILE_SPEF``.

.. table:: Flat timing (runs tile-r8 and top-r6)

   ==================  ===========  ==========
   Corner and mode     Setup worst  Hold worst
   ==================  ===========  ==========
   SS ``func``         +11.2 ps     +19.8 ps
   SS ``shift``        +743.8 ps    +19.8 ps
   FF ``func``         +177.5 ps    +5.6 ps
   FF ``shift``        +864.8 ps    +5.6 ps
   ==================  ===========  ==========

Estimates and partial checks
----------------------------

The kit's SRAM models have a typical timing view only. Every figure on a path through an
SRAM at SS or FF is therefore an estimate: the tile's bank add, the level-2 and level-3
reads and writes, and the arcs of the timing views that contain them. The constraints
derate the SRAMs' delays by 10% either way and add 10% to their setup and hold
requirements. SRAM power is only what their Liberty views state, and
the drop analysis counts 2 mW for each 256x64 and 6 mW for each 256x256, so the power
figures and the drops above are estimates too.

At the top, ``signoff`` times each tile through its Liberty view, counts its power at the
figure of run tile-r5 and traces LVS to the tile's pins without looking inside. Only
``make flat-timing`` times through the tiles' own netlists. The tile passed its own LVS in
run tile-r5.

Some checks are partial. Sign-off DRC ran on 310 of the top's 1,548 windows in run top-r6
and on 36 of the tile's 162 in run tile-r5, and it does not judge the rules that the kit's
own blocks break too (18 rules at the top, 10 at the tile). The kit has no LVS deck, so LVS
traces metal and vias to the cells' pins and extracts no devices. The kit has no antenna
rules, so antenna was not checked. Equivalence was checked with ``scan_en`` and
``test_mode`` at 0 only.

Open items
----------

Both levels give SIGNOFF PASS in release 1.1, and flat timing and every project check pass.
Release 1.1's RTL holds one fault: ``ahb_hreadyout`` can stay low for up to seven ``hclk``
cycles while ``hresetn`` is asserted, when the block powers up with a captured transfer and
the reset-wait counter at 7 (finding P11 of the design review). With release 1.1 only, hold
``hresetn`` for at least eight ``hclk`` cycles at power-up, as the reset table asks, and let
your fabric accept ``ahb_hreadyout`` low during that reset. Release 1.2 fixes the fault by
its functional ECO, and the workaround does not apply to it.

The setup margin of the egress port's registers is small: +11.2 ps at SS, reached by
clocking two of them later with buffers of their own in the second ECO round (run top-e11),
and unchanged by the functional ECO (run top-f1). A copy of the egress word register for
each group of data bits would give it margin at the next synthesis of the top (finding P12).
In release 1.2 the top's four chains of 2,038 flops set the shift time. Release 2.0 cuts
the top's core flops into twelve chains near the tile chain's length (finding P13). A write whose data phase is under way when ``hresetn`` falls still takes
effect, a sticky-bit clear included (finding E3).
