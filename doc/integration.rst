Integration
===========

``binner`` is delivered as one hard block. Its top level holds the spine of
its own logic along the middle of the block, eight hardened ``bin_slice``
instances in two rows of four on either side of the spine, and the droop and
temperature sensor ``u_sensor`` (cell ``droop_temp_sensor``) at the centre of
the slice array. The chip drives two clocks and two resets, connects the
ports on all four edges, and feeds the supply grid from above on M9. What is
seen at the ports is given in the interface chapter.

Each figure measured on a layout names the run that gave it, whose record is
in the runs folder. The outline, the pin places and the grid were derived in
run binner_outline. The measured figures are those of run closure, the whole
sign-off of both levels and the project's checks on the layouts that
release 1.0 hands off, unless a figure names another run.

Outline
-------

The outline is derived from the slice's size, so it moves with the slice.
The core lies 1.08 um in from every edge.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - item
     - sum
     - run binner_outline
   * - width
     - 4 slices x 108.432 + 3 channels x 8.00 + 2 edges x 4.00
     - 465.728 um
   * - height
     - 2 rows x 99.36 + spine 36.00 + 2 edges x 4.00
     - 242.72 um
   * - area
     - 465.728 x 242.72, against the goal of 119,000 um2
     - 113,042 um2
   * - slice origins
     - columns at x = 4.032 + 116.4n (n = 0 to 3), rows at y = 4.000 (R0)
       and 139.360 (MX)
     - channels 7.968 um
   * - sensor origin, R0
     -
     - (222.864, 113.860) um
   * - sensor centre
     -
     - (232.864, 121.360) um, 0.016 um from the array's centre

Signals are routed on M2 to M7 in the top and on M2 to M6 in the slices.
The supply mesh takes M8 and M9 over the whole block.

Pins
----

Every signal pin is a rectangle 0.4 um deep at the die edge, as wide as its
layer's wire. The north buses enter over the two middle north slices, the
primitive link over ``u_slice_3`` and the bin request and return stream over
``u_slice_6``, each from 1 um beyond the sensor's halo outward, with ``clk``
and ``rst_n`` above the centre channel. The south pins stand below the
centre channel, and the ring pins level with the middle of the spine.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 12 34

   * - ports, west to east or south to north
     - edge
     - layer
     - pitch (um)
     - span (um), run binner_north_buses
   * - ``prim_valid``, ``prim_ready``, ``prim_data[127:0]``, east to west
     - north
     - M7
     - 0.192 or more, between the slice's M7 straps
     - x = 218.128 to 181.840
   * - ``clk``, ``rst_n``
     - north
     - M7
     - 0.128
     - x = 232.848 and 232.976
   * - ``req_valid``, ``req_ready``, ``req_bin[10:0]``, ``ret_valid``,
       ``ret_ready``, ``ret_last``, ``ret_overflow``, ``ret_data[71:0]``
     - north
     - M7
     - 0.192 or more, between the slice's M7 straps
     - x = 246.864 to 271.824
   * - ``sens_alarm``, ``sens_droop[7:0]``, ``sens_temp[9:0]``,
       ``sens_temp_valid``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - south
     - M5
     - 0.144
     - x = 228.780 to 236.988
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_write``,
       ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``
     - west
     - M4
     - 0.144
     - y = 117.708 to 125.052
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr[15:0]``,
       ``ring_out_data[31:0]``
     - east
     - M4
     - 0.144
     - y = 117.852 to 124.908
   * - ``VDD``, ``VSS``
     - top face
     - M9
     - 10.8 per net
     - full core height, see `Power`_

``clk`` sits on the M7 track nearest the middle of the centre channel.
Within each row the ports stand in the order listed, the primitive link's
from the channel westward and the others eastward or northward, each bus
with bit 0 nearest the channel or at its south end. A north bus pin stands
where its wire can run straight down on M7 between the slice's M7 supply
straps, which lie in pairs at 1.0 and 3.144 um into every 5.4 um of the
slice, so the steps between pins vary from 0.192 to 1.152 um. The block's
LEF gives every pin's place. The top has no cell and no signal wire but
``clk`` and ``rst_n`` in the centre channel north of the spine.

