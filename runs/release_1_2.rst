Release 1.2
===========

Release 1.2 is commit 8424f96. It holds the work of run binner_clock_tree:
the top's balanced ``clk`` tree with a slice branch of its own, the top's
chains stitched again leaf by leaf after the tree, hold on paths from slice
outputs by the port budgets, and the repair's list of cells kept out. It was
built and judged in a clean checkout of that commit, with an empty build
folder, in these commands:

.. code-block:: text

   make signoff
   taskset -c 0-3 signoff run signoff/bin_slice.toml --release --out build/signoff/bin_slice_release
   taskset -c 4-9 signoff run signoff/binner.toml --release --out build/signoff/binner_release -D slice_views=build/binner/routed

The excerpts of both release runs are
``excerpts/release_1_2_bin_slice.txt`` and ``excerpts/release_1_2_binner.txt``.
The release runs ran side by side after ``make signoff``, each held to its
own cores, while other work shared the machine.

.. list-table::
   :header-rows: 1

   * - command
     - started (UTC, 2026-12-24)
     - took
     - result
   * - ``make signoff``
     - 00:40
     - 40.3 min
     - exit 0, no part failed
   * - ``signoff run signoff/bin_slice.toml --release`` (4 cores)
     - 01:22
     - 32.6 min
     - SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
   * - ``signoff run signoff/binner.toml --release`` (6 cores)
     - 01:22
     - 48.4 min
     - SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna,
       rebuilt

``make signoff`` built both levels from RTL to GDS and ran, in order:

.. code-block:: text

   SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   north-buses-top: PASS
   cell_census: PASS
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt
   7 passed, 0 failed                       (make checks)
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners
   sensor_ir: PASS worst 0.734% (at most 1.00%)
   sensor-record: PASS, every part
   handoff-check: 43 passed, 0 failed

Every figure of the top's sign-off equals that of the clean run of run
binner_clock_tree at the same commit: setup +42.8 ps at the slow corner,
hold +12.0 ps at the fast corner, 14,709 cells, 264,096 um of wire and
103.61 mW, and the record check passed on runs/signoff.csv as that run
wrote it. The routed DEF of the slice is byte-identical to release 1.1's
(sha256 a7c0ebae...), and the slice's figures equal those of run closure.
``make signoff`` writes the sensor's record and ``pictures/sensor_halo.png``
into the checkout, so both were rewritten there; they are committed with
this record (the drop at ``VDD`` reads 0.682% where release 1.1 read
0.681%).

Not applicable, and why
-----------------------

- ``frozen``: the configuration freezes no layout.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no view is rebuilt from a committed copy.
- ``levels`` and ``faults`` at the slice: the slice holds no hardened block,
  and its configuration lists no planted fault; the top's run checks
  ``levels`` and its ten faults.

Nothing was skipped. The top's deck ran on the windows that sign-off draws
(a fifth of the die's), the slice's on 36 of its 110.

Open at release
---------------

One goal of the change, not of the specification, stays in tb/pending:
``clk``'s mean arrival at the top's registers at the slow corner is 438.4 ps,
against at most 412.7 ps in release 1.1 (run binner_clock_tree gives what
limits it). Sign-off judges only the rows of tb/pending that are keyed by a
configuration's name, so this row does not bar the release runs; the setup
goal of at least +40 ps at the slow corner is met, at +42.8 ps at the top
and +42.5 ps flat. The weaknesses that the README lists stand.
