Power recovery
==============

Release 1.4 (commit 055354b) is signed off at both levels but takes more
power than release 1.3: 12.468 mW a slice and 104.05 mW for the block. This
run breaks that power down, recovers what the breakdown shows can be taken
back, and measures each step with sign-off's own power check on the routed
layout (``signoff run --only power``). It has not reached a whole sign-off,
so release 1.4 stays the released design.

Breakdown
---------

``make power-breakdown-slice`` and ``make power-breakdown-top`` read a
sign-off run's power table and the routed netlist. Release 1.4's are in
``excerpts/power_recovery_1_4_slice.txt`` and ``_top.txt``. The activity is
the workload run's, at the typical corner with zero cell delays. Of the
slice's 12.468 mW, 10.8 mW are the fixed memory figures. Leakage is
0.0045 mW, so a change of threshold voltage can save almost nothing. The
registers take 0.787 mW and a register costs 1.36 uW when clocked every
cycle, so their power follows the clock gates:

.. code-block:: text

   registers by clock gate                   flops    int mW  total mW  uW per flop
   u_binning_gate.u_icg                       2240    0.3446    0.3579        0.160
   u_render_gate.u_icg                         515    0.2201    0.2217        0.430
   (no gate)                                   152    0.2059    0.2072        1.363

The render gate was open in a third of the workload's cycles, while each
slice streams about an eighth of the render pass: it stayed open while a read
waited for buffer room and while buffered words waited for their grant. The
top's skid register was clocked in 45% of the cycles (0.606 uW a register),
though ``ret_ready`` never falls in the workload.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - slice mW
     - top's own cells mW
     - slice setup / hold, flow
     - top setup / hold, flow
     - note
   * - release 1.4
     - none
     - 12.468
     - 2.899
     - +65.9 / +13.2
     - +65.9 / +10.8
     - signed off at +70.8 / +12.7 and +75.8 / +13.0
   * - T1
     - render gate enable, skid register load
     - 12.277
     - 2.908
     - +33.2 / +10.6
     - +64.3 / +3.7
     - 263 top hold buffers; the top's logic took 0.08 mW more in its new placement
   * - T2
     - T1 and entry gates on the descriptor FIFO and the output buffer
     - 12.168
     - not run
     - +35.3 / +10.4
     - not run
     - placed utilization 54.5%, below 55.5%, since 824 hold multiplexers went; not kept
   * - T3
     - T1, the output buffer's entry gates, threshold voltage and drive
       recovery at both levels, slice setup repaired to 45 ps
     - 12.219
     - 2.848
     - +55.0 / +11.0
     - +57.8 / +9.4
     - 356 and 2,217 cells to RVT, 789 and 2,460 to a smaller drive; placed utilization 55.7%; 185 slice and 350 top hold buffers

   * - T4
     - T3, with the other loads of the ports' cones kept out of the
       recovery (review finding P2)
     - 12.220
     - 2.863
     - +60.8 / +11.9
     - +52.2 / +13.7
     - 287 and 2,083 cells to RVT, 530 and 2,076 to a smaller drive; placed utilization 55.7%; 185 slice and 254 top hold buffers, 25 of them at scan inputs only; the placed slice proved equal to the RTL

Setup and hold in the table are the flow's own figures after routing
(slow and fast corner, extracted parasitics), not sign-off's. In T1 the
slice's worst path ran from ``u_bin_walk`` to the descriptor FIFO's read
pointer, 831 ps of logic, at +33 ps with the flow's repair margin of 15 ps;
at 45 ps it came out at +55 ps. The block's figure with T3's slices would be
8 x 12.219 + 1.4 + 2.848 = 101.99 mW, an estimate from the two power runs,
since the top's power run takes each slice at release 1.4's figure. With
T4's it would be 8 x 12.220 + 1.4 + 2.863 = 102.02 mW. T4's breakdowns are
in ``excerpts/power_recovery_t4_slice.txt`` and ``_top.txt``.

T3's breakdowns are in ``excerpts/power_recovery_t3_slice.txt`` and
``_top.txt``. The render gate's registers fell from 0.222 to 0.041 mW, the
skid register's from 0.045 to 0.005 mW, and the top's leakage from 0.032 to
0.015 mW.

Open
----

- The top's hold: T3 left 350 hold buffers against at most 338 and +9.4 ps in
  the flow's view at the fast corner, with 95 of them in ``u_range_calc`` and
  66 in ``u_ret_merge``. T4, which keeps the ports' side loads out of the
  recovery, came out at 254 and +13.7 ps, but no sign-off has judged it.
- ``clk``'s spread at the top: not yet worked on. In T1 it was 30.4 ps in the
  flow's view at the slow corner, from the ungated registers at 14.9 ps
  before the mean to the return queue's entry 7 at 15.5 ps after it.
- No whole sign-off has run on T3, so equivalence, the gate-level bench,
  timing with 5% OCV, port budgets, flat timing and the layout checks are not
  judged. The bench, coverage and mutants passed on the new RTL at both
  levels, with the same four survivors as release 1.4.