Power
-----

The block's supply pins are its M9 straps, 2.0 um wide and running the full
height of the core: 43 ``VDD`` straps at x = 8.68 + 10.8k um and 43 ``VSS``
straps at x = 5.08 + 10.8k um (k = 0 to 42). Below them the top's mesh
carries M8 straps 2.0 um wide every 11.28 um (``VDD`` at y = 2.92 + 11.28k um,
``VSS`` at y = 8.56 + 11.28k um), which lie over the slices' M6 supply pins of
the same net in both rows, M7 pairs every 5.4 um over the slices that join
those pins to M8, M5 straps down to the cell rails, and the sensor's own
stacks. The floorplan chapter (Top level, Power grid) gives the grid in full.

The chip feeds the block through bumps on every fourth M9 strap of each rail,
in six rows 43.2 um apart, so the ``VDD`` and ``VSS`` bumps alternate along
each row. The drop analysis of sign-off takes exactly these 66 points of each
rail as ideal supplies at 0.7 V, and every drop figure below counts from
them.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - rail
     - x (um), i = 0 to 10
     - y (um), j = 0 to 5
   * - ``VDD``
     - 8.68 + 43.2i
     - 14.98 + 43.2j
   * - ``VSS``
     - 26.68 + 43.2i
     - 14.98 + 43.2j

The sensor lies between the rows at y = 101.38 and 144.58 um, and the
``VDD`` points at x = 224.68 um and the ``VSS`` points at x = 242.68 um of
those rows lie within its width. The drop above the M9 straps, in the chip's
own grid and bumps, is outside the budget below.

Drop budget
-----------

The static drop allowed is 2% of the supply on each rail, counted from the
feed points to a cell's supply pin, and split between the levels. The sensor
has a budget of its own from the feed points to its pins.

.. list-table::
   :header-rows: 1
   :widths: 30 14 34 22

   * - part
     - budget
     - measured
     - run
   * - each slice's own grid, from its M6 supply pins
     - 0.6%
     - ``VDD`` 0.23%, ``VSS`` 0.23%
     - release_1_5
   * - the top's grid, from the feed points to its cells and the slices'
       supply pins
     - 1.4%
     - ``VDD`` 1.15% (8.05 mV), ``VSS`` 0.98% (6.84 mV)
     - release_1_5
   * - the two levels added, per rail
     - 2%
     - at most ``VDD`` 1.38%, ``VSS`` 1.21%, the two worst added
     - release_1_5
   * - feed points to the sensor's supply pins
     - 1%
     - ``VDD`` 0.681% (4.77 mV), ``VSS`` 0.733% (5.13 mV)
     - release_1_5

In release 1.4 (not read again for release 1.5) the top's worst ``VDD`` point was at ``u_slice_6``'s supply pins and its worst
``VSS`` point at ``u_slice_1``'s, both where the top's grid meets the slice.
The currents of the analysis are the power figures of `Estimates`_: each
slice at its own run's figure (12.221 mW) and the sensor at 1.4 mW (2 mA at
0.7 V).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - clock
     - ``func``
     - ``shift``
     - tree, release 1.5 (run release_1_5)
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns (100 MHz)
     - mean 367.6 ps at the top's registers, spread 22.1 ps (slow
       corner); mean 195.2 ps (fast corner)
   * - ``ring_clk``
     - 5.0 ns (200 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)
     - mean 200.1 ps at its 246 registers (slow corner), 123.1 ps (fast
       corner)

