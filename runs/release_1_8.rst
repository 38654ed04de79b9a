Release 1.8
===========

Release 1.8 is commit c25a864. It mends four faults of the top level on
both released tops that carry release 1.6's function (the specification's
Reset crossings ECO chapter; run reset_crossings): the configuration
follows the ring registers through a ring reset, status snapshots and the
sticky alarm go on through ``rst_n``, and the handed-off functional
constraints hold ``scan_en`` at 0 without a condition. The change is an ECO
on each routed top: ``binner_reset_crossings`` on release 1.6's top and
``binner_1200_reset_crossings`` on release 1.7's grade top. Releases 1.5,
1.6 and 1.7 are built beside it and judged again. It was built and judged
in a clean checkout of that commit beside the project, with an empty build
folder, in these commands:

.. code-block:: text

   make signoff
   signoff lock

``make signoff`` now runs the sign-off of all seven configurations itself,
each with ``--release``: the two slices' runs (4 cores each) as soon as
each slice is built, while its lane builds the tops, and the five top runs
together (3 cores each) once every layout stands, since a top's ``power``
and ``levels`` checks read its slices' runs. The checkout reaches the
locked files, so every run judged ``lock``. The excerpts of the seven runs
are ``excerpts/release_1_8_bin_slice.txt``,
``excerpts/release_1_8_bin_slice_1200.txt``,
``excerpts/release_1_8_binner.txt``, ``excerpts/release_1_8_binner_1200.txt``,
``excerpts/release_1_8_binner_alarm_hold.txt``,
``excerpts/release_1_8_binner_reset_crossings.txt`` and
``excerpts/release_1_8_binner_1200_reset_crossings.txt``. Times are from
the start of each run's make target to its verdict.

.. list-table::
   :header-rows: 1

   * - command
     - started (UTC)
     - took
     - result
   * - ``make signoff``
     - 2026-12-25 23:37
     - 278.4 min
     - exit 0, no part failed
   * - ``signoff run signoff/bin_slice.toml --release``
     - 23:41
     - 35.7 min
     - SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels
   * - ``signoff run signoff/bin_slice_1200.toml --release``
     - 23:41
     - 43.0 min
     - SIGNOFF PASS bin_slice_1200: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
   * - ``signoff run signoff/binner.toml --release``
     - 2026-12-26 00:24
     - 128.6 min
     - SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna,
       rebuilt
   * - ``signoff run signoff/binner_1200.toml --release``
     - 00:24
     - 132.2 min
     - SIGNOFF PASS binner_1200: 32 passed; not applicable: antenna,
       rebuilt
   * - ``signoff run signoff/binner_alarm_hold.toml --release``
     - 00:24
     - 135.1 min
     - SIGNOFF PASS binner_alarm_hold: 32 passed; not applicable:
       antenna, rebuilt
   * - ``signoff run signoff/binner_reset_crossings.toml --release``
     - 00:24
     - 146.1 min
     - SIGNOFF PASS binner_reset_crossings: 32 passed; not applicable:
       antenna, rebuilt
   * - ``signoff run signoff/binner_1200_reset_crossings.toml --release``
     - 00:24
     - 145.8 min
     - SIGNOFF PASS binner_1200_reset_crossings: 32 passed; not
       applicable: antenna, rebuilt
   * - ``signoff lock``
     - 2026-12-25 23:39
     - 1 s
     - LOCK PASS

The five top runs took some 2.2 to 2.4 hours each, most of it in the deck
checks' 235 windows per top; all five ran at once on 15 cores.

``make signoff`` built the 1.1 GHz levels and the grade's side by side,
then, once the seven sign-off runs had ended, ran in two sequences side by
side the 1.1 GHz parts:

.. code-block:: text

   cell_census: PASS                        (make cell-census-slice, 189 hold buffers)
   north-buses-top: PASS
   cell_census: PASS                        (make cell-census-top, 412 hold buffers)
   7 passed, 0 failed                       (make checks)
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners, the scan pins in shift mode
   sensor_ir: PASS worst 0.733% (at most 1.00%)
   sensor-record: PASS, every part
   handoff-check: 46 passed, 0 failed
   eco: hold buffers 1                      (make eco-route)
   eco: 13 cells added, 1 removed, 22 nets touched
   eco-checks: 8 passed, 0 failed
   eco-bench-observed: PASS, release 1.5's bench fails on the held sens_alarm
   eco_picture: runs/pictures/eco_alarm_hold_after.png, 13 cells marked, 190.0 100.0 to 215.0 112.0 um
   handoff-check: 46 passed, 0 failed       (make handoff-check-eco)
   eco: hold buffers 0                      (make cross-route)
   eco: 196 cells added, 127 removed, 502 nets touched
   cross-checks: 8 passed, 0 failed
   cross-tests-observed: PASS, each of the 4 new runs fails on the RTL before the patch
   eco_picture: runs/pictures/eco_reset_crossings_after.png, 203 cells marked, 172.0 100.0 to 232.0 130.0 um
   handoff-check: 46 passed, 0 failed       (make handoff-check-cross)

and the grade's parts:

