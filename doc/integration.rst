Integration notes
=================

``binner`` is delivered as one hard block, about 504 x 246 um in its first
floorplan. It holds the top's own logic in a spine along its middle, eight
hardened ``bin_slice`` instances in two rows of four on either side of it, and
the droop and temperature sensor ``droop_temp_sensor`` at the centre of the
spine. The chip connects to its ports, feeds its power grid from above, and
drives its two clocks and two resets. What is seen at the ports is given in the
interface chapter.

Hand-off
--------

The Makefile builds every view below from the repository and the installed
tools.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - content
   * - top layout
     - GDS of ``binner`` with its eight slices merged. The sensor instance
       ``u_sensor`` refers to the cell ``droop_temp_sensor``, whose own layout
       is merged at chip level.
   * - top views
     - LEF abstract, Liberty at the slow and fast corners, netlist and SPEF of
       ``binner``
   * - slice abstract
     - LEF and Liberty of ``bin_slice`` at the slow and fast corners
   * - sensor views
     - LEF and Liberty of ``droop_temp_sensor``, written from its stated size,
       pins and timing
   * - constraints
     - one SDC per mode, ``constraints/binner_func.sdc`` and
       ``constraints/binner_shift.sdc``
   * - budgets
     - the top's port budgets below, and the slice's port budgets, which hold
       in all eight placed positions
   * - flat timing
     - setup and hold across both levels with extracted parasitics, in both
       modes at the slow and fast corners
   * - IR results
     - static drop of each supply net in the top and in each slice, and at
       the sensor's supply pin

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
