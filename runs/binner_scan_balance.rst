Balanced scan chains
====================

In release 1.2 the top's 2,720 ``clk`` flops formed chain 16 alone, while
the sixteen slice chains held 1,453 and 1,454 flops, so a pattern took 2,720
shift cycles and the slice chains idled for some 1,270 of them. This run
builds the plan of the specification's Top scan chains section, reviewed in
the design review's Scan balance review: each slice chain takes a segment of
74 or 75 of the top's flops behind its ``scan_out`` pin, and every chain on
``clk`` holds 1,528 flops. Only the stitching after the tree changed; the
floorplan, placement, tree and the slice are those of release 1.2, and each
layout was judged at global route and on the routed top.

Layouts tried
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 48 46

   * - attempt
     - change
     - result, and the reason for the next
   * - 1
     - segments of whole leaves of the tree, nearest each slice pin by the
       leaves' centres, split where a segment was full; each segment
       stitched leaf by leaf in the tree's order; chain 16 restitched from
       the rest
     - 313 hold buffers, 66 ending only at scan inputs against at most 50:
       56 on links between leaves of different clock gates' branches
       (mostly the return queue's entries, whose leaves the segments took
       one or two at a time from each gate) and 10 on links out of the
       slices. Setup +59.1 ps and hold +12.5 ps in the flow's final timing,
       no overflow.
   * - 2
     - chain 16 first restitched over all 2,720 flops as in release 1.2,
       then each segment cut out of that order as one run, nearest first
       by the distance from the slice pin to the run's first flop
     - kept: 324 hold buffers, 25 ending only at scan inputs (12 between
       leaves, 13 on links out of the slices), 20 delay cells placed by
       the hold on slice outputs, no overflow
   * - 3
     - after the plan's review: runs kept off chain 16's first and last
       flops; the scan inputs' shift budget at the top cut to 2.5 ns to
       leave the top's wire 0.5 ns of the slices' 3.0 ns
     - the same layout as attempt 2; sign-off's constraint check failed
       ``input_delay/shift`` on ``scan_in[15:0]``, since the specification
       gives every port at least 3.0 ns in shift mode, so the constraint
       was restored and the feedthrough's late side left to flat timing

The first layout took whole leaves so that a segment would cross few
leaves, but the leaves nearest a slice pin belonged to many clock gates,
and a link from one gate's branch to another's needs a hold buffer wherever
the capture leaf comes later. Cutting runs out of chain 16's own order keeps
every link inside a segment a link of that order, which release 1.2 had
already brought down to 13 hold buffers; only the 16 joins across the gaps
in chain 16 and the 16 links out of the slices are new.

Where the segments stand
------------------------

The top's flops lie between x = 87 and 378 um, so the segments of the outer
slices' far chains stand well inside the spine: ``u_slice_0``'s chain 0 pin
is at x = 4.7 um and its segment at x = 176 to 203 um.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 14 24

   * - slice pin
     - chain
     - flops of chain 16's order
     - leaves
     - x (um)
   * - ``u_slice_0`` ``scan_out[0]``
     - 0
     - 463 to 536 (74)
     - 4
     - 176.4 to 202.5
   * - ``u_slice_0`` ``scan_out[1]``
     - 1
     - 248 to 322 (75)
     - 9
     - 173.2 to 195.5
   * - ``u_slice_1`` ``scan_out[0]``
     - 2
     - 24 to 97 (74)
     - 5
     - 132.2 to 171.1
   * - ``u_slice_1`` ``scan_out[1]``
     - 3
     - 1177 to 1251 (75)
     - 9
     - 213.0 to 241.4
   * - ``u_slice_2`` ``scan_out[0]``
     - 4
     - 539 to 612 (74)
     - 4
     - 173.2 to 205.7
   * - ``u_slice_2`` ``scan_out[1]``
     - 5
     - 347 to 421 (75)
     - 6
     - 172.9 to 201.3
   * - ``u_slice_3`` ``scan_out[0]``
     - 6
     - 162 to 235 (74)
     - 6
     - 119.5 to 177.9
   * - ``u_slice_3`` ``scan_out[1]``
     - 7
     - 1071 to 1145 (75)
     - 7
     - 206.0 to 242.0
   * - ``u_slice_4`` ``scan_out[0]``
     - 8
     - 1542 to 1615 (74)
     - 12
     - 214.9 to 296.0
   * - ``u_slice_4`` ``scan_out[1]``
     - 9
     - 2473 to 2547 (75)
     - 6
     - 329.3 to 354.2
   * - ``u_slice_5`` ``scan_out[0]``
     - 10
     - 2548 to 2621 (74)
     - 6
     - 329.3 to 367.8
   * - ``u_slice_5`` ``scan_out[1]``
     - 11
     - 1854 to 1928 (75)
     - 9
     - 297.3 to 321.2
   * - ``u_slice_6`` ``scan_out[0]``
     - 12
     - 1425 to 1498 (74)
     - 12
     - 211.7 to 241.7
   * - ``u_slice_6`` ``scan_out[1]``
     - 13
     - 2624 to 2698 (75)
     - 9
     - 318.0 to 334.2
   * - ``u_slice_7`` ``scan_out[0]``
     - 14
     - 2352 to 2425 (74)
     - 12
     - 292.0 to 322.1
   * - ``u_slice_7`` ``scan_out[1]``
     - 15
     - 2200 to 2274 (75)
     - 10
     - 297.3 to 320.6

