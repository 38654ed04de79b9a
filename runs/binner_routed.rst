Top level routed
================

The top level was taken from synthesis to GDS with ``make final-top`` and
signed off with ``signoff run signoff/binner.toml --record --out
build/signoff/binner_full``. The slices are the routed slice of the record
Slice routed to GDS (its second build, GDS sha256 d9b638ca...), whose hand-off
views and GDS ``make routed-views-top SLICE_BUILT=`` copied for the top
without building the slice again. The flow swaps the top's flops to scan flops
after the floorplan, stitches its two chains after global placement, builds
both clock trees at the slow and fast corners, repairs setup against the tree
and hold on the global routes, routes on M2 to M7, fills the rows and writes
the DEF, netlist, parasitics and GDS under ``build/binner/final``, with the
eight slice GDS merged in. Stage timing below is the flow's own, one corner a
session, with the sign-off constraints and the clocks propagated.

.. image:: binner_routed.png
   :width: 80%

Scan chains
-----------

All 2,891 flops became scan flops. Chain 16 holds the 2,645 ``clk`` flops and
chain 17 the 246 ``ring_clk`` flops, each stitched as a loop through the south
and north halves and opened next to the south scan pins, with no
synchronizer first stage at either end.

The first whole sign-off failed ``equiv`` and ``rtl`` on
``u_slice_4/slice_id[0]`` and ``structure`` on ``scan_out[16]``:

.. code-block:: text

   fail macros: 1 of 1079 macro inputs differ from the synthesised netlist: u_slice_4/slice_id[0]
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[16]

Synthesis drives ``scan_out[17:16]`` and the slices' ``slice_id`` bits from
one tie cell, and the placer's buffer removal left that tie's net under the
name ``scan_out[16]``. After the stitch moved the port to the chain's last
flop, the netlist written from the layout joined the two nets by that name.
The stitch now renames a tie net that keeps other loads, and both checks
passed in the next run.

Hold on the global routes
-------------------------

The first build repaired setup and hold right after the tree, on placement
wires. Hold buffers went onto the north inputs and the scan chains, and the
global routes then made them slow: ``prim_data[44]`` to
``u_prim_in.spare[44]`` passed a BUFx2 driving 29 fF and three hold buffers.

.. code-block:: text

    455.0 1030.4 ^ input external delay
    134.6 1203.7 ^ rebuffer11699/Y (BUFx2_ASAP7_75t_R)
    117.3 1321.0 ^ hold12260/Y (BUFx2_ASAP7_75t_R)
     62.1 1418.0 ^ hold12080/Y (BUFx4_ASAP7_75t_R)
     33.9 1451.9 ^ hold12081/Y (BUFx4_ASAP7_75t_R)
                -109.4   slack (VIOLATED)

Its hold slack at the fast corner was +128.6 ps. With those buffers taken out
and one repair on the global routes, the same database missed setup by
44.3 ps at one end, so the tree's repair now covers setup only. On later
builds the global route stage's own round still left the north inputs up to
75 ps late after its hold buffers, and a second round of setup and hold on the
same routes, in ``flow/binner/post_grt.tcl``, brought them back.

.. list-table::
   :header-rows: 1

   * - build
     - repair
     - global route, slow setup
     - routed, slow setup
     - routed, fast hold
   * - first grid, first slice views
     - setup and hold after the tree
     - -109.4
     - not routed
     - not routed
   * - first grid, first slice views
     - setup after the tree, hold on the global routes
     - +10.1
     - +22.6
     - +9.0
   * - edge-band straps, seven-row stacks
     - the same, hold margin 10 ps
     - -74.6
     - not routed
     - not routed
   * - edge-band straps, seven-row stacks
     - and a second round on the global routes
     - -45.9
     - +7.2
     - +5.1
   * - the same, second slice views (signed off)
     - the same
     - -97.0
     - +6.6
     - +4.2

Figures in ps at one corner a session. Each grid change moved the placement,
and the worst path at the global routes moved with it between the north
inputs and the enable of ``u_prim_in.u_head_gate``; detailed routing met every
one of them.

Power grid
----------

The first whole sign-off failed the drop of VSS and the kit's deck on M6:

.. code-block:: text

   fail drop/VSS: 4.0193 % (at most 1.4), 28.1 mV at rebuffer9837 (204.714, 244.08)
   fail rule/M6.W.2: 200 of 'Max. vertical width of M6 : 640nm' at (252.18, 186.68) in binner,
        (252.37, 190.28) in binner, (252.18, 197.48) in binner and 197 more; stock blocks have none

