Hand-off and read-back
======================

``make handoff`` was run on the routed slice and the routed top of run
closure, with both whole sign-off runs in place (both SIGNOFF PASS), and
``make handoff-check`` then read every file back. The stamps of both levels
were current, so no stage was built again; the slice's views came out
identical to the top's copy, which was kept. ``make signoff`` now runs both
targets after the sign-off runs and the project's checks.

Both sign-off runs had read exactly the files handed off (the top's 14, the
slice's 4), as ``reports/signed_off.txt`` lists them by their sha256:

::

   signed_off: binner sign-off verdict PASS
   signed_off: binner read build/binner/final/binner.gds 1e920c148f75, as build/handoff/binner.gds
   signed_off: PASS binner's sign-off read all 14 files
   signed_off: bin_slice sign-off verdict PASS

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - flat timing
     - PASS, +34.1 ps setup (slow) and +11.1 ps hold (fast) at worst
   * - slice port budgets
     - PASS in all eight positions at both corners, +104.7 ps least late
       margin at the slow corner
   * - drop at the sensor's supply pins
     - PASS, 0.689% (VDD) and 0.734% (VSS)
   * - top's static drop
     - VDD 1.17%, VSS 1.15% against 1.4%, with the drop maps of both rails
       as pictures

Read-back
---------

``make handoff-check`` printed 43 lines, each PASS. Some of them:

::

   handoff_check: binner.lef PASS binner BLOCK 465.728 x 242.72 um, 380 signal pins, supplies VDD VSS
   handoff_check: binner_slow.lib PASS 380 pins of binner as in its LEF
   handoff_check: bin_slice_slow.lib PASS 215 pins of bin_slice as in its LEF
   handoff_check: binner.v PASS 15930 instances at slow, 8 of bin_slice, 1 of droop_temp_sensor
   handoff_check: binner_SS.spef PASS 16844 nets, 0 loaded drivers unannotated
   handoff_check: bin_slice_budgets.sdc PASS clocks clk
   handoff_check: binner.gds PASS bin_slice instances: 8, expected 8, its layout 108.43 x 99.36 um on 34 layers (LEF 108.43 x 99.36 um)
   handoff_check: binner.gds PASS droop_temp_sensor instances: 1, expected 1, an empty cell, merged at chip level
   handoff-check: 43 passed, 0 failed

Each planted fault failed the check, on the hand-off of the first floorplan
(runs flat_timing, binner_routed):

.. list-table::
   :header-rows: 1

   * - fault
     - what the check printed
     - count
   * - ``binner_slow.lib`` cut at 400,000 bytes
     - ``binner_slow.lib FAIL unreadable: Error: 164 ... line 9720, syntax error``
       (timer), and unreadable in the router
     - 25 passed, 2 failed
   * - one ``bin_slice`` instance taken out of the top's GDS
     - ``binner.gds FAIL bin_slice instances: 7, expected 8``
     - 42 passed, 1 failed
   * - ``bin_slice_TT.spef`` removed
     - ``bin_slice_TT.spef FAIL missing or empty``, then unreadable
     - 41 passed, 2 failed

Not checked
-----------

The SPEF files are the router's extraction. On the first floorplan their total capacitance was 6.7%
above sign-off's extraction on the top and 9.0% on the slice. The read-back
proves that every driver with loads is annotated, and does not compare
values. The top's timing model leaves out the exceptions between ``clk`` and
``ring_clk``, as the router warned while writing it. These paths start and
end inside the block, so no arc of the model carries them. The model is
read and its pins are compared, but its arcs are not checked against the
top's own timing.
