Slice signed off at the 56% outline
===================================

The slice was laid out again at 108.432 x 99.36 um (2,008 sites by 368
rows, the core two rows and twenty sites in), with the hold fixes of run
bin_slice_hold, and signed off whole with ``signoff run
signoff/bin_slice.toml --record``.

Fixes on the way
----------------

The first whole run at the new outline failed on its static drop alone,
VSS 0.79% against the slice's 0.6% beside ``u_table_1`` (run
bin_slice_hold). The M5 pairs were halved in pitch to 2.7 um.

The layout's cells kept out no longer name the ``HB`` delay cells, so the
placer's port buffering took the smallest buffer left, ``HB1xp67_SL``, for
all 210 ports. Port buffers are now named as ``BUFx2_ASAP7_75t_R``.

Result
------

::

   PASS  slack        36 of 36 items passed, 55 s
   PASS  drc          3 of 3 items passed, 292 s
   PASS  ir           2 of 2 items passed, 354 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bin_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run bin_slice_routed
     - run bin_slice_outline
   * - die (um2)
     - 11,915
     - 10,774 (goal at most 11,350)
   * - core (um2)
     - 11,571
     - 10,444
   * - utilization, placed and routed
     - 50.9%, 53.1%
     - 56.3%, 57.4%
   * - cell area in sign-off (um2)
     - 2,436
     - 2,284
   * - hold buffers
     - 2,693
     - 1,113
   * - setup at SS (ps)
     - +50.1
     - +44.8
   * - hold (ps)
     - +16.3
     - +12.1
   * - port-register clock skew at SS (ps)
     - 27.1
     - 22.7
   * - VDD and VSS drop
     - 0.40%
     - 0.22%, 0.27%
   * - power at TT (mW)
     - 12.4
     - 12.44

The worst setup path runs from ``u_table_1``'s read data to
``u_list_read.u_queue.count[2]``; the closest hold check is a scan link in
``u_bin_test``. The run's lines are in ``runs/excerpts``. The figures were
written to runs/signoff.csv, against which later runs are held.
