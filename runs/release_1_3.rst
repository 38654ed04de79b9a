Release 1.3
===========

Release 1.3 is commit 2d3c82f. It holds the work of run
binner_scan_balance: the top's ``clk`` flops shared out over the slices'
scan chains, so that every chain on ``clk`` holds 1,528 flops and a pattern
takes 1,528 shift cycles instead of 2,720, with the checks that go with it
and the sign-off record renewed on that layout. The ports, the RTL, the
bench and the slice are those of release 1.2. It was built and judged in a
clean checkout of that commit, with an empty build folder, in these
commands:

.. code-block:: text

   make signoff
   taskset -c 0-3 signoff run signoff/bin_slice.toml --release --out build/signoff/bin_slice_release
   taskset -c 4-9 signoff run signoff/binner.toml --release --out build/signoff/binner_release -D slice_views=build/binner/routed
   signoff lock

The excerpts of both release runs are
``excerpts/release_1_3_bin_slice.txt`` and ``excerpts/release_1_3_binner.txt``.
The release runs started while ``make signoff`` was building the hand-off
views, on layouts that it had finished, each held to its own cores.

.. list-table::
   :header-rows: 1

   * - command
     - started (UTC, 2026-12-24)
     - took
     - result
   * - ``make signoff``
     - 02:16
     - 38.5 min
     - exit 0, no part failed
   * - ``signoff run signoff/bin_slice.toml --release`` (4 cores)
     - 02:46
     - 23.3 min
     - SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults
   * - ``signoff run signoff/binner.toml --release`` (6 cores)
     - 02:46
     - 34.5 min
     - SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna,
       rebuilt
   * - ``signoff lock``
     - after the release runs
     - under a second
     - LOCK PASS

``make signoff`` built both levels from RTL to GDS and ran, in order:

.. code-block:: text

   SIGNOFF PASS bin_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   north-buses-top: PASS
   cell_census: PASS
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt
   7 passed, 0 failed                       (make checks)
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners, the scan pins in shift mode
   sensor_ir: PASS worst 0.735% (at most 1.00%)
   sensor-record: PASS, every part
   handoff-check: 43 passed, 0 failed

The top's routed DEF is byte-identical to the layout of run
binner_scan_balance, so every figure equals that run's: setup +46.4 ps at
the slow corner, hold +11.9 ps at the fast, 14,837 cells, 264,508 um of wire
and 103.64 mW, and the record check passed on runs/signoff.csv as that run
renewed it. ``make scan-sim-top`` found every chain equal to the planned
table on the placed DEF after the tree and on the routed netlist, and the
top's run caught both planted scan faults among its 12. The slice's routed
DEF is byte-identical to release 1.2's (sha256 a7c0ebae...), and its
figures equal those of run closure. ``make signoff`` rewrote the sensor's
record and ``pictures/sensor_halo.png`` in the checkout; both are committed
with this record.

Not applicable, and why
-----------------------

- ``frozen``: the configuration freezes no layout.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no view is rebuilt from a committed copy.
- ``levels`` and ``faults`` at the slice: the slice holds no hardened block,
  and its configuration lists no planted fault; the top's run checks
  ``levels`` and its 12 faults.

Nothing was skipped. The top's deck ran on the windows that sign-off draws
(a fifth of the die's), the slice's on 36 of its 110.

Open at release
---------------

The row of release 1.2 stays in tb/pending: ``clk``'s mean arrival at the
top's registers at the slow corner is 437.7 ps, against at most 412.7 ps in
release 1.1. It is a goal of the project's own, which sign-off does not key,
so it does not bar the release runs; the setup goal at the slow corner is
met at +46.4 ps at the top and +42.5 ps flat. The weaknesses that the README
lists stand, among them the scan inputs' feedthrough into the slices, whose
late side rests on flat timing, and the shift simulation's lack of a
capture cycle.
