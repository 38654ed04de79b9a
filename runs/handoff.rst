Hand-off and read-back
======================

``make handoff`` was run on the routed slice and the routed top of the
``flat_timing`` record, with both whole sign-off runs in place, and
``make handoff-check`` then read every file back. The stamps of both levels
were current, so no stage was built again. The slice's views were written
once more under their new stamp and came out identical to the top's copy,
which was therefore kept, and the top was not rebuilt.

The views and parasitics took about a minute, and the reports about four,
most of it in ``make flat-timing`` and ``make port-budgets``. A second
``make handoff`` did nothing but list the files. ``make -n handoff`` in a
checkout with an empty build folder listed the slice's and the top's whole
flows ahead of the files.

Both sign-off runs had read exactly the files handed off (the top's 14, the
slice's 4). The top's run stands at FAIL on its VSS drop and the slice's at
PASS, and the reports were handed off as they are.

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - flat timing
     - PASS, +4.7 ps setup and +1.4 ps hold at worst
   * - slice port budgets
     - FAIL at SS, PASS at FF (open item)
   * - drop at the sensor's supply pins
     - PASS, 0.903% (VDD)
   * - top's static drop
     - VDD 1.36%, VSS 4.54% against 1.4% (open item)

Read-back
---------

``make handoff-check`` printed 43 lines, each PASS, in 50 s. Some of them:

::

   handoff_check: binner.lef PASS binner BLOCK 503.96 x 245.96 um, 380 signal pins, supplies VDD VSS
   handoff_check: binner_slow.lib PASS 380 pins of binner as in its LEF
   handoff_check: bin_slice_slow.lib PASS 215 pins of bin_slice as in its LEF
   handoff_check: binner.v PASS 18366 instances at slow, 8 of bin_slice, 1 of droop_temp_sensor
   handoff_check: binner_SS.spef PASS 19278 nets, 0 loaded drivers unannotated
   handoff_check: bin_slice_budgets.sdc PASS clocks clk
   handoff_check: binner.gds PASS bin_slice instances: 8, expected 8, its layout 117.99 x 100.98 um on 34 layers (LEF 117.99 x 100.98 um)
   handoff_check: binner.gds PASS droop_temp_sensor instances: 1, expected 1, an empty cell, merged at chip level
   handoff-check: 43 passed, 0 failed

Each planted fault failed the check:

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

The SPEF files are the router's extraction. Their total capacitance is 6.7%
above sign-off's extraction on the top and 9.0% on the slice. The read-back
proves that every driver with loads is annotated, and does not compare
values. The top's timing model leaves out the exceptions between ``clk`` and
``ring_clk``, as the router warned while writing it. These paths start and
end inside the block, so no arc of the model carries them. The model is
read and its pins are compared, but its arcs are not checked against the
top's own timing.
