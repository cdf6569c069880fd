Release 1.1
===========

Release 1.1 is commit ee37f5c. It was built and signed off once from a fresh clone of that
commit, with an empty build folder, an empty ``HOME`` and ``NUM_THREADS=8`` for every
stage, from 2026-12-26 21:13 to 2026-12-27 02:18:

.. code-block:: sh

   git clone <repository> release && cd release && git checkout ee37f5c
   make signoff
   signoff run signoff/xeng_tile.toml --release --out build/signoff/release_xeng_tile
   signoff run signoff/xeng_top.toml --release --out build/signoff/release_xeng_top

``make signoff`` builds the hand-off folder first (``make handoff``), so the views of this
release are that folder. The tile built in this run is run tile-r8 and the top run top-r6.
The two ``--release`` runs were started at 00:40, when ``make signoff`` had given the tile's
verdict and started the top's sign-off run, and ran beside it. A scratch layout of another
branch shared the machine until 00:40.

The top's routed database, both ECO databases and its final database are identical, byte
for byte, to those of run top-e11 in the working build, although that build made its first
ECO round (``6_eco.odb``) with the code before the ECO's shared procedures moved to
``eco_route.tcl``. The tile's views (LEF and Liberty at each corner) are identical to those
of runs tile-r6 and tile-r7.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Step
     - Time
     - Verdict
   * - ``make handoff``: both levels to GDS and the hand-off views
     - 21:13 to 00:34
     - built; tile to GDS by 21:29, top routed by 22:41, first ECO round by 23:42, second
       by 00:26; the hand-off manifest check passed (22 views, 1,231,108,167 bytes, every
       size and sha256 as listed) and the withdrawn-macro check passed on the folder (33
       files)
   * - ``signoff run signoff/xeng_tile.toml``
     - 00:34 to 00:41
     - SIGNOFF PASS xeng_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/xeng_top.toml``
     - 00:41 to 01:51
     - SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, antenna, faults
   * - ``make flat-timing LEVEL=xeng_top``
     - 01:51 to 01:56
     - PASS at SS and FF in ``func`` and ``shift``
   * - ``make check-floorplan LEVEL=xeng_top``
     -
     - PASS
   * - ``make check-withdrawn``
     -
     - PASS, 312 files
   * - ``make check-vt``
     -
     - PASS, SLVT 0.41% over the hierarchy (629 of 155,233 cells)
   * - ``make scan-shift``
     -
     - PASS, 21 chains (16 of 502 flops, 4 of 2,038, 1 of 119)
   * - ``make idle-power``
     -
     - PASS, idle 9.05% of full load (5.885 of 65.036 mW)
   * - ``make reset-x``
     -
     - PASS, no control output unknown after reset
   * - ``make latency``
     -
     - PASS, level-1 update 4 cycles, fold 6 cycles
   * - ``make signoff`` as a whole
     - 21:13 to 02:18
     - ``signoff: every level and check passed``, exit status 0
   * - ``signoff run signoff/xeng_tile.toml --release``
     - 00:41 to 00:53
     - SIGNOFF PASS xeng_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/xeng_top.toml --release``
     - 00:41 to 01:54
     - SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, antenna, faults

``make signoff`` counts a level only with the verdict SIGNOFF PASS in its report, since
commit ee37f5c. The top's sign-off run ended::

    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.011221 hold_slack_ns=0.007601 ...
    SIGNOFF PASS xeng_top: 31 passed; not applicable: frozen, antenna, faults

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``xeng_tile`` (tile-r8)
     - ``xeng_top`` (top-r6)
   * - Setup worst, SS
     - +22.1 ps
     - +11.2 ps (``func``, ``u_egress_arb.word_q[0]`` to ``eg_tdata[7]``)
   * - Hold worst
     - +5.6 ps (FF)
     - +7.6 ps (FF)
   * - Data slew over 320 ps
     - none
     - none
   * - Clock slew at TT (limit 60 ps)
     - 35.4 ps
     - 43.9 ps
   * - Port-register skew (limit 50 ps)
     - 39.1 ps
     - 29.7 ps
   * - Mean ``clk`` arrival at SS
     - 208.6 ps
     - 413.0 ps
   * - Static drop (limit 0.5% tile, 2.5% top)
     - 0.41% (2.86 mV)
     - VSS 2.17% (15.2 mV), VDD 1.81% (12.7 mV)
   * - Power on the workload run, TT
     - 50.2 mW
     - 304.1 mW
   * - Cells placed (without fill), cell area
     - 23,133, 2,909.9 um2
     - 62,701, 8,348.1 um2
   * - Synthesized cells
     - 20,009
     - 49,858
   * - Wire length
     - 127,639 um
     - 758,633 um
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Gate-level simulation
     - 24 of 24 runs
     - 24 of 24 runs
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.7%
   * - Mutants caught, all and control
     - 93.3%, 90%
     - 93.3%, 95%

Flat timing over the hierarchy (``make flat-timing``, on the final netlists and parasitics
of both levels): ``clk`` insertion up to 487.3 ps at SS (336.4 ps at FF), skew 77.2 ps at SS
and 63.7 ps at FF, memory clock pins included; setup +11.2 ps at SS in ``func`` on the same
path as the top alone, hold +5.6 ps at FF, every ``shift`` path met.

Open items
----------

Nothing is open in ``signoff/pending``. One fault of the RTL is known and is not fixed in
this release: ``ahb_hreadyout`` can stay low for up to seven ``hclk`` cycles while
``hresetn`` is asserted after some power-up states (design review P11). The netlist of this
release passes gate simulation from every start that the sign-off command draws. The
integration notes give the workaround.

Sign-off DRC ran on 310 of the top's 1,548 windows and 36 of the tile's 162, the kit has no
LVS deck and no antenna rules, and equivalence was checked with ``scan_en`` and
``test_mode`` at 0 only, as the sign-off command's notes say.