``clk`` enters at the north centre and descends the centre channel on M7
without a cell. One root on the spine drives the tree of the top's
registers, and a second drives the slices' branch, whose pins lead the top's
registers by the slices' own clock arrival at their port registers, so the
slices' registers are clocked with the top's. Every port budget counts from
the mean arrival at the top's registers, 367.6 ps at the slow corner in
release 1.5 (357.3 ps in release 1.4), and the chip's clock must allow for
it. From release 1.5 the flow balances the top's register tree on the global
routes, so that its registers lie within 22.1 ps of each other at the slow
corner (39.4 ps in release 1.4). From release 1.4 every buffer of both
levels' trees is LVT, and the slices' own port arrival is 152.7 ps at the
slow corner (173.0 ps in release 1.3), so the mean fell from release 1.3's
437.7 ps. Release 1.1 had a mean of 412.7 ps, with a tree that reached the
slices and the registers from one root (run release_1_1).

Both modes are timed with 27 ps setup and 8 ps hold uncertainty, 5% derates
on cells and wires, and 10% on the sensor, whose views state one timing for
every corner. Inputs are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs
as loaded with 10 fF. Sign-off times setup and hold at the slow (0.63 V,
100 C), typical and fast (0.77 V, 0 C) corners.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off figure, release 1.5 (run release_1_5)
     - slow corner
     - fast corner
   * - setup slack, ``func``
     - +51.9 ps
     - +248.4 ps
   * - hold slack, ``func``
     - +29.9 ps
     - +12.2 ps
   * - setup slack, ``shift``
     - +6.29 ns
     - +6.64 ns
   * - port skew (release 1.4; not measured again)
     - 20.4 ps
     -

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. Every output is driven straight from a
register.

.. list-table::
   :header-rows: 1
   :widths: 40 14 24 22

   * - ports
     - clock
     - ``func``, late
     - ``shift``, late
   * - primitive link ``prim_*``
     - ``clk``
     - 455 ps
     - 3.0 ns
   * - bin request ``req_*``
     - ``clk``
     - 364 ps
     - 3.0 ns
   * - return stream ``ret_*``
     - ``clk``
     - 409 ps
     - 3.0 ns
   * - sensor outputs ``sens_*``
     - ``clk``
     - 500 ps
     - 3.0 ns
   * - ``scan_en``
     -
     - held at 0
     - held at 1
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - ``clk``
     - 409 ps
     - 3.0 ns
   * - ring ``ring_in_*``, ``ring_out_*``, ``scan_in[17]``, ``scan_out[17]``
     - ``ring_clk``
     - 2.0 ns
     - 3.0 ns

The early budget of every port is 0 ps, so an input may change right after
the clock edge. Every budget was met at sign-off in both modes at every corner
(run closure). ``scan_en`` has no budget: each mode's constraints hold it
constant, and it is changed only while both clocks are stopped low, at least
10 ns before the next rising edge (interface chapter, Scan). ``rst_n`` and ``ring_rst_n`` are asynchronous, and their path to
the first synchronizer stage is bounded by one period of their own clock.
In ``func`` the crossings between ``clk`` and ``ring_clk`` are bounded by one
``clk`` period and carry no hold check.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice port but ``clk``, the tied ``slice_id`` and the scan ports meets
a register on each side, and the 909 ps are split between the slice and the
spine, counted from the mean clock arrival at each level's registers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - delay in the slice's constraints
     - slice side
     - top side
   * - inputs from the spine
     - 409 ps
     - 500 ps to the port register
     - 409 ps from the spine register
   * - outputs to the spine
     - 500 ps
     - 409 ps from the port register
     - 500 ps to the spine register
   * - every port in ``shift``
     - 3.0 ns of 10 ns
     - 7.0 ns
     - 3.0 ns

