Runs
====

Every flow run that reached a stage worth keeping has a row here. Figures are from the
slow corner (SS, 0.63 V, 100 C) in ``func`` unless a row says otherwise. WNS, TNS and hold
are in ps. At placement the clocks are ideal and the parasitics are the placer's estimate.
Area is the standard-cell area in um2, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - tile-p1
     - 44c380f
     - tile
     - placement, ripple adders
     - -240
     -
     -
     -
     -
     -
     -
   * - tile-p2
     - 544b118
     - tile
     - placement
     - -14.8
     - -41.0
     - 25.4
     -
     -
     - 19,966
     - 2,667
   * - tile-p3
     - ee026ed
     - tile
     - placement
     - -11.7
     - -41.1
     - 12.4
     -
     -
     - 19,845
     - 2,630
   * - top-p1
     - 17b6280
     - top
     - placement, stock ABC
     - -368
     -
     -
     -
     -
     -
     -
   * - top-p2
     - 17b6280
     - top
     - placement
     - 0 (worst +37.5)
     - 0
     - 10.5
     -
     -
     - 49,883
     - 7,042
   * - tile-r1
     - 39c184a, banks abutted
     - tile
     - GDS, whole sign-off
     - +20.9
     - 0
     - -1.9 (FF)
     - 0
     - 6
     - 220,679 with fill
     - 2,916
   * - tile-r3
     - 39c184a
     - tile
     - GDS, whole sign-off
     - +20.7
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 23,252 without fill
     - 2,916
   * - tile-r4
     - 9ad92d1
     - tile
     - GDS, whole sign-off: SIGNOFF PASS
     - +30.4
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 23,436 without fill
     - 2,930
   * - top-c1
     - 7e57e33
     - top
     - clock tree, global-route probe
     - -125.3 (GR)
     - -324 (GR)
     - -128.7 (FF, GR)
     - 0
     -
     - 59,468
     - 7,897
   * - top-c2
     - e4908d7
     - top
     - clock tree, global-route probe
     - -82.2 (GR)
     - -229 (GR)
     - -43.2 (FF, GR)
     - 0
     -
     - 64,409
     -
   * - top-c3
     - 31cbe4a
     - top
     - clock tree, global-route probe of a draft
     - -159.1 (GR)
     - -588.6 (GR)
     - -6.1 (FF, GR)
     - 75,348 after 5 rounds
     -
     - 61,231
     - 8,118
   * - tile-r5
     - ab0493d
     - tile
     - GDS, whole sign-off: SIGNOFF PASS
     - +22.1
     - 0
     - +5.6
     - 0
     - 0
     - 23,133 without fill
     - 2,910
   * - top-r1
     - aba1d7f
     - top
     - routing, stopped in hold repair
     - +11.5 (GR)
     -
     - 6,167 endpoints inside 20 ps
     - 0
     -
     -
     -
   * - top-r2
     - 2148109
     - top
     - GDS, whole sign-off
     - -2,469.0
     - -36,670
     - -24.4 (FF)
     - 0
     - 0
     - 62,445 without fill
     - 8,400
   * - top-d1
     - b91f466
     - top
     - routing stage of top-r2 replayed to the incremental reroute, with guides and cell positions
     - -1,135 before repair, +11.5 after, -2,419.4 after reroute (GR)
     -
     - +7.1 (FF, GR)
     - 0
     -
     - 62,445
     -
   * - top-ir1
     - b91f466
     - top
     - static drop of top-r2's final database, taken apart by grid layer and region
     -
     -
     -
     -
     -
     -
     -
   * - top-p3
     - 247f8f2 (draft)
     - top
     - placement with sample fences: detailed placement failed on 217 cells
     -
     -
     -
     -
     -
     -
     -
   * - top-p4
     - 247f8f2 (draft)
     - top
     - placement: detailed placement failed on 3 buffers
     -
     -
     -
     -
     -
     -
     -
   * - top-p5
     - 247f8f2 (draft)
     - top
     - placement, control flops fenced too
     - -96.6
     - -668.8
     - +11.3
     -
     -
     - 51,412
     - 7,203
   * - top-p6
     - 247f8f2
     - top
     - placement, data registers fenced, M5 and M6 at 5.4 um
     - -26.9
     - -26.9
     - +11.2
     -
     -
     - 51,447
     - 7,209
   * - top-c4
     - 247f8f2
     - top
     - clock tree on top-p6
     - +2.6
     - 0
     - +9.7 (FF)
     -
     -
     - 62,703
     - 8,255
   * - top-g1
     - 3d9549a
     - top
     - routing of top-c4, stopped in global routing (overflow after 35 extra rounds)
     -
     -
     -
     - not cleared
     -
     -
     -
   * - top-p7
     - 3d9549a (draft)
     - top
     - placement, stage G fenced in the north strip only, sample pins in the top tenth
     - -39.1
     - -338.5
     - +11.0
     -
     -
     -
     -
   * - top-c5
     - 3d9549a (draft)
     - top
     - clock tree on top-p7: detailed placement failed on 80 hold buffers
     -
     -
     -
     -
     -
     -
     -
   * - top-p8
     - c33200b
     - top
     - placement, as top-p7 with the sample pins over the top quarter
     - +7.4
     - 0
     - +11.2
     -
     -
     - 51,241
     - 7,189
   * - top-c6
     - c33200b
     - top
     - clock tree on top-p8
     - +10.4
     - 0
     - +9.5 (FF)
     -
     -
     - 62,372
     - 8,216
   * - top-r3
     - ff1c914
     - top
     - routed on top-c6, ECO stopped (DRT-1231), finished without it; GDS, whole sign-off: SIGNOFF FAIL, 26 passed
     - +19.6 (sign-off); -22.1 at GR
     - 0
     - -12.1 (FF); removal -52.7 (SS, shift)
     - 0
     - 0
     - 63,038 without fill
     - 8,365
   * - tile-r6
     - 3d9549a
     - tile
     - rebuilt after shared-script changes; DEF, netlist, LEF and Liberty identical to tile-r5; whole sign-off: SIGNOFF PASS
     - +22.1
     - 0
     - +5.6
     - 0
     - 0
     - 23,133 without fill
     - 2,910
   * - top-e1
     - a9556ee
     - top
     - ECO func pass on top-r3's routed database: 35 slew, 1 clock and 566 hold buffers; router stopped on DRT-1231 after 25 minutes, retry stopped by hand to free memory
     - +22.8 before the ECO (extracted)
     - 0
     - -12.1 (FF) before the ECO
     -
     - 2,375 markers after the router's first pass
     -
     -
   * - top-c7
     - 8676bd8, variant
     - top
     - clock tree on top-p8 with north taps, the west tap fed from the next tap; spread top and tiles 85.6 ps at placement parasitics
     - +13.5
     - 0
     - +9.1 (FF)
     -
     -
     - 61,820
     - 8,179
   * - top-c8
     - 8676bd8
     - top
     - clock tree on top-p8 with every north tap fed from the north centre; spread 79.7 ps (top-c6: 115.3 ps)
     - +10.3
     - 0
     - +9.2 (FF)
     -
     -
     - 61,491
     - 8,155
   * - top-e2
     - 21e0f75
     - top
     - two-pass ECO on top-r4, changed nets and their neighbours rerouted; router stopped twice on DRT-1231 at untouched scan inputs, run stopped
     - -2.1 before the ECO (extracted)
     - -2.1
     - -9.8 (FF) before the ECO
     -
     - 924 and 1,760 markers at the stops
     -
     -
   * - top-r4
     - f52ccfc
     - top
     - routed on top-c8 (-7.1 at GR), ECO in one session with every net rerouted (top-e3, eight threads), GDS; whole sign-off: SIGNOFF FAIL, 27 passed, open on slack and electrical
     - -21.9 (sign-off)
     - -162.8
     - -13.2 (FF)
     - 0
     - 0
     - 62,689 without fill
     - 8,343
   * - top-e4
     - fc777ae
     - top
     - ECO on top-r4's routed database with the changed nets on placement estimates (seven threads), finished; sign-off slack, clocks and electrical only: setup 1 endpoint, hold and removal met, clocks pass, 3 slew pins over
     - -3.0 (sign-off)
     - -3.0
     - +5.1 (FF)
     - 0
     - 0
     -
     -
   * - top-e5
     - fc777ae, variant
     - top
     - ECO as top-e4 with changed nets estimated at 1.27 times the wire resistance and capacitance, and setup and hold repaired again last; stopped at the start of its detailed route to leave memory to the release run
     - -18.0 before routing (estimated)
     - -159.8
     - +8.0 (FF)
     -
     -
     -
     -
   * - top-e6
     - b16cbde, variant
     - top
     - ECO as top-e4, with the new cells legalized after the slew repair, 17 buffers splitting the nets that the repair made or changed at 80 um, and setup and hold repaired again last; router ended at its 20th pass on 2 spacing markers against tile 0's west edge, so no database was written
     - +18.7 before routing (estimated)
     - 0
     - +8.0 (FF) before routing
     -
     - 2 markers
     -
     -
   * - top-e7
     - 7647857
     - top
     - ECO of top-e6 with the nets around the router's markers routed again (twelve threads); the first route ended on top-e6's 2 markers, the second on 4; stopped in the third, no database
     - +18.7 before routing (estimated)
     - 0
     - +8.0 (FF) before routing
     -
     - 4 markers
     -
     -
   * - top-e8
     - 7647857, variant
     - top
     - ECO of top-e7 with routing bands beside the tiles (fourteen threads), finished; 0 router markers; sign-off slack, clocks and electrical: setup 1 endpoint, hold met, clocks pass, 1 slew pin over (323.6 ps); whole sign-off also fails gate simulation (12 of 24)
     - -5.3 (sign-off)
     - -5.3
     - +5.6 (FF)
     - 0
     - 0
     -
     -
   * - top-e9
     - 7647857, variant
     - top
     - second ECO round on top-e8 (own stage, setup margin 10 ps, fourteen threads): 38 cells changed, their 74 nets routed again, 0 markers; finished; sign-off slack, clocks and electrical: setup 1 endpoint, hold met, clocks and electrical pass
     - -2.1 (sign-off)
     - -2.1
     - +7.6 (FF)
     - 0
     - 0
     -
     -
   * - top-e10
     - 7647857, variant
     - top
     - second ECO round on top-e8 with setup repaired to 30 ps (fourteen threads): 43 cells changed, 86 nets routed again, 0 markers; finished; own report only
     - -3.9 (own report, extracted)
     - -3.9
     - +7.6 (FF)
     - 0
     - 0
     -
     -
   * - top-e11
     - 9a32ef2
     - top
     - second ECO round on top-e8 with a clock buffer for 2 egress registers (twelve threads): 39 cells changed, 76 nets routed again, 0 markers; finished; whole sign-off with --record: 29 passed, SIGNOFF FAIL only on the pending rows for slack and record that the run read at its start; flat timing and every project check pass; whole sign-off again at ee37f5c with those rows removed: SIGNOFF PASS, 31 passed
     - +11.2 (sign-off)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 47,311 without buffers and ties
     - 8,348
   * - tile-r7
     - fc777ae
     - tile
     - release 1.0 from a fresh clone, eight threads; every sign-off figure but the RTL simulation time as in tile-r6; whole sign-off: SIGNOFF PASS, with --release too
     - +22.1
     - 0
     - +5.6
     - 0
     - 0
     - 23,133 without fill
     - 2,910
   * - top-r5
     - fc777ae
     - top
     - release 1.0 from a fresh clone, eight threads; routed database identical to top-r4's, ECO database to top-e4's; whole sign-off: SIGNOFF OPEN, 28 passed, open on slack, electrical and record
     - -3.0 (sign-off)
     - -3.0
     - +5.1 (FF)
     - 0
     - 0
     - 62,646 without fill
     - 8,343
   * - tile-r8
     - ee37f5c
     - tile
     - release 1.1 from a fresh clone, eight threads; views identical to tile-r6's and tile-r7's; whole sign-off: SIGNOFF PASS, with --release too
     - +22.1
     - 0
     - +5.6
     - 0
     - 0
     - 23,133 without fill
     - 2,910
   * - top-r6
     - ee37f5c
     - top
     - release 1.1 from a fresh clone, eight threads (make signoff, 5 h 5 min); routed, both ECO and final databases identical to top-e11's; whole sign-off: SIGNOFF PASS, 31 passed, with --release too; flat timing and every project check pass
     - +11.2 (sign-off)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 62,701 without fill
     - 8,348

   * - top-f1
     - 0299050
     - top
     - functional ECO on top-r6's final database (design review P11): one gate, three nets rerouted, every other net held; whole sign-off: SIGNOFF FAIL, 30 passed, on two entries of its configuration (the removed inverter not yet excepted, a crossing entry that matched nothing)
     - +11.2 (sign-off)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 62,701 without fill
     - 8,348
   * - top-f2
     - d9cccec
     - top
     - the same database, judged by ``make signoff`` in the working build with the corrected configuration: SIGNOFF PASS xeng_top_eco, 33 passed; tile SIGNOFF PASS; flat timing and every project check pass
     - +11.2 (sign-off)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 62,701 without fill
     - 8,348

   * - tile-r9
     - 5e85b9f
     - tile
     - release 1.2 from a fresh clone, eight threads; final DEF, netlist and views identical to tile-r8's; whole sign-off: SIGNOFF PASS, 29 passed, with --release too
     - +22.1
     - 0
     - +5.6
     - 0
     - 0
     - 23,133 without fill
     - 2,910
   * - top-r7
     - 5e85b9f
     - top
     - release 1.1's top built again in release 1.2's fresh clone: routed, both ECO and final databases identical to top-r6's; not signed off on its own, as the start of the functional ECO
     - +11.2 (top-r6's sign-off, same database)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 62,701 without fill
     - 8,348
   * - top-f3
     - 5e85b9f
     - top
     - release 1.2's functional ECO on top-r7's final database, fresh clone (make signoff, 4 h 9 min); edited and final databases identical to top-f1's; whole sign-off: SIGNOFF PASS xeng_top_eco, 33 passed, with --release too; flat timing and every project check pass
     - +11.2 (sign-off)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 62,701 without fill
     - 8,348
   * - top-p9
     - d5ead29
     - top
     - placement of release 1.2's RTL with 29 scan ports, twelve core chains of 679 or 680 and the fabric chain of 119, check-chains failing the 452 to 552 band as it must on this RTL
     - +25.8
     - 0
     - +11.1
     -
     -
     - 51,468
     - 7,213
   * - top-p10
     - 1b9e40f and an uncommitted RTL
     - top
     - placement of the first release 2.0 RTL (fold without data registers, slice gates, byte copies written as replicated registers, which synthesis folded), four core chains of 1,532; worst path the take-beat path into the first-dump flags
     - -18.5
     - -18.7
     - +11.2
     -
     -
     - 39,457
     - 5,598
   * - top-p11
     - 6e0b6f9
     - top
     - placement with every copy in a scope of its own and twelve core chains of 519 or 520; the egress port registers and level-1 buffer settled in the third fold channel, and eg_tready to eg_tdata missed
     - -182.5
     - -3,680.8
     - +11.2
     -
     -
     - 39,585
     - 5,641
   * - top-p12
     - ceea100
     - top
     - placement with the egress fence and twelve core chains of 519 or 520; the tree stage's first run stopped with CTS-0056 on the slice gates' escaped net names, and ran after they were renamed
     - -17.8
     - -123.9
     - +11.2
     -
     -
     - 39,824
     - 5,637
   * - top-r8
     - bdca69e
     - top
     - routed up to the first detailed-route iteration, then stopped: at global route the core chains' scan_out ports missed by 130 ps in func (scan_out[25]), since chains cut into horizontal bands ended up to 300 um north of their ports; tree spread 88.9 ps before repair
     - -129.6 (global route)
     - -174.3
     - +8.0 (FF)
     - 0
     -
     - 59,527
     - 7,454
   * - top-p13
     - 58202e2
     - top
     - placement with each core chain in an upright stripe, up its west half and down its east half; chains of 519 or 520 and 119; check-chains and check-floorplan pass
     - -13.6
     - -76.8
     - +11.2
     -
     -
     - 39,717
     - 5,623

   * - top-r9
     - 3082298
     - top
     - routed, 0 router violations (93 min); extracted before the timing ECO: setup -33.0 ps at SS on smp_valid's port register (the net routed round the first tile), eg_tdata port registers +1.9 ps with no skew buffer, hold -11.4 ps at FF; slew up to 751 ps on scan_en into the west strip and up to 382 ps on slice gates' clock pins; the timing ECO's first round then stopped in its setup repair with GRT-0703 (no routing segment reaches a pin)
     - -33.0 (extracted)
     - -33.0
     - -11.4 (FF)
     - 0
     - 0
     - 51,780 after global route
     - 6,907
   * - top-r10
     - 9c76723
     - top
     - from the floorplan with smp_valid and smp_pass below the tile row, a buffer for each region of gate copies on a tap, and the memories' gate enables repaired; global route with no overflow; routed with 0 router violations (74 min); extracted before the timing ECO +33.4 ps at SS and -6.6 ps hold at FF; after the ECO's first round (0 router violations) +13.9 ps and +3.4 ps; the second round's router kept 650 markers on clock nets with a non-default rule through twenty passes, and its fallback routed the 37,296 nets around them again to the same markers; with every net rerouted (commit 506edb9) it routed clean; final: setup +15.0 ps at SS, hold +5.7 ps at FF; SIGNOFF PASS xeng_top, 31 passed (working build); make idle-power 15.261 mW over its 14.5 mW bound
     - +18.6 (sign-off)
     - 0
     - +5.7 (FF, sign-off)
     - 0
     - 0
     - 47,795 after global route
     - 6,626
   * - top-r11
     - a8eb5de
     - top
     - timing ECO's first round on run top-r10's routed database with the routing stage's long-wire repeaters sized to BUFx6f (544) and register-only clock leaves sized from BUFx4f by slew (667 BUFx4f, 30 BUFx6f, 21 BUFx12f, 3 BUFx16f); after its repair setup +16.8 ps at SS, hold +8.0 ps at FF, 1,721 cells changed; the route of every net kept two M6 spacing markers at tile 3's east side through four rounds and the stage stopped
     - +16.8 (ECO estimate)
     - 0
     - +8.0 (FF, ECO estimate)
     - 0
     - 2
     -
     -
   * - top-r12
     - 8370e80
     - top
     - the same first ECO round with routing bands on all four sides of each tile on M6: the router's first pass set ended with seven markers at the bands (five at tile 3's east side, one at tile 0's), against one in run top-r11; stopped by hand in its second round of taking wires off
     - +16.8 (ECO estimate)
     - 0
     - +8.0 (FF, ECO estimate)
     - 0
     - 7
     -
     -
   * - top-r13
     - 6cf6a97
     - top
     - the first ECO round with a global route of every net before its detailed route: no overflow, 0 router violations; second round 0 router violations; final: setup +32.9 ps at SS, hold -3.3 ps at FF (level-3 sum registers to the third channel's level-3 macro), six slew misses up to 378.6 ps on INVx1 drivers of tile inputs; make idle-power 13.902 mW, under its 14.5 mW bound (run top-r10: 15.261 mW), idle ratio 10.22%; sign-off not run
     - +32.9
     - 0
     - -3.3 (FF)
     - 0
     - 0
     - 748,180 after the first round
     -
   * - top-r14
     - 3798e85
     - top
     - the timing ECO's second round again on run top-r13's first-round database, with its own margins (hold 15 ps, slew and capacitance 20%): 0 router violations; final: setup +21.4 ps at SS at eg_tdata[13] with no skew buffer, hold +4.8 ps at FF, no slew miss; make idle-power 14.123 mW under its 14.5 mW bound, idle ratio 10.25%; SIGNOFF PASS xeng_top, 31 passed (working build); flat timing and every project check pass
     - +22.3 (sign-off)
     - 0
     - +4.8 (FF, sign-off)
     - 0
     - 0
     -
     - 6,585
   * - tile-r10
     - 17751da
     - tile
     - the tile with the SRAMs' setup and hold checks derated by 10%, from synthesis in a fresh clone (inputs unchanged at 2df5b1f); 835 hold buffers at global route; whole sign-off in the working build: SIGNOFF PASS xeng_tile, 29 passed, record 15 of 15
     - +19.3 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0
     - 0
     - 23,601 without fill
     - 2,946
   * - top-r15
     - 2df5b1f
     - top
     - eg_tvalid under rst_n and the SRAM check derate, from synthesis on run tile-r10's views: routed with 0 router violations in 11,656 s; extracted before the timing ECO, setup +11.0 ps at SS and hold -18.1 ps at FF; the ECO's first round routed with 0 router violations, but 20 sample fan-out data nets west of tile 0 detoured to about 500 um, so extracted after it setup -252.9 ps at SS (TNS -685.5 ps), hold -3.2 ps at FF and slew up to 2,379.3 ps; second round stopped by hand in its detailed route; not signed off
     - -252.9 (extracted)
     - -685.5
     - -3.2 (FF, extracted)
     - 0
     - 0
     - 48,607 at global route
     - 6,667
   * - top-r16
     - 1419874
     - top
     - the ECO's first round again on run top-r15's routed database, 14 threads, with the routing stage's guides given back to the 20 untouched nets that its global route lengthened by over 100 um: 0 router violations in 9,348 s; extracted after it setup -18.2 ps at SS (TNS -22.7 ps), hold -4.1 ps at FF, slew 1,572.4 ps on the scan enable of tile 0's stage G (1,188.5 ps already in the routing stage); ``rst_n`` to ``eg_tvalid`` 314.1 ps against 500; the second round's repair (setup +6.8 ps, hold +15.0 ps at FF, 2,346 cells) left the scan enable's slew, and it was stopped before its route
     - -18.2 (extracted)
     - -22.7
     - -4.1 (FF, extracted)
     - 0
     - 0
     -
     -
   * - top-r17
     - 266efb4
     - top
     - the tile row 16 um from the core's west edge (tile 0 5.6 um further east) and the scan enable repaired at global route, from the floorplan on run top-r15's synthesis, 14 threads: placement WNS -18.5 ps, ``rst_n`` to ``eg_tvalid`` 365.6 ps; tree setup +9.9 ps, hold +4.2 ps at FF; global route 23 extra passes (top-r15: 48), longest net 364 um; after the repair at global route setup -59.3 ps at SS (TNS -190.2 ps), hold +8.0 ps at FF, five tile 0 ``tile_data`` pins at up to 1,859 ps of slew after the incremental global route; detailed route 0 router violations in 7,740 s, 700,986 um of wire; extracted before the timing ECO setup -3.7 ps at SS (TNS -7.2 ps), hold -3.1 ps at FF and -6.1 ps at SS, the five pins at up to 1,722 ps of slew; timing ECO not finished, since the working build was lost, and run top-r18 repeats the run
     - -3.7 (extracted)
     - -7.2
     - -6.1 (SS, extracted)
     - 0
     - 0
     - 48,161 at global route
     - 6,538
   * - tile-r11
     - ee9d1c4
     - tile
     - run tile-r10's inputs built again from synthesis in an empty working build, 10 threads (route 582.5 s); whole sign-off: SIGNOFF PASS xeng_tile, 29 passed, record 15 of 15, every figure as run tile-r10's
     - +19.3 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0
     - 0
     -
     - 2,946
   * - top-r18
     - 8784830
     - top
     - run top-r17's flow from synthesis on run tile-r11's views, 12 threads, with the timing ECO that routes only the nets it changes: synthesis to tree 9 min, tree setup +9.9 ps and hold +4.2 ps at FF; routing stage 3,215 s, 0 router violations, 700,986 um of wire; extracted before the timing ECO setup -3.7 ps at SS (TNS -7.2 ps), hold -6.1 ps at SS and -3.1 ps at FF, as run top-r17; first ECO round: 1,136 cells added or changed, wires off 1,324 nets, estimated setup +12.8 ps and hold +8.1 ps at FF; the round kept one M3 spacing marker against a VSS via stack in the west strip through every router attempt, with and without an obstruction added between attempts, and was stopped twice; at commit 8784830, with a routing keep-out over that marker from the start, the round ended two router attempts with the same 9 markers at tile 0's north-west corner (M2 short; M6, V4 and V6 spacing) and was stopped as not converging; not finished, not signed off
     - -3.7 (extracted)
     - -7.2
     - -6.1 (SS, extracted)
     - 0
     - 0
     -
     -

Records
-------

.. toctree::
   :maxdepth: 1

   synthesis_cell_counts
   tile_placement
   top_placement
   tile_backend
   top_clock_tree
   top_backend
   top_sample_fanout
   top_ir
   release_1_0
   release_1_1
   top_functional_eco
   release_1_2
   top_spin
   top_reset_valid

RTL freeze
----------

The RTL was frozen after run tile-r4, with the bench passing at both levels and
``signoff`` coverage at 100% of lines at both levels (branches 99.1% at the tile, 99.7% at
the top). The outlines that the freeze fixes are in the specification: the tile at
88.992 x 178.200 um, the top at 429.840 x 358.020 um.

One change followed the freeze. Bench run ``stop_idle`` failed on the frozen RTL: a stop
with the tiles idle closed each tile's root gate before the ingress saw the stop (finding
D3 in the design review). The gate now stays open for one more cycle, and run tile-r5 is
the tile rebuilt with that change.

Recorded figures
----------------

``runs/signoff.csv`` is written by ``signoff run signoff/xeng_tile.toml --record`` and holds
the tile's main figures from run tile-r5, against which every later run's ``record`` check
compares its own within 2%. The figures were recorded again after the RTL change, since
the tile-r4 figures belong to the old RTL.

Clean checkout
--------------

``make signoff`` was run once from a fresh clone at commit 2148109, with an empty build
folder and a fresh home folder, on four threads. It built the tile from synthesis to GDS
and its three timing views in 28 minutes, and the top through its clock tree. The tile's
final DEF and slow-corner view, and the top's clock-tree database, were byte for byte
the same as those of the working build from the same inputs (the tile's GDS differed only
in its time stamps). The top's routing was stopped by hand, to leave the cores to the
working build, so the hand-off step failed; the target went on as written. Its tile
sign-off run gave SIGNOFF PASS xeng_tile (27 checks, the lock not applicable outside the
working tree), and its top sign-off run stopped with errors for the missing top database
and for ``build/xeng_top/bumps.toml``, which the hand-off step did not build. The
hand-off step now builds it. The flat-timing step then started the top's routing again,
which was still running when this record was written, so the clean checkout has no
verdict on the top.

Mutant survivors
----------------

The sign-off draw simulates the RTL as Yosys reads it, without its assertions, so in the
draw only the bench and the macro models can catch a mutant. An assertion in a module still
catches the same change in a bench run, but none can be added while the synthesized
netlists must stay as they are: any new logic in a module moves the ABC mapping, even when
synthesis removes it again (one unused variable in ``dump_stream`` took the tile from 20,017
to 19,985 cells in a scratch synthesis).

The model of the 256x64 macro therefore checks the level-1 update at the macro's pins: a
write comes in the cycle after an idle cycle or after a read of the same word. With that
check the sign-off draw (``signoff run signoff/xeng_top.toml --only mutants`` on commit
b883f1f, which added the check) catches 28 of 30 mutants at the top (93.3%) and 19 of 20 in
control logic (95%), against 26 and 18 at commit ab0493d. It catches 7 and 21, which turn a
bank read cycle into a write, and 95, which is 21 in another slice. Made by hand in every
slice of scratch copies of the RTL, 7 and 21 fail 11 of the 12 bench runs (``idle`` has no
update). With the old model 7 passes all 12, and 21 is caught only by the slice's own
assertion that no other cycle writes. The tile's draw
(``signoff run signoff/xeng_tile.toml --only mutants``) now catches 28 of 30 and 18 of 20
(93.3% and 90%), since the check also catches survivor 108 of run tile-r5.

Two survivors remain at the top. Both were made by hand and pass all 12 bench runs:

- 14 leaves the second flop of the ``LATE`` synchronizer without reset. It differs only in
  the first cycle of a fabric reset with ``LATE`` set, and there only on ``ahb_hrdata``
  while ``ahb_hreadyout`` holds a read in its data phase. An AHB master does not sample the
  data in that cycle, so no check at the ports can see it.
- 19 inverts the next state of one slice's ``lane_b_q`` after an update start. The select
  then toggles between updates, but it still holds lane A in T+2 and lane B in T+4, the only
  cycles in which it reaches a stored word. It changes the macro's write-data pins in read
  cycles only, and no output depends on them. An assertion on the select in ``bank_slice``
  would catch it, but would change the synthesized netlist.

In the control draw 106 also survives. It sets bit 3 of ``dump_index_q`` at reset, and every
dump start loads the index before a read uses it, so no output changes. The draw's proof
does not decide it within its time limit.

The draw on release 2.0's RTL (``signoff run signoff/xeng_top.toml --only
lock,design,bench,coverage,mutants`` on commit ceea100, with the locked testbench) catches 28
of 30 (93.3%) and 18 of 20 in control logic (90%), against bars of 26 and 14. Survivors 14
and 19 are the same mutants as above, and 107 is the old 106 under a new number. One new
survivor comes from the fold pipeline:

- 100 holds ``stage3_q[3]`` at 1 in the level-3 read of the fourth macro pair. That pair
  then reads level 3 in every cycle while its last beat's fold flag stands, which changes
  the macro's read pins between accesses and blocks the drain's reads of that pair from the
  last fold of a level-3 integration until the next dump's first beat on the pair, up to
  one level-1 integration later. The drain still ends long before the next fold reaches
  its words, and no output value or order changes, only the time at which the level-3
  packets of that pair leave. Read from the testbench's source, the one run with
  ``L3_LEN`` = 2 (``l3``) stops one pass after its 17th level-1 integration and does not
  wait for the drain's last packets, and every other run has ``L3_LEN`` = 1, whose folds
  never read level 3. The testbench is locked while the logic changes, so no run is added
  for it.
