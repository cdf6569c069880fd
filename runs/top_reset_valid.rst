Egress valid under core reset, and the SRAM check derate
========================================================

Two faults were found by reading run top-r14's RTL and constraints (design review P16 and
P17), and both go into one new layout of the top. The tile is built again for the second.
Every figure below is from the working build at eight threads unless a row says otherwise.

Egress valid during core reset
------------------------------

``eg_tvalid`` was driven by ``egress_arb``'s output register ``tvalid_q`` alone. That
register has a synchronous reset from the core's synchronized reset, which ``reset_sync``
retimes through two ordinary flops after its first two, so the register cleared at the
third ``clk`` edge at which ``rst_n`` was low. A sink with ``eg_tready`` high took two or
three more words of a packet that the reset drops, where AXI4-Stream wants TVALID low during
reset. The locked bench now requires ``eg_tvalid`` low from the first ``clk`` edge after
``rst_n`` falls. On run top-r14's RTL (commit 137059c) its ``resets`` runs fail at the top:

.. code-block:: text

   OPEN  bench        14 of 16 items passed, 33 s
           fail run/test=resets,seed=6: BENCH FAIL (6 errors), after: [bench] ERROR cycle 5288:
             eg_tvalid high 1 cycles after rst_n fell
           fail run/test=resets,seed=7: BENCH FAIL (6 errors), after: [bench] ERROR cycle 5264:
             eg_tvalid high 1 cycles after rst_n fell

The tile's bench, which reads the top's RTL, was not run on the old RTL. From commit 17751da
``eg_tvalid`` is ``tvalid_q`` gated by the ``rst_n`` port, as ``ahb_hreadyout`` follows
``hresetn``. The path from the port to ``eg_tvalid`` falls under the existing 1.0 ns bound
on ``rst_n``, less the egress port's output budget of 500 ps, so the constraints need no new
exception. No other output carries a valid or a ready under ``rst_n``: the sample port has
no ready, and ``ahb_hreadyout`` is under ``hresetn``. With the new RTL the bench passes at
the top (16 of 16 runs) and at the tile (15 of 15), with the lock check 3 of 3, and
``make reset-x`` and its self-test pass.

SRAM setup and hold derate
--------------------------

The kit's SRAM models have a typical view only, and the constraints derated them by 10%
either way with ``set_timing_derate -cell_delay``. In OpenSTA that scales the macros' arc
delays only, so their setup and hold requirements of 50 ps stood unchanged at SS and FF. On a
flop driving ``fakeram_256x64/we_in`` at FF, the requirements read 50.0 ps with and without
that derate, and 55.0 ps each with ``-cell_check 1.10`` early and late added. From commit
17751da the constraints at both levels and the flat timing script add that check derate, so
every macro input needs 55 ps of setup and 55 ps of hold.

Tile, run tile-r10
------------------

Run tile-r10 is commit 17751da, built from synthesis in a fresh clone. Its inputs are the
same at commit 2df5b1f, and its sign-off run in the working build passes.

.. list-table:: Tile sign-off, run tile-r9 (release 1.2) against run tile-r10
   :header-rows: 1

   * - Figure
     - tile-r9
     - tile-r10
   * - Setup at SS
     - +22.1 ps
     - +19.3 ps
   * - Hold at FF
     - +5.6 ps
     - +4.9 ps, at a bank macro input with a hold requirement of 55 ps
   * - Placed cells, cell area
     - 23,133, 2,910 um2
     - 23,601, 2,946.1 um2
   * - Wire
     - 127,639 um
     - 128,072 um
   * - Power, IR drop
     - 50.22 mW, 0.41%
     - 50.31 mW, 0.40% (2.77 mV)
   * - Clock slew at TT, port-register skew
     -
     - 27.4 ps, 44.5 ps
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed

The tile's route took 1,645 s, and its global route added 835 hold buffers to meet the
larger requirement.

Top, run top-r15
----------------

Run top-r15 is commit 2df5b1f, from synthesis (37,043 cells) with the tile's views of run
tile-r10. Commit 17751da's first attempt stopped at the floorplan with "642 registers in
the egress fence, 643 expected": synthesis now names the port register
``u_egress_arb.tvalid_q$_SDFFE_PN0P_``, and the fence matched ``eg_tvalid`` by the port's
name. Commit 2df5b1f matches ``tvalid_q``.

