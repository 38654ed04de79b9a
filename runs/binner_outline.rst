Top level at the new slice outline
==================================

The top level was derived again from the slice of run bin_slice_outline
(108.432 x 99.36 um), taken from synthesis to GDS with ``make final-top`` and
judged whole with ``signoff run signoff/binner.toml --record --out
build/signoff/binner_full``. This record gives what changed in the top's
floorplan, grid and timing views, the figures of that run, and the one check
that failed in it. The fix of the one check that failed is in
run closure.

Outline
-------

Two rows of four slices, the north row MX, around the 36 um spine, 4 um edge
bands, slices 116.4 um apart in x (channels 7.968 um), the rows' origins
135.36 um apart in y.

.. list-table::
   :header-rows: 1

   * - figure
     - run binner_routed (first slice outline)
     - run binner_outline
   * - die
     - 503.96 x 245.96 um, 123,954 um2
     - 465.728 x 242.72 um, 113,042 um2 (goal at most 119,000)
   * - aspect
     - 2.05
     - 1.92
   * - sensor centre from the array's centre
     - 0.013 um
     - 0.016 um

Grid
----

The slice's M6 supply straps now stand every 11.28 um, so the top's M8
straps were set to the same pitch, each over the slices' M6 pins of its own
net in both rows (the rows' origins are twelve pitches apart, and MX maps
the slice's ``VSS`` at 4.56 + 11.28k um onto a ``VSS`` strap again). The
floorplan check counts 136 of 136 slice supply pins under a strap of their
net and fails on the north-east slice moved 2.7 um north (fault
``slice_off_grid``).

The first grid at the new outline (80 stacks a slice from M6 to M8, M9
straps every 21.6 um) dropped ``VDD`` by 1.72% at the north slices' supply
pins against the top's 1.4%. The drop ran through the few stacks into each
slice and along M9, so the grid that was kept has:

- M7 pairs every 5.4 um over the slices, which join every M6 pin to every M8
  strap it crosses;
- M8 straps 2.0 um wide in place of 1.6;
- M9 pairs every 10.8 um, 2.0 um wide, 1.6 um apart;
- a second M5 pair in the centre channel;
- no rows in the south and north edge bands, which lie under a ``VDD`` M8
  strap only, and the north link logic held to the top 40 um of the centre
  channel instead of the north band, where it had dropped ``VSS`` by 4.54%
  in run binner_routed.

Two grids between the first and the last read 1.42% and 1.34% of ``VDD``;
their settings were not kept. The drop analysis is fed at 66 points a rail,
on every fourth M9 strap in six rows 43.2 um apart, as the integration
chapter (Power) lists them.

.. list-table::
   :header-rows: 1

   * - figure
     - run binner_routed
     - run binner_outline
   * - static drop, ``VDD``
     - 1.36%
     - 1.18% (limit 1.4%)
   * - static drop, ``VSS``
     - 4.54%
     - 0.99%
   * - sensor supply pins, ``VDD`` and ``VSS``
     - 0.903%, 0.868%
     - 0.688%, 0.735% (limit 1%)

Slice views for the top's implementation
----------------------------------------

The top's placement, tree and repair time the slices by a budgeted view
(``scripts/budget_view.py``): each slice input must be set up, and each
output is due, as the slice's port budgets leave the top, counted from the
mean clock arrival at the slice's port registers, which the slice's views
session writes. Sign-off and flat timing still read the slice's own
characterised views, one corner a session.

Global route
------------

With the edge bands bare and the north link logic in the channel's top, the
global route's overflow fell from 994 tracks on 806 gcell edges (run
binner_routed) to between 11 and 29 tracks over the adjusted capacity in the
builds at the new outline, every such edge with free tracks left. The north
buses still descend the centre channel (run binner_north_buses).

Whole sign-off
--------------

29 checks passed; ``drc`` failed with 64 markers of ``M4.S.2``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
           fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at (211.09, 236.94) in binner, (211.12, 236.94) in binner, (211.09, 234.63) in binner and 61 more; stock blocks have none

The first reading was that the memories, empty cells in the slice's GDS, lost
their pins at the top, where sign-off did not draw them as it does at the
slice's own run. Their LEFs were named under ``[[macro]]`` in
``signoff/binner.toml``, and the clean-checkout ``make signoff`` of commit
9fd44f9 gave the same 64 markers, with the note that the memories are not
placed at the top's level, so their views are not read there.

The markers' places, taken into the slice's own coordinates, all lie on the
pin edges of the memories whose signal pins face west: ``u_bank_3`` at
x = 90.656 um and ``u_mask`` at x = 50.082 um, in four slices. Read from the
slice's GDS at the first of them:

.. code-block:: text

   M4    (75.072,1.776;90.656,1.8)    router's wire onto rd_out[4], ending 24 nm inside the memory
   M4    (90.683,1.764;90.729,1.788)  M4 enclosure of a grid via, VIA45
   V4    (90.694,1.764;90.718,1.788)
   M5    (90.612,0.96;90.732,98.573)  an M5 supply strap over the memory's pin edge

The memory's M4 supply rails start 48 nm inside its pin edge, level with
some of its signal pins. Where one of the slice's M5 straps, every 2.7 um,
crosses a memory's pin edge, the grid joins it to the rails there, and the
via's M4 enclosure stands 27 nm from the end of the wire on the next signal
pin. These are faults of the slice's layout, present in every slice; the
slice's own deck runs on 36 of its windows and none of them held one.
``flow/bin_slice/post_pdn.tcl`` now takes out the grid's M4 to M5 vias within
0.2 um of each memory's pin edge (264 of them), and every rail keeps the vias
of the straps further in. The memories' LEF entries were taken out of the
top's configuration again. The whole sign-off of both levels after the fix
is run closure.

On the same routed pair, ``make port-budgets`` passed in all eight positions
at both corners, the least margin at the slow corner +96.6 ps, and ``make
flat-timing`` passed with +28.2 ps of setup at the slow corner and +10.0 ps
of hold at the fast one.