In the flat design of both levels every slice port meets its budget in all
eight positions at both corners, and every scan pin meets its shift budget
too (``make port-budgets``, run release_1_5). The least late margin is
+89.6 ps at the slow corner, on ``u_slice_6``'s ``grid_cols_log2[0]``, and
the least early margin +4.7 ps at the fast corner, on ``u_slice_4``'s
``scan_in[0]``; release 1.4 had +95.8 ps and +13.1 ps. From release 1.5 the
slice pads its own input paths' hold, so its view no longer holds the top to
the early side of the input budgets, and the top's flow puts a delay cell
before each slice input that it estimates reached less than 16 ps after
the slice's mean port arrival. A slice's scan
input is fed from its top port through wire alone, and both levels'
budgets give it 3.0 ns outside in shift mode, so only its early side is
judged; it reaches the slice pin up to 227 ps after the slice's budget at
the slow corner, which flat timing in shift mode covers with +6.28 ns. The top's placement, tree and repair time
the slices by a budgeted view that holds the top to its side of each budget
(floorplan chapter, Slice floorplan, Port budgets). On the first floorplan,
timed by the slice's own views, the inputs from the spine had arrived up to
74.9 ps late (run flat_timing).

Register ring
~~~~~~~~~~~~~

The ring enters on the west edge and leaves on the east edge. Every packet
leaves three ring edges after it is sampled, whether or not it is addressed
to the binner. The layout is built with ``RING_NODE`` at its default, 8'h10,
so the binner answers to addresses 0x1000 to 0x10FF. Another node number
needs a rebuild.

Resets
------

Each domain has its own reset, active low and asynchronous at its pin. It is
synchronized in its domain by two flip-flops and a reset register, and it
acts on flip-flops that all have a synchronous reset or none. Edge a is the
first edge of the domain's clock at which the pin is sampled low, and edge b
the first at which it is sampled high. The table follows the specification
(Reset lengths), and the interface chapter (section Resets) gives every
output in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - edge
     - ``rst_n`` (``clk``)
     - ``ring_rst_n`` (``ring_clk``)
   * - a
     - first synchronizer stage, and transfers can still take place up to
       a + 3
     - first synchronizer stage, and packets sampled from a + 1 to b + 2
       are dropped
   * - a + 2
     - reset register, clock gates forced open
     - reset register, clock gates forced open
   * - a + 3
     - every top flip-flop reset, and ``prim_ready``, ``req_ready``,
       ``ret_*`` and ``sens_*`` are 0 from here until the reset ends
     - every ring flip-flop reset, and ``ring_out_*`` is 0 from here until
       b + 5
   * - a + 4
     - every slice flip-flop reset
     -
   * - b
     - no earlier than a + 4, so the pin is low for at least 4 ``clk``
       cycles with ``clk`` running
     - no earlier than a + 4, so the pin is low for at least 4 ``ring_clk``
       cycles with ``ring_clk`` running
   * - b + 3
     - the bin tables start to clear (INIT)
     - the first packet served is one sampled here, and it leaves at b + 5
   * - b + 135
     - ``prim_ready`` and ``req_ready`` rise in the design, and the
       interface allows up to b + 160
     -

Nothing taken before ``rst_n`` survives it: descriptors, requests and lists
are lost, while the ring domain goes on. After ``ring_rst_n`` the ring
registers take their reset values and are sent to the ``clk`` domain within
12 ring cycles after b + 3, while lists and passes in progress are kept.
Integration holds ring traffic from a + 1 to b + 2. The two resets may
overlap in any way.

Scan
----

The block has 18 scan chains, stitched after placement and again after the
clock tree. Every chain shifts on the rising edge of its own clock, no chain
mixes clocks, and none starts or ends on a synchronizer's first stage.
Chains 0 to 15 each pass one chain of a slice and then a segment of the
top's own flops, so that every chain on ``clk`` holds 1,528 flops and a
pattern takes 1,528 shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 12 50 22

   * - chain
     - clock
     - parts from ``scan_in`` to ``scan_out``
     - length
   * - 2k (k = 0 to 7)
     - ``clk``
     - chain 0 of ``u_slice_k`` (1,454), then 74 of the top's flops
     - 1,528
   * - 2k + 1 (k = 0 to 7)
     - ``clk``
     - chain 1 of ``u_slice_k`` (1,453), then 75 of the top's flops
     - 1,528
   * - 16
     - ``clk``
     - 1,528 of the top's flops
     - 1,528
   * - 17
     - ``ring_clk``
     - the top's 246 ``ring_clk`` flops, alone on this chain
     - 246

