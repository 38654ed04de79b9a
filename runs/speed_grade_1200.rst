1.2 GHz speed grade
===================

The grade is the block at a ``clk`` period of 833 ps, with release 1.6's
function on release 1.5's footprint (the specification's 1.2 GHz speed grade
chapter). Make builds it in a copy of the checkout under
``build/grade_1200``: the alarm hold patch applied, the grade's functional
constraints from ``constraints/grade_1200`` in place of the 1.1 GHz ones,
and the settings of ``flow/grade_1200`` appended to each level's. The runs
below were made from the working tree between commits 386137d and 5cb3381,
T3 and its checks with 5cb3381's scripts; the figures come from the flow's own timing
(slow corner for setup, fast for hold, each alone) unless sign-off is named.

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
13.60 mW at it.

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
       cycles on T3 (excerpt sensor_record_1200.txt, written by that target
       in the grade's copy; picture pictures/sensor_halo_1200.png)

The picture shows T3 routed (``make picture-top-routed-1200``).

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
about 60 fewer than in release 1.5; the entries take twice as many, since
their gated branches still come late after the balance (468.3 ps against
a mean of 437.8 ps at the global routes). The goal of 338 is missed by T2
and T3 and stays listed (tb/pending ``binner_1200_hold_buffers``), with the
entries' branches as the next cause to work on.

Open
----

- The top's clock spread is 37.2 ps at sign-off against the goal of 25 ps
  (42.1 ps at the global routes, release 1.5's 30.6 ps there and 22.1 ps at
  sign-off); the return queue's entry branches stay late with their gates
  at ICGx5. Not yet worked on (tb/pending).
- The slices' least early budget margin is +3.7 ps against 4 ps.
- The grade's release, from a clean checkout with ``make signoff`` and the
  release runs, has not been made.
- The grade's hand-off views are not built: the hand-off's check that both
  sign-off runs read the files handed off takes the 1.1 GHz paths.
- Release 1.5's levels have not been rebuilt since the flow's settings of
  the grade were added; the settings are off for them, so their layouts
  should not change, which the next ``make signoff`` shows.
