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
