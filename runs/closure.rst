Both levels signed off at the 56% outline
=========================================

After the grid fix of run binner_outline (the M4 to M5 vias beside the
memories' pin edges taken out), the slice was laid out again from its grid
stage, the top from synthesis on the new slice views, and both were judged
whole, at commit e9049d8, in a build that kept the slice's synthesis of the
run before it:

.. code-block:: text

   make final-slice
   make signoff-slice          # signoff run signoff/bin_slice.toml --out build/signoff/bin_slice_full
   make routed-views-top final-top
   make signoff-top            # signoff run signoff/binner.toml --out build/signoff/binner_full -D slice_views=build/binner/routed
   make checks
   make flat-timing port-budgets sensor-ir-top sensor-record

Both gave SIGNOFF PASS with every check, the goals included; the excerpts
are ``excerpts/closure_bin_slice_signoff.txt`` and
``excerpts/closure_binner_signoff.txt``. The repeat of every step from a
clean checkout, with the release bars, is run release_1_0.

.. code-block:: text

   SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``bin_slice``
     - ``binner``
   * - setup slack, slow, typical and fast corners
     - +42.5, +208.2 and +257.1 ps
     - +37.3, +158.2 and +222.8 ps
   * - hold slack, slow, typical and fast corners
     - +32.8, +19.7 and +12.4 ps
     - +30.1, +21.0 and +11.1 ps
   * - shift mode setup, slow corner
     - +6.57 ns
     - +6.36 ns
   * - mean clock arrival at the registers, slow and fast corners
     - 214.8 and 109.8 ps
     - 398.9 and 214.4 ps (``clk``), 190.0 and 107.3 ps (``ring_clk``)
   * - clock skew, port skew, clock slew
     - 26.1 ps, 20.0 ps, 27.3 ps
     - 24.8 ps, 14.6 ps, 27.2 ps
   * - die
     - 108.432 x 99.36 um, 10,774 um2 (goal at most 11,350)
     - 465.728 x 242.72 um, 113,042 um2 (goal at most 119,000)
   * - utilization (cells, taps and macros over the core)
     - 57.3% routed, 56.3% placed (``make checks``)
     - 81.6%, the slices counted as macros
   * - cells at synthesis (logic cells)
     - 13,215 (13,211)
     - 6,999 (6,995)
   * - placed cells, without fill, decap and taps
     - 15,530, 2,276 um2
     - 15,921, 2,201 um2
   * - wire length
     - 109,455 um
     - 262,579 um
   * - static drop
     - ``VDD`` 0.22%, ``VSS`` 0.23% (limit 0.6%)
     - ``VDD`` 1.17%, ``VSS`` 1.15% (limit 1.4%)
   * - power, typical corner
     - 12.41 mW, 10.81 mW of it the memories'
     - 104.0 mW, 100.7 mW of it the slices' and the sensor's
   * - DRC, router violations
     - 0, 0
     - 0, 0 (the deck on 235 of 1,175 windows)

All levels together hold 112,683 logic cells at synthesis (sign-off's
``all_levels_cells``) and 140,161 placed cells (8 x 15,530 + 15,921), against
the plan's 174,000.

The top's global route was over the adjusted capacity by 36 tracks, on M3,
M5, M6 and M7, every such edge with free tracks left; detailed routing ended
without violations. The top holds 1,746 hold buffers, against 3,811 in run
binner_routed.

Project checks
--------------

.. code-block:: text

   PASS scan-sim-slice        47 s  scan-sim-slice: PASS, both chains shift on the placed and the routed netlist
   PASS scan-sim-top          44 s  scan-sim-top: PASS, all 18 chains shift, chain 17 on ring_clk and the others on clk
   PASS reset-sim             18 s  reset-sim: PASS, no control output unknown after either reset
   PASS alarm-path-top        18 s  alarm_path: PASS, an alarm on the pin in the cycle after edge n reaches sens_alarm after edge n + 2 and is sampled at edge n + 3
   PASS slvt-slice             3 s  slvt_share: 3.2% (456 of 14196 cells), limit 35%
   PASS slvt-top               3 s  slvt_share: 5.8% (565 of 9702 cells), limit 35%
   PASS utilization-slice      3 s  utilization: 56.3% (cells 2226 um2, macros 3652 um2, core 10444 um2), target 56%
   7 passed, 0 failed

   flat-timing: SS func setup 34.1 ps (tns 0.0) hold 26.9 ps (tns 0.0) PASS
   flat-timing: SS shift setup 6360.4 ps (tns 0.0) hold 26.9 ps (tns 0.0) PASS
   flat-timing: FF func setup 222.8 ps (tns 0.0) hold 11.1 ps (tns 0.0) PASS
   flat-timing: FF shift setup 6677.9 ps (tns 0.0) hold 11.1 ps (tns 0.0) PASS
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners

   port-budgets: SS desc_*           worst late margin  104.7 ps at u_slice_0/desc_d0[0], early   47.0 ps at u_slice_1/desc_x0[10]
   port-budgets: SS list_*           worst late margin  134.4 ps at u_slice_0/list_valid, early   55.7 ps at u_slice_6/list_data[58]
   port-budgets: SS PASS
   port-budgets: FF PASS
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners

   sensor_ir: u_sensor/VDD 4.82 mV, 0.689% of 0.700 V (pin at 0.695176 V)
   sensor_ir: u_sensor/VSS 5.14 mV, 0.734% of 0.700 V (pin at 0.005137 V)
   sensor_ir: PASS worst 0.734% (at most 1.00%)

In the flat design the slices' registers are clocked 6.3 to 26.4 ps after
the top's at the slow corner (381.0 to 425.2 ps), and the least port budget
margin at the slow corner is +104.7 ps, against -74.9 ps in run flat_timing.
The sensor's record is run sensor.

Not run
-------

This run was not from a clean checkout: the slice's synthesis was taken from
the build of the run before, whose inputs had the same content. The deck
covers a fifth of the top's windows, as sign-off draws them.
