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
slice at six bin-test lanes synthesizes to 1,790 um2 of cells. The scan swap
adds 0.073 um2 to each of its 2,904 flip-flops (212 um2), and port buffers,
taps and placement repair bring the placed slice to 2,235 um2, or 50.9%.
The clock tree, 2,693 hold buffers and repair bring the routed slice to
2,498 um2 of cells and taps, or 53.1%, which leaves the outline as it is.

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
port register with 226 ps to spare (``desc_valid``, which fans out over the
descriptor FIFO). The list word leaves its registers and reaches its pins by
209 ps, 173 ps ahead of its required time, and ``scan_out[0]``, driven by the
last flop of chain 0, by 238 ps.

``slice_id`` is tied at the top, and it is registered at the port like every
other input, so it takes the ordinary budget and needs no exception.

In the routed slice the registers on port paths lie within 21.6 ps of the
mean clock arrival at every corner, inside the 30 ps that the budgets assume.

Clock tree
----------

The tree is built from ``clk`` at the middle of the north edge with BUFx12f
cells, with the clock wires taken at M5's resistance and the slow and fast
corners both loaded. It is built with no skew on purpose, because the tree
builder otherwise delays the port registers to help the input paths and takes
them off the mean arrival that the port budgets count from. The two clock
gates' branches are balanced with the rest.

The memories' clock pins leave the clock net while the tree is built, since
the builder would give them a tree of their own. Afterwards each memory gets
a BUFx12f beside its clock pins, driven from the net one level above the leaf
nearest to it, so that it is clocked about when the registers are. Hung on a
leaf instead, a bank 63 um from the leaf's driver was clocked 110 ps late and
hold repair ran out of buffers. Timing is then repaired against the built
tree, with the constraints read again so that the port budgets count from its
mean arrival, and with margins of 15 ps for setup and 20 ps for hold.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (routed, extracted)
     - slow
     - fast
   * - clock latency at the registers
     - 217 to 242 ps
     - 111 to 133 ps
   * - memories' clock pins
     - 240 to 270 ps
     - 131 to 148 ps
   * - skew between registers joined by a path, at sign-off
     - 27.1 ps
     -
   * - clock buffers
     - 110 BUFx12f
     -

``scan_en`` reaches the 2,907 scan flops and both clock gates' test pins
through a tree of 168 buffers that repair builds, at most 48 loads a net and
seven levels deep.

Routing
-------

