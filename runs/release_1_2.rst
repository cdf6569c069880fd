Release 1.2
===========

Release 1.2 is commit 5e85b9f: release 1.1's tile and top, with the functional ECO of the
specification's section Functional ECO made on the top's final database. It was built and
signed off once from a fresh clone of that commit, with an empty build folder, an empty
``HOME`` and ``NUM_THREADS=8`` for every stage, from 2026-12-27 14:13 to 18:48 (4 h 34 min):

.. code-block:: sh

   git clone <repository> release && cd release && git checkout 5e85b9f
   make signoff
   signoff run signoff/xeng_tile.toml --release --out build/signoff/release_xeng_tile
   signoff run signoff/xeng_top_eco.toml --release --out build/signoff/release_xeng_top_eco
   make handoff

``make signoff`` builds the tile, release 1.1's top and the ECO on it, signs off the tile
and the ECO'd top, and runs the hand-off views, flat timing and the project checks on the
ECO'd top beside the top's sign-off run. The tile built in this run is run tile-r9, the top
run top-r7 and the ECO run top-f3. The tile's ``--release`` run was started once the tile's
sign-off run had written its report, and the ECO'd top's once the project checks had ended,
beside the last 21 minutes of the top's sign-off run. ``make handoff`` ran last, on the
finished build. Beside it the machine ran only the two pictures of the ECO's site (14:15 to
14:26) and one CI run (``.ci/run`` on a clone of a later commit that adds only that picture,
its make target and record text, 14:29 to 14:52, exit status 0).

The top's routed database, both timing-ECO databases and its final database are identical,
byte for byte, to those of release 1.1 (runs top-r6 and top-e11), and so are the ECO's
edited and final databases, its final DEF and netlist, to run top-f1's. The tile's final
DEF, netlist, LEF and Liberty views are identical to release 1.1's; its routed and final
databases differ from release 1.1's in 6,812 bytes at equal size, although the DEF written
from the final one is identical, and its parasitics differ in their date stamp.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Step
     - Time
     - Verdict
   * - Tile to GDS and its views
     - 14:13 to 14:34
     - built (routing 1,009 s)
   * - ``signoff run signoff/xeng_tile.toml``
     - 14:34 to 14:42
     - SIGNOFF PASS xeng_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - ``signoff run signoff/xeng_tile.toml --release``
     - 14:42 to 14:50
     - SIGNOFF PASS xeng_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
       faults
   * - Release 1.1's top: routing, the two timing-ECO rounds, finishing
     - 14:34 to 17:30
     - built; routed by 15:58 (3,986 s), first ECO round by 16:53 (3,221 s), second by
       17:28 (2,071 s), 0 router violations after each
   * - Functional ECO (``LEVEL=xeng_top_eco``)
     - 17:30 to 17:34
     - built: ``_74857_`` removed, ``eco_hreadyout_nand`` placed at (78.408, 1.350) over
       2 fillers, wires taken off 3 nets, 0 routing violations, 1 filler added
   * - ``signoff run signoff/xeng_top_eco.toml``
     - 17:34 to 18:22
     - SIGNOFF PASS xeng_top_eco: 33 passed; not applicable: antenna
   * - ``make handoff-views``
     - 17:34 to 17:38
     - 22 views; manifest check passed (1,252,123,736 bytes, every size and sha256 as
       listed); withdrawn-macro check passed on the folder (33 files)
   * - ``make flat-timing LEVEL=xeng_top_eco``
     - 17:38 to 17:42
     - PASS at SS and FF in ``func`` and ``shift``
   * - ``make check-floorplan LEVEL=xeng_top`` on the ECO's final database
     -
     - PASS, channels 10.368 um, 5 chains stitched
   * - ``make check-withdrawn``
     -
     - PASS, 363 files
   * - ``make check-vt``
     -
     - PASS, SLVT 0.41% over the hierarchy (629 of 155,233 cells)
   * - ``make scan-shift`` on the ECO's final netlist
     -
     - PASS, 21 chains (16 of 502 flops, 4 of 2,038, 1 of 119)
   * - ``make idle-power`` on the ECO's final database
     -
     - PASS, idle 9.05% of full load (5.885 of 65.036 mW)
   * - ``make reset-x-eco``
     -
     - PASS, no control output unknown after reset; the two AHB cases from the P11 state
       pass on the ECO's RTL and on its final netlist
   * - ``make latency-eco``
     - to 18:01
     - PASS, level-1 update 4 cycles, fold 6 cycles
   * - ``make signoff`` as a whole
     - 14:13 to 18:22
     - ``signoff: every level and check passed``, exit status 0
   * - ``signoff run signoff/xeng_top_eco.toml --release``
     - 18:01 to 18:48
     - SIGNOFF PASS xeng_top_eco: 33 passed; not applicable: antenna
   * - ``make handoff``
     - 18:48, 5 s
     - passes: every view up to date from ``make signoff``; manifest check passed (22 views, 1,252,123,736 bytes) and withdrawn-macro check passed on the folder (33 files)

