Top functional ECO (run top-f1)
===============================

Run top-f1 is the functional ECO of the specification's section Functional ECO, made on
release 1.1's final top database (run top-r6, byte for byte the same as top-e11) in the
working build at commit 0299050, with ``NUM_THREADS=8``:

.. code-block:: sh

   make LEVEL=xeng_top_eco DESIGN_JSON=build/xeng_top_eco/src/designs/xeng_top.json finish

The change fixes design review finding P11. ``ahb_hreadyout`` becomes
``!reset_wait || !hresetn``, so that the slave is ready in every cycle of the fabric reset.

The change
----------

The edit session found the gate by following the port's net, and put the new gate on the
filled sites beside it::

   edits: _74857_ drives net8002 from _43943_; hresetn buffered on net7707
   8_functional_eco: removed _74857_ (INVx1_ASAP7_75t_L)
   8_functional_eco: removed filler FILLER_1_1431
   8_functional_eco: removed filler FILLER_1_1433
   8_functional_eco: placed eco_hreadyout_nand at (78.408, 1.350) MX, 0.162 um from the point, over 2 fillers
   8_functional_eco: wires taken off 3 nets: _43943_, net8002, net7707
   hold_wires: 64876 nets held with 1120058 shapes
   8_functional_eco_route: pin access of 104 masters cleared, 4 patterns each
   8_functional_eco_route: 0 routing violations left
   8_functional_eco_route: 1 filler cells added

The three stages took 23 s, 22 s and 86 s, finishing 131 s and the GDS stream the rest of
305 s. ``net7707``, the buffered ``hresetn``, gained a branch of about 60 um from the port's
input buffer at x = 139.6 um to the gate beside ``ahb_hreadyout`` at x = 78.4 um, both on the
south edge. A comparison of the NETS sections of the two final DEFs found 64,912 nets in
each, and the wiring of 3 changed: ``_43943_`` (the reset wait), ``net8002`` (the gate's
output) and ``net7707``.

.. image:: pictures/xeng_top_eco_site.png
   :alt: The ECO's site, 16 x 5 um at the south edge from x = 72 um: on the left release 1.1's
         inverter _74857_ with its input and output nets, on the right the NAND gate in its
         place with the same nets and the new hresetn branch arriving from the east

The site at the south edge, release 1.1's final database on the left and run top-f1's on the
right (``make eco-site-picture``, from the two final DEFs of the working build; window
x = 72 to 88 um, y = 0 to 5 um). The cell and the nets that changed are red: the NAND gate
(0.324 um) is twice as wide as the inverter (0.162 um) and ends where it ended, over the
filler sites to its west; ``_43943_`` and ``net8002`` are routed again to its pins, and
``net7707`` enters from the east along the lowest rows.

The ECO was made again from a fresh clone of commit 0299050 in a build folder of its own,
holding copies of release 1.1's platform, tile and top, at ``NUM_THREADS=8`` (441 s). Its
reference netlist, edited, routed and final databases, DEF and netlist are identical, byte
for byte, to run top-f1's; the parasitics and the GDS differ only in their date stamps.

How the route was reached
-------------------------

The route took four attempts in this session, each stopped at its first fault.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Attempt
     - What was seen
     - What followed
   * - Incremental global route, then the detailed router on the whole database, as in the
       timing ECO's second round
     - The router's first pass visited the whole die and rose to 148 markers
       (``Number of violations = 148``) in 22 minutes at 23 GB. It routes every regular net
       again in each window that it visits, so every net of the top would have changed.
       Stopped in its second pass.
     - Every other net is held as fixed special wiring for the route.
   * - Held nets, in the same database as their route guides
     - ``[ERROR DRT-0218] Guide is not connected to design for net ...`` on the held nets
     - The held nets' guides are dropped.
   * - Held nets without guides
     - The route finished with 0 violations, then ``Signal 11`` in
       ``odb::dbITerm::setAccessPoint`` from ``io::Writer::updateDbAccessPoints``: the
       released route's access points stood beside the new gate's none.
     - Every instance's pin access is cleared before the route.
   * - Pin access cleared
     - 0 violations, but the final DEF had no wiring on any held net: the router drops the
       regular wire of a special net.
     - The held nets' wires are detached for the route and attached again after it. Run
       top-f1 is this attempt.

The constraints' first form for the new path was ``set_max_delay 2100`` from ``hresetn`` to
``ahb_hreadyout``. ``signoff run --early`` on the ECO's netlist failed it
(``fail limits/func: set_max_delay: 2.1 (at most 1)``), since the specification's limits
bound every maximum delay to 1 ns, and the timer would also have taken the clock
uncertainty off it (finding E4). With ``hresetn`` given the AHB input delay and the reset's
maximum delay kept, the synchronizer's recovery then read -1066.3 ps in finishing's summary,
because a maximum delay from a port counts the port's input delay. The reset synchronizer
now keeps only its removal exception, and its recovery is timed against ``hclk`` with that
input delay.

Sign-off
--------

The first whole run on the ECO's database, ``signoff run signoff/xeng_top_eco.toml
--record``, took 70 minutes and ended ``SIGNOFF FAIL xeng_top_eco (not signed off): 30
passed; failed: crossings, frozen``. Both failures were entries of the configuration::

   fail placement: 1 changes: _74857_ (removed)
   fail other/hresetn: hresetn, ahb_hreadyout: matches no crossing that an earlier entry has not taken

The removed inverter is now the one name under ``[frozen]``'s ``except``. The crossing
entry for the new path went, since the crossings search lists crossings into registers
only, and the path ends at a port (its ``crossings.tsv`` lists ``hresetn`` at the two
synchronizer flops alone). The fabric reset's entry gives the path's reason instead, and
the constraints time the path as an AHB path. That run recorded the ECO's figures in
``runs/signoff.csv``.