Signals are routed on M2 to M6 and the tree from M4 up, with antennas
checked after global and after detailed routing. Global routing ends with
no overflow, its tightest area at 92% of what detailed routing can fill, and
detailed routing ends with no violation. The rows are then filled, and the
final DEF, netlist, parasitics and GDS go to ``build/bin_slice/final``, the
hand-off views to ``build/bin_slice/views`` (``make abstract-slice-routed``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure of the routed slice
     - value
   * - sign-off verdict
     - SIGNOFF PASS
   * - setup WNS at sign-off, slow, typical and fast
     - +50.1, +202.2 and +271.4 ps, TNS 0
   * - hold WNS at sign-off, slow, typical and fast
     - +41.1, +27.8 and +16.3 ps
   * - standard cells, without fill and taps
     - 17,091, of which 13,211 are logic (2,436 um2)
   * - utilization, cells and taps with macros over the core
     - 53.1%
   * - signal wire
     - 111,437 um, nothing on M1 or above M6
   * - router and DRC violations
     - 0 and 0
   * - power at the typical corner (estimate)
     - 12.42 mW, 10.81 mW of it in the memories
   * - static drop
     - 0.40% of the supply, against the slice's 0.6%

The memories' timing and power rest on their typical views alone, so the
figures that touch them are estimates. Power counts each memory at its fixed
figure, from views written at build time without the kit's power tables.

Top level
=========

The top level ``binner`` is a block of 503.96 x 245.96 um. It places the eight
slices as abstracts in two rows of four around a 36 um spine, which holds the
top's own logic, and the droop and temperature sensor at the centre of the
array. The scripts are in ``flow/binner``. The figures in this section come
from the runs recorded in the runs folder (Top level placed, Top level
routed).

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
     - 4 slices x 117.99 + 3 channels x 7.962 + edges 4.032 and 4.082
     - 503.96
   * - height
     - 2 rows x 100.98 + spine 36.00 + 2 edges x 4.00
     - 245.96

The first slice of each row is snapped so that its pins lie on the top's M5
tracks, and the others follow in whole track pitches of 0.048 um. The largest
such step that does not exceed 117.99 + 8 um is 2,624 pitches, 125.952 um,
which leaves channels of 7.962 um, all alike.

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
     - 129.984, 4.000
   * - ``u_slice_2``
     - west
     - north
     - MX
     - 4.032, 140.980
   * - ``u_slice_3``
     - west
     - north
     - MX
     - 129.984, 140.980
   * - ``u_slice_4``
     - east
     - south
     - R0
     - 255.936, 4.000
   * - ``u_slice_5``
     - east
     - south
     - R0
     - 381.888, 4.000
   * - ``u_slice_6``
     - east
     - north
     - MX
     - 255.936, 140.980
   * - ``u_slice_7``
     - east
     - north
     - MX
     - 381.888, 140.980

Rows
----

Rows stand only where the top's logic goes: across the spine, up and down the
centre channel, which the north buses and the clock descend, and along the
north and south edges, where the ports are buffered. The other two channels
and the west and east edges carry no logic, so they have no rows, which saves
the endcap pair that every 0.27 um row there would need. The rows hold
19,425 um2, cut 1 um clear of the slices and 3 um clear of the sensor.

Spine stages
------------

The slice's port budgets assume that the broadcast, lookup and grant registers
of each half, and its return registers, stand at the middle of that half. The
placement script finds them from the slices' pins: the registers that drive a
slice input through at most two inverters or buffers, the first registers
that the ``list_*`` outputs reach within four levels of logic, and the clock
gates of both. A register that serves both halves, such as the slices' reset
register, stays free. Each half's 212 registers and clock gates are held to a
region 40 um wide across the spine, centred at x = 126.0 um in the west half
and 377.9 um in the east half. Other cells may share the regions.

North links
-----------

``prim_valid``, ``req_valid`` and ``ret_ready`` arrive 455, 364 and 409 ps
into the cycle and feed the request order, the return queue's count and
pointers and ``req_ready``. The 54 registers and clock gates that
``req_valid`` and ``ret_ready`` reach through logic, and the 120 cells of logic
between the three pins and those registers, are held to a region at the top of
the centre channel and along the north edge 40 um either side of it, next to
their pins. Left free, the return queue's count was placed at the south side
of the spine, 135 um from ``ret_ready``, and missed by 110.6 ps.

The registers that ``prim_valid`` alone reaches stay out. Its skid buffer count
selects 128 head registers that belong beside the range calculation in the
spine, and with the count at the north edge the head registers missed by
98.3 ps.

Sensor
------

The sensor ``u_sensor`` is placed R0 with its origin at (241.968, 115.480) um,
where its 26 signal pins lie on their M5 tracks. Its centre,
(251.968, 122.980) um, lies 0.013 um from the array's centre at
(251.955, 122.980) um. The 3 um halo is kept twice: an instance halo keeps the
rows, and so taps and endcaps, out of it, and a hard placement blockage from
(238.968, 112.480) to (264.968, 133.480) um keeps the placer out. The spine
keeps 7.50 um of rows below the halo and 7.50 um above it.

Sign-off's drop analysis, fed at the chip's bumps (see Power grid), puts
the sensor's ``VDD`` pin 6.32 mV (0.90%) and its ``VSS`` pin 6.08 mV (0.87%)
from the supply, within the 1% allowed. ``make sensor-ir-top`` reads them
from the pin voltages of the whole sign-off run, and fails on the case in
``tests/cases/sensor_ir_drop`` at 1.03%.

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
   * - ``prim_valid``, ``prim_ready``, ``prim_data``
     - north
     - M7
     - 0.128
     - x = 235.344 to 251.856
   * - ``clk``, ``rst_n``
     - north
     - M7
     - 0.128
     - x = 251.984 and 252.112
   * - ``req_*``, ``ret_*``
     - north
     - M7
     - 0.128
     - x = 252.240 to 263.504
   * - ``sens_*``, ``scan_*``
     - south
     - M5
     - 0.144
     - x = 247.884 to 256.092
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - west
     - M4
     - 0.144
     - y = 119.292 to 126.636
   * - ``ring_out_*``
     - east
     - M4
     - 0.144
     - y = 119.436 to 126.492

``clk`` sits on the M7 track nearest the centre of the centre channel, which
runs from x = 247.974 to 255.936 um. The 221 north pins take two M7 tracks
each and span 28.2 um, so the buses descend the channel and the inner edges
of ``u_slice_3`` and ``u_slice_6`` on M7, which the slices leave free. The ring
pins stand level with the middle of the spine.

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
     - a VDD and VSS pair every 10.8
     - spine, channels and edges, down to the rails
   * - M6
     - 0.544, 0.288
     - VDD along the south edge band, VSS along the north edge band
     - the edge bands' M5 straps to the channels
   * - M7
     - 0.544
     - a pair every 10.8 over each slice
     - slice M6 pins to M8, V6 cut pitch 0.08
   * - M7
     - 0.544
     - every 4.0 over the sensor
     - sensor's own stacks
   * - M8
     - 1.6
     - VSS at y = 3.08 + 10.8k, VDD at y = 6.68 + 10.8k
     - mesh
   * - M9
     - 1.6
     - VSS at x = 5.08 + 21.6k (24 straps), VDD at x = 8.68 + 21.6k (23
       straps)
     - mesh and the block's supply pins, V8 cut pitch 0.114

The rows along the south and north edges, between the core edge and the
slices, lie under an M8 strap of one net only: VSS over the south band and VDD
over the north band. Their M5 straps reach the other net's M8 only through
the cell rails and the channels, which left the north band's VSS 4.0% down at
sign-off (28.1 mV at x = 204.7 um, 47 um from the centre channel). Each band
now has an M6 strap of that other net along its length, clear of the M8 strap,
joined to the band's M5 straps of its net. The north band's VSS still reaches
M8 only through the single M5 VSS strap of the centre channel and at the east
edge, and sign-off reads 4.54% (31.7 mV at x = 202.6 um) there, against the
top's 1.4%. No M8 strap of the other net fits in a band 1.66 um tall beside
a 1.6 um strap, which needs 1.0 um of spacing, so the north link logic's VSS
needs its own way down from the VSS M8 strap at y = 240.68 um over the north
slices, such as M7 straps across the slices' north edge into the band.

The sensor's VSS pin (y = 120.48 to 121.02 um) reaches the VSS strap centred
at y = 121.88 um, and its VDD pin (y = 125.48 to 126.02 um) the VDD strap
centred at y = 125.48 um, each through its own M7 straps. The kit gives M8
and M9 no resistance, so the grid script sets them to 8.4e-3 and 8.9e-3 ohm
per um for the flow's own estimates; sign-off takes its own values.

The chip feeds the grid through its bumps on the M9 straps, as the
integration notes give them: VDD on every second VDD strap, at
x = 8.68 + 43.2i um (12 straps), and VSS on every second VSS strap, at
x = 26.68 + 43.2i um (12 straps), each in six rows at y = 14.98 + 43.2j um
(j = 0 to 5). The sensor lies between the VDD feed points at x = 224.68 and
267.88 um in the rows at y = 101.38 and 144.58 um.

Placement
---------

Placement runs at a target density of 0.45 and is timing and routability
driven. After detailed placement, setup timing is repaired in the functional
mode as sign-off reads it, with ``scan_en`` held at 0, and the cells are
legalized again. The cells gather along the spine around the sensor's halo, in
the two stage regions, and up the centre channel to the north pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells from synthesis
     - 6,881 (2,891 registers)
   * - placed cells, with scan flops, port buffers and repair
     - 9,657, 1,682 um2
   * - SLVT cells
     - 4.8%
   * - taps and endcaps
     - 3,782
   * - worst setup slack, slow corner
     - +14.5 ps
   * - worst hold slack, slow corner
     - +21.8 ps

Timing is taken with ideal clocks, the constraints' derates (5%, and 10% on
the sensor), the 27 ps setup uncertainty and the functional mode's case
analysis, with the slices timed by the views of the routed slice. The scan
flops' longer setup and clock-to-output cost some 20 ps a path. Placements
of the same floorplan on earlier grids and slice views gave -9.1 to +44.0 ps,
the worst of them ``ret_ready`` to ``u_ret_merge.queue_count[4]``.