.. list-table:: Run top-r15 by stage, SS and FF in ``func``
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement, estimated parasitics, ideal clocks
     - setup -22.5 ps (TNS -30.9 ps); 39,321 cells, 5,597.7 um2; ``rst_n`` to ``eg_tvalid``
       391.1 ps against its 500 ps; 1,188.9 ps of slew on the ``rst_n`` net at the core
       reset synchronizer, no longer among the slew misses at global route
   * - Tree, placement parasitics
     - setup +11.2 ps, hold +11.8 ps at SS and +3.3 ps at FF; 47,987 cells, 6,514.5 um2
   * - Global route
     - setup +5.4 ps, hold +9.5 ps at SS and +7.5 ps at FF after the stage's repair; 48,607
       cells, 6,667.1 um2
   * - Detailed route
     - 0 router violations after 11,656 s (17,205 markers after the first pass, 58 after
       the fourth, 7 for the next 53 minutes); 747,199 um of wire
   * - Extracted, before the timing ECO
     - setup +11.0 ps at SS; hold -3.4 ps at SS and -18.1 ps at FF (TNS -150.7 ps)
   * - Timing ECO, first round, after its repair
     - setup +11.1 ps at SS; hold +9.8 ps at SS and +8.0 ps at FF; 1,879 cells added or
       changed
   * - First round's route of every signal net
     - global route with 46 extra passes, then 0 router violations (10,974 s for the round,
       759,417 um of wire)
   * - Extracted after the first round's route
     - **setup -252.9 ps at SS** (TNS -685.5 ps) and -35.1 ps at FF; hold +10.7 ps at SS and
       -3.2 ps at FF; **slew up to 2,379.3 ps** at ``tile_data[122]$_DFF_P_/D``
   * - Second round, after its repair
     - setup +11.2 ps at SS and hold +15.0 ps at FF on estimates for the changed nets; seven
       skew buffers, five of them on ``tile_data`` registers; 2,373 cells added or changed;
       still eight data pins from 852.5 to 1,667.9 ps of slew

Routing time and congestion
---------------------------

The routing stage took 11,656 s, where run top-r10's took 4,467 s. Its global route needed 48
extra passes to clear overflow, and the detailed route spent 53 minutes on its last seven
markers. A global route of the routed database with no extra passes (every signal net's
wire taken off, six threads, a scratch session) reads 6,928 overflowed edges, up to 23 over
capacity on M3. They lie in three places: the level-3 read data at the macro pins of the
first and fourth fold channels (``u_level3.rdata``), the level-1 beat nets over the fourth
channel (``level1_beat``), and the sample fan-out's data registers at the west edge between
y = 320 and 360 um (``u_sample_fanout.data_q``). Run top-r14 has no such reading, so how much
of this is new with run top-r15 is not known.

The ECO's rounds route every signal net again, which costs as much as the routing stage. In
a scratch session on the routed database, a repair like the second round's (2,393 cells
added or changed) followed by a detailed route of only the 4,674 nets at those cells swept
the whole die in its first pass, with violations rising as in a full route (3,691 at half
the pass after 25 minutes on six threads). It was stopped there, so an incremental route
gives no saving worth its markers (design review P15).

Detours west of tile 0
----------------------

The setup and slew misses after the first round come from the wires, not the cells.
``u_sample_fanout.data_q[122]`` joins an INVx3 at (14, 340) um, above tile 0, to a buffer
at (27, 341) and to the register ``tile_data[122]`` at (9, 292), in the strip of 11.7 um
between the die's west edge and tile 0. Its extracted wire is 100.3 fF, and its route is
519 um long on M2 and M3 for a span of 53 um:

.. code-block:: text

     2  101.4  156.4   52.6  588.2 ^ _32507_/Y (INVx3_ASAP7_75t_L)
               2379.3  797.3 1385.5 ^ tile_data[122]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -252.9   slack (VIOLATED)

