Slice clock tree and kept-out cells
===================================

Release 1.3's slice had not been laid out again since release 1.0. Its
routed netlist held 306 cells that the layout's kept-out list bars (261
``INVxp33``, 9 ``INVxp67``, 18 ``NAND2xp67`` and 18 ``NOR2xp67``) and 1,137
named hold buffers, 632 of them ending at memory inputs only, and its stock
tree clocked the registers at 214.8 ps mean at the slow corner. This run
builds the plan of the floorplan chapter's Clock tree section, reviewed in
the design review's Slice clock tree review, and rebuilds the top on the
new slice's views. The RTL, the bench, the outlines, the macro places, the
top's floorplan and the chain lengths are those of release 1.3.

Causes
------

Kept-out cells. Synthesis keeps every ``xp`` cell out, and the flow sets
the kept-out list before resizing, the tree and the global routes, but its
floorplan stage repairs setup before any list is set. That repair put 438
``INVxp33`` and 231 other ``xp`` cells into the slice, and the later repairs
swapped out only some of them. At the top, release 1.3's repair after
detailed placement sets the list and held none in the end, but the first
trial on the new slice's views kept 565 ``INVxp33`` from the same stage. A
hook ahead of the floorplan stage now sets the list at both levels.

Memory hold buffers. Each memory's clock hung from a BUFx12f two levels
above the nearest leaf and came 4 to 10 ps after its registers at the fast
corner, against 50 ps of hold on every input, so about 600 inputs took one
``HB1xp67`` each, some 59 ps at the fast corner where 20 to 36 ps were
short. The memories now hang on a trunk of their own, and each memory's
buffer and pads are chosen from its slacks: the banks lead their registers
by 27 to 31 ps at the fast corner and 50 to 59 ps at the slow one, and no
bank input is short of hold without a cell.

Tree latency. The stock tree's RVT BUFx12f stages took 40 to 63 ps each at
the slow corner. In LVT, balanced by the builder with BUFx12f and BUFx16f and
with both clock gates in LVT, the registers are clocked 34 ps earlier and
within 7 ps of one another.

Layouts tried
-------------

Every slice below was built from release 1.3's synthesized netlist, routed,
and read with the flow's final timing and the census; the kept one and the
ones that set a limit were also judged by sign-off's clock, slack and power
checks. Hold buffers are the named ones of the routed netlist, setup and
hold the flow's own on the extracted layout unless sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - slice
     - change
     - result, and the reason for the next
   * - 0
     - release 1.3: stock tree of RVT BUFx12f with ``-max_skew 0``, each
       memory's buffer two levels above the nearest leaf
     - 1,137 hold buffers (632 at memory inputs only), 306 kept-out cells;
       sign-off 214.8 ps mean, 26.1 ps skew, 12.41 mW
   * - 1
     - the kept-out list set before the floorplan's repair; LVT BUFx12f
       tree; each memory's buffer on the ungated net and size nearest a
       hold aim of +15 ps at the placement estimate
     - no kept-out cell; 558 hold buffers, 213 at memory inputs only, since
       the routed banks came some 10 ps later against their registers than
       the estimate had them
   * - 2
     - hold aim +30 ps
     - 383 hold buffers, 43 at memory inputs only; the memory buffers loaded
       the ungated leaves, so the ungated registers and the render gate's
       branch came up to 20 ps after the rest
   * - 3
     - 2, with hold repaired only on the global routes
     - 354 hold buffers, setup +30.9 ps against +36.7; dropped
   * - 4
     - 2 with both clock gates in LVT and the tree balanced by the builder
       to 15 ps with BUFx12f and BUFx16f
     - 299 hold buffers, setup +36.7 ps; the ungated registers still 12 ps
       late
   * - 5
     - 4 with ``-max_skew 0`` and BUFx12f alone
     - 275 hold buffers, setup +49.9 ps, but the render gate's branch 23 ps
       after the rest
   * - 6
     - 4 with the memories on a trunk of their own after the root, each
       buffer sized nearest the aims, with up to two pads
     - 212 hold buffers, 9 at memory inputs only, registers within 7 ps of
       one another; sign-off 182.2 ps mean, 10.5 ps skew, setup +58.6 ps,
       hold +12.4 ps, but 12.479 mW
   * - 7
     - 6 with ``-max_skew 0`` and BUFx12f alone
     - 194 hold buffers, hold +7.6 ps; dropped
   * - 8
     - 6 with each memory's fewest pads and smallest buffer that meet the
       aims
     - kept: 208 hold buffers; sign-off 180.9 ps mean, 10.5 ps skew, setup
       +70.8 ps, hold +12.7 ps, 12.468 mW
   * - 9
     - 8 with the spare setup given back for power on the global routes
       (``repair_timing -recover_power``)
     - no cell changed; dropped
   * - 10
     - 8 with BUFx12f alone in the tree
     - 12.429 mW, but sign-off setup +37.2 ps and hold +9.8 ps
   * - 11
     - 8 with a leaf slew of 50 ps (87 tree buffers against 99)
     - setup +32.3 ps, hold +8.2 ps; dropped
   * - 12
     - 8 with RVT BUFx12f at the leaves
     - 12.457 mW, tree latency 26 ps later, sign-off setup +39.0 ps
   * - 13
     - 8 with BUFx8 added to the tree's cells
     - setup +34.5 ps, hold +9.8 ps, latency 12 ps later
   * - 14
     - 8 with an RVT tree, the memory trunk kept
     - 12.438 mW, sign-off setup +39.3 ps and hold +9.7 ps, latency 40 ps
       later