.. code-block:: text

   eco: hold buffers 0                      (make cross-route-1200)
   eco: 202 cells added, 112 removed, 486 nets touched
   cell_census: PASS                        (make cell-census-slice-1200, 277 hold buffers)
   utilization: PASS                        (55.7%)
   slvt_share: PASS                         (slice 4.7%)
   north-buses-top: PASS
   cell_census: PASS                        (make cell-census-top-1200, 263 hold buffers)
   slvt_share: PASS                         (top 6.1%)
   7 passed, 0 failed                       (make checks-1200)
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners, the scan pins in shift mode
   sensor_ir: PASS worst 0.751% (at most 1.00%)
   sensor-record: PASS, every part
   same-floorplan: PASS, die area, rows, macro places and orientations, pins and grid stripes as the reference's (both levels)
   handoff-check: 46 passed, 0 failed       (make handoff-check-1200)
   power_breakdown: PASS                    (slice and top)
   cross-checks: 8 passed, 0 failed         (make cross-checks-1200)
   cross-tests-observed: PASS, each of the 4 new runs fails on the RTL before the patch
   eco_picture: runs/pictures/eco_1200_reset_crossings_after.png, 209 cells marked, 172.0 100.0 to 232.0 130.0 um
   handoff-check: 46 passed, 0 failed       (make handoff-check-cross-1200)

and last, once both hand-offs stood:

.. code-block:: text

   lef_footprint: PASS binner: size 465.728 BY 242.72, 382 pins and 466 port shapes as in build/handoff/binner.lef
   lef_footprint: PASS bin_slice: size 108.432 BY 99.36, 217 pins and 232 port shapes as in build/handoff/bin_slice.lef
   lef-footprint-fault: PASS, the comparison refuses the moved pin

The ECO script's own counts (196 added, 127 removed, 502 nets touched at
1.1 GHz; 202, 112, 486 on the grade) differ from sign-off's ``frozen``
counts (203, 134, 510; 209, 119, 507) by the seven registers that the
script renames, which sign-off counts as removed and added; the
counts of nets differ by 8 and 21: the script counts the nets that it
edits and sign-off the nets whose routes it finds changed, and the
difference was not traced net by net. The pictures of both ECOs came out byte for byte as
committed.

The routed DEFs of release 1.5's slice and top, release 1.6's ECO and
release 1.7's grade slice and top are byte-identical to those of the
earlier releases (sha256 a8f89cf8..., 6827fb0c..., 466750ff...,
0e4670f1..., 05b197f5...), so releases 1.5, 1.6 and 1.7 stand as recorded.
The two ECO tops' routed DEFs (f79c4ea2... and 7a94b864...) are those of
run reset_crossings, and every figure of the seven runs equals its row of
runs/signoff.csv, which each run's ``record`` check compared (26 items on
each ECO top). ``make signoff`` rewrote the sensor records in the checkout
with only their dates changed.

Against the targets of the release
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ``binner_reset_crossings``
     - ``binner_1200_reset_crossings``
   * - setup at SS
     - met at 0.909 ns; at least +10 ps at 0.833 ns
     - +51.9 ps, met
     - +47.3 ps, met
   * - hold at FF
     - met; at least +10.0 ps at 0.833 ns
     - +12.1 ps, met
     - +10.2 ps (10.19), met
   * - frozen against the routed top before the ECO: cells moved, added,
       removed, nets rerouted
     - 0, at most 220, at most 140, at most 520
     - 0, 203, 134, 510, met
     - 0, 209, 119, 507, met
   * - hold buffers added by the ECO
     - at most 24
     - 0, met
     - 0, met
   * - power at TT (estimate)
     - block at most 102.5 mW at 1.1 GHz (release 1.5's goal), 113.6 mW
       at 1.2 GHz
     - 102.13 mW, met
     - 111.12 mW, met
   * - ``sens_alarm``, scan, reset
     - alarm within 3 cycles and held 8; chains at most 1,560 flops; the
       four-state reset check, with ``ring_rst_n`` held past INIT too
     - met; chain 0 at 1,530 and chain 16 at 1,533 flops
     - met; chain 1 at 1,530 and chain 16 at 1,533 flops
   * - global route, routing, antenna, DRC, LVS
     - clean as sign-off judges them
     - clean
     - clean

Not applicable, and why
-----------------------

- ``frozen`` for ``bin_slice`` and ``binner``: those configurations freeze
  no layout; the grade's and both ECOs' do, and their ``frozen`` passed.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no view is rebuilt from a committed copy.
- ``levels`` at the slices: a slice holds no hardened block.
- ``faults`` for ``bin_slice_1200``: its configuration plants no fault; its
  project checks are the 1.1 GHz slice's scripts, whose planted fault
  ``bin_slice`` runs.

Nothing was skipped. Sign-off's equivalence of RTL and netlist at the tops
leaves two compare points, bits 1 and 2 of ``u_drop_count.drop_sum``, to
random simulation, not to a proof, as in releases 1.6 and 1.7.

Open at release
---------------

The goals of release 1.8 are met. The weaknesses that run reset_crossings
and the README list stand: the ``clk`` side sees a ring reset up to three
cycles after it acts and can take a transfer begun before it in that time,
an alarm held by the sticky bit when the ring reset is seen is lost, and
the status crossing's ``clk`` side is defined by the ring reset alone. The
grade's top keeps hold 0.2 ps above its goal. Release 1.5's and 1.6's tops,
and the 1.1 GHz ECO top built on them, keep the listed miss
``top_hold_buffers`` (412, 413 and 413 against 338).
