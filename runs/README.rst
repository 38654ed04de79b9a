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
