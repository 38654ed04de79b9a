Slice floorplan
===============

The hardened slice ``bin_slice`` is a block of 108.432 x 99.36 um with seven
macros, its 215 signal pins on the north edge and its supply pins on M6. The
same layout serves all eight instances: the south row places it R0 and the
north row MX, so the north edge faces the spine in both rows. This chapter
gives its outline, macro and pin placement, power grid and port budgets, and
how each was derived. The scripts are in ``flow/bin_slice`` and the shared
hooks in ``flow/common``.

Outline and utilization
-----------------------

The die is 2,008 sites of 0.054 um by 368 rows of 0.27 um. The core lies two
rows in from the south and north edges and twenty sites in from the west and
east edges.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size (um)
     - area (um2)
   * - die
     - 108.432 x 99.36
     - 10,774
   * - core, from (1.08, 0.54) to (107.352, 98.82)
     - 106.272 x 98.28
     - 10,444
   * - list banks, four ``fakeram_256x64``
     - 16.72 x 42.00 each
     - 2,809
   * - bin-table halves and mask store, three ``fakeregfile_128x64``
     - 8.36 x 33.60 each
     - 843
   * - all macros
     -
     - 3,652

Utilization is counted as standard cells and taps with macros over the core,
with fill and decap cells left out, and the slice's checks hold it within two
points of the 56% target. The outline was sized from the routed slice of the
first floorplan once its hold buffers had been cut (run bin_slice_hold), which
held 2,298 um2 of cells and taps besides the 3,652 um2 of macros. At 57% of
the core, a point above the target to allow for the outline's own effect on
repair, they need a core of 10,444 um2. The height is fixed by the power grid
(see Power grid) and the width follows with the same margins, which gives a
die of 10,774 um2 against the goal of 11,350 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slice, run closure
     - cells and taps (um2)
     - utilization
   * - placed
     - 2,227
     - 56.3%
   * - routed
     - 2,333
     - 57.3%

Macros
------

The list banks stand along the south edge, flush with the core, in two pairs.
The kit's RAM has all its pins on its west edge on M4, so the western bank of
each pair is mirrored (MY) and the two banks of a pair face each other across
a 16 um channel. The channel holds the bank's address, data and enable
drivers and the hold buffers of the 2 x 74 bank inputs. The gap between the
inner banks, 7.39 um wide, holds the list-write logic that both halves share.

The bin-table halves stand above the outer banks against the west and east
core edges, 2.16 um above the banks, with their pins toward the middle of the
slice, where the hit queues and append pipelines of their half are placed.
The mask store stands between them, centred above the list-write gap, so that
both halves and the list reads reach it over the same distance.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 18 18

   * - instance
     - macro
     - orientation
     - origin (um)
     - pins face
   * - ``u_bank_0``
     - ``fakeram_256x64``
     - MY
     - 1.080, 0.576
     - east
   * - ``u_bank_1``
     - ``fakeram_256x64``
     - R0
     - 33.800, 0.576
     - west
   * - ``u_bank_2``
     - ``fakeram_256x64``
     - MY
     - 57.912, 0.576
     - east
   * - ``u_bank_3``
     - ``fakeram_256x64``
     - R0
     - 90.632, 0.576
     - west
   * - ``u_table_0``
     - ``fakeregfile_128x64``
     - MY
     - 1.080, 44.736
     - east
   * - ``u_table_1``
     - ``fakeregfile_128x64``
     - R0
     - 98.992, 44.736
     - west
   * - ``u_mask``
     - ``fakeregfile_128x64``
     - R0
     - 50.058, 44.736
     - west

The placement script finds each macro by its instance name and sets it on
the pin tracks. Rows are cut 1 um around every macro, which is the keep-out
that the floorplan check holds. The tap cell also serves as the endcap, so
every row piece starts and ends on a tap, down to the 5.3 um pieces between
the inner banks. Taps stand every 20 um along the rows, inside the 30 um that
the kit allows between a cell and a tap.

Pins
----

All signal pins lie on the north edge on M5, 0.432 um apart (nine tracks),
with ``clk`` at the middle of the edge, x = 54.20 um. They are ordered by the
top's data flow. West of the clock come scan chain 0 at the far end, then
reset, clear and the grid, the descriptor broadcast and, nearest the clock,
the credit, end and drop pulses that return to the spine. East of the clock
come the render lookup and its grant, the list word and scan chain 1 at the
far end. The signal pins span x = 0.20 to 92.65 um.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - group
     - pins
     - ports, west to east
   * - scan chain 0 and pass control
     - 17
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_en``, ``rst``, ``clear``,
       ``slice_id``, ``grid_*``
   * - descriptor
     - 104
     - ``desc_valid``, ``desc_end``, ``desc_index``, ``desc_x0``,
       ``desc_x1``, ``desc_d0``, ``desc_d1``, ``desc_col_*``, ``desc_row_*``
   * - pulses to the spine
     - 4
     - ``desc_credit``, ``end_retired``, ``drop``
   * - clock
     - 1
     - ``clk``
   * - lookup and grant
     - 12
     - ``lookup_valid``, ``lookup_outside``, ``lookup_row``, ``lookup_lcol``,
       ``ret_grant``, ``ret_grant_tag``
   * - list word and scan chain 1
     - 77
     - ``list_valid``, ``list_last``, ``list_overflow``, ``list_data``,
       ``scan_in[1]``, ``scan_out[1]``

Power grid
----------

The grid follows the cell rails on M1 and M2 (0.018 um, every 0.54 um), has
VDD and VSS straps on M5 (0.12 um, a pair every 2.7 um from x = 1.38 um), and
carries the supply pins as straps on M6. The memories' M4 supply pins are
joined from the M5 straps that cross them. At the first sign-off of this
outline the M5 pairs stood every 5.4 um, and the clock buffer of
``u_table_1``, in the short rows between the table and the mask store, sat
3 um of rail from the nearest VSS strap that the table's keep-out had left. It
dropped VSS by 0.79% against the slice's 0.6% (run bin_slice_hold), so the
pitch was halved.

A memory's M4 supply rails start 48 nm inside the edge that holds its signal
pins, level with some of them, and the router's wires end on those pins
24 nm inside the edge. Where an M5 strap crosses that edge, its via onto a
rail left the via's M4 enclosure 27 nm from the next wire's end, against the
40 nm of ``M4.S.2`` (run binner_outline). After the grid is built,
``flow/bin_slice/post_pdn.tcl`` takes out the M4 to M5 vias within 0.2 um
of each memory's pin edge, 264 of them, and every rail keeps the vias of the
straps further in.

