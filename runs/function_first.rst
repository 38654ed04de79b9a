First function sign-off
=======================

``signoff run signoff/binner.toml --only lock,design,bench`` and the same for
``signoff/bin_slice.toml`` were run on the RTL with the crossing reset rule of
commit "Crossings: the sender clears its toggle in reset". Both gave SIGNOFF
PARTIAL, with lock, design and bench passing. The slice is tested in place
through all eight instances of the top's bench.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 105 s
   figures: bench_prims_per_kcycle=1000 bench_first_word_cycles=9 bench_alarm_cycles=3
   SIGNOFF PARTIAL binner (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - ``bench_prims_per_kcycle``
     - at least 1,000
     - 1,000
   * - ``bench_first_word_cycles``
     - at most 10
     - 9
   * - ``bench_alarm_cycles``
     - at most 3
     - 3

Four-state start
----------------

Before this change every run failed in the simulator's four-state mode, while
all passed in Verilator. The crossings' toggles copied each other's
synchronized value in reset, so from an unknown start both stayed unknown: the
configuration never reached the ``clk`` domain (the sensor's ``cfg`` pin held
00 where 2b was written) and STATUS read ``0000000X``. Each sender now clears
its toggle in its own reset and each receiver copies the request in every
cycle. All twelve runs then passed in four-state mode on seeds 1 and 2. One
run, ``ring``, still read ``0000000X`` from STATUS at ring edge 11, before the
first status snapshot had arrived, since the ring side's copies had no reset.
They are now cleared in the ring reset, and the run passes.

The strips run also prints the rate for rows and columns that span the whole
grid (226 and 453 descriptors per 1,000 cycles). These are not goals: such a
descriptor has 8 or 4 candidate groups in each slice. In plain sweep order a
one-row box 16 columns wide reaches 836 descriptors per 1,000 cycles, because
two different mask rows complete in the same cycle and share the single mask
write port. The strips run first staggers the bins' fill levels and then
reaches 1,000. One descriptor a cycle is therefore sustained for the workload's
shapes, not for every shape.
