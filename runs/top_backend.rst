Top routing
===========

The top was routed on the tree of run top-c3, with the tile of run tile-r5 as its macro.
Times are at SS unless a row says otherwise.

top-r1: hold repair at a 20 ps margin
-------------------------------------

Global routing had no overflow after 20 extra rounds (5.5 minutes). Slew and load repair
added 1,216 buffers on 551 nets, and setup repair took the worst slack from -148.5 ps to
+11.5 ps, the clock-gating checks of the gate copies being the worst endpoints. Hold
repair at the tile's margin of 20 ps found 6,167 endpoints inside the margin and none
below +11.3 ps. Each hold buffer rerouted its nets globally before the next was placed,
and the repair had not ended after 45 minutes, so the run was stopped. The routing stage
now takes a level's own hold margin, and the top's is 8 ps.

top-r2: global route and detailed route
---------------------------------------

With 8 ps, hold repair inserted 48 buffers. After the placement was legalized and the
moved nets were routed again, the figures on global-route parasitics fell far short:

.. list-table::
   :header-rows: 1

   * - Figure
     - After setup repair
     - After legalizing and rerouting
   * - Setup worst, slow
     - +11.5
     - -2,419.4
   * - Setup total, slow
     -
     - -33,487
   * - Hold worst, fast
     -
     - +7.1
   * - Worst slew
     -
     - 2,277 ps at the input of a repair buffer (limit 320 ps)

The worst pins are buffers that placement and routing repair put on the sample fan-out
nets, which run from the west edge to the registers in the strips beside the tiles. Over
a tile the top has only M7, which runs north and south, so such a net must go round the
tile row, by the strip north of the tiles or by the strip south of them. The cause of the
change at the reroute has not been found yet.

