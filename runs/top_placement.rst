Top placement
=============

The top was placed with the tile as a macro, from the tile's placed abstract and its
slow-corner timing view written with ideal clocks. The die is 429.840 x 358.020 um (width
over height 1.201). The tiles stand in a row along the north side at a 99.36 um pitch, so
the channels between them are 10.368 um. The level-2 and level-3 macro pairs face each
other across 30 um fold channels under the tiles.

top-p1: ripple adders in the fold channels
------------------------------------------

The stock ABC run left the level-2 and level-3 adders as ripple chains about 30 gates deep,
and the placed design missed by 368 ps. The top's synthesis now runs one round of
delay-driven restructuring in ABC (SOP balancing, then mapping with choices).

top-p2: met
-----------

No endpoint misses setup at SS after placement. The worst paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - ``eg_tready`` to ``u_cascade.level1_credit_q[0]``
     - +37.5
   * - ``eg_tready`` to ``u_egress_arb.level1_count_q[1]``
     - +42.8
   * - ``u_sample_fanout.data_q[238]`` to ``scan_out[19]``
     - +43.7
   * - ``u_tile3`` ``dump_valid`` to ``u_cascade.first_level2_q[3]``
     - +47.8

The picture shows the fold channels packed. Their routing is the first thing to judge at
global route.

Static drop on the placed top
-----------------------------

The top is fed from bumps at a 50 um pitch on each rail, each modelled as source points on
the M8/M9 strap crossings under its 16 um pad: 63 VDD bumps with 180 points and 48 VSS
bumps with 192 points. The drop was measured with OpenROAD's ``analyze_power_grid`` on
estimated power, 134.7 mW in all: the top's cells at 9.7 mW from OpenSTA with a toggle rate
of 0.2 at the inputs, 6 mW for each 256x256 macro, and 19.3 mW for each tile (8 x 2 mW for
its macros and its cells at the top's power density). The tile figure is an estimate, not
the tile's own.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Share
   * - VDD
     - 8.07 mV (1.28%)
     - 2.5%
   * - VSS
     - 8.10 mV (1.29%)
     - 2.5%

Not run at this stage: hold at the fast corner, ``shift`` timing, the clock tree, routing.

top-p9: twelve core chains on release 1.2's RTL
-----------------------------------------------

Release 1.2 put the top's 8,152 core scan flops on four chains of 2,038, four times the
tile chain's 502, so the top's chains set the shift time (design review P13). From release
2.0 the top has 29 scan ports in each direction, and the flow cuts its core flops by
location into twelve chains on ports 16 to 27, with the fabric chain on port 28. Each core
chain must lie within 10% of the tile chain's length. Run top-p9 placed release 1.2's RTL
with the wider ports (``make place LEVEL=xeng_top NUM_THREADS=4``) to try the stitching,
the pin plan and the checks before the new top's synthesis. Its stage inputs are those of
commit d5ead29.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.2 (top-r6)
     - top-p9
   * - Scan ports in each direction
     - 21
     - 29
   * - Core chains
     - 4 of 2,038
     - 12 of 679 or 680
   * - Fabric chain
     - 119
     - 119
   * - Longest chain, so shift cycles for a load
     - 2,038
     - 680
   * - Pitch of the tile and core chain pins
     - 3.532 um
     - 2.523 um

The 56 tile and core chain pins still fit the east third of the south edge, and the fabric
group in the west third is unchanged at 97 pins. ``make check-floorplan LEVEL=xeng_top``
passes with ``13 chains stitched, target 13``. ``make check-chains LEVEL=xeng_top`` fails,
as it must on this RTL, because its 8,152 core flops give chains of about 680:

.. code-block:: text

   check_chains: 8271 scan flops, 8271 on chains
   check_chains: chains on clk held to 452 to 552 flops (502, 10% either way)
   check_chains: chain 28 on hclk, 119 flops, has no length target
   check_chains: chain 16 on clk has 679 flops, outside the band of 452 to 552
   ...
   check_chains: chain 27 on clk has 680 flops, outside the band of 452 to 552
   check_chains: FAIL, 12 problems

Release 2.0's RTL takes out about a quarter of the core flops. To see the check pass on
chains of that length, ``tests/cases/chains_thinned.tcl`` takes every fourth flop of each
core chain out of a copy of this database, which leaves 6,243 scan flops and core chains of
510 and 511. The check passes on the copy (``check_chains: 6243 scan flops, 6243 on
chains`` and ``check_chains: PASS``), and the self-test's case
(``tests/cases/chains_spliced.tcl``) run on the copy then fails it with chains of 255 and
765. The copy was made and checked by hand:

.. code-block:: text

   export LEVEL=xeng_top
   CASE_IN=build/xeng_top/4_place.odb CASE_OUT=build/xeng_top/selftest/chains_thinned.odb \
     openroad -no_init -no_splash -exit tests/cases/chains_thinned.tcl
   CHECK_ODB=build/xeng_top/selftest/chains_thinned.odb \
     openroad -no_init -no_splash -exit flow/scripts/check_chains.tcl

``make check-chains-selftest check-floorplan-selftest LEVEL=xeng_top`` passes: a cut chain
(``chain 24 ends after 284 flops without reaching scan_out[24]``), the spliced chains
(``chain 16 on clk has 340 flops, outside the band of 452 to 552``), the wide channel and a
chain list without chain 16 (``12 chains stitched, target 13``) each fail their check. On
this database the band finding is present without the splice too, so only the run on the
thinned copy shows that the splice alone fails the check. ``make check-sdc`` passes in both
modes. At the tile, placed again from release 1.2's RTL, ``make check-chains
check-floorplan`` and both self-tests pass, with four chains of 502 and ``no chain length
target for xeng_tile``.

At placement no endpoint misses setup, and the worst core path has +25.8 ps. The new port
``scan_out[27]`` comes third at +30.7 ps against its 200 ps budget in ``func``. Hold is
+11.1 ps, and one pin is 0.03 ps over the 320 ps slew limit at the placer's estimate. The
scan bench (``tests/scan``) for 29 chains was built in Icarus against the placed netlists
of both levels, with no warnings. It was not simulated. Not run: the clock tree, routing,
``make scan-shift`` and its self-test, and sign-off, apart from ``signoff run
signoff/xeng_top.toml --only design,bench``, which passes with the locked bench that
connects 21 scan bits.
