Slice size against LANES
========================

The slice was synthesized alone at the first synthesis, at each allowed value
of ``LANES``, with the ASAP7 slow corner libraries (LVT, RVT and SLVT), a
909 ps clock, 27 ps of uncertainty and a 1.1 late derate on the macros. Cell
counts are of the synthesized netlist before scan, clock tree and repair. Area
includes the seven macros (3,578 um2 of the synthesis estimate).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2)
     - slack (ps)
   * - 3
     - 10,621
     - 2,844
     - 5,037
     - +2
   * - 4
     - 9,872
     - 2,830
     - 4,984
     - +4
   * - 5
     - 11,510
     - 2,878
     - 5,129
     - +1
   * - 6
     - 12,265
     - 2,868
     - 5,192
     - +9

Synthesis sizes each netlist just to meet its target, so the slack column
shows little. At ``LANES`` = 4 the same netlist also met 800 ps and 700 ps.

The plan expects about 20,000 cells a slice. Every value falls short, by 39%
at best, so ``LANES`` was set to 6, which brings the total nearest the planned
174,000 cells. The rest of the gap is not closed. Nothing was added to reach a
size, and no function was cut. The slice's outline follows its routed cell
area, so the shortfall shows as a smaller slice than the plan's first
floorplan.

The shortfall comes mainly from storage. Descriptor, hit and mask queues are
small register FIFOs, and the lists, tables and masks sit in the 56 macros, so
the slice's logic is about 2,900 flip-flops and their next-state logic.
