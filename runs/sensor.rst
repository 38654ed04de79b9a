Sensor on the routed top
========================

The droop and temperature sensor ``u_sensor`` (cell ``droop_temp_sensor``)
was held to its requirements on the routed top of run closure, at the
465.728 x 242.72 um outline, with ``make sensor-record``. Every figure below
comes from that routed top: its DEF and netlist in ``build/binner/final``
(DEF sha256 53ae30e6472b), the drop analysis of its whole sign-off run in
``build/signoff/binner_full``, which read the same DEF, and the bench's
sensor run. The target writes what each part printed to
``excerpts/sensor_record.txt`` and the picture below to
``pictures/sensor_halo.png``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - requirement
     - command
     - result on run closure
   * - 3 um hard halo free of cells
     - ``make sensor-halo``, ``make sensor-picture``
     - met, nearest cell 3.030 um (west)
   * - no signal routing over the sensor below M8
     - ``make sensor-routing``, ``make check-floorplan-top-routed``
     - met, only the 27 wires that end on its own pins; the M6 and M7
       signal blockages present in the routed database
   * - drop at each supply pin at most 1%
     - ``make sensor-drop``
     - VDD 0.689%, VSS 0.734%
   * - own via stacks from M8 to the supply pins
     - ``make sensor-stacks``
     - five stacks on each pin
   * - alarm on ``sens_alarm`` within three cycles, two flip-flops
     - ``make sensor-alarm``
     - 3 cycles in the bench, two flip-flops on ``clk`` in the netlist

The target passed with every part (``sensor-record: PASS, every part``).

Halo
----

The sensor is placed R0 at (222.864, 113.860) um. No component of the 79,224
in the DEF lies within 3 um of its outline. Taps stand at the edge of the
halo on the west and east, and fill at 3.16 um on the south and 3.17 um on the
north. The halo is held both by the instance halo and by a hard placement
blockage over the same ring.

.. code-block:: text

   sensor_halo: u_sensor (droop_temp_sensor) N at (222.864, 113.860), outline (222.864, 113.860) to (242.864, 128.860)
   sensor_halo: 3.0 um around the sensor, (219.864, 110.860) to (245.864, 131.860), 79224 components read
   sensor_halo: nearest on the west, 3.030 um: PHY_EDGE_ROW_406_0_1_Right_1881 (TAPCELL_ASAP7_75t_R)
   sensor_halo: nearest on the east, 3.052 um: PHY_EDGE_ROW_406_0_2_Left_1802 (TAPCELL_ASAP7_75t_R)
   sensor_halo: nearest on the south, 3.160 um: FILLER_394_4047 (FILLER_ASAP7_75t_R)
   sensor_halo: nearest on the north, 3.170 um: FILLER_474_4047 (FILLER_ASAP7_75t_R)
   sensor_halo: instance halo hard 3.000, 3.000, 3.000, 3.000 um (left, bottom, right, top)
   sensor_halo: hard placement blockage (219.864, 110.860) to (245.864, 131.860)
   sensor_halo: PASS, 0 components within 3.0 um of the sensor, halo held by the instance halo and a hard blockage

The picture shows 6 um around the sensor: the cells in grey, the empty halo
in black, the sensor's M6 supply pins in blue and the M7 pads of its supply
stacks in pink. Signal wires, the cell rails, M5 and the M8 and M9 mesh are
left out.

.. image:: pictures/sensor_halo.png
   :width: 60%

Signal routing
--------------

Every shape of the 16,842 signal nets, wires, vias and patches alike, was
tested against the sensor's outline. The only ones over it are 27 M5 wires,
each ending on one of the sensor's 27 signal pins on its south edge. The
final DEF carries no routing blockages (the stock final step leaves them
out), so ``make check-floorplan-top-routed`` reads the routed database, which
keeps them.

.. code-block:: text

   sensor_routing: 16842 signal nets, 606892 routed shapes read; left out as supplies: VDD, VSS
   sensor_routing: signal shapes over the sensor by layer: M5 27
   sensor_routing: ending on the sensor's own pins: 27 shapes on 27 of its 27 signal pins
   sensor_routing: routing blockages in the DEF: none
   sensor_routing: PASS, 0 signal shapes over the sensor below M8, besides those on its own pins
   PASS sensor_routing: missing: none; signal wires over the sensor below M8: 0

Supply drop
-----------

``make sensor-drop`` first compares the DEF that sign-off read with the one
checked here, then runs ``make sensor-ir-top`` on that run's pin voltages.
Both rails stay within 1% of the 0.7 V supply.

.. code-block:: text

   sensor-drop: sign-off run build/signoff/binner_full read DEF 53ae30e6472b, build/binner/final/binner.def is 53ae30e6472b
   sensor_ir: build/signoff/binner_full/ir/VDD.log, supply 0.700 V
   sensor_ir: u_sensor/VDD 4.82 mV, 0.689% of 0.700 V (pin at 0.695176 V)
   sensor_ir: u_sensor/VSS 5.14 mV, 0.734% of 0.700 V (pin at 0.005137 V)
   sensor_ir: PASS worst 0.734% (at most 1.00%)