The M6 straps are 0.544 um wide, with VSS centred at y = 4.56 + 11.28k um
(k = 0 to 8) and VDD at y = 10.2 + 11.28k um (k = 0 to 7). Because
2 x 4.56 + 8 x 11.28 equals the slice height of 99.36 um, the set of straps of
each net maps onto itself when the slice is mirrored about its middle, so a
slice placed MX has its straps at the same heights as one placed R0. The
slice height and the 36 um spine add up to 135.36 um, twelve pitches, so the
straps of both rows lie on one 11.28 um pattern and the top crosses both rows
with the same M8 straps (Top level, Power grid). This is what fixes the
slice's height. Signals are routed on M2 to M6, and nothing in the slice uses
M7 or above.

Port budgets
------------

Every slice port but ``clk`` and the scan ports goes straight to or from a
register inside the slice, and each meets a register in the spine
on the top's side. A budget splits the 909 ps between the two sides, counted
from the mean clock arrival at the registers of each level.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - delay in the slice's SDC
     - slice side
     - top side
   * - inputs from the spine
     - 409 ps (45%)
     - 500 ps to the port register
     - 409 ps from the spine register
   * - outputs to the spine
     - 500 ps (55%)
     - 409 ps from the port register
     - 500 ps to the spine register
   * - every port in shift mode
     - 3,000 ps of 10,000
     -
     -

The top's side carries the long wire. The descriptor and lookup registers of
each spine half stand at the middle of the half, x = 116.4 um and 349.2 um in
the top's outline of 465.7 um, with slices at x = 4.0, 120.4, 236.8 and
353.2 um. A pin at x = p on a slice of the first or third column is
112.4 - p um from its half's registers, and on a slice of the second or
fourth column 4.0 + p um. Over the pin span of 0.20 to 92.65 um the farthest
pin lies 112 um away along the spine, and 18 um across, from the middle of
the 36 um spine to the pin edge, which faces the spine in both rows. The worst
case is therefore 130 um in every one of the eight positions, and the same for
the return registers, which stand at the same places.

Over 130 um of M7 (12.5 ohm and 0.147 fF per um) with four slice pins as load,
a flip-flop at the slow corner (about 65 ps from clock to output) and one
BUFx4 driving about 28 fF (about 44 ps), with 24 ps for the wire, arrive at
the far pin after about 133 ps, or 140 ps with the 5% derate. With the 27 ps
setup uncertainty that leaves 242 ps of the 409 ps, which also covers the
30 ps within which the registers on port paths must sit from the mean clock
arrival. For outputs the top has 500 ps for the same wire, a four-way return
multiplexer and the setup time of its register.

The slice's own side was measured at placement on the first floorplan (run
bin_slice_placement), with ideal clocks at the slow corner, 5% derates and the
setup uncertainty. The latest input reaches its
port register with 226 ps to spare (``desc_valid``, which fans out over the
descriptor FIFO). The list word leaves its registers and reaches its pins by
209 ps, 173 ps ahead of its required time, and ``scan_out[0]``, driven by the
last flop of chain 0, by 238 ps.

``slice_id`` is tied at the top, and it is registered at the port like every
other input, so it takes the ordinary budget and needs no exception.

In the routed slice the port registers' clock arrivals lie within 20.0 ps of
one another at the slow corner, inside the 30 ps that the budgets assume (run
closure).

The top's placement, clock tree and repair time the slices at the slow corner
by a budgeted view, which ``make routed-views-top`` writes from the routed
slice's own view. In it every budgeted input has a setup time of at least
909 - 27 - 409 - a ps and every budgeted output a delay of at least
a + 409 - 27 ps, where a is the mean clock arrival from the clock pin at the
slice's port registers, so the top keeps to its own side of each budget. The
scan ports and ``slice_id`` keep their own arcs, and so do the hold checks
and the typical and fast views. Sign-off and the hand-off take the slice's
own views.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - budgeted view, slow corner, run closure
     - value
   * - mean clock arrival at the 206 port registers
     - 173.0 ps
   * - setup time of the budgeted inputs, at least
     - 300.0 ps
   * - delay of the budgeted outputs, at least
     - 555.0 ps

Clock tree
----------

``clk`` enters at the middle of the north edge. It clocks the slice's 2,907
flip-flops, 2,240 of them through the clock gate ``u_binning_gate``, 515
through ``u_render_gate`` and 152 ungated, and the ten clock pins of the seven
memories, which are ungated. The flip-flops sit in groups by module. The memories' clock pins
sit on their inner edges, the banks' at the row y = 42.3 um and the mask's and
tables' at y = 76.5 um.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - clock pins
     - count
     - centre (um)
     - extent x by y (um)
   * - ``u_slice_in``
     - 939
     - 27.7, 81.4
     - 55.7 by 44.8
   * - ``u_hit_pack``
     - 564
     - 72.2, 67.7
     - 64.1 by 37.0
   * - ``u_list_read``
     - 527
     - 69.1, 42.4
     - 40.2 by 87.2
   * - ``u_list_write``
     - 298
     - 57.3, 45.4
     - 68.8 by 35.6
   * - ``u_bin_walk``
     - 244
     - 38.2, 77.7
     - 56.6 by 35.9
   * - ``u_append_0``, ``u_append_1``
     - 107 each
     - 31.8, 52.8 and 92.7, 54.1
     - 41.1 by 33.2 and 11.6 by 23.8
   * - ``u_bin_test``
     - 78
     - 62.1, 77.9
     - 52.5 by 31.6
   * - outside those modules (``drop``, ``reset``, grid sizes) and
       ``u_table_clear``
     - 43
     - 48.0, 71.9
     - 61.9 by 37.8
   * - ``u_bank_0`` to ``u_bank_3`` ``clk``
     - 4
     - x = 17.8, 33.8, 74.6, 90.6; y = 42.3
     -
   * - ``u_mask``, ``u_table_0``, ``u_table_1`` ``rclk`` and ``wclk``
     - 6
     - x = 50.1, 9.4, 99.0; y = 76.5
     -

Memory timing
~~~~~~~~~~~~~

The memories' views ask for 50 ps of hold on every input at every corner,
against about 40 ps from a flip-flop's clock to its output at the fast
corner, so an input driven from a register clocked with the memory is short
by up to 36 ps. The table gives each memory's worst input group in release
1.3's routed slice, with the constraints' derates, the setup at the slow
corner, the hold at the fast corner with the delay of the hold buffers on the
path taken off (the hold need, negative when short), and the setup of the
read path out of the memory. At the slow corner the banks' clocks then stood
3 to 9 ps ahead of their registers and the mask's and tables' 2 to 8 ps
after them; at the fast corner every memory's clock stood 4 to 10 ps after
its registers.

