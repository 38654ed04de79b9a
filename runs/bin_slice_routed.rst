Slice routed to GDS
===================

The slice RTL of commit 1e42061, with ``slice_id`` registered at the port,
was taken from synthesis to GDS with ``make final-slice`` and signed off with
``signoff run signoff/bin_slice.toml``, and again from the RTL of commit
a02c0c2, which changed only the mask-write assembly in ``list_write``. The
figures below are those of the second build unless a table says otherwise. The flow builds the clock tree with
both corners loaded, repairs setup and hold against the built tree, routes
globally and in detail on M2 to M6, fills the rows and writes the DEF,
netlist, parasitics and GDS under ``build/bin_slice/final``. Every stage keeps
its database, and the stage timing below is the flow's own, one corner a
session, with the sign-off constraints and the clocks propagated.

.. image:: bin_slice_routed.png
   :width: 60%

Clock tree
----------

The first tree was built with the memories' clock pins taken off the clock
net and each pin hung afterwards on the leaf net whose driver was nearest.
Two faults showed at the slow corner after repair.

* The tree builder spent skew on the input ports' paths: 37 registers, all
  port registers such as ``u_slice_in.port_data``, ``u_list_read.port_lookup``,
  ``drop`` and ``end_retired``, were clocked 30 to 47 ps after the mean
  arrival of 238 ps, against the 30 ps that sign-off allows a port register.
* The nearest leaf drivers stood 16 to 63 um from the memories' clock pins,
  so ``u_bank_3`` was clocked at 348 ps, 110 ps after the mean. Hold repair
  then met -104 ps at ``u_bank_3.u_ram/wd_in[56]`` and stopped at its cap
  of 3,307 buffers.

The tree is now built with no skew on purpose, which also keeps repair from
changing it, and each memory gets a clock buffer of its own beside its clock
pins, driven from the net one level above its nearest leaf. In the routed slice,
extracted, register arrivals lie between 217 and 242 ps at the slow corner,
the memories at 240 to 270 ps, and hold repair after the tree took 2,248
buffers, most of them on the scan chains' flop-to-flop hops, which the flow
times with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - tree
     - slow setup WNS
     - slow hold
     - fast setup WNS
     - fast hold
     - hold buffers
     - registers over 30 ps from the mean (slow)
   * - unbounded, memories on leaves
     - +20.1
     - +21.9
     - +227.6
     - +6.3
     - 3,307 (cap)
     - 37
   * - no skew on purpose, memory buffers
     - +24.5
     - +47.7
     - +230.6
     - +20.0
     - 2,248
     - 0

Global and detailed routing
---------------------------

Global routing ended with no overflow on any layer, the tightest area at
(58.1, 46.7) um, just east of the middle above the list-write gap, at 92% of
what detailed routing can fill. The first build had ended with 3 tracks over
the derated capacity on 3 M6 edges, all with free tracks. Repair on the global
routes added 445 hold buffers. Detailed routing went from 1,358 violations
after its first pass to none after its sixth, in about two seconds.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS
     - slow hold
     - fast setup WNS
     - fast hold
     - TNS
   * - placement, ideal clocks
     - +52.0
     - +0.9
     -
     -
     - 0
   * - clock tree
     - +24.5
     - +47.7
     - +230.6
     - +20.0
     - 0
   * - global route
     - +40.7
     - +48.7
     - +255.8
     - +20.0
     - 0
   * - routed, extracted
     - +42.3
     - +40.7
     - +262.6
     - +15.8
     - 0

The latest path runs from ``u_append_1.modify_address[2]`` through the
bypass compare and the table write multiplexer into ``u_table_1``, the
one-cycle bin-table loop. In the first build the same path of the other half
carried four hold buffers that serve a shorter branch of the same nets. The
closest hold check at the fast corner is from the descriptor FIFO's port
register ``u_slice_in.port_data[29]`` to ``u_bin_walk.d0[4]``.

Sign-off
--------

The first build's run gave SIGNOFF FAIL with 26 checks passed. ``mutants``
failed before any mutant was drawn: with no mutant on, the workload run lost
the mask byte of every full list word (6,403 errors) in the copy of the RTL
that the mutation step simulates, while the bench on the RTL and gate
simulation of both netlists passed. The copy had turned ``list_write``'s
variable part-selects of the mask word into selects partly outside their
vector, which the simulator read as zero. ``record`` failed because no
figures had been recorded. Commit a02c0c2 selects each lane's byte with a
constant part-select instead, and the second build passed every check.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 62 s
   PASS  routing      6 of 6 items passed, 129 s
   PASS  gatesim      24 of 24 items passed, 358 s
   PASS  power        3 of 3 items passed, 364 s
   PASS  drc          3 of 3 items passed, 367 s
           note: 13217 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 372 s
   PASS  ir           2 of 2 items passed, 389 s
   PASS  clocks       10 of 10 items passed, 418 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bin_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - setup WNS, ps (first build)
     - +50.1 (+46.5)
     - +202.2 (+205.2)
     - +271.4 (+274.3)
   * - hold WNS, ps (first build)
     - +41.1 (+46.9)
     - +27.8 (+30.5)
     - +16.3 (+18.3)

Both modes meet setup and hold with TNS 0. Sign-off read a clock latency of
220 ps, a skew of 27.1 ps, a port skew of 21.6 ps and a clock slew of 27.4 ps.
Power at the typical corner is 12.42 mW, of which 10.81 mW are the memories'
fixed figures (four banks at 1.8 mW and three 128x64 macros at 1.2 mW, from
views without power tables, so none is counted twice), and the static drop is
0.40% (2.8 mV) against the slice's 0.6%. Memory timing and power rest on
typical views only and are estimates. The router's checker and the DRC deck
found no violation, and LVS traced every pin.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (sign-off count, no fill or taps)
     - 17,091, of which 13,211 are logic
   * - cell area without fill and taps
     - 2,436 um2
   * - utilization by the plan's definition (cells and taps with macros)
     - 53.1%
   * - SLVT share
     - 1.0% of the standard cells
   * - hold buffers
     - 2,693
   * - signal wire
     - 111,437 um, none on M1 or above M6

The project's floorplan, SLVT and utilization checks pass on the routed DEF
as well as on the placed one, now that the floorplan check's wire walk ends
at the decoder's own end code (it looped on any routed DEF) and its
utilization leaves fill out. Not checked here: flat timing with the top, the
port budgets in all eight positions, and the DRC deck's other 96 windows.