The ECO'd top's sign-off run ended::

    PASS  frozen       7 of 7 items passed, 226 s
            note: placement: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 251 s
    PASS  slack        45 of 45 items passed, 1636 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 100 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... setup_slack_ns=0.011221 hold_slack_ns=0.007601 ...
    SIGNOFF PASS xeng_top_eco: 33 passed; not applicable: antenna

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``xeng_tile`` (tile-r9)
     - ECO'd ``xeng_top`` (top-f3)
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
   * - Static drop (limit 0.5% tile, 2.5% top)
     - 0.41% (2.86 mV)
     - 2.17% (15.2 mV)
   * - Power on the workload run, TT
     - 50.2 mW
     - 304.1 mW
   * - Cells placed (without fill), cell area
     - 23,133, 2,909.9 um2
     - 62,701, 8,348.2 um2
   * - Synthesized cells
     - 20,009
     - 50,052 in the ECO's reference netlist (the patched copy's synthesis, used for
       equivalence); the layout is release 1.1's, of 49,858, with one gate changed
   * - ECO size: cells added, removed, moved, resized; nets rerouted
     -
     - 1, 1, 0, 0; 3 (goals at most 4, 4, 0 for the cells and 12 for the nets)
   * - Wire length
     - 127,639 um
     - 758,685 um
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Bench and gate-level simulation
     - 24 of 24 runs
     - bench 16 of 16, gate level 24 of 24 runs
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.7%
   * - Mutants caught, all and control
     - 93.3%, 90%
     - 93.3%, 95%

Flat timing over the hierarchy (``make flat-timing LEVEL=xeng_top_eco``, on the ECO's final
netlist and parasitics with the tile's): ``clk`` insertion 341.5 to 487.3 ps at SS (227.2 to
336.4 ps at FF), skew 77.2 ps at SS and 63.7 ps at FF, memory clock pins included; setup
+11.2 ps at SS and +177.6 ps at FF in ``func``, +743.8 ps and +864.8 ps in ``shift``; hold
+19.8 ps at SS and +5.6 ps at FF.

The new path from ``hresetn`` to ``ahb_hreadyout`` is in the same database as run top-f1's,
so its figures are those of ``runs/top_functional_eco.rst``: 113.4 ps inside the block
against a budget of 300 ps, slack +186.5 ps at SS and +236.0 ps at FF in ``func``.

CI
--

``.ci/run`` with an empty ``HOME``, in fresh clones outside the working tree, passed twice:
on commit bd3fa57 (exit status 0, 1,380 s, beside the release build) and on the release's
record commit 7362ad3 (exit status 0, 669 s, alone). In both, the sign-off command's lock
check reported ``N/A lock``, since those clones have no locked limits beside their folder,
and compared nothing; in the release build above, each sign-off run passed it (2 of 2 items at the tile, 1 of 1
at the ECO'd top).

Open items
----------

Nothing is open in ``signoff/pending``. Design review P11 is fixed in this release. Three
findings stay open, each with its next step in the design review: P12 (the top's setup
margin at the egress ports rests on useful skew given to two port registers), P13 (the scan
chains are unbalanced, so the top's chains set the shift time) and E3 (a write in flight when
``hresetn`` falls takes effect). The mutant draw's survivors 14, 19 and 106 at the top are
listed, with what each changes, in the mutant section of ``runs/index.rst``.

Sign-off DRC ran on 310 of the top's 1,548 windows and 36 of the tile's 162, the kit has no
LVS deck and no antenna rules, and equivalence was checked with ``scan_en`` and
``test_mode`` at 0 only, as the sign-off command's notes say.
