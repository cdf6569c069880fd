Top static drop on VSS
======================

The whole sign-off run top-r2 failed its ``ir`` check on VSS, while the placement estimate of
``make ir`` had read 1.29% (run top-p2). Run top-ir1 took the final database of top-r2 apart
to find where the drop builds up. It ran OpenROAD's ``analyze_power_grid`` on a copy of that
database with the sign-off run's own instance power (304.9 mW), layer resistances, supply of
0.7 V and source points, and then with the sources moved or widened, the power split by
region, and the supply grid rebuilt. Figures are from top-ir1 unless a column names another
run. With the sign-off setup it gave the same figure as top-r2 at the same cell:

.. code-block:: text

   Net              : VSS
   Total power      : 3.05e-01 W
   Worstcase IR drop: 2.43e-02 V
   Percentage drop  : 3.47 %

   wire18033,VSS,M1,9.0180,332.1000,0.024260

The limit is the top's 2.5% of each rail, from the Specification's Power section.

Why the placement estimate read lower
-------------------------------------

Both analyses use the same 192 VSS source points on M9 and the same grid resistances. The
estimate converts 0.01 kOhm/um on M8 and M9 at the layers' 0.04 um minimum width to
0.40 Ohm per square, and sign-off sets 0.401. They differ in the database, the power map
and the supply that the percentage is taken of.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``make ir`` (top-p2)
     - Sign-off ``ir`` (top-r2)
   * - Database
     - ``4_place``, without clock tree, hold buffers or routing repair
     - final, with all of them
   * - Power in all
     - 134.7 mW, estimated
     - 304.9 mW, from the workload run at TT
   * - Each tile
     - 19.26 mW (2 mW a memory and the top's cell density)
     - 50.22 mW, the tile's own sign-off figure
   * - Each 256x256 memory
     - 6.0 mW
     - 8.8 mW
   * - Top cells
     - 9.7 mW at a toggle rate of 0.2
     - 33.4 mW, clock tree included
   * - Percentage of
     - 0.63 V
     - 0.7 V
   * - Worst VSS drop
     - 8.10 mV at ``u_fanout_gate.u_icg`` (104.1, 245.7)
     - 24.26 mV at ``wire18033`` (9.0, 332.1)

The estimate was low by a factor of 2.3 in total power, and it could not see the hot spot at
all. On top-r2's own placement the script reads 1.58% on VSS (9.97 mV at
``u_egress_gate.u_icg``, 136.0 mW in all). With each tile set to its recorded 50.22 mW it reads
2.29% (14.40 mV at tile 2's pins, 258.6 mW), still under the share. Of the 3.9 mW that the
cells in the west strip and the west part of the north strip draw in top-r2, 3.1 mW is in cells
that placement had not yet added: 1.31 mW of routing repair buffers, 0.94 mW of the fan-out
clock copies' trees and 0.89 mW of 2,334 hold buffers.

Where the drop builds up
------------------------

The west strip lies between the die edge and tile 0's halo, from x = 1.08 to 9.66 um. The
core grid's straps are 10.8 um apart for each net, so the strip holds one M5 strap of each
net: VDD at x = 6.78 um and VSS at x = 1.38 um, at the die edge. The M1 and M2 ground rails
of the cells beside the tile reach that strap only, 8 um away. The M5 strap reaches M7 through
M6 stubs every 10.8 um.

Each run below makes every VSS node of the named layers a source, so the rest of the drop
at the sign-off's worst cell is what lies beneath them.

.. list-table::
   :header-rows: 1

   * - Ideal from
     - At ``wire18033``
     - Share
   * - Bumps (sign-off)
     - 24.26 mV
     -
   * - M8 and M9
     - 17.80 mV
     - 6.46 mV in the bumps' spreading and the mesh
   * - M7
     - 17.21 mV
     - 0.59 mV in the M7 to M8 vias
   * - M5 and M6
     - 11.04 mV
     - 6.17 mV in the M5 strap, the M6 stubs and their vias
   * -
     -
     - 11.04 mV in the rails and the M2 to M5 stacks

The east strip, which is 28 um wide and has the whole core grid, reads 1.96 mV, though its
VSS bumps stand as far from the edge as the west strip's. With every M8 and M9 node a source
the worst drop is still 17.80 mV (2.54%), so no bump plan can meet the limit on this grid.
Two plans that keep each rail on its 50 um pitch confirm it:

.. list-table::
   :header-rows: 1

   * - VSS bumps
     - Count
     - Worst VSS drop
   * - Half a pitch off in x and y (top-r2)
     - 48
     - 24.26 mV (3.47%)
   * - Half a pitch off in x only
     - 56
     - 21.64 mV (3.09%)
   * - Half a pitch off in y only
     - 54
     - 21.69 mV (3.10%)

The bump plan was left as it is.

Local power of the sample fan-out
---------------------------------

The network is linear, so the drop splits exactly by source of current. The 3,559 cells of the
west strip (x < 9.66 um, y > 155.7 um) and of the north strip west of x = 109 um (y > 337.9 um)
draw 3.89 mW, and with only their power the drop at ``wire18033`` is 17.53 mV. The other 301 mW
give 6.73 mV there. Without the local load the worst VSS drop on the top-r2 grid is 14.64 mV
(2.09%) at ``wire17528`` (168.5, 338.0) in the north strip. The present grid would therefore
meet the limit, with 2.9 mV to spare, only if the rebuilt fan-out left no load in these strips.

Fix
---

The fix is in the grid, not the bumps. The M5 and M6 straps go to 5.4 um for each net, half
the M7 pitch, so that a cell in the strips beside the tiles is within about 3 um of a strap of
each net along its rail. M7, M8, M9 and the bump plan stay. The change to
``flow/xeng_top/pdn.tcl`` is below, and it takes effect at the next placement of the top:

.. code-block:: tcl

   add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
   add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

To measure it before a new placement, the supply wires and pins of a copy of the top-r2
database were removed and ``pdngen`` was run on it with the changed script. Both nets
passed ``check_power_grid``. Rebuilt with the unchanged script, the copy gave 24.26 mV again.
The changed script also builds on the top's current floorplan, and ``check_power_grid`` finds
both nets connected there.
The cells, power, sources and resistances are those of top-r2.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r2 grid
     - M5 and M6 at 5.4 um
   * - VSS worst
     - 24.26 mV (3.47%) at ``wire18033`` (9.0, 332.1)
     - 13.06 mV (1.87%) at tile 2's pins (254.9, 245.7)
   * - VSS at ``wire18033``
     - 24.26 mV
     - 9.82 mV
   * - VSS, of which the local load
     - 17.53 mV
     - 5.31 mV
   * - VSS west strip
     - 24.26 mV
     - 10.19 mV
   * - VSS north strip
     - 16.28 mV
     - 9.47 mV
   * - VSS channels between tiles
     - 11.68 mV
     - 10.35 mV
   * - VSS at the tiles' pins
     - 13.07 mV
     - 13.06 mV
   * - VDD worst
     - 15.04 mV (2.15%) at ``memory_clock_buffer_3`` (168.0, 125.0)
     - 12.68 mV (1.81%) at tile 0's pins (56.2, 246.1)

The change adds supply metal and vias on the layers below M7, counted over both nets:

.. list-table::
   :header-rows: 1

   * - Item
     - top-r2 grid
     - M5 and M6 at 5.4 um
   * - M5 strap area
     - 3,315 um2
     - 4,513 um2
   * - M6 strap area
     - 4,196 um2
     - 8,494 um2
   * - M2 to M5 stacks (M2 to M3 cuts)
     - 21,691
     - 40,356
   * - M5 to M6 vias
     - 2,500
     - 6,963

Doubling only the M5 straps brought the west strip to 12.82 mV, but the channel between
tiles 0 and 1 rose from 11.68 to 13.42 mV, because its ground strap moved from the middle of
the channel (x = 105.85 um) to its west side (x = 103.98 um). With the M6 straps doubled as
well, the channel reads 10.35 mV.

Not checked
-----------

- The changed grid has not been through placement, routing or sign-off. Its effect was
  measured on the top-r2 placement. The doubled M5 and M6 straps and their M2 to M5 stacks
  take routing resources on M3 to M6, and global routing has to show that the top still
  routes.
- No sign-off ``ir`` run was made, because the bump plan was not changed and the sign-off
  command reads only the final database.
- DRC of the new straps and vias was not run.
- The tiles' pins now carry the worst VSS drop, 13.06 mV. It comes from the M8 and M9 mesh
  and the bumps and is not changed by the fix.
- The fold region south of the tiles reads 13.76 mV at (367, 125) on VSS, of which 8.98 mV
  lies beneath M5. It is within the limit and was not analysed further.
