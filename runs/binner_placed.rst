Top level placed
================

The first placement of the top level ran with ``make place-top``, then
``make check-floorplan-top`` and ``make picture-top``, from a clean
``build/binner``. The slices were timed by the abstract written from the placed
slice (``make abstract-slice``), one Liberty view for each corner, and the
sensor by its own views. Clocks are ideal, so the figures are estimates until
the clock tree is built and the slices are routed.

Spine stages
------------

A first placement left every register free. The broadcast and return
registers of both spine halves then gathered near the centre, at a mean
x = 205.4 um for the west half and 259.8 um for the east half, because the
nets from the centre registers pull them inwards and their nets to four slices
cost the same wire anywhere between the slices' pins. The slice's port budgets
assume them at the middle of each half, 126 and 378 um, where no slice pin is
more than 135 um away. The floorplan now holds each half's registers and their
clock gates to a region 40 um wide at the middle of the half.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - registers free
     - spine stage regions
   * - west half stage, mean x
     - 205.4 um
     - in the region at 126.0 um
   * - east half stage, mean x
     - 259.8 um
     - in the region at 377.9 um
   * - worst setup slack
     - -13.8 ps
     - +65.6 ps
   * - total negative setup slack
     - -13.8 ps
     - 0
   * - worst hold slack
     - +7.3 ps
     - +7.9 ps

The path that missed in the first placement, ``ret_ready`` to
``u_ret_merge.queue_count[4]``, is not one of the stage registers. It passes
an OR, an AND and a ripple of four full adders behind the 409 ps input delay,
and its slack moved from -13.8 to +67.4 ps between the two placements, so its
margin rests on where the placer puts the port buffer and the count logic.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells from synthesis
     - 7,088, 2,893 of them registers
   * - placed cells, without taps
     - 10,077, 1,508 um2
   * - taps and endcaps
     - 9,782
   * - worst setup slack, slow corner
     - +65.6 ps (``prim_valid`` to ``u_req_in.req_ready``)
   * - worst hold slack, slow corner
     - +7.9 ps (``u_sensor`` to ``u_sensor_if.droop_near[3]``)
   * - floorplan checks
     - all seven passed

The placed timing report reads the functional constraints as sign-off does,
with ``scan_en`` held at 0. The flow itself leaves ``scan_en`` free, and there
it reaches the slices' ``scan_en`` pins up to 312 ps late (TNS -1,454 ps), as
the 409 ps input delay and the slice's own 500 ps leave no time for the wire
from the south edge. Sign-off times that pin neither in the functional mode,
where ``scan_en`` is held, nor in shift mode at 10 ns.

Floorplan checks
----------------

Each rule of ``flow/binner/check_floorplan.tcl`` was seen to fail on the placed
DEF with one fault planted by ``tests/faults/binner_floorplan.tcl``:

.. code-block:: text

   == wide_channel
   FAIL channels: 8 slices in 2 rows, channels and edges 3.482 to 8.562 um (at most 8), spine 36.000 um
   == unmirrored_slice
   FAIL orientation: {u_slice_7 R0}
   == sensor_off_centre
   FAIL sensor_centre: 2.482 um from the array's centre (at most 2)
   == cell_in_halo
   FAIL sensor_halo: 1 cells within 3 um _07624_, hard blockage present
   == no_signal_blockage
   FAIL sensor_routing: missing: {M7 signal blockage}; signal wires over the sensor below M8: 0
   == signal_over_sensor
   FAIL sensor_routing: missing: none; signal wires over the sensor below M8: 1 {clk M6}
   == no_supply_stack
   FAIL sensor_supply_VDD: net VDD, pin on M6, stack M6-M7, M8 over the sensor yes

Moving the sensor also took it off its blockages, so ``sensor_off_centre``
failed the halo and routing rules as well.

Early sign-off
--------------

``signoff run signoff/binner.toml --early build/binner/place/binner.def``
ended in SIGNOFF FAIL. Lock, placement (taps), constrained and exceptions
passed. The sdc group failed on one item in each mode:

.. code-block:: text

   fail derate/func: u_sensor: derated 5%, with a typical view only (at least 10% each way)
   fail derate/shift: u_sensor: derated 5%, with a typical view only (at least 10% each way)

The sensor's three Liberty views carry the same times at every corner, as its
figures are stated, so sign-off takes them as a typical view, and the
constraints must derate ``u_sensor`` by 10% each way in both modes. With the
stand-in slice views of the planned size, which are also alike at every
corner, the same item named all eight slices, and the functional mode's scan
inputs had no port budget until the configuration gave them the slices' 409 ps.

Not checked
-----------

Nothing was routed, so congestion, the routing blockages' effect and the
sensor's supply drop are not yet measured. Clock latency into the slices comes
from the abstract of the placed slice, before its clock tree.
