Reset crossings ECO
===================

Release 1.8 mends four faults of the top level on both released tops that
carry release 1.6's function: three in the crossings between ``clk`` and
``ring_clk`` around resets, and one in the functional constraints that the
hand-off carries. The slices are unchanged. The RTL, model and bench change
by eco/reset_crossings.patch, applied after eco/alarm_hold.patch to a copy,
and flow/binner/eco_crossings.tcl edits each routed top: release 1.6's (the
alarm hold ECO's database) and the 1.2 GHz grade's. The checkout still
builds releases 1.5, 1.6 and 1.7 byte for byte.

The faults
----------

1. After both resets a pass was binned on the grid from before them. The
   configuration's ``clk`` side took the holding register at every change of
   its synchronized request outside its own reset. ``want``, raised by
   ``rst_n``, started a send in the ring cycles before the ring reset acted,
   which loaded the old GRID, and the ring reset's own return of the toggle
   to 0 was taken as one more transfer. The ring side then sent nothing until
   ``ring_rst_n`` ended. At power-up the toggle and the holding register
   started unknown, and the sensor's ``cfg`` pins carried codes that were
   never written.
2. STATUS[2:0], DROP_COUNT, SENSOR and ACTIVE_GRID froze through a ``clk``
   reset: no snapshot was loaded while ``rst`` was high, nor until the quiet
   count had run out after it.
3. An alarm shortly before ``rst_n`` never set STATUS[9]: the sticky alarm
   bit was cleared in ``rst``, and no snapshot carried it.
4. The functional constraints held ``scan_en`` at 0 only when the
   environment variable SIGNOFF_MODE existed. Sign-off and the project's
   timers set it; a chip team's timer reading the hand-off's files would
   time ``scan_en`` as a 409 ps input, and every scan-enable path would fail
   by about 0.9 ns (909 - 409 - 27 = 473 ps against some 1.35 ns).

The mend
--------

Both crossings' handshakes are now defined by the ring domain's reset. The
configuration's ``clk`` side sees the ring reset register through a
synchronizer; while it does, it holds the pending grid and sensor
configuration at their reset values and takes no transfer, so neither a send
begun before the ring reset nor the reset's flip of the request reaches it,
and the ring side's send after its reset brings the present values. The
status crossing's ``clk`` side (request, quiet count and sticky alarm bit)
is reset by its own synchronizer of the ring reset in place of ``rst``, so
snapshots and the sticky alarm go on through ``rst_n``. Four flip-flops are
added. The functional constraints hold ``scan_en`` at 0 without a condition;
the layout reads copies with the old content (``*_func_layout.sdc``) for its
hold repair, and the four routed DEFs of releases 1.5 to 1.7 came out byte
for byte as before (slice a8f89cf8, top 6827fb0c, alarm hold 466750ff, grade
slice 0e4670f1, grade top 05b197f5).

Tests
-----

Each fault has a test that fails before the mend and passes after it. Runs
on seed 1, Verilator (``make cross-tests-observed``, ``make cross-sim``) and
the four-state simulator (``make cross-reset-runs``):

.. list-table::
   :header-rows: 1
   :widths: 20 46 17 17

   * - run
     - on release 1.6's RTL, first error
     - patched RTL
     - four states
   * - reset_ring_held
     - ``sensor configuration 2e, expected 00`` at clk edge 16649
     - PASS
     - PASS
   * - reset_overlap
     - the same
     - PASS
     - PASS
   * - status_in_reset
     - ``STATUS[2:0] 00000001 inserted at 3528.859 ns, but the clk domain
       held only 00000000 in the 16 ring cycles before``
     - PASS
     - PASS
   * - alarm_before_reset
     - ``STATUS[9] not set after an alarm pulse`` at clk edge 4863
     - PASS
     - PASS

The thirteen earlier runs pass on the patched RTL with the patched bench,
which now expects the reset values from the fourth ``clk`` edge after a ring
reset acts; with that bench test=reset_alone and test=reset_cross fail on
release 1.6's RTL too. Release 1.6's RTL fails case B (a power-up with
``ring_rst_n`` held) only from random initial values, 4 of 20 initial seeds
with ``+verilator+rand+reset+2``; from a zero or unknown start it takes
nothing, so the four-state run shows the fault only in its second part.
The constraints' fault is caught by the hand-off check, which now reads each
functional file with no SIGNOFF_MODE in the session:

