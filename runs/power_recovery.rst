Power recovery
==============

Release 1.4 (commit 055354b) is signed off at both levels but takes more
power than release 1.3: 12.468 mW a slice and 104.05 mW for the block. This
run breaks that power down, recovers what the breakdown shows can be taken
back, and measures each step with sign-off's own power check on the routed
layout (``signoff run --only power``). Trials T5 to T9 add the top's clock
balance for ``clk``'s spread and mend what the whole sign-off of both levels
found; T11 is what release 1.5 builds.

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
   * - T5
     - T4 and the top's clock balance on the global routes: each clock gate,
       then each leaf buffer, sized and set in threshold voltage for its
       registers' mean arrival
     - 12.220 (T4's slice)
     - not run
     - whole sign-off of T4's slice: electrical failed, 147 pins at up to
       430 ps against 320 ps
     - sign-off timing alone: +58.3 / +11.9
     - ``clk``'s spread 19.7 ps and mean 374.8 ps at the slow corner in
       sign-off's timing alone; the recovery had left an INVx1 on a net of
       35 loads in the slice
   * - T6
     - T5, the recovery keeping every edge it drives within 240 ps
     - 12.221
     - not run
     - sign-off PASS, +66.2 / +9.6
     - not run whole
     - the slice's hold, +9.6 ps on a path from ``desc_col_first[3]``, is
       under the floor of 10 ps; the top rebuilt on the new slice views
       came out at 25.4 ps of spread in the flow's view
   * - T7
     - T6 (slice) and the balance over every buffer and gate of the top's
       register tree, root first, in two rounds
     - 12.221 (T6)
     - 2.953
     - T6's
     - sign-off +74.3 / +13.1
     - spread 17.2 ps, mean 376.0 ps (sign-off); the tree's clock network
       took 1.040 mW against T4's 0.945
   * - T8
     - T7 and the slice's input ports' hold padded to 16 ps on the global
       routes
     - 12.221
     - not judged
     - sign-off PASS, +66.1 / +11.5
     - not judged
     - 189 slice hold buffers (4 more); the top rebuilt on the new views
       failed sign-off's electrical check: repair had removed
       ``req_bin[9]``'s port buffer
   * - T9
     - T8 and the top's port buffers put back after the global routes'
       repair
     - 12.221
     - 2.936
     - as T8
     - sign-off +52.0 / +12.2
     - spread 22.7 ps, mean 369.6 ps (sign-off); the slices' least early
       budget margin 3.8 ps at the fast corner (``u_slice_6``'s
       ``scan_in[0]``), under the 4 ps kept, since the slice's own input
       padding took its view's hold checks below what the top delivers
   * - T10
     - T9 and a delay cell before each slice input reached less than 8 ps
       after the slice's mean port arrival, as the top estimates it
     - 12.221
     - not judged
     - as T8
     - not judged
     - one cell; the estimate of the mean stood some 8 ps short of flat
       timing's, so the limit went to 16 ps
   * - T11
     - T10 at 16 ps
     - 12.221
     - 2.933
     - as T8
     - sign-off PASS, +51.9 / +12.2
     - ten cells; spread 22.1 ps, mean 367.6 ps; least early budget margin
       +4.7 ps (``u_slice_4``'s ``scan_in[0]``), least late +89.6 ps; block
       102.10 mW; 412 top hold buffers, 37 at scan inputs only, over the
       goal of 338; release 1.5 builds this

Setup and hold in the table are the flow's own figures after routing
(slow and fast corner, extracted parasitics), not sign-off's. In T1 the
slice's worst path ran from ``u_bin_walk`` to the descriptor FIFO's read
pointer, 831 ps of logic, at +33 ps with the flow's repair margin of 15 ps;
at 45 ps it came out at +55 ps. The block's figure with T3's slices would be
8 x 12.219 + 1.4 + 2.848 = 101.99 mW, an estimate from the two power runs,
since the top's power run takes each slice at release 1.4's figure. With
T4's it would be 8 x 12.220 + 1.4 + 2.863 = 102.02 mW. T4's breakdowns are
in ``excerpts/power_recovery_t4_slice.txt`` and ``_top.txt``.

T11's breakdowns, from its whole sign-off runs, are in
``excerpts/power_recovery_t11_slice.txt`` and ``_top.txt``. Against release
1.4 the slice's clock network fell from 0.694 to 0.623 mW and its registers
from 0.787 to 0.615 mW; the top's registers fell from 1.13 to 1.09 mW and
its clock network rose from 0.92 to 1.01 mW with the clock balance.

T3's breakdowns are in ``excerpts/power_recovery_t3_slice.txt`` and
``_top.txt``. The render gate's registers fell from 0.222 to 0.041 mW, the
skid register's from 0.045 to 0.005 mW, and the top's leakage from 0.032 to
0.015 mW.

Clock balance
-------------

``flow/binner/clock_balance.tcl`` runs first on the top's global routes.
After the tree the leaves were tight (their registers within 3 ps) but lay
apart: in T4's routed top the return queue's gated leaves came up to 18 ps
after the mean arrival and free leaves near the tree's west root up to
16 ps before it. Every buffer and clock gate of the register tree, from the
root down, tries the sizes and both threshold voltages and keeps the one
that brings its registers' mean arrival nearest the mean of all 2,720 (a
change must gain 1 ps, and the clock edge at its registers stays within
60 ps). The primitive input's two gates keep RVT and change only in size.
The first version (T5) set only the gates and the leaf buffers; on T6's
rebuilt top its leaves grew to BUFx16f under a BUFx4f, whose registers then
came 12 ps late. The global routes' view of a leaf stood up to 9 ps from
extraction's, so the balanced spread there is not the routed one: in T11 the
global routes read 30.6 ps after the balance and the routed top 22.1 ps at
sign-off. The tree's buffers grown for the balance cost the top's clock
network some 0.1 mW.

The top's hold buffers
----------------------

T4's top held 254 hold buffers. The tops built on T8's slice views (T8 to
T11) hold about 400: the global routes' own repair puts in 265 before the
clock balance and the second round 114 after it, and 235 of T11's 412 feed
``u_prim_in``'s registers from the north pins (120 in T4). Leaving the
primitive input's branches out of the balance changed the count by one
(411), so that change was not kept; the cause is not found. The count
passes the census's 500 but misses the release's goal of 338
(tb/pending ``top_hold_buffers``).

Open
----

- The balance judges the global routes' parasitics. Run once more in a
  session of its own on T6's routed top with extracted parasitics, it took
  the flow's view of the spread from 25.4 to 13.2 ps, but its size changes
  would need new routing; a round that changes only threshold voltages on
  the routed database, which would not, is not written.
- The review's P2 proposed a recheck of each changed cell's input nets with
  an undo; it is not written. The port budgets and the flow's hold after
  routing cover its failing case.
- The review's P1 asked for the cost of the slice's setup repair to 45 ps
  from a breakdown of both builds; that breakdown was not made.
