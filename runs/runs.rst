====
Runs
====

Each row is one run of the flow, from a clean build folder unless it says
otherwise. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates
and 33 ps setup uncertainty, as the flow reports it after the stage named,
with ideal clocks before the clock tree and propagated clocks after it. Hold
is at the fast corner (FF). Area is the placed standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - DRC
     - Cells placed
     - Cell area (um2)
     - Record
   * - r01
     - df3d23a
     - 4 and 3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 95,974 and 78,454 synthesized
     - 12,700 and 9,000
     - r01_synthesis.rst
   * - r02
     - bb5cd34
     - 4
     - detailed placement
     - +0.3 (global -34.0)
     - 0.0 (global -194.4)
     - +10.0
     - not run
     - not run
     - 131,641 instances
     - 17,620
     - r02_placement.rst
   * - r03
     - 8a50bd4 (RTL), e30a7bc (flow)
     - 4
     - global route (detailed route not completed)
     - -0.9 (clock tree -53.2)
     - -0.9
     - +7.1
     - 0
     - not run
     - 145,897 instances
     - 19,145
     - r03_route.rst
   * - r04
     - 8a50bd4 (RTL), 3efe272 (flow)
     - 4
     - detailed route, first pass (not finished)
     - +0.1 (clock tree -49.5)
     - 0.0
     - +8.0
     - 0
     - not run
     - 343,101 components with fill, 138,970 nets
     - 19,153
     - r04_route.rst
   * - r05
     - 8a50bd4 (RTL), 13f984b (flow)
     - 4
     - detailed route, iteration 7 (stopped unfinished; 2,999 violations after iteration 6)
     - +0.1 (clock tree -49.5)
     - 0.0
     - +8.0
     - 0
     - not run
     - 343,101 components with fill, 138,970 nets
     - 19,153
     - r05_route.rst
   * - r06
     - 8a50bd4 (RTL), fbeacfe (flow)
     - 4
     - GDS and full sign-off (FAIL on setup at SS and slew, pending); router left 1 marker, sign-off's routing and DRC checks 0
     - -22.2 at sign-off (flow +0.0 after global route)
     - -155.5 at sign-off (42 endpoints)
     - +1.6 at sign-off
     - 0
     - 0 (DRC deck), 0 routing markers
     - 139,675 cells, 343,800 components with fill
     - 19,006
     - r06_route.rst
   * - r07
     - 8a50bd4 (RTL), 494cc69 (flow)
     - 4
     - repair on the r06 routed database, then a whole new route (not used: worse than r06)
     - -63.8 after the new route (repair alone +25.2 on r06's wires)
     - -11,200.3
     - -0.4
     - 0
     - 1 routing marker
     - not counted
     - not counted
     - r07_repair.rst
   * - r08
     - 8a50bd4 (RTL), 80ffa35 (flow)
     - 4
     - repair on the r06 routed database, changed and crossing nets routed with the rest held (database not used: the held nets lost the router's patch shapes, sign-off LVS gds/wires fails)
     - +7.9 flow extraction after the route
     - 0.0
     - +3.8
     - 0
     - 7 routing markers
     - not counted
     - not counted
     - r08_eco_route.rst
   * - r09
     - 8a50bd4 (RTL), 3b3bc93 (flow, branch next-flow)
     - 4
     - global route (judged there, not routed)
     - +3.5 after global route (placement +29.6, tree -14.3)
     - 0.0
     - +9.8
     - 0
     - not run
     - 150,682 cells
     - 33,821 with the macros (r06 33,257 at the same stage)
     - r09_next_flow.rst
   * - r10
     - 8a50bd4 (RTL), 6cfb035 (flow)
     - 4
     - three repair rounds on the r06 routed database with held nets, patch shapes kept; cleanup route cut off in its second pass (databases lost with the machine)
     - +8.3 flow extraction after round 3
     - 0.0
     - +5.5
     - 0
     - 9 routing markers; 339 corner-spacing markers on one strip that the router did not see against held nets
     - not counted
     - not counted
     - r10_repair_rounds.rst
   * - r11
     - 8a50bd4 (RTL), 23a840c (flow)
     - 4
     - detailed route (stopped unfinished in pass 1; no database); global route judged with no overflow
     - -27.3 after global route (placement +26.0, tree -42.5)
     - -1,464.6
     - +10.0
     - 0
     - not run
     - 142,344 cells after global route, 345,468 components with fill
     - 33,504 with the macros
     - r11_swap_flow.rst
   * - r12
     - 8a50bd4 (RTL), ce14a7d to groute, 7c16ffb route, fec93c0 swap and final
     - 4
     - GDS and whole sign-off: SIGNOFF PASS (clock report of the plan's skew budget fails, own row)
     - +11.9 at sign-off (global route +30.6, tree -5.6, placement +29.6)
     - 0.0
     - +3.6 at sign-off (+5.1 at SS)
     - 0
     - 0 (routing and DRC checks); router left 2 markers
     - 139,710 logic cells, 342,799 components with fill
     - 19,294
     - r12_slvt_repairs.rst
   * - r13
     - 8a50bd4 (RTL), 2f9cda4 to detailed route (inputs as r12's), swap tries on fc16e87 to 54ffa18, swap and final on 6586c08
     - 4
     - GDS and whole sign-off: SIGNOFF PASS, 27 checks (balance left out); with the clock balance (try 3) SIGNOFF FAIL on one hold path, -1.3 ps at SS
     - +11.9 at sign-off; +20.4 at sign-off with the balance (try 3)
     - 0.0
     - +3.6 (+5.1 at SS) at sign-off
     - 0
     - 0 (routing and DRC checks); router left 2 markers
     - 139,710 logic cells, 342,799 components with fill
     - 19,294
     - r13_clock_balance.rst
   * - r14
     - 8a50bd4 (RTL), r13's databases to detailed route, swap to views on a27270e, sign-off on a38eab5
     - 4
     - frozen and kit-update ECO to GDS, views and whole sign-off: SIGNOFF PASS for both (28 and 30 checks); own clock report fails (pending row)
     - +11.9 at sign-off; ECO +5.1 at sign-off (raised capacitance)
     - 0.0
     - +3.6 (+5.1 at SS) at sign-off; ECO +3.0 (+10.4 at SS)
     - 0
     - 0 (routing and DRC checks); no wire changed by the ECO
     - 139,710 logic cells; ECO 525 resized
     - 19,294
     - r14_eco.rst
   * - r15
     - 8a50bd4 (RTL), 730250d (whole build from an empty folder); padding at global route tried on r13's tree database (not in the flow)
     - 4
     - frozen and kit-update ECO to GDS, views and whole sign-off from an empty build folder: SIGNOFF PASS for both (28 and 30 checks); own clock report fails (pending row); every database equal to r13's and r14's
     - +11.9 at sign-off; ECO +5.1 at sign-off (raised capacitance)
     - 0.0
     - +3.6 (+5.1 at SS) at sign-off; ECO +3.0 (+10.4 at SS)
     - 0
     - 0 (routing and DRC checks); router left 2 markers
     - 139,710 logic cells; ECO 525 resized
     - 19,294
     - r15_clean_build.rst
   * - r16
     - 8a50bd4 (RTL); tree-stage trials on a trial branch from d6190df (runs/r16_tree_repeat.patch and runs/r16_midpoint_gr_pad.patch, not merged) from r15's placement database; post-route repeaters and the planted-cell ECO on r15's databases
     - 4
     - fourth skew attempt, five variants judged at the tree stage, at global route or on the routed wires and stopped (tree-stage repeaters: 73.5 and 69.2 ps on global-route parasitics against the flow's 59.0 and 55.6; padding at global route with routes held, with midpoint repeaters: 26.5 and 32.1 ps, its repairs stopped on EST-0104); kit-update ECO's edit stage on a copy with 16 planted banned cells: all replaced and routed, eco_check PASS (no cleanup, swap or sign-off)
     - +27.2 at global route (variant 3); planted copy -12.0 under the raised capacitance before any swap
     - 0.0
     - +10.0 at global route (variant 3); planted copy +2.2
     - 0 at global route (variant 3, 25.6% of tracks)
     - planted copy: router left 0 markers (held nets, no cleanup route)
     - n/a
     - n/a
     - r16_repeaters.rst
   * - r17
     - 56345b2 (RTL, lane decode rate and BUSY repaired); dacb1bf (flow) to detailed route, 68f9bf3 (flow) from the swap stage on
     - 4
     - final, kit-update ECO, views and sign-off (frozen design: SIGNOFF PASS rse, 28 passed; ECO: SIGNOFF PASS rse_eco, 30 passed); routed with 0 markers after six passes; a first hold stage by buffers (05bc673) failed sign-off on corner spacing and was replaced by same-footprint twins
     - +27.7 at sign-off (+9.2 at global route, +12.2 routed before the swap stage)
     - 0.0
     - +4.1 at sign-off (+4.0 at SS); +8.7 at global route, -20.6 routed before the swap stage
     - 0 (26.06% of tracks)
     - 0 (routing and DRC checks)
     - 140,372
     - 19,372.4
     - r17_lane_rate.rst
   * - r18
     - 7c5cdc2 (RTL, read port shared between lanes, and flow), from an empty build folder, restarted once at the hold stage; the ECO's swap stage again at 5b33799 (register slew step)
     - 4
     - final, kit-update ECO, views and sign-off (frozen design: SIGNOFF PASS rse, 28 passed; ECO: SIGNOFF PASS rse_eco, 30 passed, after a first ECO failed electrical on 8 pins of a register's net); routed with 0 markers after six passes; own clock report fails (skew and RAM lead rows)
     - +25.9 at sign-off (+30.1 at global route, -18.6 routed before the swap stage); ECO +20.6
     - 0.0
     - +3.1 at sign-off (+5.1 at SS); +5.7 at global route, -9.3 routed before the swap stage; ECO +3.2 (+6.6 at SS)
     - 0 (26.47% of tracks)
     - 0 (routing and DRC checks, two DRC draws)
     - 139,707; ECO 291 resized
     - 19,556.9
     - r18_lane_share.rst
   * - r19
     - c1d412e (RTL, request window and dry-lane port sharing, and flow), from an empty build folder
     - 4
     - detailed route with 9 markers after its seventh pass, swap stage; the hold stage crashed (signal 11); not finished, the route to be run again with the flow of 38d415b
     - +21.5 after the swap stage (+30.4 at global route, -14.1 routed before the swap stage)
     - 0.0
     - +3.5 after the swap stage (+8.6 at global route, +2.2 routed before the swap stage)
     - 0 (27.23% of tracks)
     - 9 (router's markers)
     - 142,732 at global route
     - n/a
     - r19_request_window.rst
   * - r20
     - f3e9295 (RTL c1d412e)
     - 4
     - final (sign-off running when recorded)
     - +25.4 after the hold stage
     - 0.0
     - +3.1 after the hold stage
     - 0 (27.23% of tracks)
     - 0 (router's markers)
     - 142,732 at global route
     - n/a (the final report gives 34,070 with the macros)
     - r20_router_memory.rst
   * - r21
     - 6d4a5b7 (RTL c1d412e), from an empty build folder
     - 4
     - global route, stopped in its incremental route after the hold repair (more than 50 minutes)
     - +11.8 after the global route stage's first setup repair (+23.3 after placement, +4.9 after the tree)
     - n/a
     - +9.0 after the tree
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_slew_repair.rst
   * - r22
     - 624b88f (RTL c1d412e), from an empty build folder
     - 4
     - global route, ended by the session's stop in the new route after the hold repair, unfinished after about 18 minutes (continued at 9a0a69a from the tree stage)
     - +11.8 after the global route stage's first setup repair, as r21
     - n/a
     - +9.0 after the tree, as r21
     - n/a
     - n/a
     - n/a
     - n/a
     - r21_slew_repair.rst
   * - r23
     - b13a9b6 (flow of 9a0a69a) to the tree, then 3f5fdb9 (RTL c1d412e), from an empty build folder
     - 4
     - global route, stopped in its second incremental route, after a hold repair of 59 minutes on a route left with overflow
     - -161.7 on the global route stage's first route, before its repairs (+4.9 after the tree)
     - -47,343.7 on that route
     - -43.5 on that route (+9.0 after the tree)
     - 0 on the first route; 444 in 72 gcells after the first incremental route
     - n/a
     - n/a
     - n/a
     - r23_global_route.rst
   * - r24
     - 9fd9d93 (RTL c1d412e), from an empty build folder; continued at f283278 from the global route stage
     - 4
     - detailed route, ended by the session's stop
     - +30.1 after the global route stage
     - 0.0
     - +10.0 after the global route stage
     - 0 (27.61% of tracks on the first route; no overflow in the incremental routes)
     - n/a
     - n/a
     - n/a (the stage reports 34,442 design area with the macros)
     - r23_global_route.rst
