Alarm hold ECO
==============

Release 1.6 holds ``sens_alarm`` for eight cycles after each alarm, so that
a power controller that samples it on a slower clock cannot miss a
one-cycle alarm (the specification's Alarm hold ECO chapter). Release 1.5
(commit 7a5a3c4) is frozen: its RTL, scripts and slices stay as they are,
and make still builds its databases. The change is eco/alarm_hold.patch,
which make applies to a copy of the RTL, model and bench, and
flow/binner/eco_alarm_hold.tcl, which edits release 1.5's routed top. The
ECO's top is signed off by signoff/binner_alarm_hold.toml, the top's locked
limits with a frozen table on release 1.5's routed DEF.

The patch
---------

``sensor_if`` gains a three-bit count ``alarm_hold``, loaded with 7 when
``alarm_near`` holds an alarm and counting down to 0, and the port register
``sens_alarm`` takes ``alarm_near`` OR a count that is not 0. The reset
clears the count. The reference model gives ``sens_alarm`` as the OR of its
unheld value over eight edges, and the bench checks it in every cycle of
every run; its new run ``alarm_hold``, the second part of ``sensor``, holds
the cases of the verification chapter.

Synthesis of the patched top, as the top's own, gives 7,226 cells against
7,216 (sign-off's count), with three new registers,
``u_sensor_if.alarm_hold[2:0]``, and nine gates in the cones of the four
changed registers.

The ECO
-------

``make eco-route`` starts from release 1.5's routed top before fill
(``5_2_route.odb``). The script reads the patched netlist, takes the
fan-in cone of each changed register (``sens_alarm``, whose next state
changed, and the three new ones) back to registers and ports, and meets
each net of a cone that is a register's output through buffers and
inverters alone with the routed top's nearest copy of that signal. The
reset, ``alarm_near`` and its inverse came so from the routed top's own
nets (``net9732``, ``_02910_``, ``_04492_``). The other gates were added as
synthesis built them, the new registers as scan flops on ``sens_alarm``'s
clock leaf and scan enable, and the gate that had fed ``sens_alarm``
(``_11980_``) was swept once it drove nothing. Only the new cells were
legalized, with every other cell locked, and the script fails if a start
cell moved. The new flops joined chain 16 at its link nearest the
register, between ``sens_alarm`` and ``u_stat_cross.hold[46]``, which makes
the chain 1,531 flops long and inverting. The touched nets lost their wires
and were routed again; the flow's own fill, final report and GDS steps then
ran under a flow variant of their own.

.. code-block:: text

   eco: added u_sensor_if.alarm_hold\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
   eco: added eco_11726_ AO32x1_ASAP7_75t_R
   eco: removed _11980_ AND2x2_ASAP7_75t_R
   eco: scan link u_sensor_if.sens_alarm$_SDFF_PP0_ to u_stat_cross.hold\[46\]$_DFFE_PP_
   eco: hold routed u_sensor_if.alarm_near$_SDFF_PP0_/D 9.8 ps
   eco: hold with delay cells u_sensor_if.alarm_near$_SDFF_PP0_/D 21.7 ps
   eco: added hold10383 HB1xp67_ASAP7_75t_R
   eco: hold buffers 1
   eco: 13 cells added, 1 removed, 22 nets touched

What failed on the way
----------------------

The first layout timed hold only at the new inputs, on the global routes'
estimate with both corners loaded, where all stood above 20 ps. The final
report then read +9.7 ps at the fast corner on ``alarm_near``'s data input,
against +12.8 ps in release 1.5: the three new sinks on leaf
``clknet_leaf_41_clk`` delay its clock by 1.2 ps, and that input comes from
the sensor's pin, whose earliest output time is 0 ps. The same estimate had
read it at 20.2 ps. The script now extracts the routed wires and times
hold at the fast corner alone, as sign-off does, at the new inputs, at every
register on the leaf and at the chain's next flop, and puts a delay cell
before each input under 12 ps; ``alarm_near``'s input then read 21.7 ps.

The review found that the swept gate's input nets kept their wires to where
its pins stood, on the spot where the new gates are placed (design review,
E9): every net that loses a pin is now routed again, 22 nets in all
against 21. It also found that the project's alarm path check, which held
every path from the pin to exactly two flip-flops, fails on the count's
path (E1); the check now lets a path through the hold's registers be
longer, as long as the shortest holds exactly two.

A first sign-off of the ECO's top (without the bench groups) passed frozen,
equivalence, RTL comparison and slack, but failed power and drop: its copy
held release 1.5's bench, which failed the workload run on the held
``sens_alarm``. A whole run with the patched bench then failed only
``levels``, since no run of the slice in that build had judged the slice's
GDS that the top read; with ``levels`` failed, it recorded the top's power
without the slices (4.34 mW). Its power and drop were renewed by
``--only levels,power,ir --record`` after a slice run of the same GDS
(102.107 mW, 1.15%).

``make signoff`` of commit 661d87f passed every part but one: the sensor's
drop check on the ECO's top compared the DEF with the first DEF that the
sign-off run lists, which in a run with a frozen table is the start's, and
so read release 1.5's DEF (6827fb0c...) against release 1.6's (466750ff...).
The check now takes the run's hash of its own DEF by path (commit de8aefa),
and release 1.6 was built and judged again from that commit.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.5's top
     - release 1.6's top
   * - setup at SS, top
     - +51.9 ps
     - +51.7 ps
   * - hold at FF, top
     - +12.2 ps
     - +12.2 ps
   * - ``alarm_near``'s data input, hold at FF
     - +12.8 ps
     - +21.7 ps (ECO script)
   * - ``sens_alarm``, output setup SS / hold FF
     - +106.8 / +108.3 ps
     - +100.7 / +111.2 ps
   * - placed cells, hold buffers
     - 14,849, 412
     - 14,861, 413
   * - chain 16
     - 1,528, not inverting
     - 1,531, inverting

Frozen figures, from the ECO's sign-off, against its goals:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - measured
   * - cells moved
     - 0
     - 0
   * - cells added
     - at most 40
     - 13 (3 flops, 9 gates, 1 delay cell)
   * - cells removed
     - at most 5
     - 1 (``_11980_``)
   * - cells resized
     - none set
     - 0
   * - nets rerouted
     - at most 80
     - 23
   * - new hold buffers
     - at most 10
     - 1 (the script fails above 10)

The pictures ``pictures/eco_alarm_hold_before.png`` and ``_after.png``
(``make picture-eco``) show the area beside ``sens_alarm``'s register, with
the changed register and the removed gate marked before and the added
cells marked after. The window is x = 190 to 215 um and y = 100 to 112 um
of the die, 465.7 um wide: the spine's south rows just west of the sensor,
whose west edge stands at x = 222.9 um, outside the window. The outlined,
hatched box along the window's lower edge is the north end of
``u_slice_1``, the second slice from the west in the south row, whose edge
runs at y = 103.36 um. The pictures carry no scale; the window is 25 um
wide.

.. image:: pictures/eco_alarm_hold_after.png
   :width: 70%

Sign-off
--------

In run release_1_6, ``make signoff`` and ``signoff run
signoff/binner_alarm_hold.toml --release`` gave SIGNOFF PASS for the ECO's
top; the excerpt of the release run is
``excerpts/release_1_6_binner_alarm_hold.txt``. Its checks read the ECO's
netlist, DEF and GDS, the patched top's synthesized netlist (equivalence) and
the patched RTL (comparison with the RTL, the bench, coverage and mutants).
One mutant fell in the new logic, the hold's reload value with bit 2
inverted, and the bench's ``sensor`` run caught it. ``make eco-checks`` on
the ECO's top passed the scan shift simulation against
tests/cases/scan_chains_top_alarm_hold.txt, the four-state reset
simulation of the patched bench, the alarm path with the hold's registers,
the census (413 hold buffers), the north buses, flat timing (+51.9 ps
setup at SS, +11.5 ps hold at FF), the port budgets (+89.6 ps late at SS,
+4.6 ps early at FF) and the sensor record (drop 0.733% at the sensor's
pins).
