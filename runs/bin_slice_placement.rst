Slice through placement
=======================

The slice RTL of commit 216091d (six bin-test lanes) was synthesized at the
slow corner and taken through floorplan, scan swap, global placement, scan
stitching, resizing and detailed placement with ``make place-slice``, then
timed at the slow corner with 5% derates, 10% on the memories, 27 ps of setup
uncertainty and ideal clocks.

.. image:: bin_slice_placed.png
   :width: 60%

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - setup WNS (ps)
     - TNS (ps)
   * - placement density 0.62
     - +47.9
     - 0
   * - placement density 0.50
     - +60.8
     - 0

At the density of 0.50 the worst hold slack is -2.4 ps before the clock tree
and hold repair. Synthesis gave 13,188 cells with 2,904 registers, and the
placed slice holds 14,126 standard cells, 3.0% of them SLVT, at a utilization
of 50.9% (2,235 um2 of cells and 3,652 um2 of macros over 11,571 um2 of
core). No route was run, so overflow and DRC counts are not known yet.

Worst paths
-----------

The worst paths run from the port registers of the grid and from the walk's
group registers through the bin tests into ``u_bin_test.test_mask``. The
first takes ``bin_log2[2]`` (70.9 ps from the clock), the bin-size decode and
two full-adder stages of the three-operand compare, then a majority chain and
the mask's enable logic, 806.8 ps in all against 854.7 ps required. The bin
test is the slice's deepest logic, and it meets the clock at placement with
about 48 to 60 ps to spare.

Decisions
---------

Supply straps. The first grid placed the M6 straps from an offset of 1.078 um
and started with VSS. The floorplan check found the straps of both nets not
symmetric about the slice's middle (9 VDD and 10 VSS straps whose mirror
images missed them). With the offset at 1.35 um, VSS centred at
1.89 + 10.8k um and VDD halfway between, both sets map onto themselves
under MX and the check passes.

``slice_id``. With a 409 ps port budget the paths from ``slice_id`` into the
bin tests would miss by about 276 ps, since the port feeds 724 ps of logic
without a register. It is tied at the top, so it was given a 0 ns delay,
which the early sign-off run refused as a port budget. It now carries a
one-period maximum delay and no hold check, with its reason in the SDC, and
the early run passes its constraints.

Density. At 0.62 the placer packed the logic into the west half of the middle
band and left the east half and both bank channels empty. At 0.50 the cells
spread over the middle band and into the channels, and the worst slack
improved by 13 ps.

Early sign-off
--------------

``signoff run signoff/bin_slice.toml --early`` on the placed DEF, with the
scan chains stitched (``make early-slice``), gave SIGNOFF PARTIAL. Lock,
placement (taps, judged on all 14,254 cells), constrained (19 items),
exceptions (3) and sdc (20) passed, with 12,982 timed endpoints.
