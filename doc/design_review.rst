Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, and a second set of cases was read from the plan later. Each finding below was
shown with a concrete failing case. The specification carries every fix. The last column
names the test or run that covers the finding. Findings D1 to D3 came later, from layout runs and from the
bench, P1 to P5 from the first whole sign-off run of the routed top (run top-r2), P6 and
P7 from flat timing over the hierarchy on run top-r3, P8 from the sign-off run of run
top-r4, and P9 to P11 from the ECO runs top-e6 to top-e11. P12 and P13 came from reading
release 1.1, P14 and P15 from runs top-r10 to top-r14 of release 2.0's top, P16 and P17
from reading run top-r14's RTL and constraints, and P18 from run top-r15. E1 to E8 came from a review of the functional ECO that fixes P11, made before
its layout by a reader who had the requirements, *Interface* and the ECO's plan, and from
the benches written for that ECO. S1 came from reading release 1.2's synthesis, and R2-1 to
R2-6 from a review of the top spin for release 2.0 (the fold pipeline without data
registers, slice clock gates, the egress copies and the new scan chains), made before its
RTL by a reader who had the requirements, the specification, *Interface* and the plan of
the change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With ``ENABLE`` low the tile's root gate is closed during reset, so synchronous-reset
       flops keep their power-up state, the store clear gets no clock and a stop halts the
       dump under way.
     - high
     - Every gate enable includes its domain's reset. The tile's root gate is enabled by
       ``run``, reset and ``busy`` from flops on the free clock. The store clear is gone
       (see C2 below), so nothing has to run after reset.
     - Four-state reset simulation (``make reset-x``); bench run ``restart`` (core reset
       while idle, then enable; stop in mid-dump with the whole dump checked)
   * - R2
     - A ``dump_ready`` registered again inside the tile skips one word and repeats the next
       at every stall. A skid queue at the top breaks the fold latency.
     - high
     - One top flop drives ``dump_ready`` to all four tiles, raised only after all four
       valids were seen with no transfer and when the beat can be taken at once. The tile
       uses it directly. No queue before the level-2 read.
     - Bench run ``stalls`` (every word checked under random ``eg_tready``); fold latency
       assertion in ``cascade``; latency test
   * - R3
     - Clearing and setting ``ENABLE`` within 25 ns loads a new ``L1_LEN`` into a running
       core, and a change of ``L1_EMIT`` in mid-dump cuts a packet.
     - high
     - Configuration is copied only at a start from idle. A fall of ``ENABLE`` is a stop
       request, ``RUNNING`` falls after the stop completes, and configuration writes while
       ``ENABLE`` or ``RUNNING`` is set are ignored and set ``CFG_ERR``.
     - Bench run ``config`` (``ENABLE`` toggled within a few fabric cycles, lengths rewritten)
   * - R4
     - ``L1_COUNT`` stepping from 0x00FF to 0x0100 through per-bit synchronizers can be read
       as 0x01FF or 0x0000.
     - medium
     - The counts cross as a snapshot under a four-phase handshake.
     - Bench runs ``workload`` and ``l3`` (counts read continuously across every swap)
   * - R5
     - With one source point for each bump at a 50 um pitch the top reads about 3% of drop,
       over its share.
     - high
     - The drop is shared as 0.5% in the tile and 2.5% at the top, and each bump is several
       source points on the M9 straps under its pad.
     - ``signoff`` ir at both levels, first on the placed top
   * - R6
     - A boundary register on the tile's ``scan_en`` sits in a chain and breaks shift.
     - medium
     - Clock, scan and test ports have no boundary register, and tile chains go straight
       to the top's scan ports.
     - Scan shift simulation of the routed top through every chain
   * - R7
     - Per-word priority interleaves level-1 and level-3 words inside a packet.
     - medium
     - A packet is the four words of one ``v``, and the arbiter changes level only at
       packet boundaries.
     - Bench run ``workload`` (both levels emitted with ``L3_LEN`` = 1, every packet checked)
   * - R8
     - With 12 lanes a 4x4 group pair does not fit and the pass grows to 84 slots.
     - medium
     - The tile is built with 16 lanes.
     - First synthesis cell counts in the run records
   * - R9
     - The tile's configuration pins were planned on the west edge.
     - medium
     - ``tile_id``, ``run``, status, clock, reset and test pins are on the south edge.
     - Floorplan check in CI (pin sides)
   * - C1
     - The core is running when the sample stream stops for good and software clears
       ``ENABLE``. A stop that waits for the next pass start never completes, ``RUNNING``
       stays 1, every configuration write fails and the tile clocks never stop.
     - high
     - A stop acts at once: sample intake ends, the integrations under way are discarded,
       and only the work of completed integrations is finished.
     - Bench run ``restart`` (samples stop before ``ENABLE`` is cleared)
   * - C2
     - A stop in the middle of a level-3 drain leaves old sums in the stores, and a restart
       either adds to them or a clear at restart destroys unsent results.
     - high
     - No store is cleared. The first update of every integration writes without reading
       (first pass, ``d`` = 0, ``f`` = 0), so a restart starts fresh at every level. A stop
       finishes a drain that a completed fold started before ``RUNNING`` falls.
     - Bench run ``restart`` (restart, sums checked against the model from the restart)
   * - C3
     - An asynchronous reset assertion reaches the synchronous-reset flops and gate
       enables at different times, so ``eg_tvalid`` can stay high while ``eg_tlast`` is
       already cleared.
     - medium
     - ``reset_sync`` retimes both edges through two ordinary flops, so assertion and
       release reach the logic on a clock edge. The minimum reset length covers them.
     - Bench runs ``resets`` and ``sweep`` (core reset in mid-traffic and in every cycle of
       a crossing); ``signoff`` crossings
   * - C4
     - An AHB write in the first cycle after ``hresetn`` rises is accepted by the bus while
       the slave's flops are still in reset, and is lost.
     - medium
     - The address-phase flops have no reset and load in every ready cycle. A captured
       transfer waits with ``ahb_hreadyout`` low until the registers leave reset.
     - Bench run ``resets`` (write in the first cycle after ``hresetn`` rises)
   * - C5
     - Counted from the first cycle that all four ``dump_valid`` are high, the planned fold
       takes 1 + 7 + 2 = 10 cycles, and a test that counts from the transfer reports 9.
     - medium
     - Latency is counted from the first cycle that all four valids are high. The fold
       pipeline was six cycles from there, with the read addresses registered in that
       cycle and the macros read in the transfer cycle; from release 2.0 it is five (see
       R2-1).
     - Fold latency assertion in ``cascade``; latency test
   * - D1
     - ``tile_id``, tied at the top, was the one control port of the tile without a boundary
       register. Its path through the block-pair table missed by 11.3 ps after placement.
     - low
     - The tile registers ``tile_id`` like its other control ports.
     - Run tile-p2 in the run records
   * - D2
     - The banks of a column abutted. The upper bank's ``rd_out[0]`` pin lies 0.048 um from
       the lower bank's M4 obstruction, which left six M4 spacing markers after routing.
     - medium
     - The banks of a column stand 0.54 um apart.
     - Runs tile-r1 and tile-r3; ``signoff`` routing
   * - D3
     - A stop while the samples had stopped and the tile was idle closed the tile's root
       gate in the cycle that ``run`` fell, so the ingress never saw the stop and kept its
       integration state. The first pass start after the next start dumped a stale
       level-1 integration.
     - high
     - The root gate stays open for the cycle after ``run`` falls.
     - Bench run ``stop_idle``
   * - P1
     - Run top-r2 lost 2.4 ns of setup on the sample fan-out between global routing and the
       reroute after repair. The placer had put each tile's stage G and the trunk's buffers
       halfway down the channels, level with the tiles' sample pins. Over a tile only M7
       (north and south) is free, so every trunk hop went up one channel and down the next,
       which filled the channel mouths (469 nets across channel 1 at y = 335 um), and the
       repair's new segments went round the tile row (about 500 um between pins 70 um apart).
     - high
     - The port data registers are fenced in the north strip's west end, the first tile's
       stage G in the west strip beside its pins, and every other tile's stage G in its
       channel mouth, so that the trunk runs along the north strip and drops once into each
       channel. The sample pins moved up to the top quarter of the tile height.
     - Run top-r3 and its record of the sample fan-out; ``signoff`` slack and electrical
   * - P2
     - After routing, hold missed by 24.4 ps at FF on scan paths into the sample fan-out,
       and in ``shift`` the core reset synchronizer missed removal by 48.6 ps at SS: its
       clock arrives 46 ps after the ports' mean, and ``rst_n`` has only its port buffer.
     - high
     - A timing ECO stage on the routed database, built by make, repairs slew, setup and
       hold on extracted parasitics in ``func``, then hold in ``shift``, and puts delay cells
       ahead of each reset pin that misses removal. Only new and changed cells move, and
       only their nets are routed again.
     - ``make eco``; ``signoff`` slack at SS and FF in both modes; ``make flat-timing``
   * - P3
     - The port-register skew at ``clk`` was 51.0 ps at SS against 50 ps, with the sample
       port's registers spread along 180 um of the west edge. Five egress registers saw
       77 ps of clock slew at TT against 60 ps, on a leaf wire of 85 um.
     - medium
     - The sample port's data registers share one fence in the north-west corner, so they
       hang on one gated region. For the leaf slew no fix stands yet: cutting clock wires at
       60 um with ``repair_clock_nets`` buffered the trunk instead (region arrivals rose to
       about 640 ps at the tree) and was taken back.
     - ``signoff`` clocks
   * - P4
     - VSS dropped 3.47% at the north-west corner against the top's 2.5% share, while the
       own estimate read 1.29%. The estimate ran on the placed top with a tile power of
       19 mW (50 mW in the tile's record), and the west strip had one ground strap on M5,
       at the die edge, 8 um from the cells beside the tile. Moving the bumps at their 50 um
       pitch reached only 3.1%.
     - high
     - The M5 and M6 straps stand at 5.4 um for each net. The estimate takes the tile's
       power from its sign-off record.
     - ``signoff`` ir; ``make ir``; the run record of the top's static drop
   * - P5
     - The top's gate-level runs failed 0 of 24: from an all-ones start a module's reset is
       raised for a cycle by the start state, which armed the tile model's checks while it
       still ran unreset.
     - medium
     - The bench keeps every assertion off until the core reset has been low for its
       minimum length of 16 cycles.
     - ``signoff`` gatesim at both levels (24 of 24 runs each on the top-r2 and tile-r5
       netlists)
   * - P6
     - Over the hierarchy the ``clk`` sinks spread 113.9 ps at SS against 100 ps. The top
       balances its regions to the latest one, and the latest were the sample stages fenced
       in the north strip, hung on taps above the fold channels 200 to 260 um away across
       the tile row, 50 to 70 ps after every other region. The tiles' sinks could not follow,
       since their clock pins were already at 239.7 ps of their 250 ps budget.
     - high
     - A spine up the middle channel feeds a row of taps in the north strip, one beside each
       channel mouth and one at the west end, and each region hangs on its nearest tap in
       either row. A small region far from its neighbours keeps a gate copy of its own.
     - Runs top-c8 and top-r4; ``make flat-timing``
   * - P7
     - Flat timing read the port paths 27 ps worse than the top alone (``rst_n``'s removal,
       the chain inputs' hold) and the sample port's hold 8 ps short at FF, because its port
       budgets take the mean clock arrival over the tiles' earlier inner sinks too.
     - medium
     - The ECO gives every pin that an input port reaches below 30 ps of hold or removal
       slack delay cells of its own, while its setup slack leaves 60 ps.
     - ``make flat-timing``; ``signoff`` slack at SS and FF in both modes
   * - P8
     - The timing ECO of run top-r4 left setup at -21.9 ps, hold at -13.2 ps and five slew
       pins, each behind a cell that the ECO had added: a net that the repair changed lost
       its extracted parasitics and fell back to a wire-load model with no wire (EST-0027),
       so the repair judged its own buffers without their wires.
     - high
     - The ECO sets placement estimates on every net and reads the extracted parasitics over
       them, so a changed net takes its estimate.
     - Run top-e4 (setup -3.0 ps, hold met, 3 slew pins); ``signoff`` slack and electrical
   * - P9
     - The ECO's route of every net ended twice with wire ends in the gap between two of tile
       0's M4 sample pins, on vias in the last vertical tracks before the tile's edge, 13 to
       61 nm from its obstruction where M4 keeps 72 nm from wide metal. Routing the nets
       around the markers again left four.
     - high
     - For each route after the ECO's repairs, every side of every tile gets a band of
       routing obstruction 0.15 um wide on the layers that run along that side, which keeps
       vias out of those tracks and leaves the tile's pins open.
     - Runs top-e6, top-e7 and top-e8 (0 markers); ``signoff`` routing and drc
   * - P10
     - The ECO's route of every net gave each net a new wire, so the slack and slew that its
       repair reached did not hold: setup went from +18.7 ps to -5.3 ps on a path that the
       ECO had not changed, and one driver rose to 323.6 ps of slew.
     - high
     - A second ECO round extracts the rerouted database, repairs it at the same margins and
       routes only its own changes. A register that still captures below the setup margin,
       with room on its other paths, first gets a clock buffer of its own, so that the
       egress fan-out keeps its extracted wires.
     - Runs top-e8 to top-e11; ``signoff`` slack and electrical; ``make flat-timing``
   * - P11
     - ``ahb_hreadyout`` can stay low for up to seven ``hclk`` cycles while ``hresetn`` is
       asserted, against the interface's rule that it is high during reset. The address
       phase flops and the reset-wait counter have no reset, so a power-up state with a
       captured transfer and a count of 7 holds the data phase until the count reaches 6.
       The final netlist of run top-e8 started from such a state in gate simulation.
     - medium
     - Fixed in release 1.2 by the functional ECO (run top-f1): ``ahb_hreadyout`` is
       ``!reset_wait || !hresetn``, one NAND gate on the released database in place of the
       inverter that drove the port's buffer. The synchronized reset cannot serve, since it
       rises four edges after ``hresetn``, too late to hold a transfer made in the first
       cycle after reset. Release 1.1's RTL keeps the fault. From release 2.0 the change
       is in the RTL and the constraints, with no ECO.
     - The bench's check of ``ahb_hreadyout`` in every ``hclk`` cycle from time zero, with a
       transfer captured in each fabric reset (both ``resets`` runs fail on release 1.1's RTL
       and pass on the ECO's); the four-state reset simulation's cases ``ahb_ready`` and
       ``ahb_ready_reset_asserted`` from the P11 state, which fail on release 1.1's RTL and
       netlists and pass on the ECO's RTL and final netlist; ``signoff`` gatesim and the
       fault ``hreadyout_not_forced``; ``make reset-x`` and ``make reset-x-selftest``
   * - P12
     - The top's setup margin, +11.2 ps at ``eg_tdata[7]`` in release 1.1, rests on useful
       skew that the second timing ECO round gave two egress port registers. The 64-bit
       fan-out from ``u_egress_arb.word_q`` to the port registers has no structural margin.
     - low
     - In release 2.0's RTL the word count, the packet flags, the read pointers and the level-1
       count are copied for each byte of ``eg_tdata``, each copy in a scope of its own, and the
       timing ECO's skew round leaves out every register that drives an output port. Closed
       by run top-r10: on its final database, extracted, the egress port registers meet
       setup at SS by +15.0 ps (``eg_tdata[14]``) with no clock buffer of the skew round
       on any register, and the egress outputs by +217.8 ps; run top-r14, with the power
       recovery, by +21.4 ps (``eg_tdata[13]``), again with no skew buffer.
     - ``make check-floorplan LEVEL=xeng_top`` (the copies); the final databases of runs
       top-r10 and top-r14 at SS; ``signoff`` slack on the routed top; runs top-e11 and top-f1 (+11.2 ps) for
       release 1.2
   * - P13
     - The scan chains are unbalanced: 16 tile chains of 502 flops, four top chains of 2,038
       and the fabric chain of 119. Shift time is set by the top's chains, at four times the
       tile's.
     - low
     - Release 2.0 cuts the top's core flops into twelve chains of 519 or 520 flops, within
       10% of the tile chain's 502, on 29 scan ports, each chain in an upright stripe from
       the south edge and back. Closed by run top-r10: ``make scan-shift`` passes on its
       routed netlists, 29 of 29 chains, the longest 520 flops.
     - ``make check-chains LEVEL=xeng_top`` (12 chains of 519 or 520 on run top-p13, and its
       fault cases); ``make scan-shift`` (29 of 29 chains on runs top-r10 and top-r14; 21
       of 21 in release 1.2); ``make check-floorplan`` on the final databases of runs
       top-r10 and top-r14 (13 chains stitched)
   * - P14
     - The top of run top-r10 drew 15.261 mW at full load at SS, over the 14.5 mW bound: its
       808 clock-tree buffers were all BUFx16f, about 700 of them leaves clocking 5 to 13
       registers (2.18 mW), and the routing stage's slew repair had put 551 repeaters of
       BUFx12f and up on the beat and sample buses (1.85 mW).
     - medium
     - The timing ECO's first round sizes those repeaters to BUFx6f and each register-only
       leaf to the smallest buffer that keeps its registers within 40 ps of clock slew at SS,
       before its repair.
     - ``make idle-power`` (14.123 mW on run top-r14); ``signoff`` clocks and electrical;
       ``make flat-timing`` (skew 72.2 ps, insertion 482.4 ps on run top-r14)
   * - P15
     - With the sizing, the ECO's route of every net on the routing stage's guides, with the
       changed nets' guides added incrementally, kept spacing markers among the dump-data
       nets at tile 3's south-east pin group through four rounds (run top-r11); bands on M6
       made seven (run top-r12). Then the second round's route moved hold at FF from +8.0 ps
       to -3.3 ps and a tile input driver over the 320 ps slew limit (run top-r13).
     - medium
     - Each ECO round routes only the nets that it changed, with the clock tree's root nets,
       on an incremental global route, and keeps every other wire; the second round repairs
       hold to 15 ps and slew and capacitance to 20% under their limits.
     - Runs top-r13 (0 router markers in both rounds) and top-r14 (hold +4.8 ps at FF, no
       slew miss); ``signoff`` routing, slack and electrical
   * - P16
     - ``eg_tvalid`` stays high at the first two or three ``clk`` edges at which ``rst_n`` is
       low, so a sink with ``eg_tready`` high takes words of a packet that the reset drops,
       where AXI4-Stream requires TVALID low during reset. Its register ``tvalid_q`` is
       cleared by the synchronized core reset, which reaches it two edges after the pin (C3).
     - medium
     - ``eg_tvalid`` is ``tvalid_q`` gated by the ``rst_n`` port, as ``ahb_hreadyout``
       follows ``hresetn``. The path has the 1.0 ns bound on ``rst_n`` less the egress
       output budget. No other output carries a valid or a ready under ``rst_n``.
     - Bench ``resets`` runs (seeds 6 and 7), which fail at the top on run top-r14's RTL and
       pass at both levels on the new RTL; ``signoff`` gatesim on run tile-r10; the top's
       sign-off on run top-r15 is still to run
   * - P17
     - The constraints derated only the SRAMs' delays, so the macros' setup and hold
       requirements (50 ps each in the typical view) stood unchanged at SS and FF, a weaker
       margin than the 10% that the constraints and the integration notes stated.
     - medium
     - The macros also take ``-cell_check`` 1.10, early and late, at both levels and in
       flat timing, so every macro input needs 55 ps of setup and 55 ps of hold.
     - ``signoff`` slack on run tile-r10 (hold +4.9 ps at FF, at a bank macro input); the
       top's sign-off and ``make flat-timing`` on run top-r15 are still to run
   * - P18
     - The timing ECO's first round, which routes every signal net again, routed 20 of the
       sample fan-out's data nets down the strip between the die's west edge and tile 0 at
       about 500 um each, ten times their span, for 2.4 ns of slew and -252.9 ps of setup at
       SS. The routing stage had routed the same nets directly, but had already sent the scan
       enable of tile 0's stage G round the tile (1.2 ns of slew).
     - high
     - The strip carries the sample port's nets up and tile 0's sample nets down. The tile row
       starts 16 um from the core's west edge, so that the strip has about 45% more tracks
       than a channel's width. The routing stage repairs the scan enable's nets at global
       route with its case analysis lifted. The timing ECO keeps every wire that it does not
       change, and a net that misses the slew limit only as routed gets a midpoint buffer or
       a new route.
     - Run top-r16 (the 20 nets restored, setup -18.2 ps at SS after the round, the scan
       enable's slew still 1.57 ns); run top-r17 with the wider strip, in progress
   * - E1
     - The bench checked ``ahb_hreadyout`` during ``hresetn`` only after the fifth ``hclk``
       cycle, which is where a power-up capture holds the bus, and the all-ones start of gate
       simulation never reaches the P11 state, because the synchronizer's retiming flops then
       hold the fabric reset high at first and the capture is flushed. Release 1.1's RTL
       passed the bench from zeros, ones and 12 random starts.
     - medium
     - The bench checks ``ahb_hreadyout`` and ``ahb_hresp`` in both halves of every ``hclk``
       cycle from time zero. The four-state reset simulation deposits the P11 state, also with
       the synchronizer's outputs asserted.
     - Bench ``resets`` runs; ``make reset-x`` and ``make reset-x-selftest``
   * - E2
     - A transfer started while ``hresetn`` is low completes with OKAY either way, but a write
       sampled at the last reset edge is held and applied after the rise, and one sampled an
       edge earlier is dropped. *Interface* gave no outcome for either.
     - medium
     - *Interface* requires IDLE during reset, as AHB-Lite does, and gives both outcomes.
     - Bench ``resets`` runs: writes captured at the last reset edge and at an earlier one,
       each checked against its stated outcome
   * - E3
     - A write whose data phase is under way when ``hresetn`` falls still takes effect,
       because the registers enter reset two edges after the port. A write of 1 to a sticky
       bit of ``STATUS`` cut so clears the core's bit, which *Interface* said a fabric reset
       keeps. Release 1.1 behaves the same.
     - low
     - Open in the logic: *Interface* now states the outcome. Blocking the clear request with
       the ``hresetn`` port takes more than a gate in the released netlist, so it waits for the
       next synthesis of the top.
     - Bench ``resets`` runs: a ``STATUS`` write with ``hresetn`` falling in its data phase,
       twice a run at different times in the cycle
   * - E4
     - The plan timed the new path with ``set_max_delay 2100`` to ``ahb_hreadyout``. The timer
       takes off both the 1.8 ns output delay and the 100 ps uncertainty there, which leaves
       200 ps against the 300 ps that its reason gave. The specification's limits also bound
       every maximum delay to 1 ns.
     - low
     - In ``func`` ``hresetn`` has the AHB input delay, so the path is an ordinary AHB path
       with 300 ps, and the reset synchronizer's first flops keep only their removal
       exception. No maximum delay is set on ``hresetn``.
     - ``signoff`` sdc, constrained and slack on run top-f1
   * - E5
     - The port table listed ``hresetn`` as asynchronous, while the new path assumes that it
       is released on an ``hclk`` edge. Released 0.1 ns before an edge, ``ahb_hreadyout``
       could fall 1.77 ns after the master's required time.
     - low
     - *Interface* states that ``hresetn`` is released on an ``hclk`` edge within the AHB input
       delay, as AHB-Lite requires.
     - The constraints' input delay on ``hresetn``. The bench releases ``hresetn`` at the
       falling ``hclk`` edge, which zero-delay simulation does not tell from the limit.
   * - E6
     - After a transfer captured in the last cycle of reset, the first access after the rise
       completes exactly 6 ``hclk`` cycles after it, at the limit that *Interface* gives.
     - low
     - None: the limit holds, and the bench applies it to every access after a rise.
     - Bench ``resets`` runs
   * - E7
     - A core reset while a word was held by ``eg_tready`` low was never run, so an
       ``eg_tvalid`` that fell two cycles late went unseen.
     - low
     - The ``resets`` runs hold a word at the port and reset the core.
     - Bench ``resets`` runs, seen to fail on a copy whose egress reset is two cycles late
   * - E8
     - The four-state simulation's ``power_up`` case reads ``STATUS`` at the edge that ends
       the data phase, where the read data depends on the simulator's event order: the bus
       can already show the next, idle cycle, whose 0 is also what ``STATUS`` reads after reset.
     - low
     - The ECO's copy of that bench samples the read data half a cycle before the data phase
       ends. In Icarus the old read was not blind: with ``CFG_ERR`` left without a reset, both
       copies fail on an unknown ``STATUS``.
     - ``make reset-x``; the same run with ``CFG_ERR`` left without a reset, on both copies
       of the bench
   * - S1
     - The top's own logic (49,858 synthesized cells and 8,306 flops in release 1.1, 50,052
       cells in release 1.2) is three times its first plan. Each fold channel holds five
       256-bit registers, and every register that holds has a multiplexer on each bit, since
       the kit has no flop with an enable.
     - low
     - Release 2.0 adds the macros' read data at their pins, which removes the level-2 and
       level-3 data registers, and clocks the wide registers that load seldom through 68 slice
       gates in place of their multiplexers (specification, sections Top pipeline and
       Clocks).
     - ``make synth-units`` before and after; the ``synth_cells`` goal of the top's sign-off;
       the bound on the top's full-load power in ``make idle-power``
   * - R2-1
     - The plan's fold takes 5 cycles, while *Interface*, the latency test, the RTL's fold
       assertion and the README required exactly 6, so ``make latency`` failed on every beat.
     - medium
     - Fold latency 5 cycles from C0 (4 from the transfer) in *Interface*, the specification,
       the assertion and the latency test; the change is listed as a change of the interface.
     - ``make latency`` (fold 5 cycles, min 5, max 5); the assertion in ``cascade``
   * - R2-2
     - Copies written as one replicated register (``{4{x}}`` under ``keep``) are folded back to
       one flop by synthesis: release 1.2's netlist holds 2 of the 8 egress load flags and 4 of
       the 16 level-2 load flags. Written so, P12 would leave one ``word_q`` and the slice
       gates 17 enable flops for 68.
     - medium
     - Every copy is a register of its own generate scope with its own ``keep`` block. The
       floorplan check counts the egress copies and requires an enable flop of its own for
       each of the 68 slice gates.
     - ``make check-floorplan LEVEL=xeng_top``, seen to fail on a copy of the placed database
       with one byte's copy taken out and two gates on one enable flop
   * - R2-3
     - Beside ``word_q``, the read pointers, the level-1 count and ``send`` also drove the
       selects of every ``eg_tdata`` bit.
     - low
     - The read pointers and the level-1 count are copied for each byte too. ``send``, which
       comes from ``eg_tready``, still loads the whole output register, within the port's
       input budget.
     - ``signoff`` slack at SS on the egress paths
   * - R2-4
     - The 29-bit scan ports break the project's own tests: the latency bench's 21-bit
       connection stops Verilator, and the scan bench shifted chain 20 on ``hclk`` and never
       reached chains 21 to 28. The floorplan target and settings still held 5 chains.
     - medium
     - The latency and reset benches, the scan bench, the chain settings, the chain targets
       and *Interface* take 29 ports, with the fabric chain on port 28. The locked testbench
       keeps its 21-bit connection, which the sign-off command's build pads with zeros.
     - ``make latency``; ``make scan-shift`` (29 chains); ``make check-chains`` and
       ``check-floorplan`` at the top, with their fault cases
   * - R2-5
     - Each slice gate's balancing buffers stood ahead of it, on the free clock, so about 270
       delay buffers would toggle in idle: estimated ratio 12%, against 9.05% in release 1.2.
     - low
     - The clock tree script puts each gate's balancing buffers between the gate and its
       tree, so that they stop with the gate.
     - ``make idle-power`` on the final databases
   * - R2-6
     - The plan gave 880 flops in all for sharing the tile chains' ports (it is 883 on each
       chain, 6,100 in all), and counted the join and beat registers among the multiplexers
       removed, though both loaded in every cycle.
     - low
     - Corrected in the specification: 3,072 multiplexer bits go with the gates and 1,024 with
       the level-3 data register; the join and beat registers save clock power only.
     - The cell and flop counts of ``make synth-units``

