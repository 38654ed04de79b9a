Top clock tree and scan chains
==============================

Release 1.1 clocked the top with the tree builder's stock tree. The slices'
clock pins were balanced in the same tree by their views' insertion delay,
the clock descended the centre channel without a buffer, and ``clk`` spread
over 49.6 ps at the top's registers. The top's two chains were stitched by
location before the tree existed, so 2,136 of their 2,964 links joined
flops on different leaves, and 1,562 of the top's 1,863 hold buffers ended
only at scan inputs. This run builds the plan of the specification's Top
clock tree and Top scan chains sections, reviewed in the design review's
Clock tree and scan review. Every layout was built from the same floorplan
and placement and judged at the tree and at global route, and the kept one
was routed and signed off whole.

Layouts tried
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 48 46

   * - attempt
     - change
     - result, and the reason for the next
   * - 1
     - slices' clock pins off ``clk`` while the builder builds the register
       tree, BUFx12f only, no skew limit; slice branch of three levels with
       a BUFx12f per facing pair of slice pins
     - registers 311 to 404 ps at placement, 93 ps of skew: the builder left
       the clock gates' branches unbalanced. The slice pins came at 253 ps
       at placement, and one pad at a time on alternate sides did not
       converge.
   * - 2
     - builder options at placement: gate cloning, smaller clusters, a
       20 ps limit, four buffer sizes, a load ratio
     - 93, 55, 72, 33 and 31 ps of skew. Four sizes (BUFx4f to BUFx12f) with
       a 12, 15 or 20 ps limit and no skew on purpose built the same tree,
       360 to 378 ps and 18 ps of skew, which was kept.
   * - 3
     - slice branch of two levels, a half buffer driving its four slice
       pins
     - slice pins at 280 ps at placement, since the four 10.9 fF pins slowed
       the half's wires. A buffer beside each pin was kept: pins at 264 ps.
   * - 4
     - chains stitched again leaf by leaf after the tree, latest leaf first
       over the whole top
     - 368 hold buffers, but 12 tracks of global-route overflow in the
       lanes below the sensor, where the chains crossed the spine at almost
       every leaf
   * - 5
     - the same in strips of 58.2 um from west to east
     - 2 tracks of overflow at the halo's corners, on gated clock nets with
       double-spaced wires; 486 hold buffers, 77 ending only at scan inputs
   * - 6
     - clock wires with non-default rules at the roots only
     - no overflow; 397 hold buffers, 63 at scan inputs only
   * - 7
     - after the plan's review: each slice's lead taken at its pin's slew
       and each pin buffer sized for its slice, strips centred on the
       sensor, leaves ranked at the fast corner
     - 325 hold buffers, 59 at scan inputs only, all on links between
       leaves of one strip; their clocks differed by less than 6 ps, but
       the timing takes the 5% derates off only the part of the tree that
       two leaves share
   * - 8
     - leaves of a strip in the tree's order
     - 341 hold buffers, 10 at scan inputs only. The first clean
       ``make signoff`` failed sign-off's equivalence and gate-level runs
       at the top: ``ring_out_data[16]`` was driven by another ring
       register, because the new chain's last link had taken over a
       buffer that also led to that output.
   * - 9
     - the chain's last link moves the scan output port and leaves a shared
       buffer in place
     - kept: 273 hold buffers, 13 at scan inputs only, no overflow,
       equivalence and gate-level runs pass
   * - 10
     - slice branch variants at placement: pin buffers of BUFx12f or
       BUFx16f, a root for each half, the half buffers 15 um further out, a
       root shared with the register tree, outer pairs driven straight from
       a half buffer and inner pairs padded to meet them
     - slice pins at 275.6 to 301.4 ps against 281.6 ps, and the shared
       root and the straight outer pairs later still; none brings the
       registers near 412.7 ps
   * - 11
     - after a whole sign-off run of attempt 9 missed the slice outputs'
       early port budget at the slow corner by up to 17.4 ps
       (``u_slice_1/end_retired`` into ``u_pass_ctrl.retired_pulse[1]``):
       the outputs' earliest change set to the budgets for the stage's hold
       repair at global route, by an SDF of minimum delays at each corner
     - 771 to 1,206 hold buffers, six and more for each register repaired
   * - 12
     - the same earliest changes, read after the second repair round, and
       one delay cell before each register still reached too early
     - kept: 15 cells; least early margin +21.1 ps at the slow corner and
       +22.9 ps at the fast, 288 hold buffers in all

Before and after
----------------

