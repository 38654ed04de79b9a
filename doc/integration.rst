Integration notes
=================

``binner`` is delivered as one hard block, about 504 x 246 um in its first
floorplan. It holds the top's own logic in a spine along its middle, eight
hardened ``bin_slice`` instances in two rows of four on either side of it, and
the droop and temperature sensor ``droop_temp_sensor`` at the centre of the
spine. The chip connects to its ports, feeds its power grid from above, and
drives its two clocks and two resets. What is seen at the ports is given in the
interface chapter.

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
       from the functional SDC without its driving cell, on the slices'
       views and the sensor's
     - ``make handoff``, from ``make final-top``
   * - ``binner.v``
     - the top's routed netlist
     - ``make final-top``
   * - ``binner_SS.spef``, ``binner_TT.spef``, ``binner_FF.spef``
     - the top's parasitics at sign-off's extraction corners
     - ``make handoff``, from ``make final-top``
   * - ``binner_func.sdc``, ``binner_shift.sdc``
     - the top's constraints in each mode
     - committed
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
     - the slice's constraints in each mode
     - committed
   * - ``bin_slice_budgets.sdc``
     - the slice's functional port budgets, generated from its functional
       SDC, with ``clk`` and a plain input or output delay on every other port
     - ``make handoff``
   * - ``droop_temp_sensor.lef``, ``droop_temp_sensor_SS.lib``,
       ``droop_temp_sensor_TT.lib``, ``droop_temp_sensor_FF.lib``
     - the sensor's abstract and timing models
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

Ports
-----

Ports are placed by interface on the edges below. The north ports are
clustered above the centre channel, and the south ports below it.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 48

   * - interface
     - edge
     - clock
     - delay outside the block
   * - primitive link ``prim_*``
     - north
     - ``clk``
     - 455 ps
   * - bin request ``req_*``
     - north
     - ``clk``
     - 364 ps
   * - return stream ``ret_*``
     - north
     - ``clk``
     - 409 ps
   * - ``clk``, ``rst_n``
     - north
     -
     -
   * - sensor outputs ``sens_*``
     - south
     - ``clk``
     - 500 ps
   * - scan ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - south
     - shift clocks
     - 3.0 ns of 10 ns
   * - ring in ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
     - west
     - ``ring_clk``
     - 2.0 ns
   * - ring out ``ring_out_*``
     - east
     - ``ring_clk``
     - 2.0 ns

The delays count from the mean clock arrival at the block's registers. Inputs
are timed as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loaded with 10 fF.
Every output is driven from a register.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - clock
     - period
     - note
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - enters at the north centre and is balanced to the slices, the sensor
       and the top's registers
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - asynchronous to ``clk``, with its own small tree

The modes are ``func`` and ``shift``. In ``func`` ``scan_en`` is held at 0. In
``shift`` ``scan_en`` is 1 and both clocks run at 10 ns (100 MHz) on the same
ports. Timing is signed off at SS, 0.63 V, 100 C, and hold also at FF, with
27 ps setup and 8 ps hold uncertainty.

Resets
------

Each domain has its own reset, active low and asynchronous at its pin. The
exact behaviour, with edges a and b counted from the first edge at which the
pin is sampled low and high, is given in the interface chapter (section
Resets).

- ``rst_n`` must be low for at least 4 ``clk`` cycles, with ``clk`` running.
  Between edges a and a + 3 a transfer can still take place. Nothing taken
  before the reset survives it, and ``prim_ready`` and ``req_ready`` rise no
  later than edge b + 160. The ring domain goes on.
- ``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles, with
  ``ring_clk`` running. Packets sampled at edges a + 1 to b + 2 are dropped,
  and the first packet served is one sampled at edge b + 3. Integration holds
  ring traffic from a + 1 to b + 2. The ``clk`` domain goes on.

The two resets may overlap in any way.

Register ring
-------------

The ring enters on the west edge and leaves on the east edge. Every packet
leaves three ring edges after it is sampled, whether or not it is addressed to
the binner. The layout is built with ``RING_NODE`` at its default, 8'h10, so
the binner answers to addresses 0x1000 to 0x10FF. Another node number needs a
rebuild.

Power
-----

The top carries its grid on M8 and M9, and each slice on M1, M2, M5 and M6
with its supply pins on the M6 straps. The chip feeds the block through bumps
on the top's M9 straps, 1.6 um wide and running the full height of the core.
Each rail is fed on every second of its straps, in six rows 43.2 um apart, so
the VDD and VSS bumps alternate along each row.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - rail
     - x (um), i = 0 to 11
     - y (um), j = 0 to 5
   * - ``VDD``
     - 8.68 + 43.2i
     - 14.98 + 43.2j
   * - ``VSS``
     - 26.68 + 43.2i
     - 14.98 + 43.2j

The static drop budget counts from those feed points, and the sign-off
configuration of the top gives the same 144 points to its drop analysis.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - part
     - limit of the supply
   * - each slice's own grid
     - 0.6%
   * - the top's grid
     - 1.4%
   * - the two added, per rail
     - 2%
   * - feed points to the sensor's supply pin
     - 1%

The drop above the M9 straps, in the chip's own grid, is not part of this
budget. The analysis takes 1.8 mW for each list bank, 1.2 mW for each 128x64
macro, 10.8 mW per slice in all, and 2 mA for the sensor.

Sensor
------

The sensor sits in the spine within 2 um of the array's centre, inside a 3 um
halo free of cells. It blocks M1 to M5 itself, and signal routing over it is
blocked on M6 and M7, so no signal crosses it below M8. Its ``VDD`` and ``VSS``
pins take their own via stacks from the top's M8 and M9 grid.

Its outputs are registered just south of the halo and again at the south edge.
An alarm on its pin in the cycle after edge n is on ``sens_alarm`` after edge
n + 2, so the power controller samples it at edge n + 3, within the three
cycles allowed. ``sens_alarm`` leaves the south edge with the 500 ps output
budget above.

Scan
----

The block has 18 scan chains. They are stitched after placement, so their
lengths are known only from a placed design. In ``shift`` every chain shifts on
the rising edge of its clock.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chain
     - clock
     - flip-flops
   * - 2k + j (0 to 15)
     - ``clk``
     - chain j of slice k (``u_slice_k``), k = 0 to 7, j = 0 or 1
   * - 16
     - ``clk``
     - the top's ``clk`` domain
   * - 17
     - ``ring_clk``
     - the top's ``ring_clk`` domain, alone on this chain

No chain mixes clocks, and none starts or ends on a synchronizer's first stage.

Status
------

The block is not signed off yet. The table of targets in the README gives the
present figures.