Reading each routed net's length against the span of its cells in the DEF, 20 of the sample
fan-out's data nets that run down that strip (bits from 1 to 136, each to a ``tile_data``
register at x = 4 to 8 um and y = 250 to 297 um) are 478 to 528 um long after the first
round, and none was over three times its span plus 50 um in the routing stage's database.
The picture shows them (red) from the north strip over tile 0 to the channel between tiles
0 and 1, down that channel, and back up the west strip from below the window.

.. figure:: pictures/xeng_top_r15_west_detours.png

   Run top-r15 after the first ECO round, x from 0 to 128 um and y from 230 to 358 um: the
   north strip at the top, tile 0 below it, the 20 detoured nets in red.

The strip is where the scratch global route found the west-edge overflow. Three more
scratch global routes of every signal net, on three threads, place the cause in the global
route. The sum of each net's guide lengths for bits 1, 33, 122 and 136 reads:

.. list-table:: Guide lengths of four detoured nets in scratch global routes
   :header-rows: 1

   * - Database, routing bands
     - Extra passes
     - Guides (um)
   * - Routing stage's, no bands
     - 27
     - 76 to 146
   * - First round's, no bands
     - 46
     - 514 to 559
   * - First round's, bands in place
     - 50, 7 edges still over
     - not read; the route stopped on the overflow

The cells in the strip, over tile 0, in the channel between tiles 0 and 1 and below tile 0
are the same in both databases, but for six inverters resized over tile 0. The strip is
over capacity at the first pass, and which nets the extra passes push out of it follows
from the 1,879 changes elsewhere. The routing bands make it worse. The second round's repair delayed the
clocks of five of those registers in place of mending the wires. Its route of every signal
net was stopped by hand in its second pass, with 18,466 markers after the first.

Routing stage's guides kept: run top-r16
----------------------------------------

Run top-r16 is the first ECO round again on run top-r15's routed database, at commit
1419874 and 14 threads. After its global route of every net the round gives each net whose
pins, cells and places are unchanged its routing stage's guides back when the new ones are
over 100 um longer. The repair was the same as run top-r15's (1,879 cells added or changed),
and exactly the 20 detoured nets took their old guides back:

.. code-block:: text

   6_eco: u_sample_fanout.data_q[122] keeps the routing stage's guides, 110.0 um against 551.8
   6_eco: u_sample_fanout.data_q[1] keeps the routing stage's guides, 132.2 um against 512.4
   6_eco: 20 nets keep the routing stage's global routes
   6_eco: 0 routing violations left
   6_eco: done in 9347.7 s

.. list-table:: Extracted after the first round's route
   :header-rows: 1

   * - Figure
     - Run top-r15
     - Run top-r16
   * - Setup at SS
     - -252.9 ps (TNS -685.5)
     - -18.2 ps (TNS -22.7), from ``eg_tready`` to ``u_cascade.level3_credit_q[1]``
   * - Hold at FF
     - -3.2 ps
     - -4.1 ps (TNS -10.5), ``level1_beat[237]`` to the egress level-1 buffer
   * - Worst slew
     - 2,379.3 ps at ``tile_data[122]``
     - 1,572.4 ps at ``u_fanout_gate.u_icg_copy_3/SE``
   * - ``rst_n`` to ``eg_tvalid``
     - not read
     - 314.1 ps against 500 ps, slack +185.9 ps at SS

The sample nets are mended. The slew misses that are left were already in the routing
stage's database (1,188.5 ps on the same pin before the ECO), and no repair has touched
them. The scan enable's net ``net8982`` joins ``wire8995`` at (5.0, 250.3) um to eight
``tile_data`` registers beside it and to three clock gates of the sample fan-out at y = 291
to 344 um. Its guides are 563 um in the routing stage's database for a span of about 120 um,
so it was routed round tile 0 by the same crowding, and its driver's own input net (from
(102.8, 250.0) in the channel between tiles 0 and 1) takes 296 um round the tile. Both
rounds' ``repair_design`` read the miss and buffer nothing, because they rebuild a net from
its placement estimate, on which this one is short. The second round's repair left the
same three pins over the limit (setup +6.8 ps at SS, hold +15.0 ps at FF, 2,346 cells added
or changed), so its route, which would have kept the same guides for that net, was stopped
before it began.