The rows along the north edge lie under a VDD M8 strap only, and pdngen had
said so (PDN-0178, a remaining channel on M5 for VSS). Their VSS reached M8
only through the cell rails and the centre channel's M5 straps, 47 um from
the worst cell. Each edge band now carries an M6 strap of its missing net,
VSS 0.288 um wide along the north band and VDD 0.544 um along the south band.
The M6.W.2 markers were the M6 pads of the stacked vias from M5 to M8, one
cut wide and 20 cut rows (1.57 um) tall; these stacks now take seven rows at
most.

Sign-off
--------

The first whole run, on the first grid and the first slice views, gave
SIGNOFF FAIL with 23 checks passed. Besides the tie, the grid and the deck,
``crossings`` found 71 crossings with no entry and ``structure`` the 14
unread reserved descriptor inputs ``prim_data[127:114]``; both now stand in
``signoff/binner.toml`` with their reasons. ``levels`` found no run of the
slice on the GDS that the top had merged, since the slice had been built
again, so the top was built once more on the second slice views, whose run
passed. The last run gave SIGNOFF FAIL with 29 checks passed and ``ir`` alone
failed; the excerpt is in ``excerpts/binner_routed_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - last run
   * - setup slack, slow corner
     - +27.0 ps
     - +4.7 ps
   * - setup slack, typical and fast corners
     - not kept
     - +126.1 and +190.6 ps
   * - hold slack, fast, typical and slow corners
     - +10.6 ps at fast
     - +1.4, +7.5 and +14.3 ps
   * - shift mode setup, slow corner
     - not kept
     - +6.35 ns
   * - clock latency and skew at the top's registers, slow corner
     - not kept
     - 474 ps, 24 ps
   * - port skew
     - not kept
     - 12 ps
   * - clock slew
     - not kept
     - 28.9 ps
   * - drop, VDD and VSS
     - 0.86% and 4.02%
     - 1.36% and 4.54%
   * - drop at the sensor's VDD and VSS pins
     - 0.76% and 0.80%
     - 0.90% and 0.87%
   * - power, typical corner
     - 4.84 mW, the top alone
     - 104.5 mW, 100.7 mW of it the slices' and the sensor's
   * - DRC
     - 200 markers of M6.W.2 in 255 of 1,275 windows
     - none beyond the 118,781 markers of rules that stock blocks break
   * - router violations
     - 0
     - 0
   * - standard cells
     - 16,865, 2,299 um2
     - 18,357, 2,429 um2
   * - wire length
     - 278,240 um
     - 283,771 um

The first run found no slice run to take the slices' power from, so its drop
counts the top's own 4.84 mW only. The last run takes each slice at its own
run's 12.5 mW, so the drop grew with it. The worst VDD point lies in the
north edge band too, at (203.4, 244.4) um, with 0.04% left.

Drop at the sensor
------------------

``make sensor-ir-top`` reads the pin voltages that the drop analysis writes
and holds the sensor's ``VDD`` and ``VSS`` pins to 1% of the 0.7 V supply. It
passed on the last run and was seen to fail on the case in
``tests/cases/sensor_ir_drop``:

.. code-block:: text

   sensor_ir: u_sensor/VDD 6.32 mV, 0.903% of 0.700 V
   sensor_ir: u_sensor/VSS 6.08 mV, 0.868% of 0.700 V
   sensor_ir: PASS worst 0.903% (at most 1.00%)

   sensor_ir: u_sensor/VDD 7.20 mV, 1.029% of 0.700 V
   sensor_ir: FAIL worst 1.029% (at most 1.00%)

Open
----

The north edge band's VSS stays at 4.54% against the top's 1.4%, and is
listed in ``tb/pending``, the project's one list of open items. Its VSS
reaches M8 only through the centre channel's single M5 VSS strap and the east
edge: the band's voltage falls
from 31.7 mV at x = 200 um to 6.6 mV at the channel and to 0.7 mV at the east
edge. No M8 strap of VSS fits beside the band's VDD strap, which needs 1.0 um
of spacing, so the next step is a way down from the VSS M8 strap at
y = 240.68 um over the north slices, such as M7 straps across the slices'
north edge into the band, then a whole run again.

Hold at the fast corner is +1.4 ps at sign-off against the flow's +4.2 ps,
with the 10 ps hold margin.

Not checked
-----------

The deck ran on 255 of the 1,275 windows of 10 um that sign-off draws. The
sensor is a black box with no layout, taken as its LEF pins, and its timing is
typical only. The slices are timed by their Liberty views, not flat; flat
timing across both levels is not part of this run. The scan shift simulation
through the top's two chains and the four-state reset run were not run on this
netlist here. Every figure rests on the kit's fake memories, whose timing views
are typical only, so slack into the memories and the memories' power are
estimates.
