Top level placed
================

The top level was placed with ``make place-top``, then checked with
``make check-placed-top``, ``make slvt-top`` and ``make check-floorplan-top``,
drawn with ``make picture-top`` and given an early sign-off with
``make early-top``, all from a fresh clone of commit f2eb9e2, which also built
and placed the slice. The slices were timed by the abstract written from the
placed slice (``make abstract-slice``), one Liberty view for each corner, and
the sensor by its own views. Clocks are ideal, so the figures are estimates
until the clock tree is built and the slices are routed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - cells from synthesis
     - 6,901, 2,891 of them registers
   * - placed cells, without taps
     - 10,105, 1,494 um2
   * - taps and endcaps
     - 3,782
   * - SLVT cells
     - 394 of 10,080 standard cells, 3.9%
   * - worst setup slack, slow corner
     - +81.5 ps (``u_ret_merge.centre_word[72]`` to ``u_ret_merge.grant[7]``)
   * - total negative setup slack
     - 0
   * - worst hold slack, slow corner
     - +7.6 ps (``u_sensor`` to ``u_sensor_if.droop_near[3]``)
   * - trial global route
     - six gcell edges over their adjusted capacity by six tracks in all,
       each with free tracks
   * - placed constraints check, both modes
     - passed
   * - floorplan checks
     - every rule passed
   * - early sign-off
     - SIGNOFF PARTIAL, every group run passed

The placed timing report reads the functional constraints as sign-off does,
with ``scan_en`` held at 0. The flow itself leaves ``scan_en`` free, and in the
second placement below it reached the slices' ``scan_en`` pins up to 312 ps
late (TNS -1,454 ps), as the 409 ps input delay and the slice's own 500 ps
leave no time for the wire from the south edge. Sign-off times that pin
neither in the functional mode, where ``scan_en`` is held, nor in shift mode at
10 ns.

How the floorplan got there
---------------------------

Each placement below added one measure to the floorplan or tried one and took
it back. The slice and the constraints changed between some of them, so the
figures compare the steps, not one design.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - floorplan
     - worst setup
     - latest path
   * - registers free
     - -13.8 ps
     - ``ret_ready`` to ``u_ret_merge.queue_count[4]``
   * - spine stage regions
     - -110.6 ps
     - ``ret_ready`` to ``u_ret_merge.queue_count[4]``
   * - and the registers that the north handshakes reach at the north edge
     - +19.3 ps
     - ``scan_in[11]`` to ``u_slice_5``
   * - the same with ``prim_valid``'s registers
     - -98.3 ps
     - ``u_prim_in.count[0]`` to ``u_prim_in.head[11]``
   * - the same with every north input's registers
     - -149.3 ps
     - into ``u_range_calc.row_ok_1``
   * - north handshakes without ``prim_valid``'s registers, clean clone
     - -63.0 ps
     - ``prim_valid`` to ``u_req_in.req_ready``
   * - and the logic between the handshake pins and their registers
     - -65.4 ps
     - ``u_drop_count.count[0]`` to ``u_drop_count.count[9]``
   * - and setup repair after detailed placement
     - +81.5 ps
     - ``u_ret_merge.centre_word[72]`` to ``u_ret_merge.grant[7]``

In the first placement the broadcast and return registers of both spine halves
gathered near the centre, at a mean x = 205.4 um for the west half and
259.8 um for the east half. The slice's port budgets assume them at the middle
of each half, 126 and 378 um, so the floorplan now holds them there.

With the stage regions in place, the return queue's count and read pointer
were placed at the south side of the spine, 135 um below ``ret_ready``'s pin.
The wire took two slew buffers and 155 ps, and the count's ripple of four full
adders came on top:

.. code-block:: text

   409.0  409.0 ^ input external delay
    64.5  531.4 ^ load_slew3469/Y (BUFx3_ASAP7_75t_R)
    89.7  621.1 ^ load_slew3470/Y (BUFx2_ASAP7_75t_R)
    46.4  895.5 ^ _11211_/CON (FAx1_ASAP7_75t_L)
    34.4  976.6 ^ _11215_/Y (AND2x2_ASAP7_75t_R)
                976.6   data arrival time
               -110.6   slack (VIOLATED)

Holding the handshake registers at the north edge cured it. Taking
``prim_valid``'s skid buffer count along pulled it away from the 128 head
registers that it selects, and taking every north input's registers along
pulled the head registers away from the range calculation, so both were taken
back. ``prim_valid`` to ``req_ready`` still went down to the spine and back,
about 130 um, because the logic between them also reads the pass state there, so
that logic now goes with its registers. What then missed was the drop
counter, whose 19 cells were all of the regular threshold voltage. Setup repair
after detailed placement, with ``scan_en`` held, resized 6,744 cells (2,273 of
them to another threshold voltage) and met every path.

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
   FAIL sensor_centre: 2.487 um from the array's centre (at most 2)
   == cell_in_halo
   FAIL sensor_halo: 1 cells within 3 um _07435_, hard blockage present
   == no_signal_blockage
   FAIL sensor_routing: missing: {M7 signal blockage}; signal wires over the sensor below M8: 0
   == signal_over_sensor
   FAIL sensor_routing: missing: none; signal wires over the sensor below M8: 1 {clk M6}
   == no_supply_stack
   FAIL sensor_supply_VDD: net VDD, pin on M6, stack M6-M7, M8 over the sensor yes
   == ring_pin_north
   FAIL pin_sides: 1 ports off their side or more than 30 um from the centre channel {ring_out_data[0] north}
   == signal_on_m8
   FAIL signal_layers: 1 signal pins or nets above M7 {clk M8}

Moving the sensor also took it off its blockages, so ``sensor_off_centre``
failed the halo and routing rules as well. The placed constraints check found
the sensor's 26 signal pins off their M5 tracks while the sensor was snapped
to the site grid; it is now snapped to its pins' tracks.

Early sign-off
--------------

``signoff run signoff/binner.toml --early build/binner/place/binner.def``
ended in SIGNOFF PARTIAL, the best verdict of an early run: lock, placement
(taps), constrained, exceptions and sdc (21 of 21 items) passed.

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