West strip widened: run top-r17
-------------------------------

The strip takes 184 of the 256 sample port nets up to the port registers in the north-west
corner (their pins run from y = 291.3 um up, the strip's registers from 337.9 um), and the
256 nets of the sample fan-out down to tile 0's stage G. At y = 330 um that is about 390
nets across 17 global-route cells of 23 tracks each. Run top-r17 starts the tile row 16 um
from the core's west edge in place of a channel's width (tile 0 at x = 17.280 um, 5.6 um
further east), with the memory pairs where they were and the egress strip east of tile 3
at 24.4 um. The die, the channels and the pins are unchanged. It ran from the floorplan at
14 threads on run top-r15's synthesis.

.. list-table:: Run top-r17 against run top-r15, stage by stage
   :header-rows: 1

   * - Stage
     - Run top-r15
     - Run top-r17
   * - Placement, placement parasitics
     - WNS -22.5 ps; ``rst_n`` to ``eg_tvalid`` 391.1 ps
     - WNS -18.5 ps; ``rst_n`` to ``eg_tvalid`` 365.6 ps
   * - Tree, placement parasitics
     - setup +11.2 ps, hold +3.3 ps at FF
     - setup +9.9 ps, hold +4.2 ps at FF
   * - Global route of every net
     - 48 extra passes; longest net 563 um (the scan enable west of tile 0)
     - 23 extra passes and no overflow; longest net 364 um, no sample net over 175 um
       (scratch session on the tree's database, same figures)

The first attempt of the routing stage then read, after its repair at global route, setup
-23.2 ps at SS and 1,361 ps of slew at the scan enable pins of 22 of tile 0's ``tile_data``
registers. The scan enable is held at 0 by case analysis in ``func``, so ``repair_design``
at global route did not look at its nets, as in run top-r15. That attempt was stopped, and
from commit 266efb4 the routing stage lifts the test ports' case analysis at the top
while it repairs slew, as placement and the tree do. The second attempt buffered 38 nets
(66 buffers), all of the scan enable's slew misses among them, and put 111 hold buffers in.
After the incremental global route of those changes, the figures at global route are setup
-59.3 ps at SS (TNS -190.2 ps) and hold +8.0 ps at FF, with five ``tile_data`` data pins of
tile 0's stage G at 1,019 to 1,859 ps of slew. Those nets were routed again incrementally
round the new cells in the strip. The detailed route was started on that database, since
the timing ECO routes every net globally again.

The detailed route ended with 0 router violations after 7,740 s on 14 threads (17,130
markers after the first pass, 2,715 after the second), with 700,986 um of wire against run
top-r15's 747,199 um. Extracted before the timing ECO, setup is -3.7 ps at SS (TNS -7.2 ps)
and hold -6.1 ps at SS and -3.1 ps at FF (run top-r15: +11.0 ps and -18.1 ps at FF). The same
five ``tile_data`` data pins are at 911 to 1,722 ps of slew, and about a dozen repair buffers
at 340 to 414 ps.

Changed nets only: runs tile-r11 and top-r18
--------------------------------------------

The working build of run top-r17 was lost before its timing ECO ended. Runs tile-r11 and
top-r18 build both levels again from synthesis in an empty working build, the tile on 10
threads and the top on 12, with the timing ECO changed to route only the nets that a round
changes, with the clock tree's root nets, on an incremental global route, and to keep every
other wire. A net that misses the slew limit only as routed gets a buffer at its midpoint
when a load is over 80 um from its driver, and a new global route otherwise.

Run tile-r11 is run tile-r10 again: its sign-off run passes with the same figures (SIGNOFF
PASS xeng_tile, 29 passed, setup +19.3 ps at SS, hold +4.9 ps at FF, record 15 of 15). Run
top-r18's stages up to the routing stage give run top-r17's figures, stage for stage: tree
setup +9.9 ps and hold +4.2 ps at FF, global route setup -59.3 ps (TNS -190.2 ps), 0 router
violations and 700,986 um of wire, and extracted before the ECO setup -3.7 ps at SS and hold
-6.1 ps at SS and -3.1 ps at FF. The routing stage took 3,215 s on 12 threads.

.. list-table:: Run top-r18, first ECO round
   :header-rows: 1

   * - Step
     - Figures
   * - Sizing down
     - 94 long-wire repeaters to BUFx6f, 738 clock leaves; setup -4.3 ps at SS, hold -13.8 ps
       at SS and -4.2 ps at FF
   * - Port paths and repair
     - 154 delay cells on port paths; after the repair setup +12.8 ps at SS and hold +8.1 ps
       at FF on extracted and estimated parasitics; 1,136 cells added or changed
   * - Route-only slew misses
     - 4 pins on 4 nets, 2 split with a midpoint buffer and 2 routed globally again
   * - Detailed route, first attempt
     - wires off 1,324 nets; 7,062 markers after the first pass, 19 after the fifth, and 1
       after the twentieth: an M3 spacing marker between ``u_sample_fanout.data_q[14]`` and
       the VSS via stack of the M5 stripe at x = 12.2 um, y = 337.5 um, in the west strip

The router's next attempts, each after the wires of the 309 nets within 3 um of the marker
were taken off, ended with the same marker at the same place, and the round was stopped in
its fourth. A second run of the round, at commit fb1ab6b, put a routing obstruction over the
marker after each attempt; its attempts gave the first run's marker counts one for one
(1,565 and 1,525 after their first passes) and the same marker, since the router reads
obstructions only when it first loads the design. It was stopped in its third attempt.

The marker's net is untouched by the round: ``u_sample_fanout.data_q[14]`` joins
``_32615_/Y`` at (14.2, 340.1) um to ``place6455/A`` at (8.4, 336.6) um and to tile 0's
``tile_data[14]`` register, and no cell within 2 um of the marker is new or moved (read on the
round's legalized database in a scratch session). Since the routing stage left no marker, the router
must have taken it up among the strip's markers and laid it again beside the stack. The stack's M3 pads (x = 12.135 to
12.225 um) stand 15 nm from the net's M3 shape at x = 12.240 um.

From commit 8784830 a level lists routing keep-outs in its ECO settings, and each round puts
them in place with the tiles' bands before its first detailed route and takes them off after
it. The top has one, over that marker grown by the M3 spacing (M3, 12.207 to 12.258 um by
337.465 to 337.535 um). The first round was started again from its beginning at that commit.
Its first attempt (7,058 markers after the first pass, 19 from the fifth to the sixteenth)
ended with 9 markers and none at the keep-out: a short on M2 and spacing, end-of-line and
cut-spacing markers on M6, V4 and V6 among ``net9088``, ``net12955``, ``net13055``, the
stage-0 valid register's net of the sample fan-out and the tile bands, at x = 18.1 to 22.2 um
and y = 335.0 um, at tile 0's north-west corner, where the tile band on M6 runs along the
tile's north edge. The wires of the 43 nets within 3 um were taken off for the second
attempt, which ended with the same 9 markers, the same nets and the same boxes. The round was
stopped there as not converging. Neither attempt's markers touched the keep-out.

Still open
----------

- Run top-r18's first ECO round does not route clean. Without the keep-out its route stalls
  at one M3 marker against the VSS stack in the west strip; with it, at 9 markers at tile 0's
  north-west corner. Both places lie where the west strip's nets turn over or round tile 0,
  and in both the markers outlived every attempt of the retry that takes the wires off the
  nets within 3 um. The routing stage on the same placement routed clean in 3,215 s, and
  run top-r16's ECO, which routed every signal net again, ended with 0 router violations on
  run top-r15's layout (9,348 s). Which of the round's 1,324 rerouted nets and 1,136 changed
  cells crowd those two places has not been read.
- The round's second part, finishing, the top's sign-off run, flat timing over the
  hierarchy and every project check on the top's final netlist have not run on run
  top-r18, so the SRAMs' derated setup and hold checks at the top, the slew limit at tile
  0's sample nets and the ``rst_n`` to ``eg_tvalid`` path in the layout are not measured on
  it. The tile meets the derated checks in runs tile-r10 and tile-r11.
- The path from ``rst_n`` to ``eg_tvalid`` has its extracted figure from run top-r16 only;
  the bench's gate simulation of the top's final netlist has not run.
