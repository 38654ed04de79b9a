RTL freeze
==========

The RTL is frozen at commit a02c0c2 ("Slice mask writes: each lane's byte
selected by a constant part-select"). From here on, a change to ``rtl/`` or
``macros/*.sv`` needs a reason from a report, a review or a failing test, named
in its commit message, and CI runs coverage beside the bench and the mutants.

The last changes before the freeze, and what called for them:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - six bin-test lanes
     - first synthesis at half the planned size at every lane count
       (lanes_sizing)
   * - ``slice_id`` registered at the slice port
     - placed slice: 724 ps of logic behind the port, which needed a timing
       exception (bin_slice_placement)
   * - walk group arrays sized to a power of two
     - equivalence of the placed slice: a group index could name an entry
       outside the array
   * - crossing toggles: sender cleared in reset, receiver copies
     - bench: every run failed from a four-state start (function_first)
   * - slice chains to the top's ``scan_out`` ports
     - top placement: the slices' chains did not reach the top's ports
   * - mask write lanes by constant part-select
     - mutation check: the bench failed with no mutant on (mutants_first)

At the freeze, the bench's twelve runs pass in Verilator and from a
four-state start, coverage passes, and the mutation check catches 27 of 30
mutants over all modules and 19 of 20 in control logic. The four survivors
change nothing at any port, as the bench's notes explain.

Changes after the freeze, each with the report that called for it:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - a7a3cbb
     - the return path's skid register
     - the north links' timing (binner_north_buses)
   * - 124a2f4
     - the slice's render gate opens only in cycles that change a gated
       register, the output buffer clocks each entry only when it is
       written, and the top's skid register loads only when ``ret_ready``
       is low under a valid word
     - release 1.4's power breakdown (power_recovery)

Release 1.6's alarm hold leaves the RTL as it is: its change is
eco/alarm_hold.patch, which make applies to a copy (eco_alarm_hold).
