Top level placed
================

The top level was placed with ``make place-top``, then checked with
``make check-floorplan-top`` and drawn with ``make picture-top``, from a clean
``build/binner``. The slices were timed by the abstract written from the placed
slice (``make abstract-slice``), one Liberty view for each corner, and the
sensor by its own views. Clocks are ideal, so the figures are estimates until
the clock tree is built and the slices are routed. Three placements decided
the floorplan; the last one is the present state.

Spine stages
------------

The first placement left every register free. The broadcast and return
registers of both spine halves then gathered near the centre, at a mean
x = 205.4 um for the west half and 259.8 um for the east half, because the
nets from the centre registers pull them inwards and their nets to four slices
cost the same wire anywhere between the slices' pins. The slice's port budgets
assume them at the middle of each half, 126 and 378 um, where no slice pin is
more than 135 um away. The floorplan now holds each half's registers and their
clock gates to a region 40 um wide at the middle of the half.

North links
-----------

With the stage regions in place and a new abstract of the slice, the return
queue's count and read pointer were placed at the south side of the spine
(y = 105 to 110 um), 135 um below ``ret_ready``'s pin. The wire took two slew
buffers and 155 ps, and the count's ripple of four full adders came on top:

.. code-block:: text

   409.0  409.0 ^ input external delay
    64.5  531.4 ^ load_slew3469/Y (BUFx3_ASAP7_75t_R)
    89.7  621.1 ^ load_slew3470/Y (BUFx2_ASAP7_75t_R)
    46.4  895.5 ^ _11211_/CON (FAx1_ASAP7_75t_L)
    34.4  976.6 ^ _11215_/Y (AND2x2_ASAP7_75t_R)
                976.6   data arrival time
               -110.6   slack (VIOLATED)

The floorplan now holds the 59 registers and clock gates that ``prim_valid``,
``req_valid`` and ``ret_ready`` reach through logic to the top of the centre
channel and the north edge beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - registers free
     - spine stage regions
     - and north links
   * - worst setup slack
     - -13.8 ps
     - -110.6 ps
     - +19.3 ps
   * - total negative setup slack
     - -13.8 ps
     - -240.9 ps
     - 0
   * - ``ret_ready`` to ``u_ret_merge.queue_count[4]``
     - -13.8 ps
     - -110.6 ps
     - +54.5 ps
   * - worst hold slack
     - +7.3 ps
     - +8.4 ps
     - +7.7 ps

The first two placements used different abstracts of the slice and a first
form of the constraints, so only the last column stands for the present
design.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - cells from synthesis
     - 6,912, 2,893 of them registers
   * - placed cells, without taps
     - 10,117, 1,507 um2
   * - taps and endcaps
     - 3,782
   * - worst setup slack, slow corner
     - +19.3 ps (``scan_in[11]`` to ``u_slice_5``)
   * - latest functional path
     - +40.2 ps (``prim_valid`` to ``u_req_in.req_ready``)
   * - worst hold slack, slow corner
     - +7.7 ps (``u_sensor`` to ``u_sensor_if.droop_near[1]``)
   * - trial global route
     - one gcell edge one track over its adjusted capacity
   * - floorplan checks
     - all seven passed

The placed timing report reads the functional constraints as sign-off does,
with ``scan_en`` held at 0. The flow itself leaves ``scan_en`` free, and there
it reached the slices' ``scan_en`` pins up to 312 ps late (TNS -1,454 ps) in
the second placement, as the 409 ps input delay and the slice's own 500 ps
leave no time for the wire from the south edge. Sign-off times that pin
neither in the functional mode, where ``scan_en`` is held, nor in shift mode at
10 ns.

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
on the last placement ended in SIGNOFF PARTIAL, the best verdict of an early
run: lock, placement (taps, 10,117 of 10,117 cells), constrained, exceptions
and sdc (21 of 21 items) passed.

On the first placement it had ended in SIGNOFF FAIL, on one sdc item in each
mode:

.. code-block:: text

   fail derate/func: u_sensor: derated 5%, with a typical view only (at least 10% each way)
   fail derate/shift: u_sensor: derated 5%, with a typical view only (at least 10% each way)

The sensor's three Liberty views carry the same times at every corner, so
sign-off takes them as a typical view. The constraints now derate ``u_sensor``
by 10% each way in both modes. With the stand-in slice views of the planned
size, which are also alike at every corner, the same item named all eight
slices, and the functional mode's scan inputs had no port budget until the
configuration gave them the slices' 409 ps.

Not checked
-----------

Nothing was routed beyond the trial global route, so the routing blockages'
effect on detailed routing and the sensor's supply drop are not yet measured.
Clock latency into the slices comes from the abstract of the placed slice,
before its clock tree. The top's own scan flops are not swapped in and its two
chains are not stitched, so scan area and the scan enable's tree are not in
these figures.