.. list-table::
   :header-rows: 1
   :widths: 18 24 18 22 18

   * - memory
     - least input setup, SS
     - read setup, SS
     - hold need, FF, worst group
     - short inputs
   * - ``u_bank_0`` to ``u_bank_3``
     - 197.1 to 279.1 ps (``addr_in``)
     - 297.6 to 308.6 ps
     - -31.1 to -35.7 ps (``wd_in``)
     - 72 to 73 each
   * - ``u_mask``
     - 59.9 ps (``wmask_in``)
     - 258.0 ps
     - -12.7 ps (``waddr_in``)
     - 4
   * - ``u_table_0``
     - 44.9 ps (``wdata_in``)
     - 53.3 ps
     - -17.1 ps (``waddr_in``)
     - 5
   * - ``u_table_1``
     - 37.3 ps (``wdata_in``)
     - 50.4 ps
     - -26.0 ps (``waddr_in``)
     - 9

A memory clocked early by t gives its inputs t of hold and takes t of their
setup, and gives its read path t of setup. The banks' inputs keep over 190 ps
of setup, so the banks may be clocked well ahead of their registers. On
release 1.3's placement they would have needed to lead by about 36 ps at the
fast corner (about 70 ps at the slow one, where the cells take twice as long
and the wires the same). The mask has 60 ps on ``wmask_in`` to give. The
tables hold the bin-table loop (see the specification, Bin-table loop
budget), and their input and read setups sum to about 90 ps, so they can
lead little, and their few short address inputs take hold buffers.
``u_table_0``'s read path sets the slice's setup.

The aims are therefore set on slack, not on arrival. Each memory's clock is
placed where its inputs have +30 ps of hold at the fast corner without hold
cells, unless setup into or out of the memory would fall below +60 ps at the
slow corner, in which case it is placed where the lesser of the two setups is
largest. The 30 ps hold aim is the repair's 10 ps margin and 20 ps for what
the placement estimate misses: with an aim of 15 ps the routed banks still
took 213 hold buffers. The 60 ps setup aim is the slice's 40 ps goal and 20 ps
for routing.

Tree
~~~~

Every clock cell is an LVT cell: at the slow corner the stock tree's BUFx12f
stages took 40 to 63 ps each in RVT and 27 to 43 ps in LVT, for a mean arrival
37 ps earlier, and the 106 buffers' leakage rises from about 0.09 to 0.9 uW,
which is negligible against the slice's 12.4 mW. The two clock gates, which
stand at the head of nearly every register's branch, are swapped to LVT
before the tree is built.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - cells
     - place
   * - root
     - BUFx12f
     - the tree builder's, 31 um below the ``clk`` pin
   * - register tree
     - BUFx12f and BUFx16f, four to six levels
     - the builder's, balanced to a 15 ps limit with no skew on purpose,
       clusters of at most 64 pins
   * - memory trunk
     - BUFx16f
     - after the root, at the mean of the memories' clock pins
   * - memory buffer
     - BUFx4f to BUFx16f, after up to two BUFx4f pads
     - 2 um outside each memory's keep-out, beside its clock pins

The builder balances the tree to the limit with two sizes. Built with
``-max_skew 0`` and BUFx12f alone, the same slice routed with 25 ps less
setup and 5 ps less hold in the flow, at a mean arrival 2 ps earlier. The
memories' clock pins are off the clock net while the tree is built and hang
on the memory trunk afterwards, so that their buffers load no register leaf:
hung on the ungated leaves instead, they made the ungated registers up to
20 ps later than the rest.
Each memory's buffer size and count of pads are chosen by the flow's script
from its measured slacks, at the placement estimate, against the aims above.
Clock wires are priced at M5's resistance and routed on M4 to M6; the builder
gives the upper half of the levels its double-spaced rule.

A trial of this tree on release 1.3's placement, routed and judged by
sign-off's clock and slack checks, clocked the registers at 182.2 ps mean at
the slow corner with 10.5 ps of skew between registers joined by a path, and
the 212 port registers that sign-off counts within 6.5 ps of the mean. The
banks stood 39 to 59 ps
ahead of their registers at the slow corner and 22 to 31 ps at the fast one,
``u_table_0`` 8 ps after its registers and ``u_table_1`` 28 ps ahead, and the
mask 14 ps ahead. Setup was +58.6 ps at the slow corner and hold +12.4 ps at
the fast one, with 212 hold buffers, 9 of them at memory inputs only, and
no input of any bank short of hold with the banks 23 to 31 ps ahead at the
fast corner. The hand-off view's port arrival fell from 173.0 to 153.3 ps.
The flow's own measure of the mean (``scripts/slice_clock_figures.tcl``,
which counts the constraints' BUFx2 driver on ``clk``) read 192.0 ps against
release 1.3's 228.4, and only sign-off's figure judges the goal.

The top's slice branch must lead the top's registers by that port arrival.
In release 1.3 its three RVT buffers and the unbuffered descent put the
slice pins at 281.6 ps at the flow's estimate, and two pads after the
register tree's root held the registers back to 464.8 ps. The top's clock
cells become LVT as the slice's do, the branch's and the register tree's
alike (design review, Slice clock tree review, T1 and T2): an LVT branch
ahead of an RVT register tree gains more than twice as much at the slow
corner as at the fast one and would leave the slice's port registers some
16 ps later against the top's at the fast corner. The pads take either
threshold voltage, for finer steps.

A trial of the top on the trial slice's views, routed and judged by
sign-off's clock and slack checks and by ``make port-budgets``, put the
slice pins at 227.5 ps and the registers at 380.1 ps at the flow's estimate,
with no pad on either side. Sign-off read ``clk``'s mean at the top's
registers as 356.4 ps at the slow corner, against 437.7 ps in release 1.3,
with setup +55.9 ps and hold +10.3 ps, and the top held 113 named hold
buffers. The slice budgets held in all eight positions, with +85.1 ps late
at the slow corner and +8.8 ps early at the fast one at the least, both on
scan pins.

Scan chains and repair
~~~~~~~~~~~~~~~~~~~~~~

Once the tree and the memory branch stand, each chain keeps its flops and is
stitched again leaf by leaf, from the latest clocked leaf to the earliest, so
that no link runs into a later clock. Chain 0 keeps 1,454 flops and chain 1
1,453, so the top's segments still make every chain on ``clk`` 1,528 flops.
Timing is then repaired against the built tree with margins of 15 ps for
setup and 10 ps for hold, and again on the global routes.

