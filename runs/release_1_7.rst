Release 1.7
===========

Release 1.7 is commit aedd263. It adds the 1.2 GHz speed grade,
``bin_slice_1200`` and ``binner_1200``: release 1.6's function on release
1.5's footprint at a ``clk`` period of 833 ps, built from RTL to GDS in a
copy of the checkout under build/grade_1200 (the specification's 1.2 GHz
speed grade chapter; run speed_grade_1200). Releases 1.5 and 1.6 are
unchanged and built beside it. It was built and judged in a clean checkout
of that commit beside the project, with an empty build folder, in these
commands:

.. code-block:: text

   make signoff
   signoff run signoff/bin_slice.toml -j 4 --release --out build/signoff/bin_slice_release
   signoff run signoff/bin_slice_1200.toml -j 4 --release --out build/grade_1200/build/signoff/bin_slice_release
   signoff run signoff/binner.toml -j 4 --release --out build/signoff/binner_release -D slice_views=build/binner/routed
   signoff run signoff/binner_1200.toml -j 4 --release --out build/grade_1200/build/signoff/binner_release
   signoff run signoff/binner_alarm_hold.toml -j 4 --release --out build/signoff/binner_alarm_hold_release -D slice_views=build/binner/routed
   signoff lock

The checkout reaches the locked files, so every run judged ``lock``. The
slices' release runs started once ``make signoff`` had built every layout;
each top's release run started once ``make signoff``'s own run of that top
had ended, so that no slice run was being written while its ``levels``
check read it. ``make signoff`` runs the 1.1 GHz parts on 8 cores and the
grade's on 7, and the release runs took 4 cores each beside it. The
excerpts of the release runs are ``excerpts/release_1_7_bin_slice.txt``,
``excerpts/release_1_7_bin_slice_1200.txt``,
``excerpts/release_1_7_binner.txt``, ``excerpts/release_1_7_binner_1200.txt``
and ``excerpts/release_1_7_binner_alarm_hold.txt``.

.. list-table::
   :header-rows: 1

   * - command
     - started (UTC, 2026-12-25)
     - took
     - result
   * - ``make signoff``
     - 09:23
     - 134.7 min
     - exit 0, no part failed
   * - ``signoff run signoff/bin_slice.toml --release``
     - 09:28
     - 38.5 min
     - SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels
   * - ``signoff run signoff/bin_slice_1200.toml --release``
     - 09:28
     - 44.7 min
     - SIGNOFF PASS bin_slice_1200: 30 passed; not applicable: antenna,
       rebuilt, levels, faults
   * - ``signoff run signoff/binner.toml --release``
     - 10:30
     - 63.2 min
     - SIGNOFF PASS binner: 31 passed; not applicable: frozen, antenna,
       rebuilt
   * - ``signoff run signoff/binner_1200.toml --release``
     - 10:37
     - 66.2 min
     - SIGNOFF PASS binner_1200: 32 passed; not applicable: antenna,
       rebuilt
   * - ``signoff run signoff/binner_alarm_hold.toml --release``
     - 11:25
     - 64.1 min
     - SIGNOFF PASS binner_alarm_hold: 32 passed; not applicable:
       antenna, rebuilt
   * - ``signoff lock``
     - after the release runs
     - 2 s
     - LOCK PASS

``make signoff`` built the 1.1 GHz levels and the grade's side by side,
then ran, in two sequences side by side, the 1.1 GHz parts:

.. code-block:: text

   SIGNOFF PASS bin_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   cell_census: PASS                        (make cell-census-slice, 189 hold buffers)
   north-buses-top: PASS
   cell_census: PASS                        (make cell-census-top, 412 hold buffers)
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

and the grade's parts:

.. code-block:: text

   SIGNOFF PASS bin_slice_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   cell_census: PASS                        (make cell-census-slice-1200, 277 hold buffers)
   utilization: PASS                        (55.7%)
   slvt_share: PASS                         (slice 4.7%)
   north-buses-top: PASS
   cell_census: PASS                        (make cell-census-top-1200, 263 hold buffers)
   slvt_share: PASS                         (top 6.1%)
   SIGNOFF PASS binner_1200: 32 passed; not applicable: antenna, rebuilt
   7 passed, 0 failed                       (make checks-1200)
   flat-timing: PASS, setup and hold met across both levels in both modes at both corners
   port-budgets: PASS, every slice port within its budget in all eight positions at both corners, the scan pins in shift mode
   sensor_ir: PASS worst 0.751% (at most 1.00%)
   sensor-record: PASS, every part
   same-floorplan: PASS, die area, rows, macro places and orientations, pins and grid stripes as the reference's (both levels)
   handoff-check: 43 passed, 0 failed       (make handoff-check-1200)
   power_breakdown: PASS                    (slice and top)

and last, once both hand-offs stood:

.. code-block:: text

   lef_footprint: PASS binner: size 465.728 BY 242.72, 382 pins and 466 port shapes as in build/handoff/binner.lef
   lef_footprint: PASS bin_slice: size 108.432 BY 99.36, 217 pins and 232 port shapes as in build/handoff/bin_slice.lef
   lef-footprint-fault: PASS, the comparison refuses the moved pin