No chain inverts: every scan flop shows its scan input inverted, and every
chain holds an even number of flops. Release 1.6 adds the alarm hold's three
flops to chain 16, which then holds 1,531, inverts, and sets a pattern's
length at 1,531 shift cycles (tests/cases/scan_chains_top_alarm_hold.txt). The hand-off's binner_scan_chains.txt
gives each chain's flops in shift order, from the flop nearest ``scan_in``,
with each slice chain as one part, and bin_slice_scan_chains.txt gives the
slice's two chains in the same way. Both were traced on the routed netlists
by ``make scan-sim-top`` and ``make scan-sim-slice``.

In ``func`` ``scan_en`` is held at 0. To shift, ``scan_en`` is set to 1 and
both clocks run at 10 ns on their own ports. The clock gates are then held
open by their test inputs, and every flip-flop takes its scan input. Neither
mode times a change of ``scan_en``, since the functional constraints hold it
at 0 and the shift constraints at 1, so it is changed only while both clocks
are stopped low, at least 10 ns before the next rising edge (interface
chapter, Scan). The layout reads its own copy of each level's functional
constraints (``binner_func_layout.sdc``, ``bin_slice_func_layout.sdc``),
which leaves ``scan_en`` free, so that placement and hold repair also see
the shift paths through the scan flops. The project's own timers hold it at 0
there by setting the environment variable ``SIGNOFF_MODE``. The slices' and
the top's timing models are written from these copies, and they are not
handed off. The shift simulation holds both resets high and every other
input at 0, and shifts a pattern 128 bits longer than the longest chain
through all 18 chains at once. It runs no capture cycle.

Sensor
------

The sensor sits in the spine at the centre of the array, inside a 3 um halo
free of cells. It blocks M1 to M5 itself, and signal routing over it is
blocked on M6 and M7, so no signal crosses it below M8. Its ``VDD`` and
``VSS`` pins are M6 bars, each reached from an M8 strap of its net by stacks
of its own.

.. list-table::
   :header-rows: 1
   :widths: 50 28 22

   * - requirement
     - measured
     - run
   * - no cell within 3 um of the sensor
     - nearest 3.030 um
     - closure
   * - no signal shape over the sensor below M8
     - none, besides the 27 wires that end on its own pins
     - closure
   * - drop at each supply pin at most 1%
     - 0.681% (``VDD``), 0.733% (``VSS``)
     - release_1_5
   * - own via stacks from M8 to each supply pin
     - five on each pin, M6 to M7 and M7 to M8
     - closure
   * - an alarm on ``sens_alarm`` within 3 cycles, through two flip-flops
     - 3 cycles in the bench, two flip-flops on ``clk``
     - closure

The run record Sensor on the routed top gives the commands
(``make sensor-record``) and their output. An alarm on the sensor's pin in the
cycle after edge n is taken by the register just south of the halo at edge
n + 1 and by the register at the south edge at edge n + 2, which drives
``sens_alarm``. The power controller samples it at edge n + 3, with the
500 ps output budget above.

In release 1.5 ``sens_alarm`` is high for as many cycles as the alarm on the
pin, one cycle for a one-cycle alarm, which a receiver on a slower clock can
miss. Release 1.6 holds it: a one-cycle alarm gives exactly eight cycles
high (7.27 ns, more than one period of a 200 MHz receiver and its setup), a
longer one keeps it high while it lasts and seven cycles more, and an alarm
during the hold starts the eight cycles again. The first rise comes at the
same edge n + 2. A ``clk`` reset clears the hold; the ring reset does not
(interface chapter, Sensor and Resets). A receiver on a slower clock
synchronizes ``sens_alarm`` with two flip-flops, and sees an alarm as long as
its period plus its setup time is under 7.27 ns.