Positions count from 0 at chain 16's first flop. The segments of
``u_slice_1`` and ``u_slice_3``'s chain 1 and of ``u_slice_4`` and
``u_slice_6``'s chain 0 stand round the sensor's halo; ``make
sensor-record`` still finds no cell within 3 um of the sensor and no signal
over it below M8.

Before and after
----------------

Release 1.2 is run release_1_2 (commit 8424f96). This run's figures are of
the layout built at commit 3736f7e (the same as at 2d3c82f) and judged by a whole sign-off of the top
with the slice's own run beside it, which renewed runs/signoff.csv (SIGNOFF
PASS, 30 passed; the record check, which the renewal replaces, is the one
not applicable), and by the project's checks on it (excerpts in
runs/excerpts/binner_scan_balance_*.txt). The clean checkout of release 1.3
rebuilt the same layout (run release_1_3).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.2
     - this run
   * - longest chain and shift cycles a pattern (at most 1,560)
     - 2,720
     - 1,528
   * - chains 0 to 15, 16, 17
     - 1,454 or 1,453, 2,720, 246
     - 1,528, 1,528, 246
   * - named hold buffers (at most 338), ending only at scan inputs (at
       most 50), only at data inputs
     - 288, 13, 275
     - 324, 25, 299
   * - HB and DLY cells, standard cells, cell area
     - 1,099, 14,709, 2,156 um2
     - 1,099, 14,837, 2,168 um2
   * - wire length
     - 264,096 um
     - 264,508 um
   * - setup at the slow corner, top and flat (at least +40)
     - +42.8, +42.5 ps
     - +46.4, +42.5 ps
   * - hold at the fast corner, top and flat (at least +10.0)
     - +12.0, +12.0 ps
     - +11.9, +11.9 ps
   * - ``clk`` at the top's 2,720 registers, slow corner: earliest,
       latest, mean; spread (at most 25)
     - 430.2, 448.8, 438.4 ps; 18.6 ps
     - 428.7, 449.6, 437.7 ps; 20.9 ps
   * - the same at the fast corner
     - 212.6, 229.2, 220.5 ps
     - 213.0, 227.5, 220.4 ps
   * - north port paths, setup at SS and hold at FF: prim, req, ret
     - +55.8/+20.0, +42.8/+37.0, +64.0/+37.4 ps
     - +55.1/+15.7, +65.4/+28.4, +71.6/+45.6 ps
   * - slice port budgets, least late margin at SS (at least +60)
     - +92.0 ps
     - +98.8 ps
   * - slice port budgets, least early margin at FF (at least +4.0)
     - +22.9 ps, scan pins not judged
     - +19.3 ps on the functional pins, +14.0 ps on the scan pins
       (``u_slice_4``'s ``scan_in[0]``)
   * - scan pins in shift mode, least late margin at SS and early at FF
     - not judged
     - +2,675.0 ps (``u_slice_2``'s ``scan_out[0]``), +14.0 ps
   * - power at the typical corner (at most release 1.2's + 0.1 mW)
     - 103.61 mW
     - 103.64 mW
   * - global route overflow, ``INVxp33`` at the top
     - none, none
     - none, none

The 36 new hold buffers are 12 on scan links and 24 on data paths: the
stitch changes the nets that the global-route repair sees, and its data
paths came out with a few more buffers, all within the limits. Setup at the
slow corner rose by 3.6 ps on the same placement and tree, and the flat
margin, set inside the slice, is unchanged. The slice's routed DEF is
byte-identical to release 1.2's (sha256 a7c0ebae...).

Checks
------

``make scan-sim-top`` traced every chain on the placed DEF after the tree
and on the routed netlist, found each equal to the planned table in length,
clock, inversion and parts, and shifted a pattern of 1,656 bits through all
18 without a mismatch. ``make scan-fault-top`` planted a broken link and a
bypassed flop in chain 0's segment, and the check failed on each, the second
only on the table (``scan_bench: FAIL binner chain 0 is off the plan in its
length: planned 1528 flops, the netlist holds 1527``); sign-off plants both
among its 12 faults and caught each. Sign-off's equivalence and gate-level
runs passed with ``scan_en`` held at 0 and every scan output left out.
``make north-buses-top``, ``make cell-census-top``, ``make flat-timing``
and ``make port-budgets`` passed.

Not done
--------

The shift simulation runs no capture cycle, so a test that lowers
``scan_en`` in mid-pattern is covered only by the procedure that the
interface states (design review, S6). The late side of the 16 scan inputs
into the slices is not split between the levels and rests on flat timing in
shift mode (+6.21 ns at the slow corner), since both levels' budgets give
those ports the same 3.0 ns outside.