Before the scan swap, placements of the same floorplan without the repair left
``prim_valid`` to ``u_req_in.req_ready``, ten gates behind the 455 ps input
delay, between -63.0 and +40.2 ps, and one of them left the 16-bit drop
counter's saturating sum at -65.4 ps.

Scan chains
-----------

All 2,891 flip-flops of the top become scan flops (SDFH of the same size and
threshold voltage) right after the floorplan, with their scan enable on
``scan_en``. After global placement they are stitched into the top's two
chains by location. Each chain takes the flops of one clock, found by tracing
each clock pin back through buffers and clock gates to its port.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 52

   * - chain
     - ports
     - flops
     - clock
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - 2,645
     - ``clk``
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - 246
     - ``ring_clk``

A chain runs east in columns 10 um wide along the south half of the die and
back west along the north half, as a closed loop, which is opened where its two
ends lie nearest the scan pins at the middle of the south edge. A
synchronizer's first stage (``stage_1`` of a ``sync_bit``) never starts or
ends a chain: such a flop found at an end is moved inward. The RTL ties
``scan_out[17:16]`` low, and the stitch takes the tie off. Where synthesis
shared that tie with the slices' ``slice_id`` bits, the tie keeps its other
loads under a net name of its own. ``scan_en`` reaches its 2,891 flops and the
eight slices through a buffer tree that the placement repair builds.