Sensor views
~~~~~~~~~~~~

The sensor's LEF and its Liberty views at three corners are written by
``macros/droop_temp_sensor_views.tcl`` from its stated size, pins and timing.
None of them comes from a layout or a characterisation of the sensor, and the
block's GDS holds no layout of it: the cell ``droop_temp_sensor`` is merged at
chip level.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - figure in the views
     - value
     - written from
   * - size, in the LEF
     - 20 x 15 um
     - specification, Sensor
   * - signal pins, in the LEF
     - 27 pins on M5 at the south edge, 0.48 um apart, 0.024 x 0.4 um
     - specification, Sensor (pins on the south edge)
   * - supply pins, in the LEF
     - ``VSS`` and ``VDD`` bars on M6, 19.0 x 0.544 um, 5.0 and 10.0 um
       above the sensor's origin
     - chosen for the top's own via stacks (interface, Sensor)
   * - obstructions, in the LEF
     - M1 to M5 over the whole body
     - specification, Sensor
   * - outputs after the rising edge of ``clk``
     - latest 150 ps, earliest 0 ps, at every corner
     - specification and interface, Sensor
   * - ``cfg[5:0]``
     - 90 ps setup, 20 ps hold
     - interface, Sensor
   * - pin loads and output transitions
     - ``clk`` 1.0 fF and ``cfg`` 0.5 fF, outputs up to 40 fF with 20 to
       70 ps transitions
     - chosen for the views
   * - corners
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, with the same times
     - the kit's corners
   * - supply current, in sign-off's settings rather than the views
     - 2 mA, taken as 1.4 mW in the power and drop analysis
     - interface, Sensor

Because the times are the same at every corner, the constraints give the
sensor a 10% derate each way, as for a typical view. Hold at the first
register behind the sensor is checked against the earliest output of 0 ps.

Estimates
---------

The kit's memories (``fakeram_256x64`` and ``fakeregfile_128x64``, seven in
each slice) have Liberty views at the typical corner only, with a 218 ps
clock-to-output and 50 ps setup and hold, and no power tables. Every figure
below rests on them and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - the slice's slack, which covers the paths into and out of the
       memories with a 10% derate on them each way
     - setup +66.1 ps (slow), hold +11.5 ps (fast)
     - release_1_5
   * - the slice's timing views, and so the top's timing and flat timing of
       both levels
     - see `Clocks and modes`_
     - release_1_5
   * - memory power, at fixed figures (1.8 mW a list bank, 1.2 mW a
       128x64 macro)
     - 10.8 mW a slice
     - release_1_5
   * - slice power, typical corner
     - 12.221 mW (release 1.4: 12.468 mW)
     - release_1_5
   * - block power, typical corner
     - 102.10 mW, 99.17 mW of it the slices' and the sensor's (release
       1.4: 104.05 mW)
     - release_1_5
   * - every drop figure, which takes its currents from the power analysis
       of its own run
     - see `Drop budget`_
     - closure

The bin-table loop, from a table's read clock to the same macro's write pins,
keeps 587.2 ps for logic and wire after the derated clock-to-output and
setup (specification, Bin-table loop budget).

Hand-off files
--------------