The LVT tree costs power: at the typical corner an LVT BUFx12f takes
2.1 uW of internal power against 1.6 uW in RVT, and the slice's clock
network took 0.694 mW against release 1.3's 0.632 mW, while the 929 hold
buffers that went had taken only 0.008 mW. Slices 10 to 14 spent that back
only by missing setup, hold or the mean arrival, and slice 14 shows that the
kept-out cells' larger replacements and the memory trunk cost some of it
too. The slice's power goal is therefore listed as missed.

The top was then built on the kept slice's views.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - top
     - change
     - result, and the reason for the next
   * - A
     - on slice 6: the slice branch in LVT, the register tree and pads RVT
     - the lead missed by 10.6 ps with the RVT pads' steps; with pads of
       either threshold voltage, 603 hold buffers (design review, T2) and
       565 ``INVxp33`` from the floorplan stage
   * - B
     - on slice 6: every clock cell RVT, the kept-out list set before the
       floorplan's repair
     - 295 hold buffers, registers at 438.9 ps at the flow's estimate
   * - C
     - on slice 6: LVT branch, register tree and pads
     - 113 hold buffers; sign-off ``clk`` mean 356.4 ps, setup +55.9 ps,
       hold +10.3 ps; slice budgets +85.1 ps late and +8.8 ps early
   * - D
     - C on slice 8
     - sign-off hold +13.5 ps, but its port-skew check failed: the return
       queue's entry gates stood 33 to 39 um from their registers, and one
       clocked a port register 51.6 ps after the mean (at most 45.45)
   * - E
     - D with the top's 28 clock gates in LVT
     - hold +5.2 ps on the primitive inputs; +5.6 ps with a 15 ps hold
       margin, and 1,143 hold buffers at scan inputs with a 25 ps margin
   * - F
     - D with every gate moved to its registers' middle, or those over
       30 um away
     - hold +7.3 and +6.0 ps on the primitive inputs: the global routes
       gave their M7 wires 11 ps more delay at the fast corner than
       extraction did; an earlier minimum input delay on those ports for
       the flow took 947 to 1,164 hold buffers and setup to +9.6 ps
   * - G
     - F with the gates over 30 um moved and a further hold round at 22 ps
       on the global routes, with ``scan_en`` held at 0
     - on every path, 418 hold buffers, 253 of them at scan inputs, whose
       links sign-off times in either mode; on the paths from the input
       ports alone, kept: 101 hold buffers, 18 at scan inputs only, flow
       setup +65.9 ps and hold +10.8 ps

Checks
------

The kept layouts were rebuilt at the committed commit with eight threads,
judged by a whole sign-off of each level with ``--record``, which renewed
runs/signoff.csv, and by the project's checks on those runs (excerpts in
runs/excerpts/bin_slice_clock_tree_*.txt)::

   SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS binner: 30 passed; not applicable: frozen, antenna, rebuilt, record
   flat-timing: SS func setup 70.8 ps (tns 0.0) hold 33.1 ps (tns 0.0) PASS
   flat-timing: FF func setup 247.9 ps (tns 0.0) hold 12.7 ps (tns 0.0) PASS
   port-budgets: SS desc_*           worst late margin   95.8 ps at u_slice_2/desc_end, early   69.6 ps at u_slice_1/desc_x0[10]
   port-budgets: FF desc_*           worst late margin  277.0 ps at u_slice_0/desc_end, early   13.1 ps at u_slice_1/desc_x0[10]
   cell_census: hold buffers 208
   cell_census: kept-out cells 0