Clock trees
-----------

``clk`` enters at the north centre and its tree is built from there, down the
centre channel, whose rows hold the trunk's buffers, to the spine, where it
spreads along both halves to the top's registers, the eight slice clock pins
and the sensor. The tree is built of BUFx12f with no skew on purpose, at both
corners, and its wires are priced at M5's resistance. The tree builder takes
the insertion delay of each slice from the ``max_clock_tree_path`` of its
timing view, so each slice's clock pin is reached about one slice insertion
delay (about 246 ps at the slow corner) before the top's registers, and the
slice's own registers are clocked with the top's. ``ring_clk`` has its own
tree of ten buffers, from its west pin to the 246 ring registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, routed, with the 5% late derate
     - slow corner
     - fast corner
   * - ``clk`` at the top's 2,645 registers
     - 473 to 503 ps
     - 261 to 277 ps
   * - ``clk`` at the slice clock pins
     - 242 to 255 ps
     - 128 to 142 ps
   * - ``clk`` at the sensor
     - 481 ps
     - 271 ps
   * - ``ring_clk`` at its 246 registers
     - 199 to 203 ps
     - 113 to 120 ps

The ``clk`` tree has 224 buffers in up to ten levels from the pin to the
registers behind the clock gates, and the ``ring_clk`` tree 13 in four.
Its latency is the price of balancing the slices: every path from a port
counts from the mean arrival, so the 5% derates on about 490 ps of latency
take some 50 ps from each port path at the slow corner, and the same on about
265 ps takes about 25 ps from each port's hold at the fast corner.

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

Global routing uses M2 to M7 for signals and M4 to M7 for clocks. Its stage
repairs setup and then hold on the global routes, and a second round of both
follows: after the first round the hold buffers on the north inputs had left
them up to 75 ps late at the slow corner. The repairs add about 3,800 hold
buffers, most of them on the scan chains. The centre channel between the north
slices carries the 221 north buses and their buffers. It is the only place
over the adjusted capacity of the global router, by 994 tracks on 806 gcell
edges, every one with free tracks left, and detailed routing finished with no
violation. Fill and decap cells complete the rows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage, one corner at a time as sign-off takes it
     - setup, slow
     - hold, slow
     - hold, fast
   * - clock tree, setup repaired
     - -61.5 ps
     - -55.0 ps
     - -40.7 ps
   * - global route, two rounds of repair
     - -97.0 ps
     - +22.6 ps
     - -9.9 ps
   * - routed, extracted
     - +6.6 ps
     - +18.8 ps
     - +4.2 ps

At the clock tree the misses are mostly the slices' scan ports, timed in the
functional mode at the slices' 409 ps budget on wires of up to 300 um from the
south pins. At the global routes one path misses
setup, ``prim_valid`` into the enable of the clock gate ``u_prim_in.u_head_gate``,
whose clock arrives ahead of that of the registers behind it (403 ps against
the input's reference of 550 ps, late) and which takes 73 ps of setup, and two miss hold, ``ret_ready`` into ``u_ret_merge.queue_count[3]``
and ``prim_data[102]`` into ``u_prim_in.head[102]``. On other builds of the
same scripts the north inputs ``prim_data`` into ``u_prim_in.head`` and
``spare`` missed by up to 75 ps there, where the global routes put their wires
on the lower layers. Detailed routing met them all. Fast-corner setup on the
routed top is +196.3 ps.

The routed top holds 18,357 standard cells (2,429 um2): 11,391 of logic and
port buffers, 2,891 scan flops, 3,811 hold buffers, 237 clock buffers and 27
clock gates, 11.2% of them SLVT, besides 3,782 taps and the fill.

Checks
------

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
     - ``wide_channel``: 8.562 um
   * - orientation
     - south row R0, north row MX
     - ``unmirrored_slice``
   * - sensor_centre
     - sensor centre within 2 um of the array's centre
     - ``sensor_off_centre``: 2.487 um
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
   * - pin_sides
     - the links, ``clk`` and ``rst_n`` north, ``sens_*`` and ``scan_*``
       south, both within 30 um of the centre channel; ``ring_in_*``,
       ``ring_clk`` and ``ring_rst_n`` west, ``ring_out_*`` east
     - ``ring_pin_north``
   * - signal_layers
     - signal pins and wires on M1 to M7 only
     - ``signal_on_m8``