Release 1.1 is run release_1_1 (commit dc654ce). This run's figures are of a
clean ``make signoff`` at commit 8424f96, which passed every part in
66.9 min: SIGNOFF PASS for ``bin_slice`` (29 passed) and ``binner`` (31
passed), ``make north-buses-top``, ``make cell-census-top``, ``make
checks`` (7 of 7), ``make flat-timing``, ``make port-budgets``, ``make
sensor-ir-top``, ``make sensor-record``, ``make handoff`` and ``make
handoff-check`` (43 of 43). The slice's routed DEF is byte-identical to
release 1.1's (sha256 a7c0ebae...). The figures were read by ``make
north-figures``, ``make cell-census-top`` and the checks above (excerpts in
runs/excerpts/binner_clock_tree_*.txt).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - release 1.1
     - this run
   * - named hold buffers (at most 500)
     - 1,863
     - 288
   * - of them ending only at scan inputs (at most 50)
     - 1,562
     - 13
   * - ending only at data inputs, and at both
     - 298, 3
     - 275, 0
   * - HB and DLY cells
     - 2,851
     - 1,099
   * - chain links across leaves, of 2,964
     - 2,136
     - 265
   * - standard cells at the top, cell area
     - 16,294, 2,255 um2
     - 14,709, 2,156 um2
   * - clock buffers, clock gates
     - 283, 28
     - 374, 28
   * - ``INVxp33`` cells
     - 638
     - 0
   * - wire length
     - 259,917 um
     - 264,096 um
   * - ``clk`` at the top's 2,720 registers, slow corner: earliest, latest,
       mean
     - 390.4, 440.1, 412.7 ps
     - 430.2, 448.8, 438.4 ps
   * - the same at the fast corner
     - 196.9, 236.7, 217.2 ps
     - 212.6, 229.2, 220.5 ps
   * - spread at the slow corner (at most 25 ps), sign-off's skew
     - 49.7 ps, 49.6 ps
     - 18.6 ps, 18.6 ps
   * - ``ring_clk`` mean at its 246 registers, slow and fast
     - 175.5, 104.6 ps
     - 190.7, 106.9 ps
   * - setup at the slow corner, top and flat (at least +40)
     - +55.4, +42.5 ps
     - +42.8, +42.5 ps
   * - hold at the fast corner, top and flat (at least +6.8)
     - +6.8, +6.8 ps
     - +12.0, +12.0 ps
   * - north port paths, setup at SS and hold at FF: prim, req, ret
     - +72.5/+14.3, +71.0/+30.3, +81.5/+31.8 ps
     - +55.8/+20.0, +42.8/+37.0, +64.0/+37.4 ps
   * - slice port budgets, least late margin at SS (at least +60)
     - +76.2 ps
     - +92.0 ps
   * - slice port budgets, least early margin at SS and FF (at least +4.0
       at FF)
     - met, +4.0 ps at FF
     - +21.1 ps, +22.9 ps
   * - power at the typical corner, block (below 103.7 mW)
     - 103.70 mW
     - 103.61 mW
   * - the top's own cells, of which clock network and hold buffers
     - 3.042, 1.053, 0.056 mW
     - 2.954, 0.958, 0.043 mW
   * - global route overflow
     - none
     - none

The clock network takes less power with more buffers, since the balanced
tree uses smaller ones (BUFx4f to BUFx12f against BUFx12f alone) and drives
no slice pin from its own leaves. At the slow corner the registers come
26 ps later than in release 1.1 because each slice pin now leads them by the
slice's own port arrival at its slew, about 180 ps, where release 1.1 gave a
lead that put the slices' port registers 4 to 32 ps after the top's.

Open
----

One target is missed and stays in tb/pending, so release 1.1 stays the
signed-off release: ``clk``'s mean arrival at the slow corner, 438.4 ps
against at most 412.7 ps. The slice branch's pins come at about 250 ps at
best: the unbuffered descent and the slow edge that it delivers take 109 ps
to the root's output, and three stages along 175 um of spine take the rest.
With a lead of about 180 ps the registers cannot come earlier than about
430 ps. Attempts 3 and 10 are the branches tried.

Checked and not checked
-----------------------

``make scan-sim-top`` shifted all 18 chains on the placed netlist of attempt
12 and, in the clean ``make signoff``, on the routed one. The whole sign-off
run of the top at commit 7c3947c (attempt 9), which wrote the top's rows of
runs/signoff.csv with ``signoff --record``, passed every check but
``levels``, only because that build's slice report predated release 1.1's
RTL change; the clean ``make signoff`` at 8424f96 judged both levels
together and its record check passed on those rows. No release run was made,
since one target stays open.