Detailed routing took eight passes from 15,633 markers to none (1 h 7 min on four threads).
Extracted, the top read as follows (``7_finish``, the top's own sign-off run, and
``make flat-timing`` on both levels' final netlists and parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r2
     - Limit
   * - Setup worst, SS func
     - -2,469.0 ps (total -36,670 ps)
     - 0
   * - Hold worst, FF func
     - -24.4 ps
     - 0
   * - Hold worst, flat, SS and FF shift
     - -52.9 ps and -33.8 ps
     - 0
   * - clk skew over the hierarchy, flat, SS
     - 78.2 ps (381.0 to 459.3 ps)
     - 100 ps
   * - clk insertion over the hierarchy, flat, SS
     - 494.1 ps
     - 595 ps
   * - Router markers, sign-off DRC and LVS
     - 0, pass, pass
     -

The setup misses are the detours. The nets named in the slew report carry about 100 fF
(about 500 um of wire) between pins that lie 70 um apart up one channel, so the
router took them round the tile row. Which resource runs out in the channels and the
north strip has not been measured yet; the sample fan-out's routing there is the open
problem of the top's floorplan.

A timing ECO on the routed database was tried as a scratch run. On extracted parasitics
it repaired the 179 slew misses that it found (132 buffers) and every hold miss (547
buffers, worst +8.0 ps at FF), and left setup at -2,313.7 ps, since sizing and buffers
cannot take back a detour. Its detailed routing ended on signal 9 in its first pass, for a
cause not found, so the ECO is not part of the flow yet.

The whole sign-off run (``signoff run signoff/xeng_top.toml``, both modes, 49 minutes)
ended SIGNOFF FAIL with 23 checks passed. Besides the timing and slew misses above, it
failed the port-register skew (51.0 ps against 50 ps at SS), the clock slew at TT on five
egress registers (76.8 ps against 60 ps), the static drop on VSS (3.47% against 2.5%, at the
north-west corner), gate simulation (the tile model's assertions armed from an all-ones
start), crossings and structure (entries not yet written), and record (no recorded top
figures). Each has a row in ``signoff/pending``.

The crossing and structure entries were then written in ``signoff/xeng_top.toml``: four
synchronizer, qualified-data and reset schemes for the 114 crossings, and the AHB-Lite
signals that the register file ignores. ``signoff run --only structure,crossings`` on the
top-r2 files passes both checks.

top-r3: the sample fan-out fenced, and the ECO stage
----------------------------------------------------

Run top-r3 routed the clock tree of run top-c6, with the sample fan-out fenced as
``runs/top_sample_fanout.rst`` describes and the M5 and M6 straps at 5.4 um. Global routing
cleared its overflow in 44 extra rounds (6.5 minutes) and gave 864,131 um of wire. Slew and
load repair added 501 buffers on 164 nets, setup repair took ten endpoints to +11.3 ps, and
hold repair at 8 ps added 163 buffers. After legalizing and rerouting, the figures on
global-route parasitics held, where top-r2 had lost 2.4 ns at this step:

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - top-r2
     - top-r3
   * - Setup worst, slow
     - -2,419.4 ps
     - -22.1 ps (total -158.7 ps)
   * - Hold worst, fast
     - +7.1 ps
     - -2.0 ps
   * - Worst slew
     - 2,277 ps, on the detoured fan-out
     - 1,153 ps, on the scan enable of stage G of tile 0

The scan enable's slew is left to the ECO, which lifts the case analysis that makes the
routing stage's repair pass it by. Detailed routing took seven passes from 17,286 markers
to none (1 h 28 min on four threads, 754,208 um of wire, peak 20.7 GB).

On extracted parasitics (``6_eco_func.before.spef``) the routed top-r3 read +22.8 ps of
setup at SS with no setup miss anywhere, and missed hold by 15.9 ps at SS and 12.1 ps at FF
(282.9 ps in all at FF), with 74 slew pins over the limit. The ECO's func pass added 35
slew buffers, one clock buffer for 21 registers of a cascade leaf over 50 ps of clock slew,
and 566 hold buffers (616 cells added or changed, 1,218 nets to route again). Its first
detailed route stood at 1,061,696 markers 40% into its first pass: the extraction at the
start of the same session had dropped the router's patches from every net. It was stopped,
and extraction now runs in a session of its own ahead of each ECO pass, which reads the
parasitics from the file.

With its own extraction, the func pass repaired the same cells and routed them from 2,375
markers after the first pass down to 282, and then stopped in its third pass with
DRT-1231 (``u_cascade.gen_channel[0].u_level2.wdata[74]$_DFFE_PP_/SI`` had no access point),
after 40 minutes of detailed routing. The retry that destroys the stuck net's wires did
not run, because the error text names no net; the pass now reads the pin from the router's
own messages. There was no time left in the session to run both ECO passes again, so the
top was finished from the routed database of top-r3 without the ECO, and its whole
sign-off run was made on that.

The whole sign-off run of top-r3 (``signoff run signoff/xeng_top.toml``, both modes,
55 minutes) ended SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   OPEN  slack        36 of 45 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  electrical   7 of 13 items passed
   SIGNOFF FAIL xeng_top (not signed off): 26 passed; failed: ir; open: slack, clocks, electrical, record

``ir`` failed only on its pending row, since nothing under it fails any more: VSS dropped
2.09% and VDD 1.81%. The row was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r2
     - top-r3
     - Limit
   * - Setup worst, every mode and corner
     - -2,469.0 ps
     - +19.6 ps
     - 0
   * - Hold worst
     - -24.4 ps (FF, 171 endpoints)
     - -12.1 ps (FF, 69 endpoints)
     - 0
   * - Removal, SS, ``shift``
     - -48.6 ps
     - -52.7 ps
     - 0
   * - Data slew over 320 ps, SS
     - 142 pins, worst 2.393 ns
     - 49 pins, worst 1.011 ns (tile 0's stage-G scan enable)
     - none
   * - Clock slew at TT
     - 76.8 ps, 5 pins
     - 67.3 ps, 17 pins
     - 60 ps
   * - Port-register skew, SS
     - 51.0 ps
     - within the limit
     - 50 ps
   * - Static drop, VSS and VDD
     - 3.47%, within
     - 2.09%, 1.81%
     - 2.5%
   * - Gate simulation
     - 0 of 24
     - 24 of 24
     -
   * - Routed wire
     -
     - 754,208 um
     -

The project's own checks on the final netlists and parasitics of tile-r6 and top-r3: scan
shift passes all 21 chains, idle power is 8.87% of full load (5.76 of 64.86 mW), SLVT 0.40%
over the hierarchy, the floorplan check and the withdrawn-macro check pass. Flat timing
meets setup (+22.1 ps at SS) and insertion (527.9 ps) but fails the clock skew over the
hierarchy, 113.9 ps at SS against 100 ps (78.2 ps in top-r2): the tiles' sinks start at
374.6 ps, and the top's regions are balanced to its latest, which now lie in the north
strip, far from the taps above the fold channels. Hold fails at -31.2 ps at SS and
-80.0 ps at SS in ``shift``, the removal paths above included.

What the ECO would repair (hold, removal, the scan enable's slew and the clock leaves) is
left for the next run of the ECO stage. The flat skew needs the north strip's regions fed
earlier or the tiles' trunk later, inside the 250 ps budget to the tile pins. Not run in
this session: ``signoff --record`` (the top is not clean), ``make signoff`` from a clean
checkout, and the release.

top-e1: the ECO's func pass on top-r3, again
---------------------------------------------

With the stuck pin read from the router's messages, the func pass on top-r3 repaired the
same cells as before (35 slew buffers, one clock buffer for 21 registers, 566 hold buffers)
and its detailed route stopped in its third pass on DRT-1231 at
``u_cascade.gen_channel[0].u_level2.wdata[74]$_DFFE_PP_/SI``. The retry found the pin, took
the wires off its net ``_03980_`` and started the router again. That second route was
stopped by hand 60% into its first pass, because the routing of top-r4 had started beside it
and the two routers together left under 8 GB of the machine's 47 GB.

The stuck pin is a scan input whose flop abuts one of the new hold buffers, so the new cell
had taken the pin's access point. Ahead of its detailed route the pass now also takes the
wires off every net of the cells that abut a changed cell in its row (604 cells beside 394
changed ones in a trial on the routed database, in 0.6 s). A pass that stops on DRT-1231
still retries on the named net.

top-c7, top-c8: taps in the north strip
---------------------------------------

In top-r3 the top's sinks were balanced to the latest region, and the latest regions were
the sample stages fenced in the north strip. They hung on the taps above the fold channels,
200 to 260 um away across the tile row, and came 50 to 70 ps after every other region
before balancing (``5_cts.log``, top-c6):

.. code-block:: text

   5_cts: group u_fanout_gate.u_icg_copy_1/CLK, 256 sinks at 482.4 to 486.1 ps
   5_cts: group u_cascade_gate.u_icg_copy_2/CLK, 347 sinks at 412.4 to 417.4 ps
   5_cts: round 0, regions aligned to 484.3 ps in steps of 20.0 ps, 196 delay buffers added

The tiles' inner sinks could not follow, since their clock pins were already at 239.7 ps of
the 250 ps budget, so the spread was 115.3 ps at the tree stage and 113.9 ps flat after
routing. The clock tree script now runs a spine from the H's centre up the channel between
the middle tiles to a row of four taps in the north strip, one beside each channel mouth
and one at the west end, and each gate copy and free region hangs on its nearest tap in
either row. A small region whose nearest neighbour lies beyond the 80 um reach now keeps a
gate copy of its own, since folding such regions in had stretched the main egress gate copy
over 163 um with a 53 ps spread of its own.

Run top-c7 fed the west tap from the first channel's, which put it at 373.0 ps, and the
west end's stages set the target at 461.9 ps. Run top-c8 feeds every north tap from the
north centre.

.. list-table::
   :header-rows: 1

   * - Tree stage, placement parasitics, SS
     - top-c6
     - top-c7
     - top-c8
   * - Target of the balancing
     - 484.3 ps
     - 461.9 ps
     - 454.3 ps
   * - The top's sinks
     - 448.4 to 501.2 ps
     - 432.2 to 471.5 ps
     - 422.6 to 465.6 ps
   * - The tiles' inner sinks
     - 385.9 to 459.2 ps
     - 385.9 to 459.2 ps
     - 385.9 to 459.2 ps
   * - Spread
     - 115.3 ps
     - 85.6 ps
     - 79.7 ps
   * - Cells
     - 62,372
     - 61,820
     - 61,491

The west end's stages are still the latest (``u_fanout_gate.u_icg_copy_2``, 240 registers
along the 95 um fence beside tile 0, at 450.1 to 458.4 ps before balancing), since they lie
about 500 um from the clock pin.

top-r4: routed on top-c8, with the ECO
--------------------------------------

Global routing cleared its overflow in 48 extra rounds (7.9 minutes, 861,696 um). Repair
added 494 buffers on 162 nets, resized for 14 setup endpoints and added 99 hold buffers.
On global-route parasitics the top read -7.1 ps of setup at SS (top-r3: -22.1 ps) and
+7.8 ps of hold at FF. Detailed routing took seven passes from 17,587 markers to none
(1 h 25 min on four threads, 751,432 um, peak 22.1 GB), with no antenna violation.

On extracted parasitics the routed top-r4 read -2.1 ps of setup at SS (one endpoint,
``u_sample_fanout.data_q[184]``) and -9.8 ps of hold at FF (-17.8 ps in all), with 75 slew
pins over the limit, most of them on the scan enable of tile 0's stage G. The ECO's func
pass resized 12 cells and added 36 buffers for slew, two clock buffers (21 registers of a
cascade leaf and one of another over 50 ps of clock slew at SS), resized one cell for setup
(+7.9 ps), added 103 hold buffers and 432 delay cells on port paths (the sample port's
registers at FF, against the 30 ps port margin). One port path stayed below the margin for
lack of setup room (``u_egress_arb.packet_q`` at +21.4 ps at FF). The pass changed 586
cells, found 772 that abut them and took the wires off 1,915 nets.

Finished from its routed database without the ECO (the flow's finishing stage with the
routing stage's database as its source), top-r4 gave these flat figures over the hierarchy
with the tiles of run tile-r6 (``flow/scripts/flat_timing.tcl``, each corner and mode in a
session of its own):

.. code-block:: text

   flat_timing: clk mean arrivals 374.0 ps at u_tile3/u_array.g_row[3].g_column[2].u_lane.product_real_q[2]$_DFFE_PP_/CLK
                to 437.4 ps at tile_data[96]$_DFF_P_/CLK, skew 63.4 ps
   flat_timing: FAIL SS func: setup worst -1.0 ps, total -1.0 ps
   flat_timing: FAIL SS shift: hold worst -60.8 ps, total -187.0 ps

.. list-table::
   :header-rows: 1

   * - Flat, before the ECO
     - top-r3
     - top-r4
     - Limit
   * - ``clk`` skew, SS
     - 113.9 ps
     - 63.4 ps
     - 100 ps
   * - ``clk`` skew, FF
     - 92.0 ps
     - 63.0 ps
     - 100 ps
   * - ``clk`` insertion, SS
     - 527.9 ps
     - 471.5 ps
     - 595 ps
   * - Setup, SS ``func``
     - +22.1 ps
     - -1.0 ps
     - 0
   * - Hold, SS ``shift`` (the reset synchronizers' removal)
     - -80.0 ps
     - -60.8 ps
     - 0
   * - Hold, FF ``func``
     - -12.1 ps
     - -9.8 ps
     - 0

Flat timing now reads the reset removal 6.7 ps worse than the top alone in a session in
``shift`` (-54.1 ps), where top-r3 read it 27 ps worse, since the top's sinks and the tiles'
inner sinks now lie closer together.

top-e2: the ECO's changed nets alone, on top-r4
-----------------------------------------------

The two-pass ECO (func, then shift on a second extraction) ran on top-r4 at four threads.
The func pass changed 586 cells and took the wires off their 1,915 nets and those of the
772 cells beside them. Its detailed route went from 7,370 markers after the first pass to
924 after the second and stopped 20% into the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cascade.gen_channel\[0\].u_level2.wdata\[74\]$_DFFE_PP_/SI does not have access point

This is the pin of run top-e1. Neither the flop nor any cell within 3 um of it was changed,
and its net ``_03980_`` kept its wires. The retry took them off and routed again: 8,232
markers after the first pass, 1,760 after the second, and a stop in the third on another
scan input that nothing had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_integ_ctrl.word_count_q\[5\]$_SDFFE_PP0P_/SI does not have access point

The run was stopped there, after 1 h 47 min of detailed routing. A route of the changed
nets over a routed database does not serve this block, so the ECO now takes the wires off
every signal net and routes from the global routes, as the routing stage does, which has
never stopped on DRT-1231 here. Since a detailed route of the whole top takes about as long
as the incremental one, the ECO now works in one session with one route for both modes: a
session in ``shift`` on top-r4's extracted parasitics found hold misses only where func
has them too, and the reset synchronizers' removal, which the func view now times with the
reset ports' shift budgets (-49.3 ps at SS against -54.1 ps in a session in ``shift``).
Reading the constraints again in ``shift`` over those of func was tried in the session and
left func's exceptions in force (setup read -3.4 ns), so the ECO does not do that.

top-r4 with the ECO in one session (top-e3)
-------------------------------------------

On the same extraction the one-session ECO made the same func repair as top-e2 (12 cells
resized and 36 buffers for slew, two clock buffers, one cell resized for setup, 103 hold
buffers, 432 delay cells on port paths) and then 30 delay cells ahead of the four reset
synchronizer pins in the removal view, which read -49.3 ps at SS and -38.8 ps at FF before
them. It changed 616 cells, took the wires off 63,852 nets and routed them in ten passes
from 17,972 markers to none, with no antenna violation (46 minutes on eight threads, peak
22.7 GB, 758,766 um of wire; the whole session took 51 minutes). This run used eight
threads where the flow pins four, to finish in the session.

The full reroute moved the timing. On extracted parasitics at finishing (``7_finish``,
``func``), against the ECO's own figures on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure, SS unless stated
     - Before the ECO, extracted
     - After the ECO's repair, global-route parasitics
     - Finished, extracted
   * - Setup worst, ``func``
     - -2.1 ps
     - +7.9 ps
     - -21.7 ps (total -157.6 ps)
   * - Hold worst, FF
     - -9.8 ps
     - +8.0 ps
     - -13.2 ps (one endpoint)
   * - Removal, reset synchronizers, SS
     - -49.3 ps (removal view)
     - +30 ps margin met
     - met (flat, SS ``shift``: +19.9 ps worst hold)
   * - Pins over the 320 ps slew limit
     - 75
     - 1 (``_74846_/B``, 336 ps)
     - 5 (worst ``tile_data[49]/D``, 402 ps)

The setup misses are the egress port's registers, which hang on a region clocked at
380.0 ps against the port's reference at 444.9 ps: ``eg_tready`` to ``eg_tdata[1]`` lost
about 100 ps to new detours on two nets (``hold17859`` now drives 8.9 fF in 76.0 ps, and
``_83021_`` takes 113.4 ps to a 0.6 fF load through its input wire). The hold miss at FF
is a scan path into ``u_cascade.beat_q[236]``, whose clock leaf now arrives last
(450.6 ps). Taking off every wire gives up the routing that the ECO's timing had been
measured on, so each net's route can change. The single-session ECO therefore needs
margins that cover a full reroute, or a second round on its own result, and neither fitted
in this session.

Flat timing over the hierarchy on the finished top-r4 and tile-r6 (``make flat-timing``):

.. code-block:: text

   flat_timing: clk mean arrivals 373.4 ps at u_tile3/u_array.g_row[3].g_column[2].u_lane.product_real_q[2]$_DFFE_PP_/CLK
                to 450.6 ps at u_cascade.beat_q[236]$_DFF_P_/CLK, skew 77.2 ps
   flat_timing: FAIL SS func: setup worst -11.9 ps, total -47.6 ps
   flat_timing: PASS SS shift
   flat_timing: FAIL FF func: hold worst -13.2 ps, total -13.2 ps
   flat_timing: FAIL FF shift: hold worst -13.2 ps, total -13.2 ps

The clock skew over the hierarchy passes at every corner (77.2 ps at SS, 63.7 ps at FF, 487.3 ps
of insertion), and so does every port path in ``shift``, the reset removal included.

The whole sign-off run on the finished top-r4 (``signoff run signoff/xeng_top.toml``, both
modes, 52 minutes) ended:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   OPEN  slack        42 of 45 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row xeng_top:clocks: remove the row
   SIGNOFF FAIL xeng_top (not signed off): 27 passed; failed: clocks, record; open: slack, electrical

The clock slew at TT (44.0 ps, limit 60 ps) and the port-register skew (29.2 ps) now pass,
so the clocks row was removed from ``signoff/pending``. The run was made with ``--record``,
which wrote the top's figures to ``runs/signoff.csv``. Since the run is not clean, that file
was not committed, and its record check fails only on the pending row, which stays.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - top-r3 (no ECO)
     - top-r4
     - Limit
   * - Setup worst
     - +19.6 ps
     - -21.9 ps (SS ``func``, 21 endpoints)
     - 0
   * - Hold worst
     - -12.1 ps (FF)
     - -13.2 ps (FF, 1 endpoint)
     - 0
   * - Removal, SS ``shift``
     - -52.7 ps
     - met
     - 0
   * - Data slew over 320 ps, SS
     - 49 pins
     - 5 pins, worst 402.5 ps
     - none
   * - Clock slew at TT
     - 67.3 ps
     - 44.0 ps
     - 60 ps
   * - Static drop, VSS and VDD
     - 2.09%, 1.81%
     - 2.17%, 1.81%
     - 2.5%
   * - Power on the workload, TT
     -
     - 304.1 mW
     -
   * - Cells without fill, area
     - 63,038, 8,365 um2
     - 62,689, 8,343 um2
     -

The project's own checks on the final netlists and parasitics of tile-r6 and top-r4: scan
shift passes all 21 chains, idle power is 9.07% of full load (5.90 of 65.03 mW), SLVT
0.41% over the hierarchy (629 of 155,221 cells), and the floorplan and withdrawn-macro
checks pass. Flat timing fails as above.

Next, the ECO needs margins that hold through a full reroute, or a second round on its own
result with the routing kept: the egress port's registers hang on a region clocked 65 ps
before the port's reference, which leaves their input paths little room. ``make signoff``
from a clean checkout and the release have not been run on this flow.

Run top-e4: the ECO's changed nets on placement estimates
---------------------------------------------------------

The three misses of run top-r4 each sit on a cell that the ECO itself had added: the two
slew pins at ``tile_data[49]`` and ``tile_data[112]`` behind a ``BUFx3`` that its
``repair_design`` put 176 um from the registers, the egress setup path behind two hold
buffers that it put on ``eg_tready`` (the second driving 8.9 fF of wire), and the hold
miss at ``u_cascade.beat_q[236]`` behind the clock buffer that it put ahead of that one
register (32 ps at FF). The ECO log gave the cause::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

A net that the repair changes loses its extracted parasitics, and with no estimate set the
timer gave it a wire-load model with no wire, so the repair judged its own cells without
their wires. The ECO now sets placement estimates on every net and reads the extracted
parasitics over them (commit fc777ae). A scratch session on the top-r4 routed database read
the same extracted slack as before (-2.1 ps setup, -9.8 ps hold) and gave a new clock net
its estimate at once (the register's clock 25 ps later at SS, as it came out after routing).
Setup is repaired to the routing stage's 10 ps.

Run top-e4 is that ECO on the routed database of run top-r4, at seven threads beside the
release run, in 62 minutes, then finished (``make eco finish LEVEL=xeng_top``) and checked
with ``signoff run signoff/xeng_top.toml --only slack,clocks,electrical --out
build/signoff/top_e4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r4 (ECO top-e3)
     - top-e4
   * - Cells added or changed by the ECO
     - 616
     - 573
   * - Setup worst, SS ``func``
     - -21.9 ps, 21 endpoints
     - -3.0 ps, 1 endpoint (``u_egress_arb.word_q[0]`` to ``eg_tdata[7]``)
   * - Hold worst
     - -13.2 ps at FF
     - +5.1 ps at FF
   * - Removal, ``shift``
     - met
     - +32.4 ps at FF
   * - Data slew over 320 ps, SS
     - 5 pins, worst 402.5 ps
     - 3 pins, worst 362.7 ps (``wire17842/A``)
   * - Clocks (slew, port-register skew)
     - pass
     - pass, clock slew 41.2 ps at TT

The remaining setup path runs from ``u_egress_arb`` into the egress port's registers, whose
clock arrives 81 ps before the launching register's. The ECO had repaired setup to +27.6 ps;
its hold buffers and port delay cells then took it to +3.4 ps before routing, and the reroute
to -3.0 ps. The remaining slew pins are on nets that the repair made or changed in the west
strip, where placement estimates read 84 to 214 ps and extraction 339 to 363 ps. Read from
the final database's wires: ``net8389``, 99 um between its pins, has 282 um of wire (43.2 fF
against 17 fF for its Steiner tree), and the two nets to ``tile_data[49]`` and
``tile_data[112]`` run their 176 and 179 um almost all on M2 and M3, the two thinnest
routing layers. Neither shows at placement, so the estimate cannot repair them; their layers
and detours are set by the routing stage.

Run top-e5 (stopped): scaled estimates for the changed nets
------------------------------------------------------------

Run top-e5 tried the ECO of top-e4 with two changes, kept out of the repository: the
placement estimate at 1.27 times the platform's signal wire resistance and capacitance (the
factor that takes the two stage-G nets' estimated slew to their extracted slew), and a last
pass of setup repair without buffer removal, then hold, after the port delay cells. It was
stopped when its detailed route began, because the release run's ECO started at the same
time and the two sessions held 40 GB of the machine's 47 GB. Its log gave, before routing:

.. list-table::
   :header-rows: 1

   * - Point in the ECO
     - top-e4 (nominal estimate)
     - top-e5 (1.27 times)
   * - Setup after the repair in ``func``
     - +27.6 ps
     - +27.6 ps
   * - Setup after the hold and port delay cells
     - +3.4 ps
     - -22.9 ps
   * - Setup after the last pass
     -
     - -18.0 ps, 37 endpoints
   * - Setup after routing, extracted
     - -3.0 ps
     - not reached
   * - Slew buffers added
     - 37
     - 55

The nominal estimate read setup 6 ps better than extraction after routing in top-e4, while
the scaled one read it 20 ps worse than that, on the same cells. A scale over every
changed net therefore misjudges setup, and it would not reach ``net8389``, whose extracted
slew is 4.3 times its estimate because of a detour. The slew of the west strip's long nets
needs a fix where they are routed. The ECO in the repository stays that of top-e4.

Run top-e6 (failed): long nets split, setup repaired last
---------------------------------------------------------

The two stage-G nets of run top-e4 came from buffers that the slew repair had put over
tile 0 and that legalizing then carried on to the west strip, 47 um from where the repair had
judged them; ``net8389`` has to run round tile 0 from the channel east of it. Run top-e6
tried the ECO of top-e4 with three changes, kept out of the repository: the new cells are
legalized right after the slew repair; each net that a new cell drives or loads gets a
buffer wherever a load lies more than 80 um from its driver, halfway or, where a tile or SRAM
covers halfway, beside the edge that both wires can reach round it (17 buffers, one of them
north of tile 0 on ``net8389``); and setup is repaired again without buffer removal after
the hold and port delay cells, then hold. Before routing the ECO read setup +18.7 ps and
hold +8.0 ps at FF on extracted and estimated parasitics, against +3.4 ps in top-e4. It ran
beside the release run's ECO and sign-off, frozen for 18 minutes while both ECOs' routers
would not fit in memory, and its router then took 88 minutes on a machine loaded past its
cores. The router ended its 20th pass on two spacing markers against tile 0's obstruction at
its west edge (x = 11.66 um, y = 326.7 um on M2 and 330.9 um on M4), in the 10 um west strip
where the split buffers of the stage-G nets stand, so the ECO stopped with its error and
wrote no database. The next attempt needs the west strip's split buffers kept clear of the
tile's edge, or fewer of them there.


Run top-e7 (failed): the nets at the markers routed again
---------------------------------------------------------

Run top-e7 is the ECO of commit 7647857 on the routed database of run top-r4, at twelve
threads with nothing else routing. It is top-e6's ECO with one addition: where the router
ends with markers, the wires of the nets at each marker and of every cell and tile pin
within 3 um of it are taken off and the router runs again. Every figure before routing
equals top-e6's (591 cells added or changed, setup +18.7 ps and hold +8.0 ps at FF on
extracted and estimated parasitics), and the first route, 48 minutes, ended on the same two
markers::

    violation type: Metal Spacing
        srcs: net:net5445 inst:u_tile0
        bbox = (11.6030, 330.8640) - (11.6640, 330.8880) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_tile0 net:u_sample_fanout.data_q[100]
        bbox = (11.6510, 326.6910) - (11.6640, 326.7090) on Layer M2
    6_eco: 2 markers left, wires taken off 119 nets around them

The second route took 24 minutes and ended its 20th pass on four markers, the first one
again and a third net (``_08299_``, M2, at y = 330.06 um). The run was stopped in its third
route.

Neither marker net was changed by the ECO. ``net5445`` runs from a routing-stage buffer in
the west strip at (4.2, 326.3) um to one in the north strip at (92.7, 343.9) um, and
``u_sample_fanout.data_q[100]`` from the north strip down the west strip to stage G's
register at (8.5, 284.4) um. The split buffers stand 30 um or more south of the markers,
so the guess of the top-e6 record does not hold. The only new cells within 10 um of the
markers are port delay cells, which top-e4 had as well. Each marker is a wire's end in the
gap between two of tile 0's M4 sample pins (0.336 um apart), on a via in one of the last
vertical tracks before the tile's edge. The tile's abstract covers M1 to M6 with one
obstruction, and the technology LEF keeps M4 72 nm from metal wider than 25 nm: the end of
``net5445`` stands 61 nm from it, those on M2 13 nm. Top-e4 routed the same corner clean,
so the router meets this corner by chance. The next ECO keeps vias out of those tracks with
a band of routing obstruction beside each side of each tile (run top-e8).

Run top-e8: bands beside the tiles
----------------------------------

Run top-e8 is top-e7's ECO with a band of routing obstruction, 0.15 um wide, beside each side
of each tile on the layers that run along that side (M1, M3 and M5 at the west and east
sides, M2, M4 and M6 at the north and south sides), for the route only. It ran at fourteen
threads alone on the machine, on the routed database of run top-r4. Every figure before
routing equals top-e6's, and the route needed no second attempt::

    6_eco: 48 routing bands of 0.15 um beside the tiles
    [INFO DRT-0199]   Number of violations = 52.
    ...
    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    6_eco: 0 routing violations left
    6_eco: done in 2206.8 s

Finished, it was checked with ``signoff run signoff/xeng_top.toml --only
slack,clocks,electrical --out build/signoff/top_e8`` and ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r5 (ECO top-e4)
     - top-e8
   * - Router markers after the ECO
     - 0
     - 0, in 8 passes
   * - Setup worst, SS ``func``
     - -3.0 ps, 1 endpoint
     - -5.3 ps, the same endpoint (``u_egress_arb.word_q[0]`` to ``eg_tdata[7]``)
   * - Hold worst
     - +5.1 ps at FF
     - +5.6 ps at FF
   * - Data slew over 320 ps, SS
     - 3 pins, worst 362.7 ps
     - 1 pin, ``_78680_/Y`` at 323.6 ps
   * - Clocks (slew, port-register skew)
     - pass
     - pass
   * - Flat timing
     - setup -3.0 ps, skew 77.1 ps at SS
     - setup -5.3 ps on the same path, skew 77.4 ps at SS and 63.6 ps at FF, insertion 487.5 ps

The split buffers took the west strip's nets under the limit: ``net8389`` now has a buffer
north of tile 0 and no pin of those nets is among the worst. Setup read +18.7 ps before the
route and -5.3 ps after it, on a path whose cells the ECO had left as they were: the route
of every net again gives each net a different wire, and the repair cannot see that. The
whole sign-off run on this database (``--out build/signoff/top_e8_whole``) also failed
gate simulation on 12 of 24 runs (see the gate simulation section below). The ECO therefore
gets a second round on the rerouted database (run top-e9).

Gate simulation: ``ahb_hreadyout`` during reset
-----------------------------------------------

The whole sign-off run on top-e8's database (``signoff run signoff/xeng_top.toml --record
--out build/signoff/top_e8_whole``, stopped after 46 minutes to leave memory to the next
ECO's router, with routing, ir, levels, goals, faults and record not reached) passed DRC,
LVS, equivalence, power and 21 other checks, and failed gate simulation on every run of the
final netlist that starts from seed 1::

    FAIL  gatesim      12 of 24 items passed, 230 s
        fail final/test=idle,seed=2: fails from seed1: BENCH FAIL (1 errors), after:
        [bench] ERROR cycle 20: ahb_hreadyout low during hresetn

The runs of the synthesized netlist, and those of the final netlist that start from all
ones, pass. The interface says that ``ahb_hreadyout`` is high during reset, and the bench
allows four ``hclk`` cycles from the start. ``ahb_regs`` holds the data phase while
``reset_wait`` is high, and neither the address-phase flops nor the wait counter has a
reset. A start with a captured transfer (``address_valid_q`` high), the counter at 7 and the
synchronized reset low holds ``ahb_hreadyout`` low until the counter has run round to 6.
A directed Icarus probe of ``ahb_regs`` alone from that state, with ``rst_n`` low and
``ahb_hready`` tied to ``ahb_hreadyout``, printed::

    hclk 6 in reset: hreadyout 0 count 5
    hclk 7 in reset: hreadyout 1 count 6
    hreadyout low for 6 hclk cycles of reset

So the RTL misses the interface's rule from such a start, and the final netlist's start from
seed 1 happens to hold it. The netlists of the release (run top-r5) and of run top-e9 start
elsewhere and pass all 24 runs, with the same fault in them. The fix (the wait only once ``hresetn`` has risen) changes the RTL, so it needs a new
synthesis and layout of the top. It is finding P11 of the design review and an open item.

Runs top-e9 and top-e10: the ECO's second round
-----------------------------------------------

The second round is a stage of its own (``6_eco_final``) on top-e8's ECO database. It
extracts the rerouted database, repairs slew, setup and hold on those parasitics, legalizes
the changed cells and routes only their nets, with the tiles' bands in place. Run top-e9
repaired setup to a 10 ps margin, at fourteen threads in 30 minutes::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    6_eco_final: 38 cells added or changed
    6_eco_final: wires taken off 74 nets
    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

Finished and checked (``--only slack,clocks,electrical --out build/signoff/top_e9``), the
slew pin was gone and clocks and hold passed, but setup read -2.1 ps at SS on
``eg_tdata[61]``, from the same launching register, where the repair had read +19.6 ps or
better. The nets that the round changes carry the placement estimate until they are routed,
and on this path it read at least 21.7 ps better than the routes. Run top-e10 repaired setup
to 30 ps in the second round instead.

Run top-e10 repaired setup to 30 ps in the second round, on the same top-e8 database. Ten
endpoints lay under that margin, and the repair ended short of it::

    [INFO RSZ-0094] Found 10 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    slow setup worst     6.6 ps, total       0.0 ps
    6_eco_final: 43 cells added or changed

After routing (0 markers) and finishing, the project's own report read -3.9 ps at SS on the
same ``eg_tdata[61]`` path, whose cells the round had left as they were, so no sign-off run
was made on it. The changes that the larger margin brought moved the shared nets of the
egress fan-out further than the estimate showed. Top-e9 is the better database, and the
second round in the repository is top-e9's.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-e8
     - top-e9
     - top-e10
   * - Setup margin of the second round
     - no second round
     - 10 ps
     - 30 ps
   * - Cells changed, nets routed again
     -
     - 38, 74
     - 43, 86
   * - Setup after the repair (estimated)
     - +18.7 ps before the first route
     - +19.6 ps
     - +6.6 ps
   * - Setup worst, SS ``func``, extracted
     - -5.3 ps (``eg_tdata[7]``)
     - -2.1 ps (``eg_tdata[61]``)
     - -3.9 ps (``eg_tdata[61]``)
   * - Hold worst, FF
     - +5.6 ps
     - +7.6 ps
     - +7.6 ps
   * - Data slew over 320 ps
     - 1 pin
     - none
     - not checked by sign-off

The remaining path runs from ``u_egress_arb.word_q[0]`` through the egress fan-out of 64
data bits (a ``BUFx24`` with 23 loads and 45 fF, then ``BUFx2`` branches of 16 loads) to
the port's registers, which are clocked 77 ps before the launching register because the
port's registers are balanced to the port's mean arrival. The repair works on it by a few
picoseconds each round, against an estimate that is 20 ps off on the nets it changes. The
next attempt is at the path's structure in the RTL, for example copies of ``word_q`` in the
egress arbiter for groups of data bits, which needs a new synthesis and layout of the top.

Run top-e11: a clock buffer for the late captures
-------------------------------------------------

The egress port's registers are clocked at about 381 ps at SS, 32 ps before the 413 ps mean
of the core's port registers, while ``u_egress_arb.word_q[0]`` is clocked at 458 ps. A
session on top-e9's final database read, for ``eg_tdata[61]``, -2.1 ps of setup on its data
input, +39.4 ps of hold there, and +245.2 ps of setup on the paths that it launches (232.8
ps at worst over the 67 egress registers). The second round now gives each register that
captures below the setup margin, with at least 33 ps of hold on its data input and 60 ps of
setup on its launches, a ``BUFx2`` of its own ahead of its clock pin, before the repair.
Run top-e11 is that round on top-e8's ECO database (commit 9a32ef2, twelve threads, beside
the sign-off run of top-e9)::

    6_eco_final: clock of eg_tdata[7]$_DFFE_PP_ delayed behind eco_skew_buffer_018391
    6_eco_final: clock of eg_tdata[61]$_DFFE_PP_ delayed behind eco_skew_buffer_118392
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 15 hold buffers.
    6_eco_final: 39 cells added or changed
    6_eco_final: wires taken off 76 nets
    6_eco_final: 0 routing violations left

The buffers moved the two registers' clocks by 14.8 and 21.6 ps in the placement estimate,
and the round needed no setup repair, so the egress fan-out's nets kept their extracted
wires. Extracted after routing, setup read +11.2 ps at SS (``eg_tdata[7]``) where the repair
had read +10.4 ps, and hold +7.6 ps at FF.

The whole sign-off run (``signoff run signoff/xeng_top.toml --out build/signoff/top_e11_whole
--record``, four threads, 53 minutes) passed every check that applies, and recorded the
top's figures in ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed, 2081 s
    FAIL  slack        45 of 46 items passed, 2082 s
            fail pending/*: nothing fails under the pending row xeng_top:slack: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row xeng_top:record: remove the row
    figures: ... setup_slack_ns=0.011221 hold_slack_ns=0.007601 ...
    SIGNOFF FAIL xeng_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, faults

The two failures are the rows of ``signoff/pending`` that the run read when it started, under
which nothing failed; they were removed during the run. Static drop 2.17% on VSS and 1.81%
on VDD, clock slew 43.9 ps at TT, port-register skew 26.2 ps at SS, data slew 319.1 ps at
worst, power 304.1 mW at TT, 0 routing violations, and DRC, LVS and gate simulation (24 of
24) pass. ``make flat-timing`` on tiles of run tile-r6 passed at both corners in both modes
(setup +11.2 ps, hold +5.6 ps at FF, clock skew 77.2 ps at SS), as did ``scan-shift``,
``idle-power`` (9.05%), ``check-vt`` (0.41% SLVT), ``check-withdrawn``, ``reset-x``,
``latency`` and ``check-floorplan``.

The whole run was then made again on the same database at commit ee37f5c, with the two rows
removed (``signoff run signoff/xeng_top.toml --out build/signoff/top_e11_pass``, 21:14 to
22:05 on 2026-12-26, beside a fresh-clone ``make signoff`` at eight threads)::

    PASS  slack        45 of 45 items passed, 1774 s
    PASS  lvs          7 of 7 items passed, 2379 s
    PASS  routing      6 of 6 items passed, 3104 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.011221 hold_slack_ns=0.007601 ...
    SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, antenna, faults

Every figure is as in the first run. This database was built in the working build folder,
partly from earlier commits whose stages kept their inputs. Run top-r6, the fresh-clone
build of release 1.1 (``runs/release_1_1.rst``), made every one of its databases again,
byte for byte.