The routed DEFs of release 1.5's slice and top and of release 1.6's ECO are
byte-identical to release 1.6's (sha256 a8f89cf8..., 6827fb0c... and
466750ff...), so releases 1.5 and 1.6 stand as recorded. The grade's routed
DEFs (slice 0e4670f1..., top 05b197f5...) are those of run
speed_grade_1200's S1 and T4. The record checks passed on runs/signoff.csv,
whose grade top row was still T3's at commit aedd263; after the release,
binner_1200's row was renewed from T4 by a ``--record`` run on the first
build's layout (the same DEF). ``make signoff`` rewrote the sensor records
of both 1.1 GHz tops in the checkout, with only their dates changed, and
the grade's sensor record and picture in its copy, committed as
excerpts/sensor_record_1200.txt and pictures/sensor_halo_1200.png.

``.ci/run`` on commit aedd263, in a clean checkout with an empty build
folder and an empty HOME, passed its 16 steps in 867 s; the grade's lane
(the slice through placement, its early sign-off and its equivalence) took
121 s beside the top's function, the longest step at 867 s.

Against the targets of the release
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ``bin_slice_1200``
     - ``binner_1200``
   * - setup at SS, at each level and flat
     - at least +10 ps
     - +64.1 ps, met
     - +52.3 ps, flat +52.3 ps, met
   * - hold at FF, at each level and flat
     - at least +10.0 ps
     - +10.3 ps, met
     - +10.2 ps (10.19), flat +10.2 ps, met
   * - slices' port budgets at 833 ps, eight positions, SS and FF, scan
       pins in shift
     - met, at least +4 ps early
     -
     - met; least early +5.3 ps (``u_slice_1/desc_index[12]``, FF), least
       late +51.0 ps (``u_slice_7/list_valid``, SS)
   * - frozen against release 1.5: ports, pins, pin order, outline
     - kept
     - kept
     - kept
   * - hold buffers
     - slice at most 560, top at most 338
     - 277, met
     - 263 (29 scan-only), met
   * - ``clk`` at the top's registers (SS)
     - spread at most 25 ps
     -
     - spread 23.4 ps, mean 376.1 ps, met
   * - power at TT (estimate)
     - slice 13.60 mW, block 113.6 mW
     - 13.332 mW, met
     - 111.10 mW, met
   * - static drop
     - slice 0.6%, top 1.4%, sensor pins 1%
     - 0.33%, met
     - 1.25%, sensor pins 0.751%, met
   * - SLVT share of placed cells, slice utilization
     - at most 35%; 55.5 to 56.5%
     - 4.7%; 55.7%, met
     - 6.1%, met
   * - scan, reset, alarm
     - chains at most 1,560 flops, shift through every chain, reset
       check, alarm within 3 cycles
     -
     - met; chain 16 at 1,531 flops, alarm at 3 cycles
   * - global route, routing, antenna, DRC, LVS
     - clean as sign-off judges them
     - clean
     - clean

Not applicable, and why
-----------------------

- ``frozen`` for ``bin_slice`` and ``binner``: those configurations freeze
  no layout; the grade's and the ECO's do, and their ``frozen`` passed.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no view is rebuilt from a committed copy.
- ``levels`` at the slices: a slice holds no hardened block.
- ``faults`` for ``bin_slice_1200``: its configuration plants no fault.
  Its project checks are the 1.1 GHz slice's scripts, whose planted fault
  ``bin_slice`` runs (``slice_kept_out_cells``); the grade's top plants the
  floorplan comparison's (``sensor_moved``), which passed.

Nothing was skipped. Sign-off's equivalence of RTL and netlist at the tops
leaves two compare points, bits 1 and 2 of ``u_drop_count.drop_sum``, to
random simulation, not to a proof, as in release 1.6.

Open at release
---------------

The goals of release 1.7 are met. Its thin margins are listed in
runs/speed_grade_1200.rst: the grade top's hold at FF is 0.2 ps above its
goal, and its spread 1.6 ps within its goal. Release 1.5's and 1.6's tops
keep their listed miss (``top_hold_buffers``, 412 and 413 against 338); the
grade found its cause (runs/speed_grade_1200.rst, Hold buffers) and fixed it
on the grade's top, and the 1.1 GHz tops are left as released. The
weaknesses that the README lists stand.

The first build
---------------

A first build of commit 0f3a848, started the same way at 07:29, passed
every part of ``make signoff`` (the list below, the same in both builds),
and its release runs gave SIGNOFF PASS for ``bin_slice`` (30 passed, 25.1
min), ``bin_slice_1200`` (30 passed, 27.8 min), ``binner`` (31 passed,
56.0 min) and ``binner_1200`` (32 passed, 59.6 min). Yet ``make signoff``
exited 2 after 105.7 minutes: its last step reads the lists of failed
parts, which no part had written, and under the recipes' ``pipefail`` the
missing files failed the step although it printed no failed part. The
release run of ``binner_alarm_hold`` was stopped, and the release was made
again from commit aedd263, in which both lists start empty. The same
recipe with every list of parts empty exits 2 on commit 0f3a848 and 0 on
aedd263, and with one part that does not exist, aedd263's prints ``make
signoff: failed: no-such-part`` and exits 2. The first build's routed DEFs
are byte-identical to the second's.
