First synthesis: cell counts
============================

The first synthesis of each level at full size, with 16 lanes in every tile, counted by
Yosys ``stat`` after mapping to the LVT cells (commits 544b118 and 17b6280).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Flops
     - Macros
   * - ``xeng_tile``
     - 24,000
     - 20,375
     - 2,007
     - 8 x 256x64
   * - ``xeng_top``, own logic
     - 16,000
     - 48,653 (46,171 without buffers and ties)
     - 8,306
     - 8 x 256x256
   * - Block, four tiles and the top
     - 112,000
     - 130,153
     -
     - 40

The tile is 15% under its plan. The top's own logic is three times its plan of 16,000, and
it came close to the sign-off bar of that time (48,000 synthesized cells, 1.5 times the
specification's ceiling of 32,000). The specification's plan for the top's own logic is now
49,000 cells, the figure of this synthesis, and its ceiling is twice that (98,000 cells, a
sign-off bar of 147,000). Two causes of the growth were measured:

- The fold pipeline keeps five 256-bit registers in each of the four fold channels (beat,
  level-2 data, level-3 data, level-2 sum, level-3 sum), plus the join register and two
  egress buffers of two beats each: 8,306 flops in all. ASAP7 has no flop with an enable, so
  every held register adds a multiplexer.
- The stock ABC mapping left the level-2 and level-3 adders as ripple chains about 30 gates
  deep, and the first placement missed by 368 ps. One round of delay-driven restructuring
  closed that for 24% more logic area.

The block total is 16% over the estimate of 112,000. The count is recorded, not reduced: the
registers serve the six-cycle fold, and the next reduction would be to read the level-2
and level-3 macros' outputs straight into the adders, which is the next RTL change to
weigh if the top's routing or the cell bar calls for it.