.. code-block:: text

   handoff_check: binner_func.sdc PASS scan_en is held constant in the functional mode
   handoff_check: binner_func.sdc FAIL scan_en is timed as an input in the functional mode

The second line is the old file's content read by the same script. On the
ECO's hand-off, ``make handoff-check-cross`` passed 46 items (43 before, and
the new test on ``binner_func.sdc``, ``bin_slice_func.sdc`` and
``bin_slice_budgets.sdc``, which now carries the case analysis too), and 45
of 46 on a copy made by ``make handoff-fault FAULT=free_scan_en``, which puts
the old condition back.

The ECO
-------

``make cross-route`` starts from the routed top before fill. The registers
to change are found by comparing each register's fan-in cone in the two
synthesized netlists within ``u_cfg_cross`` and ``u_stat_cross``
(scripts/changed_registers.py): 156 registers in scope, 68 changed, 7
renamed (synthesis names ``request``, ``quiet_count`` and ``alarm_sticky``
after the reset they no longer have) and 4 new. Cones compare by cell
function, not by drive or threshold voltage, and through buffers, since
synthesis sizes cells by their load.

A first trial on the grade's top built each cone as synthesis had it. The
status snapshot's load enable then drove 51 loads from one inverter, and
the flow's timing read -4.7 ps at the slow corner (``u_stat_cross.quiet_count[0]``
to ``u_stat_cross.request``, 236 ps on that inverter). With a BUFx12f on
each new net of more than 12 loads it read +27.4 ps, now on
``u_drop_count.count[11]``: a new gate of the snapshot had joined an
inverter inside the counter's carry chain 18 um away. A BUFx2 beside the
driver of every existing net whose new loads lie more than 10 um from it
(82 on the grade, 75 at 1.1 GHz) gave +38.9 ps in the flow's timing and
+47.3 ps at sign-off, against +52.3 ps before the ECO; its worst path,
``u_pass_ctrl.grid_bin_log2`` to ``u_range_calc``, is one that the
snapshot's new gates load.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 1.1 GHz, before
     - 1.1 GHz, after
     - 1.2 GHz, before
     - 1.2 GHz, after
   * - cells added, removed, moved
     -
     - 203, 134, 0
     -
     - 209, 119, 0
   * - nets rerouted
     -
     - 510
     -
     - 507
   * - hold buffers added
     -
     - 0
     -
     - 0
   * - setup at SS (sign-off)
     - +51.7 ps
     - +51.9 ps
     - +52.3 ps
     - +47.3 ps
   * - hold at FF (sign-off)
     - +12.2 ps
     - +12.1 ps
     - +10.2 ps
     - +10.2 ps
   * - ``clk`` skew (sign-off)
     -
     - 22.1 ps
     - 23.4 ps
     - 23.4 ps
   * - block power at TT (estimate)
     - 102.11 mW
     - 102.13 mW
     - 111.10 mW
     - 111.12 mW

The ECO's own goals (at most 220 cells added, 140 removed, 520 nets
rerouted, none moved) were set from these first runs as ceilings for later
rebuilds, not from a plan. The new flops joined chain 0 (1,530 flops) and
chain 16 (1,533) on the 1.1 GHz top, chain 1 and chain 16 on the grade's.

.. image:: pictures/eco_reset_crossings_after.png
   :width: 70%

``.ci/run`` with an empty HOME, in a clean checkout of commit 19dd1c1,
passed all 18 steps in 18.2 min, among them the new runs in four states
(7 s) and their failure on release 1.6's RTL (437 s).

A first clean-checkout ``make signoff`` of commit 81a1182 passed
``bin_slice`` and ``bin_slice_1200`` by the release bars (30 and 30
checks) and was stopped while its five top runs were in their deck checks.
Release 1.8 was then built and judged in full from commit c25a864 (run
release_1_8).

Open
----

- The ``clk`` side sees a ring reset up to three cycles after it acts, and
  can take a transfer begun before it in that time; an alarm held by the
  sticky bit then is lost (specification, Register ring and crossings).
- The status crossing's ``clk`` side is defined only by the ring reset, so a
  four-state simulation with ``rst_n`` alone leaves it unknown.
- The grade's top keeps hold 0.2 ps above its goal, as before the ECO.
