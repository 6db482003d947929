=============
nsol_tile runs
=============

Each row is one run of the flow at the stage it reached. Slacks are in ps at SS for setup
and at FF for hold, with ideal clocks before the clock tree, and from sign-off's timing for a
run that reached it. DRC counts sign-off's markers beyond a stock block's. Area is the design area that
OpenROAD reports (standard cells, taps and macros). A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-2lanes
     - 9225e89
     - 2
     - detailed placement
     - -201.9
     - -57,079
     - -11.7
     - not routed
     - not routed
     - 29,611 (53%)
     - `trial_two_lanes.rst`
   * - place-1lane
     - 84156bd
     - 1
     - detailed placement
     - -9.5
     - -160
     - -11.7
     - not routed
     - not routed
     - 21,101 (50%)
     - `place_one_lane.rst`
   * - place-1lane-b
     - 65f6199
     - 1
     - detailed placement
     - -8.4
     - -75
     - -11.7
     - not routed
     - not routed
     - 21,243 (51%)
     - `place_one_lane.rst`
   * - pass1
     - 791da8c
     - 1
     - global route (detailed route stopped)
     - -14.4
     - -479
     - -1.6
     - 0
     - not routed
     - 21,966 (53%)
     - `first_pass.rst`
   * - pass2
     - 791da8c
     - 1
     - first ECO round and GDS, sign-off FAIL on hold and clock slew
     - +7.5
     - 0
     - -3.7
     - 0
     - 0
     - 21,967 (51.9%)
     - `second_pass.rst`
   * - pass2-eco2
     - 7fdf376
     - 1
     - second ECO round and GDS, sign-off OPEN on clock slew
     - +7.5
     - 0
     - +1.1
     - 0
     - 0
     - 22,004 (52.0%)
     - `second_pass.rst`
   * - cts-a
     - 76f0df8
     - 1
     - clock tree (macro leaves of their own, chains regrouped by leaf)
     - +7.2
     - 0
     - +7.1
     - not routed
     - not routed
     - 2,946 hold buffers
     - `closure.rst`
   * - cts-b
     - 76f0df8
     - 1
     - clock tree (BUFx12 macro leaves, -balance_levels)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 2,535 hold buffers
     - `closure.rst`
   * - grt-a
     - 76f0df8
     - 1
     - global route from cts-a, estimated parasitics
     - -17.5
     - -170
     - +4.5
     - 0
     - not routed
     - not read
     - `closure.rst`
   * - route-a
     - 76f0df8
     - 1
     - detailed route of grt-a, extracted, no ECO
     - +2.8
     - 0
     - -14.6
     - 0
     - 0 (router)
     - not read
     - `closure.rst`
   * - base-3
     - 70c8294
     - 1
     - detailed route (clean run of make signoff, stopped before its ECO)
     - +1.5
     - 0
     - -3.6
     - 0
     - 0 (router)
     - not read
     - `base3.rst`
   * - drt-adj
     - 89115dc
     - 1
     - base-3's global route again with capacity by layer, first detailed iteration only
     - not read
     - not read
     - not read
     - 0
     - 15,123 after iteration 0 (base-3: 19,698)
     - not read
     - `base4.rst`
   * - eco-vt
     - 4ed0511
     - 1
     - ECO stage on base-3's routed database, stopped before its detailed route
     - not read
     - not read
     - +1.2 (flow, SS and FF, scan_en free)
     - not routed
     - not routed
     - 20 hold and 3 setup swaps, 77 cells to place
     - `base4.rst`
   * - eco-margins
     - d59e9e8
     - 1
     - ECO stage on base-3's routed database, hold margins by path class, stopped before its
       detailed route
     - not read
     - not read
     - +1.2 on a port path (flow, SS and FF, scan_en free)
     - not routed
     - not routed
     - 13 hold and 3 setup swaps, 9 port endpoints short
     - `base4.rst`
   * - port-hold
     - 0a47520
     - 1
     - port-path hold step alone on base-3's global route
     - not read
     - not read
     - no port path below 22
     - not read
     - not routed
     - 156 buffers
     - `base4.rst`
   * - base-4
     - 4ed0511
     - 1
     - detailed route (clean run of make signoff, its ECO and sign-off not finished when
       recorded)
     - +14.2 (flow)
     - 0
     - +4.1 (flow, SS and FF)
     - 0
     - 0 (router)
     - 22,177 (52%) at global route
     - `base4.rst`
   * - base-5
     - 190a3f7
     - 1
     - ECO (clean run of make signoff, stopped in the ECO's detailed route)
     - +8.6 (flow)
     - 0
     - +4.7 (flow, SS and FF)
     - 0
     - 0 (router) after the route stage; the ECO's route stalled at 455
     - 21,749 (51%) at global route
     - `base5.rst`
   * - macro-level
     - 44b0f3b
     - 1
     - clock tree stage on base-5's placed database, macro leaves one level up
     - +7.4 (flow)
     - 0
     - +6.6 (flow)
     - not routed
     - not routed
     - 2,082 hold buffers (base-5: 2,519)
     - `base5.rst`
   * - eco-incremental
     - ffea411
     - 1
     - ECO stage on base-5's routed database, changed nets routed again
     - +8.6 (flow)
     - 0
     - +4.5 (flow, SS and FF)
     - not read
     - 0 (router) after 5 iterations
     - 3 port-path buffers, 5 nets
     - `base5.rst`
   * - base-6
     - c937a18
     - 1
     - sign-off (clean run of make signoff, SIGNOFF PASS); the project's check-layout failed
       one item on a stale expectation in the run and passes with commit e901b69
     - +22.0
     - 0
     - +4.6
     - 0
     - 0
     - 21,494 (51.3%; sign-off's cell and macro areas)
     - `base6.rst`
   * - base-6, revision part
     - c937a18
     - 1
     - revision's global route: stopped by overflow (3 at the machine state memory's pin edge)
     - +19.0 (placement)
     - 0
     - +9.8 (placement)
     - 3
     - not routed
     - 21,709 (56%)
     - `revision_b.rst`
   * - revision-north-share
     - the commit that adds this row
     - 1
     - revision's global route, on base-6's final database
     - +2.95 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - not routed
     - 21,710 (56%)
     - `revision_b.rst`
   * - base-7
     - 7308c75, then 193acfb from the ECO on
     - 1
     - sign-off (make signoff, SIGNOFF PASS with the lock compared; every project check
       passes in the run); part 1 stopped in the ECO with DRT-1231, part 2 of the next
       commit reused the stages through detailed routing by their stamps
     - +22.0
     - 0
     - +4.6
     - 0
     - 0
     - 21,494 (51.3%; sign-off's cell and macro areas)
     - `base7.rst`
   * - base-7, revision part
     - 193acfb
     - 1
     - revision sign-off (SIGNOFF PASS nsol_tile_b); check-revision and scan-shift pass,
       bumps-b-check failed on the committed file's header line only
     - +12.2
     - 0
     - +6.6
     - 0
     - 0
     - 21,498 (56%; sign-off's cell and macro areas)
     - `revision_b.rst`
   * - base-8
     - f021e31
     - 1
     - sign-off (one make signoff from a clean clone, build/ empty, exit status 0 in 2 h 33 min,
       peak 38.1 GB; SIGNOFF PASS with the lock compared; every project check passes in the
       run)
     - +22.0
     - 0
     - +4.6
     - 0
     - 0
     - 21,494 (51.3%; sign-off's cell and macro areas)
     - `base8.rst`
   * - base-8, revision part
     - f021e31
     - 1
     - revision sign-off (make signoff-b after base-8 in the same folder, exit status 0 in 2 h
       51 min, peak 36.5 GB; SIGNOFF PASS nsol_tile_b; check-revision, bumps-b-check and
       scan-shift pass in the run)
     - +12.2
     - 0
     - +6.6
     - 0
     - 0
     - 21,498 (56%; sign-off's cell and macro areas)
     - `base8.rst`
   * - eco1-base
     - this record's commit (ECO script and sign-off configuration); start from base-8
     - 1
     - release 1.1 ECO on base-8's final layout, sign-off of nsol_tile_eco1 (development run,
       not a clean make signoff); 42 cells, 83 own nets, 292 nets rerouted against the goal's
       bound of 135 (missed), route 2,130 s
     - +22.0
     - 0
     - +4.5
     - 0
     - 0
     - 21,501 (51.4%; sign-off's cell and macro areas)
     - `eco1.rst`
   * - eco1-b
     - as eco1-base; start from base-8's revision part
     - 1
     - release 1.1 ECO on revision b's final layout, sign-off of nsol_tile_b_eco1 (development
       run); 42 cells, 83 own nets, 299 nets rerouted against the goal's bound of 135
       (missed), route 2,238 s
     - +12.4
     - 0
     - +7.0
     - 0
     - 0
     - 21,505 (56%; sign-off's cell and macro areas)
     - `eco1.rst`
   * - base-9
     - ee9d3e8 (stages), c9e077b (sign-off)
     - 1
     - release 1.2 sign-off (make final views, then make signoff in the same clean clone,
       which redid no stage; 2 h 14 min to the views, peak 38.1 GB; SIGNOFF PASS with the
       lock compared; every project check passes in the run)
     - +22.2
     - 0
     - +3.5
     - 0
     - 0
     - 21,447 (51.2%; sign-off's cell and macro areas)
     - `base9.rst`
   * - base-9, revision part
     - d3d0e74
     - 1
     - release 1.2 revision sign-off (make final_b views_b, then make signoff-b in the same
       clone, which redid no stage; 1 h 20 min to the views, peak 35.1 GB; SIGNOFF PASS
       nsol_tile_b with the lock compared; check-revision, bumps-b-check and scan-shift pass
       in the run)
     - +5.6
     - 0
     - +6.4
     - 0
     - 0
     - 21,455 (56%; sign-off's cell and macro areas)
     - `base9.rst`
   * - base-9, both outlines
     - 4dd8d98
     - 1
     - make signoff-all in the same clone, which redid no stage (1 h 7 min, peak 15.3 GB;
       SIGNOFF PASS for both, release bars 29 and 30 passed, every project check passes);
       make slack-residual on both layouts reads 0.00 ps everywhere
     - +22.2, +5.6
     - 0
     - +3.5, +6.4
     - 0
     - 0
     - as base-9 and its revision part
     - `base9.rst`
   * - base-10
     - 80d81f1 (stages), c120e68 (sign-off)
     - 1
     - release 1.3 sign-off (make final views, then make signoff in the same clean clone,
       which redid no stage; 2 h 9 min to the views, peak 38.2 GB; SIGNOFF PASS with the
       lock compared, release bars 29 passed; every project check passes in the run)
     - +3.8
     - 0
     - +4.1
     - 0
     - 0
     - 21,484 (51.3%; sign-off's cell and macro areas)
     - `base10.rst`
   * - base-10, revision part
     - 80d81f1 (stages), c120e68 (sign-off)
     - 1
     - release 1.3 revision (make final_b views_b, 2 h 16 min, peak 37.7 GB; make signoff-b:
       SIGNOFF FAIL nsol_tile_b, clocks port_skew/func/SS/clk 58.814 ps against 58.8 ps;
       check-revision, bumps-b-check and scan-shift pass)
     - +1.1
     - 0
     - +4.2
     - 0
     - 0
     - 21,492 (56%; sign-off's cell and macro areas)
     - `base10.rst`
   * - base-10, revision part, second layout
     - f6149cd
     - 1
     - release 1.3 revision laid out again from global route, with a leaf buffer of its own
       for the one register on a branch net of the tree (make signoff-b, which redid global
       route and every later stage, 2 h 11 min; SIGNOFF PASS with the record written,
       release bars 30 passed; check-revision, bumps-b-check and scan-shift pass)
     - +8.3
     - 0
     - +3.8
     - 0
     - 0
     - 21,496 (56%; sign-off's cell and macro areas)
     - `base10.rst`
   * - repeat-1.3
     - 68e0712
     - 1
     - release 1.3 base laid out again from an empty build folder and signed off with the
       later bench checks (make views, then make signoff; SIGNOFF PASS, release bars 29
       passed, gatesim 24 of 24; every project check passes; not bit-identical to base-10)
     - +4.3
     - 0
     - +4.0
     - 0
     - 0
     - 21,484 (51.3%; sign-off's cell and macro areas)
     - `repeat13.rst`
   * - repeat-1.3, revision part
     - f290186
     - 1
     - release 1.3 revision laid out again from that base (make signoff-b, 3 h 4 min;
       SIGNOFF PASS, release bars 30 passed, gatesim 24 of 24; check-revision,
       bumps-b-check and scan-shift pass)
     - +6.4
     - 0
     - +3.7
     - 0
     - 0
     - 21,496 (56%; sign-off's cell and macro areas)
     - `repeat13.rst`