``make handoff`` writes the files below to ``build/handoff``. It runs the
stages that make each of them first, so that every file comes from the
layouts as they now stand: the slice to GDS and its views, the top's copy of
those views, and the top to GDS. The reports come from the whole sign-off run
of each level, which ``make handoff`` never starts. It stops when either run
is missing, and when a run read a layout, view or SDC other than the one
handed off. ``SHA256SUMS`` lists the content of every file.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - file
     - content
     - made by
   * - ``binner.gds``
     - the top's layout with the eight slices merged; the sensor
       instance ``u_sensor`` refers to an empty ``droop_temp_sensor`` cell,
       whose layout is merged at chip level
     - ``make final-top``
   * - ``binner.lef``
     - the top's abstract, with its signal pins on M4, M5 and M7 and ``VDD``
       and ``VSS`` on the M9 straps
     - ``make handoff``, from ``make final-top``
   * - ``binner_slow.lib``, ``binner_typical.lib``, ``binner_fast.lib``
     - the top's timing model at each corner, written with one corner loaded
       from the layout's functional SDC without its driving cell, on the
       slices' views and the sensor's
     - ``make handoff``, from ``make final-top``
   * - ``binner.v``
     - the top's routed netlist
     - ``make final-top``
   * - ``binner_SS.spef``, ``binner_TT.spef``, ``binner_FF.spef``
     - the top's parasitics at sign-off's extraction corners
     - ``make handoff``, from ``make final-top``
   * - ``binner_func.sdc``, ``binner_shift.sdc``
     - the top's constraints in each mode, as sign-off read them
     - committed
   * - ``binner_scan_chains.txt``, ``bin_slice_scan_chains.txt``
     - each chain's flops in shift order from ``scan_in``, the top's with each
       slice chain as one part, and the slice's two chains (`Scan`_)
     - ``make scan-sim-top``, ``make scan-sim-slice``
   * - ``bin_slice.lef``, ``bin_slice_slow.lib``, ``bin_slice_typical.lib``,
       ``bin_slice_fast.lib``
     - the slice's abstract and timing models, the ones that the top was
       built and signed off with
     - ``make abstract-slice-routed``, copied by ``make routed-views-top``
   * - ``bin_slice.v``
     - the slice's routed netlist
     - ``make final-slice``
   * - ``bin_slice_SS.spef``, ``bin_slice_TT.spef``, ``bin_slice_FF.spef``
     - the slice's parasitics, read once for each instance
     - ``make handoff``, from ``make final-slice``
   * - ``bin_slice_func.sdc``, ``bin_slice_shift.sdc``
     - the slice's constraints in each mode, as sign-off read them
     - committed
   * - ``bin_slice_budgets.sdc``
     - the slice's functional port budgets (`Port budgets of the slice`_),
       generated from its functional SDC, with ``clk``, ``scan_en`` held at
       0 and a plain input or output delay on every other port
     - ``make handoff``
   * - ``droop_temp_sensor.lef``, ``droop_temp_sensor_SS.lib``,
       ``droop_temp_sensor_TT.lib``, ``droop_temp_sensor_FF.lib``
     - the sensor's abstract and timing models (`Sensor views`_)
     - committed
   * - ``droop_temp_sensor_model.sv``
     - the sensor's bench model, which takes its outputs from the bench's
       stimulus package
     - committed
   * - ``reports/signed_off.txt``
     - both sign-off verdicts, and the content of each layout, view and SDC
       that the runs read
     - ``make handoff``, from ``make signoff``
   * - ``reports/flat_timing.txt``, ``reports/flat_timing_*.log``
     - setup and hold across both levels, each mode at each corner
     - ``make flat-timing``
   * - ``reports/port_budgets.txt``, ``reports/port_budgets_*.log``
     - the slice's port budgets in all eight positions
     - ``make port-budgets``
   * - ``reports/sensor_ir.txt``
     - static drop at the sensor's supply pins
     - ``make sensor-ir-top``
   * - ``reports/binner_ir_VDD.log``, ``reports/binner_ir_VSS.log``,
       ``reports/bin_slice_ir_VDD.log``, ``reports/bin_slice_ir_VSS.log``
     - static drop of each rail in the top and in the slice
     - ``make signoff``
   * - ``reports/binner_ir_VDD.png``, ``reports/binner_ir_VSS.png``
     - the top's drop map of each rail, the worst pin drop on 1.08 um tiles
       in ten steps up to the rail's worst, with the slices and the sensor
       outlined
     - ``make handoff``, from ``make signoff``

