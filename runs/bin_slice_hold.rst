Slice hold buffers and the 56% outline
======================================

The routed slice of run bin_slice_routed held 2,693 hold buffers (1,813
``BUFx2`` and 880 ``BUFx4``, 222.0 um2) for its 2,909 flip-flops, although
the flow padded hold by only 20 ps and sign-off found 16.3 ps to spare at the
fast corner. Each buffer was traced forward, through further hold buffers and
up to eight levels of logic, to the endpoints that it delays.

.. list-table::
   :header-rows: 1

   * - endpoints reached
     - hold buffers
   * - memory inputs only
     - 798
   * - memory inputs and flip-flop data inputs
     - 783
   * - scan inputs only
     - 709
   * - flip-flop data inputs only
     - 357
   * - other
     - 46

Causes
------

Scan chains. The chains were stitched by location after global placement, in
10 um columns, before the tree existed. Of the 2,897 links from one scan flop
to the next, 1,226 crossed from one leaf of the tree to another and held 714
hold buffers, while the 1,671 links within a leaf held 30.

Memories. The memories' inputs need 50 ps of hold at every corner, and at
the fast corner ``u_bank_0`` was clocked at 142.8 ps, 33 to 40 ps after the
registers that drive it (103 to 110 ps), because its own clock buffer hung
one level above the nearest leaf. The flow filled the gap with ``BUFx2``,
11 to 14 ps each, five to an input.

Delay cells and margin. The kit's ``HB`` delay cells were kept out with the
other ``xp`` cells, so every hold buffer was a plain buffer, and the flow's
20 ps margin was 16 ps more than sign-off found.

Fixes
-----

* ``flow/common/scan_restitch.tcl``, run after the tree: each chain keeps its
  flops and visits them leaf by leaf, the latest clocked leaf first, so that
  no link runs into a later clock.
* Each memory's clock buffer hangs two levels above the nearest leaf.
* The layout frees ``HB1xp67`` to ``HB4xp67`` for repair; synthesis still
  keeps every ``xp`` cell out.
* ``HOLD_SLACK_MARGIN`` 20 to 10 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - slice
     - hold buffers
     - their area (um2)
     - scan links across leaves
     - fast-corner hold in the flow
   * - bin_slice_routed, 117.99 x 100.98 um
     - 2,693
     - 222.0
     - 1,226 (714 buffers)
     - +20 (sign-off +16.3)
   * - the four fixes, same outline
     - 728
     - 45.9
     - not counted
     - +10.4
   * - the four fixes, 108.432 x 99.36 um outline
     - 1,113
     - 74.2
     - 89 (1 buffer)
     - +13.6

At the new outline the fixes were taken back one at a time on the same
placement, and the hold buffers counted after the tree and after global
routing (before the M5 pitch of the last row above was halved):

.. list-table::
   :header-rows: 1

   * - variant
     - after the tree
     - after global routing
     - total
   * - all four fixes
     - 559
     - 586
     - 1,145
   * - chains as stitched before the tree
     - 851
     - 632
     - 1,483
   * - memories one level above the leaf
     - 503
     - 614
     - 1,117
   * - 20 ps margin
     - 670
     - 650
     - 1,320
   * - no ``HB`` cells
     - 1,489
     - 408
     - 1,897

At the new outline the memories' level made no difference: their clock pins
came 7 to 16 ps after the registers' mean at the fast corner either way, and
about one ``HB`` cell an input remains for the memories' 50 ps hold time,
which is a property of their views. Of the 1,113 buffers in the final slice,
676 reach memory inputs only, 88 memory and flip-flop inputs, 336 flip-flop
data inputs and 7 scan inputs.

Outline
-------

The routed slice at the old outline held 2,298 um2 of cells and taps and
3,652 um2 of macros. At 57% of the core, which leaves a point for the
outline's own effect on repair, that is a core of 10,444 um2 and, with the
same margins, a die of 108.432 x 99.36 um (10,774 um2, at most 11,350). The
height is fixed by the power grid: the slice's M6 straps repeat every
11.28 um, VSS and VDD halfway apart and symmetric about the middle, and 99.36
plus the 36 um spine is twelve such pitches, so the top's M8 straps lie over
the same net's M6 pins in both rows (136 of 136 pins, counted on the top's
floorplan). The banks, tables and mask keep their places relative to the
core's edges; the gap between the inner banks narrows from 16.95 to 7.39 um.

The first whole sign-off at the new outline failed its static drop:

::

   FAIL  ir           1 of 2 items passed, 474 s
           fail drop/VSS: 0.79486 % (at most 0.6), 5.56 mV at u_table_1_u_ram_clock_buffer (96.498, 76.68)

Twelve cells lay above 0.6%, all in the short rows between the mask store and
``u_table_1``, where the table's keep-out had cut the nearer VSS strap on M5
and left 3 um of rail to the next. The M5 pairs were halved in pitch to
2.7 um. The slice then placed at 56.3% and routed at 57.4% (2,338 um2 of
cells and taps), with +33.9 ps of setup at the slow corner and +13.6 ps of
hold at the fast one in the flow, and its sign-off figures are in the runs
table.

Unchecked
---------

The layout's list of cells kept out names every ``xp`` cell but the ``HB``
ones, yet the router's repair still places ``INVxp33`` (243 in the final
slice); that list is not enforced by the repair itself.