The slice's sign-off now carries a fault, ``slice_kept_out_cells``: release
1.3's routed slice put in place of the routed netlist, which ``make
cell-census-slice`` must refuse. Sign-off caught it (faults 1 of 1), and the
census had been seen to fail on that netlist before the respin (1,137 hold
buffers, 306 kept-out cells). The tree over the routed slice is
runs/bin_slice_clock_tree.png (``make picture-clock-slice``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (sign-off unless named)
     - goal
     - release 1.3
     - this run
   * - kept-out cells in the routed slice
     - 0
     - 306 (261 ``INVxp33``)
     - 0
   * - named hold buffers per slice (at memory inputs only)
     - at most 560
     - 1,137 (632)
     - 208 (7)
   * - slice clock mean arrival, slow corner
     - at most 190 ps
     - 214.8 ps
     - 180.9 ps
   * - slice clock skew, slow corner
     - at most 26.1 ps
     - 26.1 ps
     - 10.5 ps
   * - slice setup at SS / hold at FF
     - +40 / +10.0 ps
     - +42.5 / +12.4 ps
     - +70.8 / +12.7 ps
   * - slice port arrival in its view, slow / fast corner
     - reported
     - 173.0 / 99.0 ps
     - 152.7 / 95.7 ps
   * - top setup at SS / hold at FF, and flat
     - +40 / +10.0 ps
     - +46.4 / +11.9 ps, flat +42.5 / +11.9 ps
     - +75.8 / +13.0 ps, flat +70.8 / +12.7 ps
   * - slice budgets, least late at SS / early at FF, scan pins included
     - +60 / +4.0 ps
     - +98.8 / +14.0 ps
     - +95.8 / +13.1 ps
   * - ``clk`` at the top's registers, slow corner, mean
     - at most 412.7 ps
     - 437.7 ps
     - 357.3 ps
   * - ``clk`` at the top's registers, slow corner, spread
     - at most 25 ps
     - 20.9 ps
     - 39.4 ps (missed)
   * - top named hold buffers, ending only at scan inputs
     - at most 338, 50
     - 324, 25
     - 101, 18
   * - longest scan chain
     - at most 1,560
     - 1,528
     - 1,528
   * - slice power / block power, typical corner
     - at most 12.41 / 103.64 mW
     - 12.41 / 103.64 mW
     - 12.468 / 104.05 mW (missed)
   * - slice placed utilization, die
     - 55.5 to 56.5%, 10,774 um2
     - 56.3%, 10,774 um2
     - 56.2%, 10,774 um2
   * - cells per slice / top / in all
     - reported
     - 15,530 / 14,837 / 139,077
     - 14,893 / 14,273 / 133,417
   * - wire per slice / top
     - reported
     - 109,732 / 264,508 um
     - 108,344 / 261,780 um
   * - drop at the sensor's pins, VDD / VSS
     - 1%
     - 0.683 / 0.735%
     - 0.679 / 0.731%

Unchecked and missed
--------------------

The slice's and the block's power goals are missed, for the reasons above,
and listed in tb/pending. ``clk``'s spread at the top's registers grew to
39.4 ps, against the 25 ps goal of release 1.2's tree: the builder's LVT
tree leaves the return queue's gated branches late (entry 10's 74 registers
18 ps after the mean) and the return output's registers 20 ps early; every
port register stays within sign-off's 45.45 ps of the mean, at 20.4 ps at
the worst, and setup and hold are met, so the miss is listed in tb/pending.
The top's 28 clock gates stay RVT, since in LVT they left the primitive
inputs at +5.2 ps of hold. The flow's own hold round on the north inputs
pads them for an estimate that it knows to be 11 ps pessimistic at the fast
corner; flat timing and the budgets judge the result. The scan inputs' late
side through the top is, as before, judged only by flat timing in shift
mode (up to 227.4 ps past the slice's budget at the slow corner).
