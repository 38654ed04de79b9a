Release 1.4
===========

Release 1.4 is commit 055354b. It holds the work of run
bin_slice_clock_tree: the slice laid out again with the layout's kept-out
list set before every stage that repairs, an LVT clock tree balanced by the
builder, the memories on a trunk of their own and each clocked by its own
slacks, and 208 hold buffers instead of 1,137; the top rebuilt on the new
slice's views with LVT buffers in its tree and slice branch; the slice's
cell census in ``make signoff`` and among sign-off's faults; and the
sign-off record renewed on those layouts. The ports, the RTL, the bench, the
outlines, the macro places, the top's floorplan and the chain lengths are
those of release 1.3. It was built and judged in a clean checkout of that
commit, with an empty build folder, in these commands:

.. code-block:: text

   make signoff
   taskset -c 0-3 signoff run signoff/bin_slice.toml --release --out build/signoff/bin_slice_release
   taskset -c 4-9 signoff run signoff/binner.toml --release --out build/signoff/binner_release -D slice_views=build/binner/routed
   signoff lock

The excerpts of both release runs are
``excerpts/release_1_4_bin_slice.txt`` and ``excerpts/release_1_4_binner.txt``.
Each release run started once ``make signoff`` had finished the layout that
it judges, and each was held to its own cores.

.. list-table::
   :header-rows: 1

   * - command
     - started (UTC, 2026-12-24)
     - took
     - result
   * - ``make signoff``
     - 07:22
     - 47.6 min
     - exit 0, no part failed
   * - ``signoff run signoff/bin_slice.toml --release`` (4 cores)
     - 07:33
     - 23.5 min
     - SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels
   * - ``signoff run signoff/binner.toml --release`` (6 cores)
     - 07:40
     - 34.3 min
     - SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna,
       rebuilt
   * - ``signoff lock``
     - after the release runs
     - under a second
     - LOCK PASS

``make signoff`` built both levels from RTL to GDS and ran, in order:

.. code-block:: text

   SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   cell_census: PASS                        (make cell-census-slice)
   north-buses-top: PASS
   cell_census: PASS                        (make cell-census-top)
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt
   7 passed, 0 failed                       (make checks)
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners, the scan pins in shift mode
   sensor_ir: PASS worst 0.731% (at most 1.00%)
   sensor-record: PASS, every part
   handoff-check: 43 passed, 0 failed

Both routed DEFs are byte-identical to the layouts of run
bin_slice_clock_tree (slice sha256 24028f8b..., top 706381bb...), so every
figure equals that run's: slice setup +70.8 ps at the slow corner and hold
+12.7 ps at the fast, 180.9 ps mean clock arrival and 10.5 ps of skew,
208 hold buffers and no kept-out cell, 12.468 mW; top setup +75.8 ps and
hold +13.0 ps, ``clk`` at 357.3 ps mean, 101 hold buffers, 104.05 mW. The
record checks passed on runs/signoff.csv as that run renewed it (25 and 26
figures), the slice's run caught its planted fault (release 1.3's routed
slice refused by the census) and the top's its 12. ``make signoff`` rewrote
the sensor's record and ``pictures/sensor_halo.png`` in the checkout; both
are committed with this record. ``.ci/run`` in a fresh clone of the same
commit, with an empty HOME, passed its 10 steps in 19.8 min.

Not applicable, and why
-----------------------

- ``frozen``: the configuration freezes no layout.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no view is rebuilt from a committed copy.
- ``levels`` at the slice: the slice holds no hardened block; the top's run
  checks ``levels``.

Nothing was skipped. The top's deck ran on the windows that sign-off draws
(a fifth of the die's), the slice's on 36 of its 110.

Open at release
---------------

Three goals of the project's own, which sign-off does not key, are listed
in tb/pending and do not bar the release runs: the slice's power (12.468 mW
against at most 12.41) and the block's (104.05 against 103.64), which the
LVT clock tree raised, and ``clk``'s spread at the top's registers at the
slow corner (39.4 ps against at most 25), from the return queue's gated
branches. Release 1.2's row on ``clk``'s mean arrival is closed at 357.3 ps
against 412.7. The weaknesses that the README lists stand.