Repair may insert and resize cells in four stages: the floorplan's setup
repair, the resizing after placement, the repair after the tree and the one
after global routing. The layout's list of cells kept out (``LAYOUT_DONT_USE``)
is set before each of them. The floorplan stage of the flow sets none before
its repair, which is how release 1.3's slice came to hold 261 ``INVxp33`` and
45 other ``xp`` cells, so the slice sets it in a hook ahead of that stage, and
again in the hook after the tree. The list frees the kit's HB delay cells on
purpose, since hold repair needs them, and the census counts every other
listed cell in the routed slice, the scan flops and clock gates that the
layout places itself excepted (``make cell-census-slice``).

The built slice (run bin_slice_clock_tree) takes for each memory the fewest
pads and the smallest buffer that meet its aims, since every clock cell
costs power. The banks then lead their registers by 50 to 59 ps at the slow
corner and 27 to 31 ps at the fast one, the mask by 10 ps at both,
``u_table_1`` by 28 and 18 ps, and ``u_table_0`` comes 8 ps after its
registers at the slow corner with one pad, where its read path sets the
slice's setup.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (routed, extracted, sign-off unless named)
     - release 1.3, run release_1_3
     - run bin_slice_clock_tree
     - goal
   * - mean clock arrival at the registers, slow corner
     - 214.8 ps
     - 180.9 ps
     - at most 190 ps
   * - skew between registers joined by a path, slow corner
     - 26.1 ps
     - 10.5 ps
     - at most 26.1 ps
   * - mean clock arrival at the 206 port registers, slow corner, view
     - 173.0 ps
     - 152.7 ps
     - reported
   * - named hold buffers (ending at memory inputs only)
     - 1,137 (632)
     - 208 (7)
     - at most 560
   * - kept-out cells
     - 306 (261 ``INVxp33``)
     - none
     - none
   * - clock network power, typical corner
     - 0.632 mW
     - 0.694 mW
     - reported
   * - slice power, typical corner
     - 12.41 mW
     - 12.468 mW
     - at most 12.41 mW

The LVT tree costs power: an LVT BUFx12f takes 2.1 uW of internal power at
the typical corner against 1.6 uW in RVT, and the hold buffers that went had
taken only 0.008 mW, so the slice misses its power goal by 0.06 mW. The tree
variants that spent it back missed setup, hold or the mean arrival instead
(run bin_slice_clock_tree, tb/pending ``slice_power``).

``scan_en`` reaches the 2,907 scan flops and both clock gates' test pins
through a tree of buffers that repair builds.

Routing
-------

