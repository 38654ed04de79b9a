Release 1.6
===========

Release 1.6 is commit de8aefa. It is release 1.5's slices and routed top
with one functional ECO, the alarm hold of run eco_alarm_hold:
``sens_alarm`` is the OR of release 1.5's ``sens_alarm`` over the last eight
edges. Release 1.5's RTL, scripts, constraints, limits and locked bench are
unchanged; the change is eco/alarm_hold.patch, applied by make to a copy,
and flow/binner/eco_alarm_hold.tcl on release 1.5's routed top. It was
built and judged in a clean checkout of that commit beside the project,
with an empty build folder, in these commands:

.. code-block:: text

   make signoff
   taskset -c 0-3 signoff run signoff/bin_slice.toml --release --out build/signoff/bin_slice_release
   taskset -c 4-9 signoff run signoff/binner.toml --release --out build/signoff/binner_release -D slice_views=build/binner/routed
   taskset -c 10-14 signoff run signoff/binner_alarm_hold.toml --release --out build/signoff/binner_alarm_hold_release -D slice_views=build/binner/routed
   signoff lock

The checkout reaches the locked files, so every run judged ``lock``. The
release runs started as soon as their layouts stood, beside ``make
signoff``; the top's waited for ``make signoff``'s own slice run to end, so
that no slice run was being written while its ``levels`` check read them.
The excerpts of the release runs are ``excerpts/release_1_6_bin_slice.txt``,
``excerpts/release_1_6_binner.txt`` and
``excerpts/release_1_6_binner_alarm_hold.txt``.

.. list-table::
   :header-rows: 1

   * - command
     - started (UTC, 2026-12-25)
     - took
     - result
   * - ``make signoff``
     - 00:48
     - 90.9 min
     - exit 0, no part failed
   * - ``signoff run signoff/bin_slice.toml --release`` (4 cores)
     - 00:50
     - 33.6 min
     - SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels
   * - ``signoff run signoff/binner.toml --release`` (6 cores)
     - 01:24
     - 47.8 min
     - SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna,
       rebuilt
   * - ``signoff run signoff/binner_alarm_hold.toml --release`` (5 cores)
     - 01:39
     - 54.9 min
     - SIGNOFF PASS binner_alarm_hold: 32 passed; not applicable:
       antenna, rebuilt
   * - ``signoff lock``
     - after the release runs
     - under a second
     - LOCK PASS

``make signoff`` built both levels from RTL to GDS, then the ECO, and ran, in
order:

.. code-block:: text

   SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   cell_census: PASS                        (make cell-census-slice)
   north-buses-top: PASS
   cell_census: PASS                        (make cell-census-top)
   SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna, rebuilt
   7 passed, 0 failed                       (make checks)
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners, the scan pins in shift mode
   sensor_ir: PASS worst 0.733% (at most 1.00%)
   sensor-record: PASS, every part
   handoff-check: 43 passed, 0 failed
   eco: hold buffers 1                      (make eco-route)
   eco: 13 cells added, 1 removed, 22 nets touched
   SIGNOFF PASS binner_alarm_hold: 32 passed; not applicable: antenna, rebuilt
   eco-checks: 8 passed, 0 failed
   eco-bench-observed: PASS, release 1.5's bench fails on the held sens_alarm
   eco_picture: runs/pictures/eco_alarm_hold_after.png, 13 cells marked, 190.0 100.0 to 215.0 112.0 um
   handoff-check: 43 passed, 0 failed       (make handoff-check-eco)

All three routed DEFs are byte-identical to those of the first build of
release 1.6 (commit 661d87f, below) and the top's to release 1.5's (sha256
6827fb0c...), so release 1.5's figures stand for its slices and its top. The
ECO's top (466750ff...) holds 14,861 placed cells, 13 added to release 1.5's
and 1 removed, none moved, with 23 nets rerouted; setup +51.7 ps at the slow
corner and hold +12.2 ps at the fast; 102.107 mW for the block; drop 1.15%
at the top and 0.733% at the sensor's pins; flat timing +51.9 ps and
+11.5 ps; the slices' least budget margins +89.6 ps late and +4.6 ps early;
413 hold buffers. The record checks passed on runs/signoff.csv (25, 26 and
26 figures). ``make signoff`` rewrote the sensor's records of both tops, the
sensor pictures and the pictures of the ECO's area in the checkout; all are
committed with this record.

A first build of commit 661d87f, started the same way, gave SIGNOFF PASS in
the release runs of all three configurations, but its ``make signoff``
failed one part: the sensor's drop check on the ECO's top compared the DEF
with the first DEF that the ECO's sign-off run lists, release 1.5's start,
and so failed. The check was mended (commit de8aefa, run eco_alarm_hold),
and release 1.6 was built and judged again from that commit.

Against the targets of the release
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.6's top
     - release 1.5's top
   * - setup at SS, top and flat
     - at least +40 ps
     - +51.7, +51.9, met
     - +51.9, +51.9
   * - hold at FF, top and flat
     - at least +10.0 ps
     - +12.2, +11.5, met
     - +12.2, +11.5
   * - ``sens_alarm``, output setup at SS and hold at FF
     - within its 500 ps budget
     - +100.7, +111.2 ps, met
     - +106.8, +108.3
   * - slice budgets, eight positions, scan pins included
     - as release 1.5: at least +60 ps late at SS, +4.0 ps early at FF
     - +89.6, +4.6, met
     - +89.6, +4.7
   * - block power, TT
     - at most 102.5 mW
     - 102.107 mW, met
     - 102.102
   * - static IR, top and sensor pins
     - 1.4%, 1%
     - 1.15%, 0.733%, met
     - 1.15, 0.733
   * - top census, hold buffers
     - census limits; at most 412 and the ECO's own
     - 413 (37 scan-only), the ECO's one delay cell, met
     - 412 (37)
   * - frozen: moved, added, removed, rerouted, new hold buffers
     - 0, at most 40, 5, 80, 10
     - 0, 13, 1, 23, 1, met
     -
   * - longest chain
     - at most 1,560
     - 1,531 (chain 16), met
     - 1,528
   * - alarm: first rise, held cycles
     - at most 3 cycles; 8 for a one-cycle alarm
     - 3, 8, met
     - 3, 1
   * - global route, routing, antenna, DRC, LVS
     - clean as sign-off judges them
     - clean; detailed route 0 violations
     - clean

Not applicable, and why
-----------------------

- ``frozen`` for ``bin_slice`` and ``binner``: those configurations freeze
  no layout; the ECO's configuration does, and its ``frozen`` passed.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no view is rebuilt from a committed copy.
- ``levels`` at the slice: the slice holds no hardened block.

Nothing was skipped. Sign-off's equivalence of RTL and netlist at both tops
leaves two compare points, bits 1 and 2 of ``u_drop_count.drop_sum``, to
20,000 random cycles, not to a proof.

Open at release
---------------

The goal of release 1.5 that it missed stays listed in tb/pending: the top
holds 412 named hold buffers against 338, and release 1.6's top 413, the
ECO's delay cell added (``top_hold_buffers``). The weaknesses that the
README lists stand.
