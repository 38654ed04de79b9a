1.2 GHz speed grade
===================

The grade is the block at a ``clk`` period of 833 ps, with release 1.6's
function on release 1.5's footprint (the specification's 1.2 GHz speed grade
chapter). Make builds it in a copy of the checkout under
``build/grade_1200``: the alarm hold patch applied, the grade's functional
constraints from ``constraints/grade_1200`` in place of the 1.1 GHz ones,
and the settings of ``flow/grade_1200`` appended to each level's. The runs
below were made from the working tree between commits 386137d and 5cb3381,
T3 and its checks with 5cb3381's scripts, and T4 with commit 8fb7976's
scripts (its checks with 7632dd6's); the figures come from the flow's own
timing (slow corner for setup, fast for hold, each alone) unless sign-off is
named. Release 1.7 rebuilt both levels from a clean checkout
(runs/release_1_7.rst).

The slice
---------

The slice closed at 833 ps with the 1.1 GHz scripts and settings and no
change. Synthesis met the period by its estimate with 2 ps to spare, as it
met 909 ps, with 12,658 cells against 12,599. Repair, the tree and the
power recovery then left more margin than the goal needs.

.. list-table::
   :header-rows: 1

   * - slice, run S1
     - setup
     - hold
     - other
   * - placement
     - +32.1 ps
     -
     - 55.7% placed (project's measure), SLVT 4.7% of 13,500 cells
   * - tree
     - +62.1 ps
     - +10.5 ps
     -
   * - global routes
     - +50.1 ps
     - +10.5 ps
     - no overflow after the last pass
   * - routed
     - +59.5 ps
     - +10.5 ps
     -
   * - sign-off, ``--record``
     - +64.1 ps
     - +10.3 ps
     - SIGNOFF PASS, 29 checks; 13.332 mW at TT; drop 0.33%; frozen
       ports, pins, pin order and outline kept

The worst setup paths run from ``u_bin_test``'s test registers to
``u_hit_pack``'s storage, as at 1.1 GHz, and the worst hold is a scan link
inside ``u_bin_test`` (``test_mask[5]`` to ``test_mask[4]``'s scan input).
The recovery floor stayed at 60 ps, and the slice's power meets its goal of
13.60 mW at it. The census (``make cell-census-slice-1200``, in release 1.7's
``make signoff``) counts 277 hold buffers, 16 of them ending only at scan
inputs, against the 560 that the slice may hold.

The top
-------

Three layouts of the grade's top were made on the grade slice's views.

T1 took the 1.1 GHz settings. At the global routes setup was +24.2 ps and
hold +11.3 ps. The stage's own repair, which runs before the project's
hook balances the tree, put in 437 hold buffers against a tree with 92.4 ps
of spread (416.2 to 508.6 ps at the slow corner); the balance then brought
the spread to 40.4 ps and a second round added 42 more. The late end was
the return queue's entry gates, already at ICGx5, whose registers spread
over some 105 um below the ``ret_*`` pins, as in release 1.5.

T2 skipped the stage's own repair (``SKIP_INCREMENTAL_REPAIR``): the hook
repairs slews and loads, balances the tree, then repairs setup and hold.
The global routes read +42.0 ps and +11.5 ps. Routed, setup was +51.4 ps and
hold +7.0 ps: ``prim_data[52]`` into ``u_prim_in.spare[52]``, which the
global routes had at +18.1 ps. Timed on both parasitics, the port's wire and
its delay cell came 8.7 ps faster extracted, and the register's clock
1.8 ps later against the reference register. The census counted 395 hold
buffers. The routed-hold step (``flow/binner/routed_hold.tcl``), run alone on
T2's database, moved 16 delay cells to slower threshold voltages and took
the worst hold to +9.3 ps, the rest being a port buffer already RVT.

T3 took the input hold round of the global routes to the north inputs
alone at 25 ps, so that the south scan links into the slices (review, G1)
keep the stage's margin, and ran the routed-hold step after detailed
routing. Routed, setup was +52.3 ps and hold +11.5 ps; the step found one
endpoint below 12 ps and no cell to move on it.

T4 took T3's settings and, before the balance, moved each clock gate of the
top's register tree to the buffer of its own level nearest it where that is
more than 20 um nearer than its own (``CLOCK_GATE_PARENT_GAIN``, in
``flow/binner/clock_balance.tcl``). Read on T3's routed database at the fast
corner, ``clk`` reached the top's registers from 205.2 to 244.1 ps. The late
end was six of the return queue's 16 entry gates, ``g_entry[4]`` to ``[7]``,
``[9]`` and ``[15]``: they stand at x = 237 to 244 um, beside the other ten,
but the tree builder had clustered them with sinks to the east on
``clkbuf_leaf_2_clk`` at x = 295 um, 60 to 73 um of wire that brought their
clock pins to 153.6 ps against 133.5 ps for their neighbours on
``clkbuf_leaf_1_clk`` and ``clkbuf_leaf_0_clk``, 6 to 30 um away. Their 444
registers came 13 to 27 ps after the mean, and the entries' data inputs,
which the slices' list outputs feed, took 105 hold buffers against them. The
move hung five of them on ``clkbuf_leaf_1_clk`` (29 um) and ``g_entry[9]`` on
``clkbuf_leaf_0_clk`` (5.9 um), and no other gate. Before the balance the
spread at the global routes was 89.1 ps at the slow corner (T3 92.3 ps),
after it 30.0 ps (T3 42.1 ps). The global routes then put in 219 hold
buffers (T3 353) and read +33.7 ps and +10.2 ps. Routed, the flow read
+43.7 ps and +10.3 ps; the routed-hold step moved 27 cells to slower
threshold voltages and left 4 endpoints between 10 and 12 ps. On the routed
database the top's registers spread from 207.0 to 231.6 ps at the fast
corner; the late end is now the return queue's output gate and the west
leaves of ``g_entry[15]``, whose 74 registers span about 100 um.

.. list-table::
   :header-rows: 1

   * - top
     - global routes, setup / hold
     - routed, setup / hold
     - hold buffers
   * - T1, stock repair before the balance
     - +24.2 / +11.3 ps
     - not routed
     - 479 by the global routes
   * - T2, repair after the balance
     - +42.0 / +11.5 ps
     - +51.4 / +7.0 ps
     - 395
   * - T3, north inputs at 25 ps, routed hold
     - +42.0 / +11.5 ps
     - +52.3 / +11.5 ps
     - 417
   * - T4, T3 and the clock gates on their nearest buffer
     - +33.7 / +10.2 ps
     - +43.7 / +10.3 ps
     - 263

T3's sign-off (``--record``) passed 29 checks and failed one of the grade's
goals, ``clk``'s spread (excerpt speed_grade_1200_binner.txt):

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail clock_skew_ns: 0.037155 (at most 0.025)
   SIGNOFF FAIL binner_1200 (not signed off): 29 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - top T3
     - figure
   * - setup at SS, hold at FF (sign-off)
     - +63.2 ps, +11.2 ps
   * - flat timing (``make flat-timing-1200``)
     - setup +63.4 ps at SS, hold +10.3 ps at FF, shift +6.37 ns; PASS
   * - slices' port budgets (``make port-budgets-1200``)
     - PASS in all eight positions; least late margin +73.4 ps at SS
       (``u_slice_7/list_data[47]``), least early +3.7 ps at FF
       (``u_slice_1/desc_x0[11]``), against the 4 ps kept at 1.1 GHz
   * - power at TT, drop
     - 111.14 mW; top 1.28%, sensor pins 0.753%
   * - ``clk`` at the top's registers
     - spread 37.2 ps, mean latency 377.0 ps at sign-off
   * - frozen, floorplan comparison, levels, DRC, LVS
     - PASS; ``make same-floorplan-1200`` PASS at both levels
   * - scan, reset, alarm path (``make checks-1200``)
     - PASS; chain 16 at 1,531 flops on release 1.6's table
   * - SLVT share
     - 6.1% of 9,473 placed cells
   * - sensor record (``make sensor-record-1200``)
     - PASS: halo, blockage, supply stacks, drop and the alarm's three
       cycles on T3; the excerpt sensor_record_1200.txt and the picture
       pictures/sensor_halo_1200.png, written by that target in the grade's
       copy, are now those of T4 in release 1.7's ``make signoff`` (drop
       0.751%)

T4's sign-off, on the working tree of commit b08a765 with T4's clock gate
move, passed 31 checks (excerpt speed_grade_1200_binner_t4.txt). Its one
failure was the open row of the spread goal, which T4 meets and which
commit 7632dd6 removes:

.. code-block:: text

   FAIL  goals        8 of 9 items passed, 0 s
           fail pending/clock_skew_ns: nothing fails under the pending row binner_1200:goals:clock_skew_ns: remove the row
   SIGNOFF FAIL binner_1200 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - top T4
     - figure
   * - setup at SS, hold at FF (sign-off)
     - +52.3 ps, +10.2 ps (10.19 ps)
   * - flat timing (``make flat-timing-1200``)
     - setup +52.3 ps at SS, hold +10.2 ps at FF, shift +6.36 ns; PASS
   * - slices' port budgets (``make port-budgets-1200``)
     - PASS in all eight positions; least late margin +51.0 ps at SS
       (``u_slice_7/list_valid``; +196.8 ps at FF), least early +5.3 ps at FF
       (``u_slice_1/desc_index[12]``), against the 4 ps kept at 1.1 GHz
   * - power at TT, drop
     - 111.10 mW, of it 0.974 mW the top's clock network (T3 1.008 mW);
       top 1.25%, sensor pins 0.751% (``make sensor-ir-top-1200``)
   * - ``clk`` at the top's registers
     - spread 23.4 ps, mean latency 376.1 ps at sign-off
   * - hold buffers (``make cell-census-top-1200``)
     - 263, 29 of them ending only at scan inputs
   * - frozen, floorplan comparison, levels, DRC, LVS
     - PASS; ``make same-floorplan-1200`` PASS at both levels

Setup fell by 10.9 ps from T3. T4's worst setup path at sign-off runs from
``u_pass_ctrl.grid_bin_log2[2]`` to ``u_range_calc.out_col_first[2]``, the
family that the specification expects: its capture clock, through the range
calculator's second-stage gate, reaches the register at 348.0 ps at the slow
corner against the launch's 406.7 ps, 58.7 ps earlier. It keeps 42 ps above
the goal.
Rebuilt from the same inputs, T4's routed DEF and netlist came out
byte-identical; its GDS differs in the date that the stream records.

The picture shows T4 routed (``make picture-top-routed-1200``).

.. image:: pictures/binner_1200_routed.png
   :width: 80%

Hold buffers
------------

Release 1.5's top held 412 named hold buffers; its census puts 209 on the
primitive inputs' skid and head registers (155 and 54), 67 on the return
queue's entries and 30 on gates behind the north inputs. Most came from the
global routes' own repair, which ran against the unbalanced tree. T3's
417 end at the return queue's entries (105 data, 17 scan), the skid
registers (86) and gates behind the north inputs (67), the return path's
half registers from the slices' list outputs (41), ``u_range_calc``'s first
stage (33) and the sensor's near registers (22). The primitive inputs take
about 60 fewer than in release 1.5; the entries took twice as many, since
six of their gated branches came late after the balance.

T4 holds 263, within the goal of 338. Grouped by the registers that each
ends at, 116 feed ``u_prim_in`` (the north inputs' skid and head registers
and the gates behind them), 37 ``u_range_calc``, 25 the return path's half
registers, 25 the sensor's near registers, 8 the return queue's entries'
data inputs (T3 105) and 29 end only at scan inputs, 20 of them the
return queue's; the other 23 lie elsewhere, none more than 4 in one block. The cause of release 1.5's 412 is the two named
above: the global routes' own repair against the tree before its balance
(removed from T2 on), and the tree builder's clustering of the entry gates
(T4). The north inputs' share was not taken further: their global-route
round pads them to 25 ps (review G1), and the worst hold paths of T4 at the
fast corner lie elsewhere, from ``u_drop_count`` into the status crossing's
holding registers.

Power
-----

Sign-off's power at the typical corner, broken down by
``scripts/power_breakdown.py`` from the whole sign-off runs of release 1.7's
``make signoff`` (excerpts speed_grade_1200_power_slice.txt and
speed_grade_1200_power_top.txt; ``make power-breakdown-slice-1200`` and
``make power-breakdown-top-1200``), against release 1.5's at 909 ps (trial
T11 of run power_recovery, which release 1.5 rebuilt byte for byte), in mW:

.. list-table::
   :header-rows: 1

   * - group
     - slice, 1.5
     - slice, grade
     - top, 1.5
     - top, grade
   * - memories and partitions (fixed figures)
     - 10.811 (10.800)
     - 11.782 (11.770)
     - 99.176 (99.169)
     - 108.071 (108.060)
   * - clock network
     - 0.623
     - 0.690
     - 1.010
     - 0.974
   * - registers
     - 0.615
     - 0.670
     - 1.090
     - 1.184
   * - combinational
     - 0.170
     - 0.188
     - 0.774
     - 0.835
   * - hold buffers (cells)
     - 0.002 (189)
     - 0.003 (277)
     - 0.052 (412)
     - 0.032 (263)
   * - total
     - 12.221
     - 13.332
     - 102.102
     - 111.097

The fixed figures are the memories' 1.96 and 1.31 mW at 1.2 GHz and, at the
top, each slice at its own run's total. The slice's own logic grew by 9.9%
against the clock's 9.1%, with 88 more hold buffers and 59 more
synthesized cells; the top's own logic grew by 3.6%, since the clock
network took 0.036 mW less than release 1.5's (the gate move and the
balance on fewer hold buffers) and the hold buffers 0.020 mW less. Per
cycle, the slice takes 11.11 pJ as release 1.5's does (12.221 mW times
909/833 is 13.336 mW) and the block 0.3% less (111.42 mW scaled); both are
within the goals of 13.60 and 113.6 mW. Activity comes from the workload
run without cell delays, and the memories' power is the figure that the
limits state, so both totals are estimates.

Open
----

- The top's hold at FF is +10.2 ps at sign-off and in flat timing, 0.2 ps
  above the goal; the routed-hold step left 4 endpoints between 10 and
  12 ps with no cell on them left to move.
- The top's clock spread, 23.4 ps, is 1.6 ps within its goal.