Signals are routed on M2 to M6 and the tree from M4 up, with antennas
repaired after global and after detailed routing. From release 1.5 the global
routes' stage (``flow/bin_slice/post_grt.tcl``) also pads the paths from the
input ports alone to 16 ps of hold, since sign-off times an input's hold
from the register nearest the slice's mean clock arrival and read a path
from ``desc_col_first[3]`` at +9.6 ps where the flow's own view gave
+11.9 ps; four buffers went in. It then recovers power
(``flow/common/power_recovery.tcl``): data-path cells outside the ports'
cones and the clock network move to RVT and to smaller drives where the
setup slack through them stays at 60 ps, their hold at 15 ps, and every
edge they drive within 240 ps (run power_recovery). The rows are then filled,
and the final DEF, netlist, parasitics and GDS go to
``build/bin_slice/final``, the hand-off views and the mean clock arrival at
the port registers to ``build/bin_slice/views``
(``make abstract-slice-routed``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure of the routed slice, run closure
     - value
   * - sign-off verdict
     - SIGNOFF PASS
   * - setup WNS at sign-off, slow corner
     - +42.5 ps
   * - hold WNS at sign-off, fast corner
     - +12.4 ps
   * - clock skew between port registers, slow corner
     - 20.0 ps
   * - standard cells, without fill and taps
     - 15,530 cells, 2,276 um2
   * - signal wire
     - 109,455 um, passed by sign-off's routing check
   * - DRC at sign-off
     - passed
   * - power at the typical corner (estimate)
     - 12.41 mW, 10.8 mW of it the memories' fixed figures
   * - static drop
     - 0.22% (``VDD``) and 0.23% (``VSS``) of the supply, against the
       slice's 0.6%

The memories' timing and power rest on their typical views alone, so the
figures that touch them are estimates. Power counts each memory at its fixed
figure, from views written at build time without the kit's power tables.

Top level
=========

The top level ``binner`` is a block of 465.728 x 242.72 um. It places the
eight slices as abstracts in two rows of four around a 36 um spine, which
holds the top's own logic, and the droop and temperature sensor at the centre
of the array. The scripts are in ``flow/binner``. The outline and the grid
were derived in run binner_outline. Unless a figure names another run, it is
of run closure, the whole sign-off of both levels with the slice's grid fix;
the earlier runs binner_placed and binner_routed were built on the first
floorplan, before the slice's outline was reset.

Outline
-------

The die is derived from the slice's LEF size, so a new slice outline moves the
die with it. The core lies 1.08 um in from every edge.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - dimension
     - sum
     - um
   * - width
     - 4 slices x 108.432 + 3 channels x 8.00 + 2 edges x 4.00
     - 465.728
   * - height
     - 2 rows x 99.36 + spine 36.00 + 2 edges x 4.00
     - 242.72
   * - area
     - 465.728 x 242.72, against the goal of 119,000 um2
     - 113,042 um2

The first slice of each row is snapped so that its pins lie on the top's M5
tracks, at x = 4.032 um, and the others follow in whole track pitches of
0.048 um. The largest such step that does not exceed 108.432 + 8 um is 2,425
pitches, 116.4 um, which leaves channels of 7.968 um, all alike, and
4.064 um to the east edge.

Slices
------

The RTL puts slices 0 to 3 on the west half of the spine and 4 to 7 on the
east half. The placement script tells the halves apart by the broadcast
register that drives each slice's ``desc_valid``, so the slices follow the
RTL if its halves change. Within a half, the two lower-numbered slices take
the south row and the other two the north row, each pair in slice order from
west to east. The south row is placed R0 and the north row MX, so every
slice's pins face the spine.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 16 34

   * - instance
     - half
     - row
     - orientation
     - origin (um)
   * - ``u_slice_0``
     - west
     - south
     - R0
     - 4.032, 4.000
   * - ``u_slice_1``
     - west
     - south
     - R0
     - 120.432, 4.000
   * - ``u_slice_2``
     - west
     - north
     - MX
     - 4.032, 139.360
   * - ``u_slice_3``
     - west
     - north
     - MX
     - 120.432, 139.360
   * - ``u_slice_4``
     - east
     - south
     - R0
     - 236.832, 4.000
   * - ``u_slice_5``
     - east
     - south
     - R0
     - 353.232, 4.000
   * - ``u_slice_6``
     - east
     - north
     - MX
     - 236.832, 139.360
   * - ``u_slice_7``
     - east
     - north
     - MX
     - 353.232, 139.360

The two rows' origins lie 135.36 um apart, twelve pitches of the slice's M6
supply straps, which the top's M8 straps follow (see Power grid).

Rows
----

Rows stand only where the top's logic goes: across the spine, and down the
centre channel from the spine to the south row's bottom, which the sensor's
outputs and the scan ports descend. Both lie under M8 straps of both nets.
The centre channel north of the spine has no rows. The north buses cross the
middle north slices on M7 instead, and ``clk`` and ``rst_n`` descend the
channel without a cell, so nothing can be placed there (see North links). A
signal routing blockage on M1 to M7 covers that part of the channel up to the
die's edge, but for an M7 slot 0.2 um either side of the ``clk`` and
``rst_n`` pins, so no bus wire can descend the channel either. The
bands along the south and north edges lie under a ``VDD`` M8 strap only, and
in run binner_routed the north link logic there dropped ``VSS`` by 4.54%, so
they carry no rows. The other two channels and the west and east edges carry
no logic either, so they have no rows, which saves the endcap pair that every
0.27 um row there would need.

Spine stages
------------

The slice's port budgets assume that the broadcast, lookup and grant registers
of each half, and its return registers, stand at the middle of that half. The
placement script finds them from the slices' pins: the registers that drive a
slice input through at most two inverters or buffers, the first registers
that the ``list_*`` outputs reach within four levels of logic, and the clock
gates of both. A register that serves both halves, such as the slices' reset
register, stays free. Each half's 212 registers and clock gates are held to a
region 40 um wide across the spine, centred at x = 116.4 um in the west half
and 349.2 um in the east half. Other cells may share the regions.

North links
-----------

The primitive link's pins stand over ``u_slice_3`` and those of the bin
request and the return stream over ``u_slice_6``, each group from 1 um beyond
the sensor's halo outward (see Pins). Their wires run straight down on M7 to
the spine, and the registers that they reach stand in the spine below them:
``prim_in`` below the primitive link, ``req_in`` and the return output stage
below the other two (specification, North links).

The registers that ``req_valid`` and ``ret_ready`` reach through logic, the
registers behind the ``ret_*`` outputs, the skid register, their clock gates
and the logic between the pins and them are held to a region of the spine
48 um wide, from 1 um east of the sensor's halo (x = 246.848 um) across the
spine's height. The placer's port buffers of ``req_*`` and ``ret_*`` come
after the floorplan and join the region after global placement. ``ret_ready``
reaches only the output stage and ``req_in``'s count, so the return FIFO and
its pointers are placed freely in the spine. The registers that
``prim_valid`` reaches are also placed freely, and stand below their pins.

Held that way, the global route ends without overflow. Left free, the port
buffers of ``ret_data`` stood above the halo, west of their registers, and
crowded the 7.5 um of spine there; a region that held the return FIFO too
drew 1,567 nets past the sensor, where 1,269 tracks cross. The layouts tried
are in run binner_north_buses (attempt 4).

Sensor
------

The sensor ``u_sensor`` is placed R0 with its origin at (222.864, 113.860) um,
where its 27 signal pins lie on their M5 tracks. Its centre,
(232.864, 121.360) um, lies 0.016 um from the array's centre at
(232.848, 121.360) um. The 3 um halo is kept twice: an instance halo keeps the
rows, and so taps and endcaps, out of it, and a hard placement blockage from
(219.864, 110.860) to (245.864, 131.860) um keeps the placer out. The spine
keeps 7.50 um of rows below the halo and 7.50 um above it.

Sign-off's drop analysis, fed at the chip's bumps (see Power grid), puts
the sensor's ``VDD`` pin 4.82 mV (0.688%) and its ``VSS`` pin 5.14 mV
(0.735%) from the supply, within the 1% allowed (run binner_outline).
``make sensor-ir-top`` reads them from the pin voltages of the whole sign-off
run, and fails on the case in ``tests/cases/sensor_ir_drop`` at 1.03%.

The sensor's LEF blocks M1 to M5. M6 and M7 are blocked over its footprint by
routing blockages that bind signal nets only. They are created after the power
grid, because pdngen takes any obstruction as a bar to the sensor's own via
stacks.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 12 34

   * - ports, west to east or south to north
     - edge
     - layer
     - pitch (um)
     - span (um)
   * - ``prim_valid``, ``prim_ready``, ``prim_data``, east to west
     - north
     - M7
     - 0.192, between the M7 straps
     - x = 218.128 to 181.840, over ``u_slice_3``
   * - ``clk``, ``rst_n``
     - north
     - M7
     - 0.128
     - x = 232.848 and 232.976, over the centre channel
   * - ``req_*``, ``ret_*``
     - north
     - M7
     - 0.192, between the M7 straps
     - x = 246.864 to 271.824, over ``u_slice_6``
   * - ``sens_*``, ``scan_*``
     - south
     - M5
     - 0.144
     - x = 228.780 to 236.988
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - west
     - M4
     - 0.144
     - y = 117.708 to 125.052
   * - ``ring_out_*``
     - east
     - M4
     - 0.144
     - y = 117.852 to 124.908

``clk`` sits on the M7 track nearest the centre of the centre channel, which
runs from x = 228.864 to 236.832 um, and ``rst_n`` beside it. The primitive
link's 130 pins stand over ``u_slice_3`` from 1 um west of the sensor's halo
westward, and the bin request's and return stream's 89 pins over
``u_slice_6`` from 1 um east of it eastward, ``prim_valid``, ``prim_ready``,
``req_valid`` and ``req_ready`` first. They take M7 tracks at least three
apart (0.192 um) that keep 0.2 um clear of the slices' M7 supply straps,
which stand in pairs at 1.0 and 3.144 um into every 5.4 um of a slice, so
that each bus wire runs straight down between the straps. The 0.064 um track
grid falls differently in each 5.4 um, which leaves 19 or 20 pins in each:
36.3 um for the primitive link and 25.0 um for the other two. The ring pins
stand level with the middle of the spine.

Power grid
----------

The top carries its own grid on M8 and M9 and reaches the cell rows with M5
straps and stacked vias, which leaves M6 and M7 to the broadcast and return
buses. M7 straps join the slices' M6 supply pins to M8, whatever the slices'
orientation. The sensor gets its own M7 straps, so each of its supply pins is
reached by a stack of M6 to M7 and M7 to M8 vias under an M8 strap of its net.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - layer
     - width (um)
     - places (um)
     - use
   * - M1, M2
     - 0.018
     - every 0.54
     - cell rails
   * - M5
     - 0.12
     - a VDD and VSS pair every 10.8, and a second pair at the east end of
       the centre channel's rows
     - spine and centre channel, down to the rails, through stacks of at
       most seven cut rows
   * - M7
     - 0.544
     - a pair every 5.4 over each slice
     - slice M6 pins to M8, V6 cut pitch 0.08
   * - M7
     - 0.544
     - every 4.0 over the sensor
     - sensor's own stacks
   * - M8
     - 2.0
     - VDD at y = 2.92 + 11.28k (k = 0 to 21), VSS at y = 8.56 + 11.28k
       (k = 0 to 20)
     - mesh, over the slices' M6 supply pins
   * - M9
     - 2.0
     - VSS at x = 5.08 + 10.8k, VDD at x = 8.68 + 10.8k (k = 0 to 42, 43
       straps each)
     - mesh and the block's supply pins, V8 cut pitch 0.114

The M8 pattern follows the slices. Their M6 straps repeat every 11.28 um,
``VSS`` and ``VDD`` 5.64 um apart and symmetric about the slice's middle, and
the two rows' origins lie twelve pitches apart, so one set of M8 straps lies
over the same net's M6 pins in both rows. The grid script takes the offsets
from the lowest ``VSS`` pin of a south slice, which puts the first ``VDD``
strap 1.84 um and the first ``VSS`` strap 7.48 um above the core's bottom
edge. The floorplan check counts 136 of 136 slice M6 supply pins under an M8
strap of their net. M7 pairs every 5.4 um and M9 pairs every 10.8 um, 2.0 um
wide, are needed because the first grid at this outline, with half as many of
each and 1.6 um M9 straps, reached the north slices' supply pins through too
few stacks and missed the top's 1.4% on ``VDD``.

The centre channel's rows are 6 um wide, and the one pair of the 10.8 um
pattern that crosses them lies at their west end. The cells at their east end
dropped ``VSS`` through 5 um of rail, so a second pair stands there, 2.2 um
from the east slices' edge.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - static drop at sign-off, run closure
     - ``VDD``
     - ``VSS``
   * - worst point, against the top's 1.4%
     - 1.17% (8.22 mV, at ``u_slice_6``'s pins)
     - 1.15% (8.06 mV, in the spine beside the sensor's halo)

The sensor's ``VSS`` pin (y = 118.86 to 119.40 um) reaches the ``VSS`` strap
centred at y = 121.36 um, and its ``VDD`` pin (y = 123.86 to 124.40 um) the
``VDD`` straps centred at y = 115.72 and 127.00 um, each through five M7 straps
of its own. The kit gives M8 and M9 no resistance, so the grid script sets
them to 8.4e-3 and 8.9e-3 ohm per um for the flow's own estimates; sign-off
takes its own values.

The chip feeds the grid through its bumps on the M9 straps, as the
integration notes give them: ``VDD`` on every fourth ``VDD`` strap, at
x = 8.68 + 43.2i um, and ``VSS`` on every fourth ``VSS`` strap, at
x = 26.68 + 43.2i um (i = 0 to 10), each in six rows at y = 14.98 + 43.2j um
(j = 0 to 5), 66 points on each rail. The sensor lies between the rows at
y = 101.38 and 144.58 um, and the ``VDD`` points at x = 224.68 um and the
``VSS`` points at x = 242.68 um of those rows lie within its width.

Placement
---------

Placement runs at a target density of 0.45 and is timing and routability
driven. After detailed placement, setup timing is repaired in the functional
mode as sign-off reads it, with ``scan_en`` held at 0, and the cells are
legalized again. The slices are timed by the budgeted view of the routed
slice (Slice floorplan, Port budgets). The cells gather along the spine around
the sensor's halo, in the two stage regions and in the north link region east
of the halo. The centre channel holds cells only south of the spine.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure, placement, run binner_north_buses (attempt 4)
     - value
   * - cells from synthesis
     - 7,112 (2,966 registers)
   * - placed cells, with scan flops, port buffers and repair
     - 9,571
   * - SLVT cells
     - 4.7%
   * - taps and endcaps
     - 2,588
   * - worst setup slack, slow corner
     - +18.6 ps
   * - worst hold slack, slow corner
     - -0.5 ps, before hold repair

Timing is taken with ideal clocks, the constraints' derates (5%, and 10% on
the sensor), the 27 ps setup uncertainty and the functional mode's case
analysis. The slices are timed by the budgeted view of the routed slice. The
scan flops' longer setup and clock-to-output cost some 20 ps a
path. Placements of the same floorplan on earlier grids and slice views gave
-9.1 to +44.0 ps, the worst of them ``ret_ready`` to
``u_ret_merge.queue_count[4]``.

Before the scan swap, placements of the same floorplan without the repair left
``prim_valid`` to ``u_req_in.req_ready``, ten gates behind the 455 ps input
delay, between -63.0 and +40.2 ps, and one of them left the 16-bit drop
counter's saturating sum at -65.4 ps.

Scan chains
-----------

All 2,966 flip-flops of the top become scan flops (SDFH of the same size and
threshold voltage) right after the floorplan, with their scan enable on
``scan_en``. After global placement they are stitched into two chains by
location, one for each clock, found by tracing each clock pin back through
buffers and clock gates to its port, so that placement sees their wires: 16
on ``clk`` and 17 on ``ring_clk``. A chain first runs east in columns 10 um
wide along the south half of the die and back west along the north half, as
a closed loop, which is opened where its two ends lie nearest the scan pins
at the middle of the south edge. The RTL ties ``scan_out[17:16]`` low, and
the stitch takes the tie off. Where synthesis shared that tie with the
slices' ``slice_id`` bits, the tie keeps its other loads under a net name of
its own. ``scan_en`` reaches its 2,966 flops and the eight slices through a
buffer tree that the placement repair builds.

Once the tree is built, each chain keeps its flops and is stitched again leaf
by leaf by the slice's script (``flow/common/scan_restitch.tcl``), in strips
of 58.2 um from west to east and, within a strip, in the tree's order. A
synchronizer's first stage (``stage_1`` of a ``sync_bit``) never starts or
ends a chain: such a flop found at an end trades places with the nearest flop
inside. The buffers of the old links are removed.

``flow/binner/scan_segments.tcl`` then cuts a segment for each slice chain
out of chain 16 as one run of its order, 74 flops behind a slice's
``scan_out[0]`` pin and 75 behind ``scan_out[1]`` (``SCAN_SEGMENT_FLOPS``),
nearest first by the distance from the pin to the run's first flop, and
never at either end of chain 16 (specification, Top scan chains). The segment's first flop takes the slice
pin's net and its last flop drives the chain's scan output port, and the
buffers that led the slice pin to the port are removed. Chain 16 keeps the
other 1,528 flops in its order.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - chain
     - ports
     - flops
     - parts
   * - 2k, 2k + 1 (k = 0 to 7)
     - ``scan_in[2k+j]``, ``scan_out[2k+j]``
     - 1,528
     - chain j of ``u_slice_k``, then 74 (j = 0) or 75 (j = 1) top flops
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - 1,528
     - the other top flops on ``clk``
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - 246
     - the top's flops on ``ring_clk``

The slices' chain pins stand on the edges that face the spine, chain 0's
0.2 to 0.6 um and chain 1's 92.2 to 92.6 um from each slice's west edge.
No top flop stands beside the outer slices, so their chains reach their
segments along the spine, and the segments of the two middle columns' inner
chains stand around the sensor's halo, which their wires pass round.

Clock trees
-----------

``clk`` enters at the north centre and descends the centre channel without a
buffer, since no row stands there, to two roots on the spine's north rows
above the sensor's halo (specification, Top clock tree). The tree builder
builds the register tree from the first, with the slices' clock pins taken
off the net (``flow/binner/pre_cts.tcl``); it balances the top's registers,
the clock gates' branches and the sensor to a 15 ps limit, from four buffer
sizes. ``flow/binner/clock_tree.tcl`` then builds the slice branch from the
second root, finding the slice pins and the register tree's root by query: a
BUFx16f at the middle of each half on the spine's centre line and a BUFx6f
beside each slice pin. It pads the earlier side after its root until the
slice pins lead the top's registers by the slice's own port arrival, 173.0 ps
at the slow corner. ``ring_clk`` has its own tree from its west pin to the
246 ring registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, routed and extracted, run binner_clock_tree
     - slow corner
     - fast corner
   * - ``clk``, earliest, latest and mean arrival at the top's 2,720
       registers (``make north-figures``)
     - 430.2, 448.8, 438.4 ps
     - 212.6, 229.2, 220.5 ps
   * - ``clk`` skew at sign-off
     - 18.6 ps
     -
   * - ``ring_clk``, mean arrival at its 246 registers
     - 190.7 ps
     - 106.9 ps

The routed top holds 374 clock buffers, against 283 in release 1.1, and 28
clock gates, and its clock network takes 0.958 mW at the typical corner
against 1.053 mW. The picture below shows the clock wires over the routed
top (``make picture-clock-top``): the descent of the centre channel, the
slice branch along the spine's centre line and the register tree around the
sensor and in the stage regions.

.. image:: ../runs/binner_clock_tree.png
   :width: 90%

From release 1.4 every buffer of the register tree, the slice branch and its
pads is LVT, as in the slice (design review, Slice clock tree review, T2),
and the slices' port arrival in their view is 152.7 ps. The 28 clock gates
stay RVT: in LVT they left the primitive inputs at +5.2 ps of hold. A gate
more than 30 um from the middle of its registers moves there before the tree
is built, since the builder roots a gate's branch at its registers and
leaves the gate where placement put it; the return queue's 16 entry gates
and its centre gate stood 33 to 39 um away, and one clocked a port register
51.6 ps after the mean. In release 1.4 the registers stood at 357.3 ps mean
at the slow corner, from 337.0 to 376.4 ps (run bin_slice_clock_tree): the
spread of 39.4 ps missed the 25 ps goal, since the return queue's gated
branches came late, entry 10's registers 18 ps after the mean.

From release 1.5 the global routes' stage balances the tree
(``flow/binner/clock_balance.tcl``, run power_recovery): every buffer and
clock gate of the register tree, from the root down and in two rounds,
takes the size and threshold voltage that bring the mean arrival of its
registers nearest the mean of all 2,720, keeping the clock edge at them
within 60 ps. The gates then range from ICGx1 to ICGx5, one of them LVT;
the primitive input's two stay RVT for its inputs' hold. The registers stand at 367.6 ps mean at the slow corner, from 356.3 to
376.5 ps in the timer's view and with a spread of 22.1 ps in sign-off's,
and at 195.2 ps at the fast corner (run release_1_5). The buffers grown for
the balance take the top's clock network from 0.945 mW (run
power_recovery, T4) to 1.010 mW.

Repair and routing
------------------

The constraints are read again after the tree is built, so that the port
budgets count from its mean arrival, and setup is repaired against it. Hold
is left to the global routes: hold buffers placed on wire estimates, on the
input paths from the north pins and on the scan chains, came out up to 213 ps
long at the slow corner once routed, and left ``prim_data[44]`` 95 ps late.
The flow leaves ``scan_en`` free so that repair sees the shift paths, and
from the tree on times it for hold alone: at 909 ps its 409 ps input budget
and the slices' own leave no time to reach the slices' pins, while sign-off
holds it at 0 in the functional mode and gives it 10 ns in shift mode. The
setup margin is 15 ps. The hold margin is 10 ps, since the flow's fast-corner
hold on the routed top came within 2 ps of sign-off's, and each picosecond of
hold padding on the north inputs costs about two of setup at the slow corner.
With the LVT tree the global routes give the north inputs' M7 wires some
11 ps more delay at the fast corner than extraction does, so a further hold
round on the global routes pads the paths from the input ports alone to
22 ps, with ``scan_en`` held at 0; padded at that margin everywhere, the
scan links took 253 buffers.

Global routing uses M2 to M7 for signals and M4 to M7 for clocks. Its stage
repairs setup and then hold on the global routes, and a second round of both
follows: after the first round the hold buffers on the north inputs had left
them up to 75 ps late at the slow corner. In run binner_routed, on the first
floorplan, the repairs added about 3,800 hold buffers, most of them on the
scan chains; the top of run binner_north_buses (attempt 4) holds 1,863, and
with the chains stitched again leaf by leaf after the tree, the top of run
binner_clock_tree holds 288, 13 of them on scan links. Timing repair after
detailed placement sets the list of cells kept out again, since its stage
sets none, and no ``INVxp33`` is placed at the top since.

From release 1.5 the stage first balances ``clk``'s tree at the top's
registers (``flow/binner/clock_balance.tcl``, see Clock trees), and after
the second round puts back a buffer at every signal port that repair left
without one (``flow/binner/port_buffers.tcl``): repair had removed
``req_bin[9]``'s, which sign-off's electrical check fails.

After the second round, the slice outputs' earliest change is set to their
port budgets, and every top register that a slice output reaches too early
gets one delay cell before its data pin (``flow/binner/slice_output_hold.tcl``;
specification, Top clock tree). In run binner_clock_tree that took 15 cells
and the slices' least early margin from -17.4 to +21.1 ps at the slow
corner; the stage's own hold repair, given the same delays, added six and
more hold buffers for each register, 771 to 1,206 in all.

The slice inputs have the same kind of rule from release 1.5
(``flow/binner/slice_input_hold.tcl``). Once the slice pads its own input
paths, its view's hold checks at the pins lie 23 ps and more below what the
top delivers, so the top's repair no longer holds the inputs to the early
side of their budgets, and ``u_slice_6``'s ``scan_in[0]`` came out 3.8 ps
early of its budget against the 4 ps kept. Each slice input reached less
than 16 ps after the slice's mean port arrival at the fast corner, as the
top estimates it (its clock pin's arrival taken back from the early derate,
and the slice's port arrival behind it, which fell some 8 ps short of flat
timing's mean), gets a delay cell before the pin, unless its setup slack
against the budgeted view would fall under 90 ps.

While the north buses descended the centre channel, the channel was the only
place over the adjusted capacity of the global router: 994 tracks on 806
gcell edges in run binner_routed, with the north link logic along the north
edge, and 11 to 36 tracks at the present outline with the link logic in the
channel, 36 in run closure. With the buses over the middle north slices the
global route ends without overflow (run binner_north_buses). Fill and decap
cells complete the rows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage, one corner at a time as sign-off takes it, run
       binner_north_buses (attempt 4)
     - setup, slow
     - hold, slow
     - hold, fast
   * - clock tree, setup repaired
     - -57.3 ps
     - -34.2 ps
     - -36.6 ps
   * - global route, two rounds of repair
     - +15.5 ps
     - +27.8 ps
     - +11.1 ps
   * - routed, extracted
     - +40.0 ps
     - +28.2 ps
     - +6.4 ps

At the clock tree, hold is not yet repaired and the setup misses are mostly the slices' scan ports, timed in the
functional mode at the slices' 409 ps budget on wires of up to 300 um from the
south pins. In run binner_routed, at the global routes, one path missed
setup, ``prim_valid`` into the enable of the clock gate ``u_prim_in.u_head_gate``,
whose clock arrives ahead of that of the registers behind it (403 ps against
the input's reference of 550 ps, late) and which takes 73 ps of setup, and two missed hold, ``ret_ready`` into ``u_ret_merge.queue_count[3]``
and ``prim_data[102]`` into ``u_prim_in.head[102]``. On other builds of the
same scripts the north inputs ``prim_data`` into ``u_prim_in.head`` and
``spare`` missed by up to 75 ps there, where the global routes put their wires
on the lower layers. Detailed routing met them all, with no violation. In the
kept layout of run binner_north_buses the global routes meet every path, and
fast-corner setup on the routed top is +238.4 ps. Its routed fast-corner
hold, +6.4 ps in the flow's timing and +6.8 ps at sign-off, is a scan path
of the return queue.

The routed top of run binner_clock_tree holds 14,709 standard cells
(2,156 um2): 11,053 of logic and port buffers, 2,966 scan flops, 288 hold
buffers, 374 clock buffers and 28 clock gates, besides 2,588 taps and the
fill (``make cell-census-top``). Release 1.1 held 16,294 (2,255 um2), with
1,863 hold buffers and 283 clock buffers.

Checks
------

``make north-buses-top`` reads the routed DEF and reports, for each north
bus, its wire length by layer over the middle north slices, the other north
slices, the centre channel's north half, the edge band and the spine, and the
cells in the channel's north half. It fails on any bus wire in that half of
the channel, on any bus wire north of the spine but on M7 over ``u_slice_3``
and ``u_slice_6`` or in the edge band above them, and on any logic cell in
that half of the channel. It failed on release 1.0's layout and on a copy of
the present one with a bus cell moved there (``make fault-north-buses``).

``make check-floorplan-top`` holds a placed or routed DEF to the floorplan
rules. Each rule was seen to fail once on a DEF with one fault planted by
``make fault-top FAULT=name``. ``make check-placed-top`` holds the placed
database to both modes' constraints (no unconstrained endpoint, no constraint
that matches nothing), its macros and its supplies, and ``make slvt-top``
counts the SLVT cells. The stock final step drops the routing blockages from
the final DEF, so ``make check-floorplan-top-routed`` holds the routed
database, which keeps them, to the same rules. There a net of the sensor's own
may enter the sensor's box to reach its pin on the south edge, and only its
wire beyond that pin counts as crossing the sensor.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - rule
     - planted fault
   * - channels
     - eight slices in two rows; every channel and every slice-to-edge gap
       above 0 and at most 8 um
     - ``wide_channel``: the easternmost slice 0.6 um further east
   * - orientation
     - south row R0, north row MX
     - ``unmirrored_slice``
   * - sensor_centre
     - sensor centre within 2 um of the array's centre
     - ``sensor_off_centre``: the sensor 2.5 um west
   * - sensor_halo
     - no cell within 3 um of the sensor, and a hard blockage over the ring
     - ``cell_in_halo``
   * - sensor_routing
     - obstructions on M1 to M5 over 90% of the sensor, signal blockages on
       M6 and M7 over it, and no signal wire over it below M8
     - ``no_signal_blockage``, ``signal_over_sensor``
   * - sensor_supply
     - each supply pin on its net, with vias from its layer up to M8 and an
       M8 strap of its net over the sensor
     - ``no_supply_stack``
   * - slice_supply_under_m8
     - every M6 supply pin of every slice under an M8 strap of its net that
       spans the pin's height
     - ``slice_off_grid``: the north-east slice 2.7 um higher
   * - pin_sides
     - the links north, ``prim_*`` over ``u_slice_3``, ``req_*`` and
       ``ret_*`` over ``u_slice_6``, ``clk`` and ``rst_n`` over the centre
       channel; ``sens_*`` and ``scan_*`` south within 30 um of the centre
       channel; ``ring_in_*``, ``ring_clk`` and ``ring_rst_n`` west,
       ``ring_out_*`` east
     - ``ring_pin_north``, ``bus_pin_over_channel``
   * - signal_layers
     - signal pins and wires on M1 to M7 only
     - ``signal_on_m8``