Run top-f2 is ``make signoff`` in the working build with the corrected configuration of
commit d9cccec (10:38 to 12:09, ``NUM_THREADS=8``, every stage's database already built and found up to
date by its content stamps). It ended ``signoff: every level and check passed``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``signoff run signoff/xeng_tile.toml``, 10:38 to 10:45
     - SIGNOFF PASS xeng_tile: 29 passed (setup +22.1 ps, hold +5.6 ps)
   * - ``signoff run signoff/xeng_top_eco.toml``, 10:45 to 12:09
     - SIGNOFF PASS xeng_top_eco: 33 passed; not applicable: antenna
   * - ``make handoff-views``, beside it
     - 22 views; manifest and withdrawn-macro checks passed
   * - ``make flat-timing LEVEL=xeng_top_eco``
     - PASS at SS and FF in ``func`` and ``shift``
   * - check-floorplan, check-withdrawn, check-vt
     - PASS (channels 10.368 um, 363 files, SLVT 0.41%)
   * - scan-shift, idle-power
     - PASS (21 of 21 chains; 5.885 of 65.036 mW, 9.05%)
   * - reset-x-eco, latency-eco
     - PASS, the AHB cases on the ECO's final netlist too; 4 and 6 cycles

``signoff run signoff/xeng_top_eco.toml --release`` on the same working build afterwards
(12:32 to 13:53) gave ``SIGNOFF PASS xeng_top_eco: 33 passed; not applicable: antenna``.

The ECO's own figures in run top-f2: ``cells_added`` 1, ``cells_removed`` 1,
``cells_moved`` 0, ``cells_resized`` 0, ``nets_rerouted`` 3, against goals of at most 4, 4,
0 and 12; the filler cells are not counted. ``frozen`` passed on placement, clock tree,
ports, pins, pin order and outline. The run's other figures equal release 1.1's (run
top-r6): setup +11.2 ps at SS, hold +7.6 ps at FF, clock skew 63.2 ps and insertion
412.9 ps at SS at the top's own sinks, port skew 29.7 ps, clock slew 43.9 ps at TT, VSS drop
2.17%, 304.1 mW, 62,701 placed cells and 8,348.2 um2, gatesim 24 of 24, coverage 100% of
lines and 99.7% of branches, mutants 93.3% and 95.0%, DRC and LVS clean, 0 router
violations. The fault ``hreadyout_not_forced`` failed the bench, as it must.

Timing before and after
-----------------------

Release 1.1 is run top-r6's sign-off and flat timing, the ECO run top-f2's, in both
modes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1 (top-r6)
     - ECO (top-f1)
   * - Top setup, SS ``func``
     - +11.2 ps
     - +11.2 ps
   * - Top setup, FF ``func``
     - +176.7 ps
     - +176.7 ps
   * - Top setup, SS and FF ``shift``
     - +743.8 ps, +864.8 ps
     - +743.8 ps, +864.8 ps
   * - Top hold, FF and SS
     - +7.6 ps, +19.8 ps
     - +7.6 ps, +19.8 ps
   * - Flat setup, SS ``func`` and ``shift``
     - +11.2 ps, +743.8 ps
     - +11.2 ps, +743.8 ps
   * - Flat setup, FF ``func`` and ``shift``
     - +177.5 ps, +864.8 ps
     - +177.6 ps, +864.8 ps
   * - Flat hold, SS and FF
     - +19.8 ps, +5.6 ps
     - +19.8 ps, +5.6 ps
   * - Flat clock skew and insertion, SS
     - 77.2 ps, 487.3 ps
     - 77.2 ps, 487.3 ps
   * - Worst path to ``ahb_hreadyout``, SS ``func``
     - +1812.0 ps, from the reset-wait flops
     - +186.5 ps, from ``hresetn``: 113.4 ps inside the block against 300 ps
   * - Same, FF ``func``
     - +1936.3 ps
     - +236.0 ps
   * - ``hresetn`` to ``ahb_hreadyout``, SS and FF ``shift``
     - no such path in ``func``; in ``shift`` through the synchronizer's bypass, +5631.5 ps
     - +5603.0 ps, +5729.4 ps
   * - Same, hold in ``func`` at SS and FF
     -
     - +82.0 ps, +40.6 ps

The path figures come from ``report_checks`` on each final database with its extracted
parasitics, in a session of each mode. The top's Liberty views now carry the arc from
``hresetn`` to ``ahb_hreadyout`` as non-unate. Its tables give the longer path through the
synchronizer's test-mode bypass, 268.0 ps at SS into the smallest load, where release 1.1's
views had a positive-unate arc of 228.6 ps through the bypass alone.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Release 1.1's RTL or netlist
     - ECO
   * - Bench, ``signoff --only design,bench``
     - FAIL: both ``resets`` runs, ``ahb_hreadyout low while hresetn is low`` from hclk cycle 5
       of the power-up reset on
     - PASS, 16 of 16
   * - Four-state reset simulation, cases ``ahb_ready`` and ``ahb_ready_reset_asserted``, RTL
     - FAIL: ``ahb_hreadyout is 0`` at every check from 1.0 ns to 25.0 ns (hclk cycles 0 to 6)
     - PASS; the write after the rise completes 5 hclk cycles after it
   * - The same cases on the final netlist
     - FAIL on both of release 1.1's netlists (synthesized and final)
     - PASS on run top-f1's final netlist
   * - ``make reset-x-eco-selftest``
     - FAIL as required: ``[reset-x] FAIL: ahb_ready ahb_ready_reset_asserted``
     -

The flops of the two netlists keep their register names and store no bit inverted, so the
deposit of the P11 state reached the same flops as in RTL.