Supply stacks
-------------

Each M6 supply pin is reached by five stacks 4 um apart, each an M6 to M7 via
of 7 x 7 cuts on the pin and an M7 to M8 via of 26 x 7 cuts under an M8 strap
of its net, joined by an M7 strap of the sensor's own. The VDD stacks reach
the VDD strap centred at y = 127.00 um, and the VSS stacks the VSS strap
centred at y = 121.36 um.

.. code-block:: text

   sensor_stacks: VDD pin on M6, (223.364, 123.860) to (242.364, 124.404)
   sensor_stacks: VDD x = 241.408: M6-M7 via6_7_544_544_7_7_80_80 (49 cuts) at y = 124.132, M7-M8 via7_8_544_2000_26_7_78_78 (182 cuts) at y = 127.000, M8 strap y = 126.000 to 128.000
   sensor_stacks: VDD 5 stacks from M8 down to the pin
   sensor_stacks: VSS pin on M6, (223.364, 118.860) to (242.364, 119.404)
   sensor_stacks: VSS x = 239.864: M6-M7 via6_7_544_544_7_7_80_80 (49 cuts) at y = 119.132, M7-M8 via7_8_544_2000_26_7_78_78 (182 cuts) at y = 121.360, M8 strap y = 120.360 to 122.360
   sensor_stacks: VSS 5 stacks from M8 down to the pin
   sensor_stacks: PASS, every supply pin of the sensor has its own stacks from M8

The other four stacks of each pin, at x = 225.408 to 237.408 um (VDD) and
223.864 to 235.864 um (VSS), read the same. The excerpt lists them all.

Alarm path
----------

The bench's sensor run, run alone with ``make sim BENCH_RUNS=sensor``, gives
the alarm figure, and ``make alarm-path-top`` traces the final netlist from
the sensor's ``alarm`` pin to ``sens_alarm``. Every path passes exactly two
flip-flops, both on the rising edge of ``clk``.

.. code-block:: text

   FIGURE alarm_cycles 3
   BENCH PASS
   sensor-alarm: bench PASS, alarm_cycles 3
   alarm_path: build/binner/final/binner.v, 15930 instances
   alarm_path: paths through 2 flops, such as u_sensor_if.alarm_near$_SDFF_PP0_ -> u_sensor_if.sens_alarm$_SDFF_PP0_
   alarm_path: u_sensor_if.alarm_near$_SDFF_PP0_ takes the rising edge of clk
   alarm_path: u_sensor_if.sens_alarm$_SDFF_PP0_ takes the rising edge of clk
   alarm_path: PASS, an alarm on the pin in the cycle after edge n reaches sens_alarm after edge n + 2 and is sampled at edge n + 3

Planted faults
--------------

``make sensor-faults`` plants one fault at a time in a copy of the routed DEF
or of the bench log and runs the part that must catch it. All ten were caught on the routed top of run closure.

.. code-block:: text

   CAUGHT cell_in_halo   sensor_halo: FAIL, 1 components within 3.0 um of the sensor, halo held by the instance halo and a hard blockage
   CAUGHT no_hard_halo   sensor_halo: FAIL, 0 components within 3.0 um of the sensor, halo held by nothing hard
   CAUGHT signal_wire    sensor_routing: FAIL, 1 signal shapes over the sensor below M8, besides those on its own pins
   CAUGHT signal_via     sensor_routing: FAIL, 3 signal shapes over the sensor below M8, besides those on its own pins
   CAUGHT wire_past_pin  sensor_routing: FAIL, 1 signal shapes over the sensor below M8, besides those on its own pins
   CAUGHT no_vdd_stack   sensor_stacks: FAIL, a supply pin of the sensor has no stack from M8
   CAUGHT other_layout   sensor-drop: FAIL, the drop analysis is not of this layout
   CAUGHT alarm_four     sensor-alarm: FAIL, the bench gives alarm_cycles '4' and 'BENCH PASS', against exactly 3 and BENCH PASS
   CAUGHT alarm_none     sensor-alarm: FAIL, the bench gives alarm_cycles '' and 'BENCH PASS', against exactly 3 and BENCH PASS
   CAUGHT bench_fail     sensor-alarm: FAIL, the bench gives alarm_cycles '3' and 'BENCH FAIL', against exactly 3 and BENCH PASS
   sensor-faults: 10 caught, 0 missed

The drop check itself was seen to fail on ``tests/cases/sensor_ir_drop``
(run binner_routed), and the alarm path check on a netlist with one flop on
the path (verification plan, Project scripts).

Not checked
-----------

The M6 and M7 signal blockages over the sensor live in the router's database
only; ``make check-floorplan-top-routed`` found them there. The drop is sign-off's static analysis with ideal
supplies at the feed points and the sensor taken at 1.4 mW (2 mA at 0.7 V). The alarm figure
comes from the RTL bench, while the two flip-flops come from the routed
netlist. The sensor is a black box, seen only through its LEF and Liberty
views.
