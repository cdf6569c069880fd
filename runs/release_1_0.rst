Release 1.0
===========

Release 1.0 is commit fc777ae. It was built and signed off once from a fresh clone of that
commit, beside the working checkout, with an empty build folder, an empty ``HOME`` and
``NUM_THREADS=8`` for every stage, on 2026-12-26:

.. code-block:: sh

   git clone <repository> release && cd release && git checkout fc777ae
   make signoff
   make handoff
   signoff run signoff/xeng_tile.toml --release --out build/signoff/release_xeng_tile
   signoff run signoff/xeng_top.toml --release --out build/signoff/release_xeng_top

The tile built in this run is run tile-r7 and the top run top-r5. The two ``--release`` runs
were started at 14:02, while ``make signoff`` ran the top's sign-off, flat timing and the
project's checks; both levels' views were complete by then. ``make handoff`` ran after
``make signoff``. This record gives only what that run showed.

The top's routed database came out identical, byte for byte, to that of run top-r4 (made at
four threads), and its ECO database identical to that of run top-e4 (seven threads), so
these two stages gave the same result at four, seven and eight threads.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Step
     - Time
     - Verdict
   * - ``make signoff``: both levels to GDS and the hand-off views
     - 10:06 to 12:55
     - built; the hand-off manifest check passed (22 views, every size and sha256 as
       listed) and the withdrawn-macro check passed on the folder (33 files)
   * - ``signoff run signoff/xeng_tile.toml``
     - 12:55 to 13:01
     - SIGNOFF PASS xeng_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/xeng_top.toml``
     - 13:01 to 14:10
     - SIGNOFF OPEN xeng_top (not signed off): 28 passed; open: slack, electrical, record;
       not applicable: frozen, antenna, faults
   * - ``make flat-timing LEVEL=xeng_top``
     - 14:10 to 14:14
     - FAIL at SS ``func`` (setup -3.0 ps); pass at SS ``shift``, FF ``func`` and FF
       ``shift``
   * - ``make check-floorplan LEVEL=xeng_top``
     -
     - PASS
   * - ``make check-withdrawn``
     -
     - PASS, 307 files
   * - ``make check-vt``
     -
     - PASS, SLVT 0.41% over the hierarchy (629 of 155,178 cells)
   * - ``make scan-shift``
     -
     - PASS, 21 chains (16 of 502 flops, 4 of 2,038, 1 of 119)
   * - ``make idle-power``
     -
     - PASS, idle 9.06% of full load (5.890 of 65.033 mW)
   * - ``make reset-x``
     -
     - PASS, no control output unknown after reset
   * - ``make latency``
     -
     - PASS, level-1 update 4 cycles, fold 6 cycles
   * - ``make signoff`` as a whole
     - 10:06 to 14:35
     - ``signoff: FAIL: flat-timing``. The top's sign-off run ended SIGNOFF OPEN, since each
       of its misses stands under a row of ``signoff/pending``, and the target does not
       count an open verdict as a failure
   * - ``make handoff``
     - 14:35
     - done, with nothing left to build; manifest and withdrawn-macro checks passed
   * - ``signoff run signoff/xeng_tile.toml --release``
     - 14:02 to 14:10
     - SIGNOFF PASS xeng_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/xeng_top.toml --release``
     - 14:02 to 15:02
     - SIGNOFF FAIL xeng_top (not signed off): 28 passed; failed: slack, electrical, record;
       not applicable: frozen, antenna, faults. With ``--release`` the pending rows do not
       hold, so the open items of the plain run fail here

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``xeng_tile`` (tile-r7)
     - ``xeng_top`` (top-r5)
   * - Setup worst, SS
     - +22.1 ps
     - -3.0 ps (``func``, 1 endpoint: ``u_egress_arb.word_q[0]`` to ``eg_tdata[7]``)
   * - Hold worst
     - +5.6 ps (FF)
     - +5.1 ps (FF)
   * - Data slew over 320 ps
     - none
     - 3 pins at SS, worst 362.7 ps (``wire17842/A``, ``tile_data[112]``,
       ``tile_data[49]``)
   * - Clock slew at TT (limit 60 ps)
     - 35.4 ps
     - 41.2 ps
   * - Port-register skew at SS (limit 50 ps)
     - 39.1 ps
     - 26.3 ps on ``clk``
   * - Mean ``clk`` arrival at SS
     - 208.6 ps
     - 412.8 ps
   * - Static drop (limit 0.5% tile, 2.5% top)
     - 0.41% (2.86 mV)
     - VSS 2.17% (15.2 mV), VDD 1.81% (12.7 mV)
   * - Power on the workload run, TT
     - 50.2 mW
     - 304.1 mW
   * - Cells placed (without fill), cell area
     - 23,133, 2,909.9 um2
     - 62,646, 8,342.8 um2
   * - Synthesized cells
     - 20,009
     - 49,858
   * - Wire length
     - 127,639 um
     - 758,655 um
   * - Gate-level simulation
     - 24 of 24 runs
     - 24 of 24 runs
   * - DRC, LVS
     - pass
     - pass

Flat timing over the hierarchy (``make flat-timing``, on the final netlists and parasitics of
both levels): ``clk`` insertion up to 487.4 ps at SS, skew 77.1 ps at SS and 62.9 ps at FF,
memory clock pins included; setup -3.0 ps at SS in ``func`` on the same path as the top
alone, hold +5.1 ps at FF, every ``shift`` path met.

Open items
----------

The top is not signed off in this release:

- Setup at SS in ``func``: -3.0 ps on one endpoint, from ``u_egress_arb.word_q[0]`` into
  the egress port's register ``eg_tdata[7]``, which is clocked 81 ps before the launching
  register. The ECO repaired it to +27.6 ps, its hold buffers and port delay cells took it to
  +3.4 ps before routing, and the full reroute to -3.0 ps.
- Slew: 3 pins over 320 ps, worst 362.7 ps, on nets in the west strip beside tile 0 that
  the ECO's slew repair made or changed: one runs round tile 0 with 282 um of wire for 99 um
  between its pins, and two run 176 and 179 um almost all on M2 and M3.
- Record: the top's figures are not in ``runs/signoff.csv``, since its sign-off run is not
  clean.
- Flat timing fails on the same setup path.

The runs after this release that work on these items are top-e5 and top-e6 (``runs/index.rst``
and the back-end record of the top).
