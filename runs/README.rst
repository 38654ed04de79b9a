Runs
====

One row per run that decided something. Times in ps at the slow corner unless
stated; area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `lanes_sizing <lanes_sizing.rst>`_
     - bin_slice
     - synthesis (LANES 3 to 6)
     - +1 to +9
     - 0
     - not run
     - not run
     - not run
     - 1,406 to 1,614
   * - `bin_slice_placement <bin_slice_placement.rst>`_
     - bin_slice
     - placement, density 0.50
     - +60.8
     - 0
     - -2.4 (before the tree)
     - not run
     - not run
     - 2,235
   * - `bin_slice_routed <bin_slice_routed.rst>`_, first tree
     - bin_slice
     - clock tree, unbounded skew, memories on leaves
     - +20.1
     - 0
     - +6.3 fast, 3,307 hold buffers at their cap
     - not run
     - not run
     - not recorded
   * - `bin_slice_routed <bin_slice_routed.rst>`_, first build
     - bin_slice
     - GDS and whole sign-off (FAIL: mutants, record)
     - +46.5 (sign-off)
     - 0
     - +18.3 fast (sign-off)
     - 3 tracks over the derated capacity on 3 M6 edges, all with free tracks
     - 0
     - 2,415
   * - `bin_slice_routed <bin_slice_routed.rst>`_
     - bin_slice
     - GDS and whole sign-off (PASS)
     - +50.1 (sign-off)
     - 0
     - +16.3 fast (sign-off)
     - 0
     - 0
     - 2,436
   * - `bin_slice_hold <bin_slice_hold.rst>`_
     - bin_slice
     - GDS (scan restitched by leaf, memory clocks, HB cells, margin 10 ps)
     - +33.9 (flow)
     - 0
     - +13.6 fast (flow); 1,113 hold buffers, 74.2 um2, against 2,693 and 222.0 um2
     - not recorded
     - not run
     - not recorded
   * - `bin_slice_outline <bin_slice_outline.rst>`_
     - bin_slice
     - GDS at 108.432 x 99.36 um and whole sign-off (PASS)
     - +44.8 (sign-off)
     - 0
     - +12.1 fast (sign-off)
     - not recorded
     - 0
     - 2,284
   * - `binner_placed <binner_placed.rst>`_
     - binner
     - placement with setup repair
     - +81.5
     - 0
     - +7.6 (before the tree)
     - trial global route: 6 gcell edges over the adjusted capacity, all with free tracks
     - not run
     - 1,494
   * - `binner_routed <binner_routed.rst>`_
     - binner
     - GDS with the slices, whole sign-off: FAIL on the VSS drop alone (4.54%)
     - +4.7 (sign-off)
     - 0
     - +1.4 (sign-off, fast)
     - global route: 994 tracks over the adjusted capacity on 806 gcell edges, all with free tracks
     - 0 (router and deck)
     - 2,429
   * - `binner_north_buses <binner_north_buses.rst>`_
     - binner
     - placement and global route, three layouts of the north buses
     - not recorded
     - not recorded
     - attempt 1: -91.3 fast
     - attempt 2: 392 tracks on 266 gcell edges; attempt 3: placement's route check failed
     - not run
     - not recorded
   * - `binner_north_buses <binner_north_buses.rst>`_, attempt 4
     - binner
     - skid register in the return path; buses over the middle north
       slices; GDS and whole sign-off (all checks passed but ``levels``,
       whose slice run predated the RTL change)
     - +55.4 (sign-off)
     - 0
     - +6.8 (sign-off, fast)
     - global route: none over the adjusted capacity
     - 0 (router and deck)
     - 2,255
   * - `binner_clock_tree <binner_clock_tree.rst>`_, attempts 1 to 11
     - binner
     - clock tree, chain and hold variants judged at the tree and global
       route, some routed; attempt 9 signed off whole (all checks passed
       but ``levels``)
     - attempt 9: +43.3 (sign-off)
     - 0
     - attempt 9: +12.0 (sign-off, fast)
     - attempts 4 and 5: 12 and 2 tracks; from attempt 6: none
     - 0 (router and deck, attempt 9)
     - attempt 9: 2,154
   * - `binner_clock_tree <binner_clock_tree.rst>`_, attempt 12
     - both
     - clean checkout of commit 8424f96: make signoff passed every part
       (PASS, PASS); not released, one target open
     - slice +42.5, top +42.8, flat +42.5 (sign-off)
     - 0
     - slice +12.4, top +12.0, flat +12.0 (fast)
     - top global route: none over the adjusted capacity
     - 0 (router and deck)
     - slice 2,276, top 2,156
   * - `binner_scan_balance <binner_scan_balance.rst>`_, attempts 1 to 3
     - binner
     - scan segments behind the slice chains, judged at global route and
       routed; attempt 2 signed off whole with the slice's run beside it
       (PASS), renewing the record
     - attempt 1: +59.1 (flow); attempt 2: +46.4 (sign-off)
     - 0
     - attempt 1: +12.5 (flow); attempt 2: +11.9 (sign-off, fast)
     - global route: none over the adjusted capacity
     - 0 (router and deck, attempt 2)
     - attempt 2: 2,168
   * - `binner_outline <binner_outline.rst>`_
     - binner
     - GDS at 465.728 x 242.72 um, whole sign-off: FAIL on drc alone (64 M4.S.2 markers at memory pins, read without the memories' LEFs)
     - +28.1 (sign-off)
     - 0
     - +10.0 (sign-off, fast)
     - global route: 11 to 29 tracks over the adjusted capacity
     - 64 markers (deck)
     - 2,243
   * - `closure <closure.rst>`_
     - both
     - GDS and whole sign-off of both levels after the grid fix (PASS, PASS), project checks
     - slice +42.5, top +37.3, flat +34.1 (sign-off)
     - 0
     - slice +12.4, top +11.1, flat +11.1 (fast)
     - top global route: 36 tracks over the adjusted capacity, all with free tracks
     - 0 (router and deck)
     - slice 2,276, top 2,201
   * - `release_1_0 <release_1_0.rst>`_
     - both
     - clean checkout of commit 967571f: make signoff, then the release runs of both levels (PASS, PASS)
     - as closure
     - 0
     - as closure
     - as closure
     - 0 (router and deck)
     - as closure
   * - `release_1_1 <release_1_1.rst>`_
     - both
     - clean checkout of commit dc654ce: make signoff, then the release runs of both levels (PASS, PASS)
     - slice +42.5, top +55.4, flat +42.5 (sign-off)
     - 0
     - slice +12.4, top +6.8, flat +6.8 (fast)
     - top global route: none over the adjusted capacity
     - 0 (router and deck)
     - slice 2,276, top 2,255
   * - `release_1_2 <release_1_2.rst>`_
     - both
     - clean checkout of commit 8424f96: make signoff, then the release runs of both levels (PASS, PASS)
     - slice +42.5, top +42.8, flat +42.5 (sign-off)
     - 0
     - slice +12.4, top +12.0, flat +12.0 (fast)
     - top global route: none over the adjusted capacity
     - 0 (router and deck)
     - slice 2,276, top 2,156
   * - `release_1_3 <release_1_3.rst>`_
     - both
     - clean checkout of commit 2d3c82f: make signoff, then the release runs of both levels (PASS, PASS)
     - slice +42.5, top +46.4, flat +42.5 (sign-off)
     - 0
     - slice +12.4, top +11.9, flat +11.9 (fast)
     - top global route: none over the adjusted capacity
     - 0 (router and deck)
     - slice 2,276, top 2,168
   * - `bin_slice_clock_tree <bin_slice_clock_tree.rst>`_, slices 0 to 14 and tops A to G
     - both
     - the slice's LVT tree, memory trunk and kept-out list, judged routed
       with the census; the kept slice and top signed off whole with
       ``--record`` (PASS, PASS)
     - slice +70.8, top +75.8, flat +70.8 (sign-off)
     - 0
     - slice +12.7, top +13.0, flat +12.7 (sign-off, fast)
     - global route: none over the adjusted capacity
     - 0 (router and deck)
     - slice 2,242, top 2,113
   * - `release_1_4 <release_1_4.rst>`_
     - both
     - clean checkout of commit 055354b: make signoff, then the release runs of both levels (PASS, PASS)
     - slice +70.8, top +75.8, flat +70.8 (sign-off)
     - 0
     - slice +12.7, top +13.0, flat +12.7 (fast)
     - top global route: none over the adjusted capacity
     - 0 (router and deck)
     - slice 2,242, top 2,113
   * - `power_recovery <power_recovery.rst>`_, trials T1 to T11
     - both
     - T1 to T4 sign-off's power check alone; T6 to T11 whole sign-off with ``--record`` (T11: PASS, PASS)
     - T11 slice +66.1, top +51.9, flat +51.9 (sign-off)
     - 0
     - T11 slice +11.5, top +12.2, flat +11.5 (sign-off, fast)
     - not read
     - 0 (router and deck)
     - slice 2,161, top 2,122
   * - `release_1_5 <release_1_5.rst>`_
     - both
     - clean checkout of commit 7a5a3c4: make signoff, then the release runs of both levels (PASS, PASS)
     - slice +66.1, top +51.9, flat +51.9 (sign-off)
     - 0
     - slice +11.5, top +12.2, flat +11.5 (fast)
     - top global route: none over the adjusted capacity
     - 0 (router and deck)
     - slice 2,161, top 2,122
   * - `eco_alarm_hold <eco_alarm_hold.rst>`_
     - binner
     - alarm hold ECO on release 1.5's routed top, routed, extracted and signed off
     - +51.7 (sign-off)
     - 0
     - +12.2 (fast)
     - not reported by the incremental global route; detailed route 0 violations
     - 0 (router and deck)
     - top 2,124
   * - `release_1_6 <release_1_6.rst>`_
     - all three
     - clean checkout of commit de8aefa: make signoff, then the release runs of bin_slice, binner and binner_alarm_hold (PASS, PASS, PASS)
     - slice +66.1, top +51.9, ECO top +51.7, flat +51.9 (sign-off)
     - 0
     - slice +11.5, top +12.2, ECO top +12.2, flat +11.5 (fast)
     - none
     - 0 (router and deck)
     - slice 2,161, top 2,122, ECO top 2,124
   * - `speed_grade_1200 <speed_grade_1200.rst>`_, S1
     - bin_slice_1200
     - the 1.2 GHz grade's slice at 833 ps, routed, extracted and signed off (PASS)
     - +64.1 (sign-off)
     - 0
     - +10.3 (fast)
     - none after the last pass
     - 0 (router and deck)
     - slice 2,177
   * - `speed_grade_1200 <speed_grade_1200.rst>`_, T1 to T3
     - binner_1200
     - the grade's top: T1 to global routes, T2 routed, T3 routed, extracted and signed off (one goal missed, clk spread)
     - T1 +24.2 (global routes), T2 +51.4 (routed), T3 +63.2 (sign-off)
     - 0
     - T1 +11.3, T2 +7.0, T3 +11.2 (fast)
     - none after the last pass
     - 0 (router and deck)
     - top 2,092
   * - `speed_grade_1200 <speed_grade_1200.rst>`_, T4
     - binner_1200
     - the grade's top with the clock gates on their nearest buffer: routed, extracted and judged by sign-off (every goal met; the spread goal's open row then removed)
     - +52.3 (sign-off)
     - 0
     - +10.2 (fast)
     - none after the last pass
     - 0 (router and deck)
     - top 2,075
   * - `release_1_7 <release_1_7.rst>`_
     - all five
     - clean checkout of commit aedd263: make signoff, then the release runs of bin_slice, bin_slice_1200, binner, binner_1200 and binner_alarm_hold (PASS, PASS, PASS, PASS, PASS; LOCK PASS)
     - grade slice +64.1, grade top +52.3, flat +52.3; 1.1 GHz as release 1.6 (sign-off)
     - 0
     - grade slice +10.3, grade top +10.2, flat +10.2 (fast)
     - none
     - 0 (router and deck)
     - grade slice 2,177, grade top 2,075; 1.1 GHz as release 1.6
   * - `reset_crossings <reset_crossings.rst>`_
     - binner
     - reset crossings ECO on release 1.6's routed top, routed, extracted and signed off (every check but levels, power and ir, which read the slices' runs while those ran again; then passed alone)
     - +51.9 (sign-off)
     - 0
     - +12.1 (fast)
     - not reported by the incremental global route; detailed route 0 violations
     - 0 (router and deck)
     - top 2,131
   * - `reset_crossings <reset_crossings.rst>`_
     - binner_1200
     - reset crossings ECO on the grade's routed top (T4), routed, extracted and signed off (as above; first trial -4.7 ps in the flow's timing before the fanout and isolation buffers)
     - +47.3 (sign-off)
     - 0
     - +10.2 (fast)
     - not reported by the incremental global route; detailed route 0 violations
     - 0 (router and deck)
     - top 2,083
   * - `release_1_8 <release_1_8.rst>`_
     - all seven
     - clean checkout of commit c25a864: make signoff, which judged bin_slice, bin_slice_1200, binner, binner_1200, binner_alarm_hold, binner_reset_crossings and binner_1200_reset_crossings by the release bars (all SIGNOFF PASS; LOCK PASS)
     - ECO tops +51.9 and +47.3; the others as releases 1.5 to 1.7 (sign-off)
     - 0
     - ECO tops +12.1 and +10.2 (fast); the others as releases 1.5 to 1.7
     - ECO tops as run reset_crossings; the others none
     - 0 (router and deck)
     - ECO tops 2,131 and 2,083; the others as releases 1.5 to 1.7
   * - `sensor <sensor.rst>`_
     - binner
     - the sensor's halo, blockage, drop, stacks and alarm on the routed top of run closure
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `function_first <function_first.rst>`_
     - both
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `flat_timing <flat_timing.rst>`_
     - both
     - flat timing and slice port budgets, routed and extracted
     - +4.7 (flat), port budgets -74.9
     - 0
     - +1.4 fast (flat)
     - n/a
     - n/a
     - n/a
   * - `handoff <handoff.rst>`_
     - both
     - hand-off views, parasitics and reports, read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
