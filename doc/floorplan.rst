Slice floorplan
===============

The hardened slice ``bin_slice`` is a block of 117.99 x 100.98 um with seven
macros, its 215 signal pins on the north edge and its supply pins on M6. The
same layout serves all eight instances: the south row places it R0 and the
north row MX, so the north edge faces the spine in both rows. This chapter
gives its outline, macro and pin placement, power grid and port budgets, and
how each was derived. The scripts are in ``flow/bin_slice`` and the shared
hooks in ``flow/common``.

Outline and utilization
-----------------------

The die is 2,185 sites of 0.054 um by 374 rows of 0.27 um. The core lies two
rows in from the south and north edges and twenty sites in from the west and
east edges.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - size (um)
     - area (um2)
   * - die
     - 117.99 x 100.98
     - 11,915
   * - core, from (1.08, 0.54)
     - 115.83 x 99.90
     - 11,571
   * - list banks, four ``fakeram_256x64``
     - 16.72 x 42.00 each
     - 2,809
   * - bin-table halves and mask store, three ``fakeregfile_128x64``
     - 8.36 x 33.60 each
     - 843
   * - all macros
     -
     - 3,652

Utilization is counted as standard cells and macros over the core, with fill
and decap cells left out. At the 56% target the core holds
0.56 x 11,571 = 6,480 um2, which leaves 2,828 um2 for standard cells. The
slice at six bin-test lanes synthesizes to 1,788 um2 of cells. The scan swap
adds 0.073 um2 to each of its 2,904 flip-flops (212 um2), and port buffers,
taps and placement repair bring the placed slice to 2,224 um2, or 50.8%.
The clock tree and hold buffers on about 600 macro inputs come on top, so the
outline is fixed at RTL freeze from the first routed cell area.

Macros
------

The list banks stand along the south edge, flush with the core, in two pairs.
The kit's RAM has all its pins on its west edge on M4, so the western bank of
each pair is mirrored (MY) and the two banks of a pair face each other across
a 16 um channel. The channel holds the bank's address, data and enable
drivers and room for about five hold buffers on each of the 2 x 74 bank
inputs. The gap between the inner banks, 16.95 um wide, holds the list-write
logic that both halves share.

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
     - 67.470, 0.576
     - east
   * - ``u_bank_3``
     - ``fakeram_256x64``
     - R0
     - 100.190, 0.576
     - west
   * - ``u_table_0``
     - ``fakeregfile_128x64``
     - MY
     - 1.080, 44.736
     - east
   * - ``u_table_1``
     - ``fakeregfile_128x64``
     - R0
     - 108.550, 44.736
     - west
   * - ``u_mask``
     - ``fakeregfile_128x64``
     - R0
     - 54.810, 44.736
     - west

The placement script finds each macro by its instance name and sets it on
the pin tracks. Rows are cut 1 um around every macro, which is the keep-out
that the floorplan check holds. Every macro lies on the core's south, west or
east edge or leaves row pieces longer than 14 um beside it, so every row piece
gets a tap. Taps stand every 20 um along the rows, inside the 30 um that the
kit allows between a cell and a tap.

Pins
----

All signal pins lie on the north edge on M5, 0.432 um apart (nine tracks),
with ``clk`` at the middle of the edge, x = 59.0 um. They are ordered by the
top's data flow. West of the clock come scan chain 0 at the far end, then
reset, clear and the grid, the descriptor broadcast and, nearest the clock,
the credit, end and drop pulses that return to the spine. East of the clock
come the render lookup and its grant, the list word and scan chain 1 at the
far end. The signal pins span x = 5.0 to 97.5 um.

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
VDD and VSS straps on M5 (0.12 um, a pair every 5.4 um from x = 1.38 um), and
carries the supply pins as straps on M6. The memories' M4 supply pins are
joined from the M5 straps that cross them.

The M6 straps are 0.544 um wide, with VSS centred at y = 1.89 + 10.8k um
(k = 0 to 9) and VDD at y = 7.29 + 10.8k um (k = 0 to 8). Because
2 x 1.89 + 9 x 10.8 equals the slice height of 100.98 um, the set of straps of
each net maps onto itself when the slice is mirrored about its middle, so a
slice placed MX has its straps at the same heights as one placed R0. The top
reaches them from its M8 straps with M7 straps over the slices, and a top
whose M8 straps follow the same 10.8 um pitch can cross both rows with the
same straps. Signals are routed on M2 to M6, and nothing in the slice uses
M7 or above.

Port budgets
------------

Every slice port but ``clk``, ``slice_id`` and the scan ports goes straight to
or from a register inside the slice, and each meets a register in the spine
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
   * - ``slice_id``, tied at the top
     - one-period bound
     -
     -
   * - every port in shift mode
     - 3,000 ps of 10,000
     -
     -

The top's side carries the long wire. The descriptor and lookup registers of
each spine half stand at the middle of the half, x = 126 um and 378 um in the
top's outline of 504 um, with slices at x = 4, 130, 256 and 382 um. A pin at
x = p on a slice of the first or third column is 122 - p um from its half's
registers, and on a slice of the second or fourth column 4 + p um. Over the
pin span of 5.0 to 97.5 um the farthest pin lies 117 um away along the spine,
and 18 um across, from the middle of the 36 um spine to the pin edge, which
faces the spine in both rows. The worst case is therefore 135 um in every one
of the eight positions, and the same for the return registers, which stand at
the same places.

Over 135 um of M7 (12.5 ohm and 0.147 fF per um) with four slice pins as load,
a flip-flop at the slow corner (about 65 ps from clock to output) and one
BUFx4 driving about 29 fF (about 45 ps), with 26 ps for the wire, arrive at
the far pin after about 136 ps, or 143 ps with the 5% derate. With the 27 ps
setup uncertainty that leaves 239 ps of the 409 ps, which also covers the
30 ps within which the registers on port paths must sit from the mean clock
arrival. For outputs the top has 500 ps for the same wire, a four-way return
multiplexer and the setup time of its register.

The slice's own side was measured at placement, with ideal clocks at the slow
corner, 5% derates and the setup uncertainty. The latest input reaches its
port register with 210 ps to spare (``desc_valid``, which fans out over the
descriptor FIFO), and the latest output reaches its pin at 193 ps, 189 ps
ahead of its required time.

``slice_id`` feeds the bin walk and the bin tests without a register, because
it is tied at the top. It is timed from the clock edge and bounded by one
period, with no hold check.
