Slice routed to GDS
===================

The slice RTL of commit 1e42061, with ``slice_id`` registered at the port,
was taken from synthesis to GDS with ``make final-slice`` and signed off with
``signoff run signoff/bin_slice.toml``. The flow builds the clock tree with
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
pins, driven from the net one level above its nearest leaf. Register arrivals
now lie between 237 and 260 ps at the slow corner (mean 243 ps), the memories
at 279 to 298 ps, and hold repair took 2,096 buffers, most of them on the
scan chains' flop-to-flop hops, which the flow times with ``scan_en`` free.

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
     - +30.5
     - +46.7
     - +230.2
     - +17.9
     - 2,096
     - 0

Global and detailed routing
---------------------------

Global routing ended with 3 tracks over the derated capacity on 3 M6 gcell
edges, all of which still had free tracks, and the tightest area, at
(54.7, 52.4) um just west of the mask store, at 94% of what detailed routing
can fill. Repair on the global routes added 440 hold buffers. Detailed
routing went from 1,302 violations after its first pass to none after its
sixth, in about two seconds.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS
     - slow hold
     - fast setup WNS
     - fast hold
     - TNS
   * - placement, ideal clocks
     - +45.6
     - -0.6
     -
     -
     - 0
   * - clock tree
     - +30.5
     - +46.7
     - +230.2
     - +17.9
     - 0
   * - global route
     - +26.0
     - +46.4
     - +257.1
     - +18.1
     - 0
   * - routed, extracted
     - +35.2
     - +46.9
     - +258.2
     - +14.7
     - 0

The latest path runs from ``u_append_0.modify_address[1]`` through the
bypass compare and the table write multiplexer to
``u_table_0.u_ram/wdata_in[61]``, the one-cycle bin-table loop, with four
hold buffers on it that serve a shorter branch of the same nets.

Sign-off
--------

``signoff run signoff/bin_slice.toml`` on the routed slice gave SIGNOFF FAIL
with 26 checks passed and two failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 69 s
   PASS  clocks       10 of 10 items passed, 321 s
   PASS  routing      6 of 6 items passed, 268 s
   PASS  drc          3 of 3 items passed, 322 s
           note: 13390 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 358 s
   PASS  ir           2 of 2 items passed, 384 s
   ERROR mutants      0 of 1 items passed, 298 s
           error run: with no mutant on, run test=workload of binner_tb does not pass on the RTL as Yosys reads it
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bin_slice: run once with --record, and commit it
   SIGNOFF FAIL bin_slice (not signed off): 26 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - typical (TT)
     - fast (FF)
   * - setup WNS, ps
     - +46.5
     - +205.2
     - +274.3
   * - hold WNS, ps
     - +46.9
     - +30.5
     - +18.3

Both modes meet setup and hold with TNS 0. Sign-off read a clock latency of
227 ps, a skew of 28.9 ps and a port skew of 22.9 ps. Power at the typical
corner is 12.46 mW, of which 10.81 mW are the memories' fixed figures (four
banks at 1.8 mW and three 128x64 macros at 1.2 mW, from views without power
tables, so none is counted twice), and the static drop is 0.40% (2.8 mV)
against the slice's 0.6%. Memory timing and power rest on typical views only
and are estimates. The router's checker and the DRC deck found no violation,
and LVS traced every pin.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (sign-off count, no fill or taps)
     - 16,956, of which 13,220 are logic
   * - cell area without fill and taps
     - 2,415 um2
   * - utilization by the plan's definition (cells and taps with macros)
     - 53.0%
   * - SLVT share
     - 0.8% of the standard cells
   * - hold buffers
     - 2,536
   * - signal wire
     - 111,544 um, none on M1 or above M6

The ``mutants`` check fails before any mutant is drawn: with no mutant on, the
workload run fails with 6,403 list words wrong, every one in the mask byte.
The same read of the slice's RTL, written out directly, passes the workload in
the same bench, and so do the bench on the RTL and gate simulation on the
synthesized and routed netlists. The wrong words come from the copy that the
mutation step writes back from its JSON form, in which ``list_write``'s
variable part-selects of the mask word become selects partly outside their
vector. The item stands in ``tb/pending`` as a fault of the command, because
the command refuses a second list beside that one. ``record`` fails until the
run is recorded with ``--record``.
