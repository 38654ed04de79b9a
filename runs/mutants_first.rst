First mutation run
==================

``signoff run signoff/binner.toml --only coverage,mutants`` was first run on
the RTL after the crossing reset change. Coverage passed (3 of 3 items), but
the mutation check could not start: with no mutant on, every run except
``sensor`` failed on the RTL as the check reads it. Every full list word came
back with its masks 00, for example
``word 0000380030001820181, expected 0a90380030001820181`` in the workload.
The partial words, whose masks come from the bin table, were right.

The mask store's write data and mask were built in ``list_write`` by a
variable part-select inside a loop over both halves
(``mask_write_data[8 * head_lane[h] +: 8]``). The simulator and synthesis read
it as intended, and the mutation check's own copy of the RTL did not: it
turned the select into one partly outside its vector, which reads as zero.
That is a fault of the command's reading, not of the RTL. The RTL was recoded
with the same logic rather than left failing, because no check was weakened
by it: equivalence of the layout with the RTL is unchanged. The loop now runs
over the eight lanes with a constant part-select each and compares the lane
number, which is the same logic. The bench then passed with no mutant on, and
the check ran.

.. list-table::
   :header-rows: 1

   * - item
     - bar
     - result
   * - all modules
     - 26 of 30 (85%)
     - 26 of 30 caught (86.7%)
   * - control logic
     - 14 of 20 (70%)
     - 17 of 20 caught, 1 replaced as proved equivalent (85%)

Seven mutants survived. Each is being given a better test, or a written
reason where no port can show it:

.. list-table::
   :header-rows: 1

   * - survivor
     - place
     - what it breaks
   * - 0
     - ``req_in``, "no request outstanding" with bit 0 of the count stuck at 0
     - a descriptor taken in READY may be binned with one request outstanding
   * - 8
     - ``cfg_cross``, want stays 1 after a capture
     - the ring side resends an unchanged configuration
   * - 9
     - ``hit_pack``, queue storage written while the test stage stalls
     - a completely full hit queue can lose its head entry
   * - 12
     - ``list_read``, a lookup outside the grid still reads the table
     - a table read whose result is not used
   * - 96, 108
     - ``list_write``, busy ignores the bank write registers or the mask queues
     - ``end_retired`` before the last bank or mask write
   * - 99
     - ``bin_walk``, group end on every group
     - ``end_retired`` while the end descriptor is still being walked