A check that fails is handed off as it stands, and the open items give its
figure and cause. The SDC files take their port delays from the mean clock
arrival at the registers through the sign-off command's ``sdc.tcl``, which a
tool must source with them. ASAP7's extraction rules hold one model, so the
three SPEF files of a level are the same. They are the router's extraction,
whose total capacitance is 6.7% (top) and 9.0% (slice) above that of
sign-off's extraction, on which the timing figures of this document rest.

``make handoff-check`` reads every file back once with the tool that would
use it, and fails on a file that is missing or can't be read. The router
reads the LEF and Liberty files and links the top's netlist. The timer links
each level's netlist at each corner with that corner's Liberty, SPEF and one
SDC. KLayout counts 8 ``bin_slice`` instances with their layout and the
sensor instance in the top's GDS, and Verilator compiles the sensor's model.
``make handoff-fault FAULT=short_lib``, ``no_slice`` or ``no_spef`` plants one
fault in a copy, ``build/handoff_fault``, which
``make handoff-check HANDOFF_CHECKED=build/handoff_fault`` must fail on.

The 1.2 GHz grade
-----------------

Release 1.7 adds a second layout of the block, the 1.2 GHz grade
(specification, 1.2 GHz speed grade): ``bin_slice_1200`` eight times in
``binner_1200``. It is the same hard block on the same footprint, closed
again from RTL to GDS at a ``clk`` period of 833 ps, so that the chip
floorplan takes either grade unchanged. ``make signoff`` writes its hand-off
to ``build/grade_1200/build/handoff`` with the same files and names as the
list above, and reads it back with the same checks.

What the chip sees unchanged:

- The die and core outlines, every pin's shape, layer, edge and order, the
  slices' and the sensor's places and orientations, the sensor's halo and
  blockage, and the power grid with its 66 feed points a rail. Sign-off's
  frozen check holds the ports, pins, pin order and outline of both grade
  levels to release 1.5's routed DEFs, ``make same-floorplan-1200`` compares
  die, rows, macros, pins and every supply stripe on M1 to M9, and ``make
  lef-footprint-1200`` compares the grade's hand-off LEFs with the 1.1 GHz
  ones: class, size, every pin's direction and use, and every port shape.
- The function, which is release 1.6's, with ``sens_alarm`` held for eight
  cycles; the cycle latencies, the interface chapter's timing in cycles,
  the register ring, the resets, and the scan plan: 18 chains, chain 16 at
  1,531 flops.
- ``ring_clk`` at 5.0 ns, scan shift at 10 ns with its 3.0 ns external
  delays, the uncertainty of 27 ps for setup and 8 ps for hold, and the
  ring's external delays of 2.0 ns.

What differs:

- ``clk`` at 0.833 ns in ``func``, and the external delays, which keep
  their share of the cycle: primitive link 417 ps, bin request 334 ps,
  return stream 375 ps and sensor outputs 459 ps
  (``constraints/grade_1200/binner_func.sdc``, handed off as
  ``binner_func.sdc``). Inside the block the slices' functional constraints
  hold an input delay of 400 ps on each input from the spine and an output
  delay of 433 ps on each output to it (specification, 1.2 GHz speed grade,
  Port budgets of the slice), against 409 and 500 ps at 1.1 GHz.
- The timing views, netlists, parasitics and GDS are those of the grade's
  own layouts. Every port budget counts from the mean ``clk`` arrival at
  the top's registers, 376.1 ps at the slow corner in sign-off (release 1.5:
  367.6 ps), and the registers spread over 23.4 ps (run speed_grade_1200,
  T4).
- Power at the typical corner, an estimate on the memories' typical-only
  views taken at 1.96 and 1.31 mW: 111.10 mW for the block and 13.332 mW for
  each slice (release 1.5: 102.10 and 12.221 mW).
- Static drop from the same feed points: top 1.25%, slice 0.33% and the
  sensor's supply pins 0.751%, within the shares of 1.4%, 0.6% and 1% (run
  speed_grade_1200, T4 and S1).
