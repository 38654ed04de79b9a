Release 1.5
===========

Release 1.5 is commit 7a5a3c4. It holds the work of run power_recovery up
to its trial T11: the slice's render gate opens only in cycles that change
a gated register, the slice's output buffer clocks each entry only when it
is written, and the top's skid register loads only when ``ret_ready`` is
low under a valid word (RTL after freeze, for the power breakdown and the
README's weakness); the flow moves data-path cells outside the ports' cones
to RVT and to smaller drives on the global routes, pads the slice's input
paths' hold to 16 ps, balances ``clk``'s register tree at the top, puts
back port buffers that repair removed, and puts a delay cell before each
slice input that reaches the slice early of its budget; and the sign-off
record renewed on those layouts. The ports, the outlines, the macro and pin
places, the chain table, the constraints, the limits and the locked bench
are those of release 1.4. It was built and judged in clean checkouts of
that commit, sharing one empty build folder, in these commands:

.. code-block:: text

   make signoff
   taskset -c 0-3 signoff run signoff/bin_slice.toml --release --out build/signoff/bin_slice_release
   taskset -c 4-9 signoff run signoff/binner.toml --release --out build/signoff/binner_release -D slice_views=build/binner/routed
   signoff lock

``make signoff`` ran in a checkout that does not reach the locked files, so
its own sign-off runs read ``lock`` as not applicable. The release runs and
``signoff lock`` ran in a second checkout of the same commit beside the
project, with the build folder of the first, and judged ``lock`` there. A
first pair of release runs had started in the first checkout; the slice's
passed with ``lock`` not applicable, the top's was stopped after two
minutes, and both were run again in the second. The excerpts of the release
runs are ``excerpts/release_1_5_bin_slice.txt`` and
``excerpts/release_1_5_binner.txt``.

.. list-table::
   :header-rows: 1

   * - command
     - started (UTC, 2026-12-24)
     - took
     - result
   * - ``make signoff``
     - 19:41
     - 49.1 min
     - exit 0, no part failed
   * - ``signoff run signoff/bin_slice.toml --release`` (4 cores)
     - 20:17
     - 26.1 min
     - SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels
   * - ``signoff run signoff/binner.toml --release`` (6 cores)
     - 20:17
     - 39.7 min
     - SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna,
       rebuilt
   * - ``signoff lock``
     - after the release runs
     - under a second
     - LOCK PASS (in the second checkout, and again in the project with
       this record)

``make signoff`` built both levels from RTL to GDS and ran, in order:

.. code-block:: text

   SIGNOFF PASS bin_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   cell_census: PASS                        (make cell-census-slice)
   north-buses-top: PASS
   cell_census: PASS                        (make cell-census-top)
   SIGNOFF PASS binner: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   7 passed, 0 failed                       (make checks)
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners, the scan pins in shift mode
   sensor_ir: PASS worst 0.733% (at most 1.00%)
   sensor-record: PASS, every part
   handoff-check: 43 passed, 0 failed

Both routed DEFs are byte-identical to the layouts of run power_recovery's
trial T11 (slice sha256 a8f89cf8..., top 6827fb0c...), so its figures are
this release's: slice setup +66.1 ps at the slow corner and hold +11.5 ps at
the fast, 187.3 ps mean clock arrival and 9.0 ps of skew, 189 hold buffers
and no kept-out cell, placed at 55.7%, 12.221 mW; top setup +51.9 ps and
hold +12.2 ps, ``clk`` at 367.6 ps mean with a spread of 22.1 ps, 412 hold
buffers (37 at scan inputs only), 102.10 mW for the block; flat timing
+51.9 ps and +11.5 ps; the slices' least budget margins +89.6 ps late at the
slow corner and +4.7 ps early at the fast. The record checks passed on
runs/signoff.csv as T11's runs renewed it (25 and 26 figures), the slice's
release run caught its planted fault and the top's its 12. ``make signoff`` rewrote the
sensor's record and ``pictures/sensor_halo.png`` in the checkout; both are
committed with this record, as are the layout pictures, drawn from the
same layouts. ``.ci/run`` in a fresh clone of 7a5a3c4, with an empty HOME,
passed its 11 steps in 23.8 min, beside the release runs.

Against the targets of the release
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.5
     - release 1.4
   * - slice power, TT
     - at most 12.30 mW
     - 12.221 mW, met
     - 12.468
   * - block power, TT
     - at most 102.5 mW
     - 102.10 mW, met
     - 104.05
   * - ``clk`` at the top's registers, SS
     - spread at most 25 ps, mean at most 412.7 ps
     - 22.1 ps, 367.6 ps, met
     - 39.4, 357.3
   * - setup at SS, slice, top and flat
     - at least +40 ps
     - +66.1, +51.9, +51.9, met
     - +70.8, +75.8, +70.8
   * - hold at FF, slice, top and flat
     - at least +10.0 ps
     - +11.5, +12.2, +11.5, met
     - +12.7, +13.0, +12.7
   * - slice budgets, eight positions, scan pins included
     - at least +60 ps late at SS, +4.0 ps early at FF
     - +89.6, +4.7, met
     - +95.8, +13.1
   * - slice clock tree, SS
     - mean at most 190 ps, skew at most 26.1 ps
     - 187.3, 9.0, met
     - 180.9, 10.5
   * - kept-out cells, slice hold buffers
     - 0, at most 560
     - 0, 189, met
     - 0, 208
   * - top hold buffers
     - at most 338, at most 50 scan-only
     - 412, 37: missed (tb/pending ``top_hold_buffers``)
     - 101, 18
   * - longest chain
     - at most 1,560
     - 1,528, met
     - 1,528
   * - SLVT share, each level
     - at most 35%
     - 5.4%, 3.9%, met
     - 3.3%, 3.3%
   * - dies, placed utilization
     - unchanged, slice 55.5 to 56.5%
     - unchanged, 55.7%, met
     - 56.2%
   * - static IR
     - slice 0.6%, top 1.4%, sensor pins 1%
     - 0.23%, 1.15%, 0.733%, met
     - 0.29, 1.17, 0.731
   * - throughput, first word, alarm
     - 1,000, at most 10, at most 3
     - 1,000, 9, 3, met
     - 1,000, 9, 3

Not applicable, and why
-----------------------

- ``frozen``: the configuration freezes no layout.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no view is rebuilt from a committed copy.
- ``levels`` at the slice: the slice holds no hardened block; the top's run
  checks ``levels``.
- ``lock`` in ``make signoff``'s own runs only, as above.

Nothing was skipped. Sign-off's equivalence of RTL and netlist at the top
leaves two compare points, bits 1 and 2 of ``u_drop_count.drop_sum``, to
20,000 random cycles, not to a proof; its runs of release 1.4 left three.

Open at release
---------------

One goal of this release is missed and listed in tb/pending: the top holds
412 named hold buffers against 338 (``top_hold_buffers``; run
power_recovery, The top's hold buffers). The rows on slice power, block
power and ``clk``'s spread are closed. The weaknesses that the README lists
stand.
