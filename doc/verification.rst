Verification plan
=================

The binner is verified at its top level, ``binner``, against the specification
and interface chapters. A transaction-level reference model predicts every list
and register value, a self-checking testbench drives the ports and compares
them, two Murphi models check the protocols that the RTL must not get wrong,
and the sign-off command and a few scripts of the project check the netlists
and the layout.

Reference model
---------------

The reference model is a SystemVerilog package written from the interface
chapter alone, with no knowledge of slices, halves or pipelines. It keeps the
pass state, the pending and active grids, and every bin's list of
(index, mask) pairs with its capacity of 4L + 3 entries and its overflow flag.
For each descriptor taken it computes both eyes' boxes and the bins that they
hit, and appends in acceptance order. For each request taken it gives the
words that the list must return, with ``ret_last`` and ``ret_overflow``. It
also models the ring registers and the ring's fixed latency. The bench's
scoreboard compares every word and every ring packet with it.

Testbench
---------

The bench drives the top's ports only, with the clocks at their stated periods
and the resets at their stated levels. It checks the handshake rules on every
link in every cycle: a word on ``ret_*`` is held while ``ret_ready`` is low,
lists come back complete and in request order, and no port takes a transfer
while the logic behind it is in reset. A watchdog ends any run that stops
making progress. Every run prints ``BENCH PASS`` as its last line when it
passes.

The bench has twelve runs, which is the most that sign-off takes, and they are
kept short together because netlist simulation and mutants repeat them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it checks
   * - test=workload
     - Bins 2,000 descriptors on the 64 x 32 grid in sweep order, half with
       both eyes overlapping (8 columns by 2 rows) and half with the eyes 12
       columns apart (two 4-column boxes, 2 rows). The boxes lie on aligned
       groups, and no bin overflows. Every bin is then read, with lone
       requests and with back-to-back requests to the same and to different
       slices. Prints ``prims_per_kcycle`` and ``first_word_cycles`` and gives
       the activity for power.
   * - test=return_stall
     - Holds ``ret_ready`` low for random stretches, also in the cycle after a
       last word, and sends requests to slices 0, 1 and 0 with a one-word
       first list. Lists must come back in request order, with every word
       held while stalled.
   * - test=overflow
     - Fills bins past 4L + 3 on the smallest and the largest regions and
       checks ``ret_overflow``, DROP_COUNT, and the flags and counter cleared
       when a pass begins. It appends to one bin in consecutive cycles, and fills
       a mask write queue so that the second of two appends to one bin stalls
       in the modify stage.
   * - test=config
     - Writes GRID at every bound and with C + B or R + B above 11, and
       checks STATUS[8], ACTIVE_GRID and requests outside the active grid. A
       GRID write while binning must wait for the next begin. One pass runs on
       every allowed C and R.
   * - test=ring
     - Passes packets for other nodes, which must leave unchanged three ring
       edges later, reads and writes every register and unused addresses, and
       writes in consecutive ring cycles, where the last one wins. The sensor
       configuration's delay and the status registers' age must keep the
       bounds of the interface chapter (Configuration, Register ring).
   * - test=sensor
     - Checks the codes and alarm of the sensor's behavioural model on
       ``sens_*`` two cycles after its pins, a one-cycle alarm pulse setting
       STATUS[9], and the SENSOR register. Prints ``alarm_cycles``. In
       release 1.6's bench its second part is test=alarm_hold.
   * - test=ready_interleave
     - Offers descriptors without begin in READY while lists stream and while
       ``ret_ready`` is low, and a descriptor and a request in the same cycle.
       ``req_ready`` must fall when the descriptor is taken, the request must
       be served before the descriptor is binned, and every word must come
       back intact.
   * - test=begin_in_flight
     - Sends a begin with a grid change directly after descriptors still in
       the slices, a begin while a pass is binning and not closed, begin and
       end on one descriptor, and a begin during DRAIN.
   * - test=end_then_request
     - Sends an end descriptor with a large box followed at once by requests
       to its bins, and an end descriptor that hits no bin. No request may be
       served before the pass is drained.
   * - test=strips
     - Sends horizontal and vertical strips one bin wide and one-row
       primitives 16 columns wide, which must keep both halves busy. Prints
       the descriptor rate.
   * - test=reset_alone
     - Each reset alone, as listed under `Reset cases`_.
   * - test=reset_cross
     - Both resets together, and each reset across the crossings, as listed
       under `Reset cases`_.

Release 1.6's bench
~~~~~~~~~~~~~~~~~~~

Release 1.6's changes to the model and the bench are part of
eco/alarm_hold.patch, which make applies to a copy with the RTL's. The
model gives ``sens_alarm`` as the OR of its unheld value over the last
eight edges, and an edge in a ``clk`` reset's zero window empties that
window. The bench checks ``sens_alarm`` against it in every cycle of every
run, and the other ``sens_*`` outputs as before. Its run test=alarm_hold,
also the second part of test=sensor so that sign-off reaches it within its
twelve runs, checks the edges at which ``sens_alarm`` is high, and their
count, for a one-cycle alarm (8), alarms three cycles apart (11), on
consecutive cycles (9) and on every other cycle (12), a second alarm in the
last cycle of the hold and just after it, alarms of 2 to 24 cycles (the
length and 7 more), ``rst_n`` at its minimum length 0 to 9 edges after an
alarm, an alarm on each edge from b - 2 to b + 3 of a minimum ``rst_n``, and
``ring_rst_n`` at its minimum length in mid-hold, which keeps the 8 cycles.

The patched bench fails on release 1.5's RTL and on four mutants of the
hold (a hold of 6, a count that the reset does not clear, a count that a
second alarm does not restart, and ``sens_alarm`` taking only the count).
Release 1.5's bench fails on the patched RTL at the first held cycle: in
test=sensor at clk edge 51 (``sens outputs b11c5, expected b10c5``), which
``make eco-bench-observed`` checks in CI. ``make eco-alarm-runs`` runs
test=alarm_hold and test=sensor on the patched copy in four states, also in
CI. A reset of the count that survives is caught only by test=alarm_hold's
reset cases, and a count that is not restarted only there and by
test=sensor's random alarms, since the other runs raise single alarms far
from any reset.

Release 1.8's bench
~~~~~~~~~~~~~~~~~~~

Release 1.8's changes to the bench are part of eco/reset_crossings.patch,
applied after the alarm hold's. The bench holds the pending configuration
open during a ring reset only until the reset acts, then expects the reset
values, checks the sensor's ``cfg`` pin during ring resets and scores a
begin taken then on the reset grid. The configuration must arrive within 8
ring cycles after edge b of ``rst_n``, and STATUS[9] must be set by every
alarm but those that the sensor's first register drops in a ``clk`` reset.
The model is unchanged. Four runs are added; make runs them (``make
cross-sim``, and ``make cross-reset-runs`` in four states, also in CI), since
sign-off's bench takes twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - checks
   * - test=reset_ring_held
     - Both resets low from power-up, ``rst_n`` at its minimum length and
       ``ring_rst_n`` held 300 ring cycles or more. A pass begun as the links
       rise bins a box on bin (40, 20) on the reset grid 0x556, the ``cfg``
       pin reads 0 while the ring reset lasts, and GRID, SENSOR_CFG and
       ACTIVE_GRID read their reset values after it. Then the same after a
       pass on grid 0x545 with both resets falling together. Part of the
       four-state reset check.
   * - test=reset_overlap
     - test=reset_ring_held, then 26 rounds on grid 0x545 with ``ring_rst_n``
       held past INIT and falling with ``rst_n`` or 1 to 12 ``clk`` cycles
       before or after it, each with an even and an odd number of
       configuration writes before, so that the request toggle holds either
       value.
   * - test=status_in_reset
     - ``rst_n`` held 2,000 cycles after a pass on 0x545 with drops: STATUS,
       DROP_COUNT, SENSOR and ACTIVE_GRID read back to back during the reset
       and after it must each have been held in the ``clk`` domain within
       the 16 ring cycles before the ring edge that inserted it.
   * - test=alarm_before_reset
     - A one-cycle alarm in the cycle after each edge from a - 40 to a + 1 of
       a ``rst_n`` of 4 to 9 cycles must set STATUS[9]; alarms after edges
       a + 2 to b + 1 must leave it 0, and those after b + 2 and b + 3 set it.

Each new run fails on release 1.6's RTL, which ``make cross-tests-observed``
checks in CI, and with the bench's changes test=reset_alone and
test=reset_cross fail there too. Release 1.6's RTL fails case B of the
overlap (a power-up with ``ring_rst_n`` held) only from random initial
values: it takes nothing from a zero or unknown start, so the four-state
check cannot show that case, and test=reset_ring_held fails there in its
second part. With ``+verilator+rand+reset+2`` 4 of 20 initial seeds gave
``cfg`` codes that were never written (0x30, 0x37).

Reset cases
~~~~~~~~~~~

Every reset case checks all outputs in every cycle of the reset against the
interface chapter (section Resets), including the exact ring window, and
compares every list and register with the model after it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - run
   * - ``rst_n`` alone and ``ring_rst_n`` alone
     - test=reset_alone
   * - each reset at its minimum length of 4 cycles
     - test=reset_alone, test=reset_cross
   * - each reset in mid-traffic, with lists streaming, ``ret_ready`` low
       and ring packets in flight
     - test=reset_alone
   * - an access on every port in the first cycle after each reset ends
     - test=reset_alone
   * - both resets together, and overlapping at each offset
     - test=reset_cross
   * - each reset asserted in each cycle of a configuration transfer and of a
       status transfer
     - test=reset_cross
   * - each reset from a random start state
     - sign-off's netlist simulation of both runs, and the four-state reset
       simulation
   * - no control output unknown after reset
     - four-state reset simulation

Figures and goals
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - figure
     - goal
     - measured as
   * - ``prims_per_kcycle``
     - at least 1,000
     - descriptors taken per 1,000 cycles in test=workload, from the first
       acceptance after the bin tables are cleared to the last acceptance,
       both included
   * - ``first_word_cycles``
     - at most 10
     - the longest time from a lone request to its first word in
       test=workload
   * - ``alarm_cycles``
     - at most 3
     - edges from an alarm on the sensor's pin to its sampling on
       ``sens_alarm`` in test=sensor

Protocol models
---------------

Two small Murphi models check the protocols at the smallest size at which
requests collide. The pass-protocol model covers descriptors, begin and
end, the flush before a begin, bin requests and tagged return grants, and
treats any message that a state does not expect as an error. The
append-pipeline model follows one slice half cycle by cycle, with its bin
table, the last-write bypass, the mask write queues and the render read. Both
check ownership, data, order and deadlock. ``make model`` runs them outside
CI, and each counterexample becomes a case of a bench run. Their sizes,
and what each leaves out, are given in the chapter on the protocol models.

Sign-off checks
---------------

Sign-off is the installed ``signoff`` command, configured for ``bin_slice`` and
for ``binner``. The project writes no copy, wrapper or test of its checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - use here
   * - design, bench
     - every bench run passes on the RTL
   * - coverage
     - lines and branches reached by all runs together
   * - mutants
     - the runs catch mutants planted in the RTL, in control logic above all
   * - gatesim
     - every run passes on the synthesized and final netlists, from random
       starts and from all ones
   * - equiv, rtl
     - the final netlist equals the synthesized netlist and the RTL
   * - structure, crossings
     - no latch or loop, and the two crossings and the reset synchronizers
       built to their listed scheme
   * - timing checks
     - setup and hold in both modes at the slow and fast corners with
       extracted parasitics, port budgets, clocks, slew and load, and the
       reason of every exception
   * - layout checks
     - placement, macros, power grid, routing, antennas, power, static IR
       drop, DRC and LVS
   * - goals
     - the three figures above

CI runs ``signoff run --only lock,design,bench,mutants,coverage`` at both
levels on every landing. Mutants joined once the bench passed, and coverage at
RTL freeze. It
also runs the flow through global placement of the slice, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply. It then proves the flow's last netlist equal to the RTL
and runs ``signoff run --early`` on every level.
``make signoff`` rebuilds every level from a clean checkout and runs the whole
command and the scripts below.

Project scripts
---------------

These scripts cover the targets that the sign-off command does not measure. A
script that cannot run fails. A target that is not yet met stands in
tb/pending, the project's one list of open items, with its figure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - checks
   * - scan shift simulation
     - The chains are read from the netlist, from each ``scan_in`` port
       through scan inputs, buffers and inverters to the ``scan_out`` port of
       the same number, with each flop's clock traced to its port. A bench
       written from them holds ``scan_en`` at 1, so that every clock gate is
       open, and shifts a random pattern 128 bits longer than the longest
       chain through all chains at once on the 10 ns shift clock. Each
       chain's output must show the pattern after exactly its length, inverted
       where the chain inverts. The cells are modelled from their Liberty
       functions and the memories from their models, all starting unknown.
       ``make scan-sim-slice`` takes the placed and the routed slice, and
       ``make scan-sim-top`` takes the top's placed DEF written after the
       clock tree, where its chains take their last form, and its routed
       netlist, each with the routed slice inside, where chain 17 must be on
       ``ring_clk`` alone.
       There each chain must also match the planned chain table of the test
       cases in its clock, its length, its inversion and its parts in order,
       a slice's own chain or a run of the top's flops, each with its size.
       A chain off the plan fails the check and is still shifted.
   * - four-state reset simulation
     - ``make reset-sim`` runs test=reset_alone and test=reset_cross with
       seeds 1 and 2 in four states, from unknown flip-flops and memories,
       and on release 1.8's tops test=reset_ring_held as well.
       The bench fails a run on any unknown control output after the first
       reset, and a run passes only with ``BENCH PASS`` as its last line.
   * - flat timing
     - ``make flat-timing`` reads the final netlists and extracted parasitics
       of both levels from their whole sign-off runs, the slice's parasitics
       once for each of the eight instances, and times setup and hold in
       both modes at the slow and fast corners with the top's constraints,
       the clocks propagated and the 5% derates. The top's port budgets
       count from the mean clock arrival at its own registers, as at its
       sign-off. Each endpoint's worst path is sorted by where it starts and
       ends, within the top, into or out of a slice, or within a slice, and
       the clock arrival at each slice's registers is set against the top's.
       The check fails on any negative slack, and on a slice other than the
       one whose GDS the top's sign-off read.
   * - slice port budgets
     - ``make port-budgets`` times the same flat design in the functional
       mode at both corners. Every slice port but the clock, the scan ports
       and the tied ``slice_id`` is held to the slice's budgets, counted from
       the mean clock arrival at that slice's port registers. An input must
       reach the first cells inside the slice between 0 and 409 ps after it,
       and an output must leave the slice's driver 500 ps before the capture
       and not change before the mean arrival. The whole boundary net counts
       on the top's side. The scan inputs and outputs are held to these
       budgets too, since the chains' links are timed at the functional
       clock as well, and again in the shift mode, where the chains run, to
       the slice's shift budgets: 3.0 ns each way of the 10 ns shift clock
       and no change before the mean arrival, counted from the same
       port-register mean, which the shift sessions must find again to the
       tenth of a picosecond. A slice's scan input is fed from a top port
       through wire alone, and both levels' budgets give it the same time
       outside, so only its early side is judged; its late side is printed
       and left to flat timing. The check reports the
       worst margin of each slice and of each group of pins, in all eight
       positions, and fails on any negative margin.
   * - floorplan check
     - utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers of the placed design and the flow's settings (in CI)
   * - slice utilization
     - 56% on the routed slice, counting cells and macros in the core
   * - channel widths
     - at most 8 um between slices and from slices to the die edge
   * - SLVT share
     - at most 35% of cells at each level (``make slvt-slice``, ``make
       slvt-top``)
   * - sensor
     - the 3 um placement halo, the routing blockages over the sensor, and
       the static drop at its supply pin within 1%
   * - alarm path
     - ``make alarm-path-top`` follows every path from the sensor's ``alarm``
       pin to ``sens_alarm`` in the top's newest netlist or placed DEF. Every
       path must pass exactly two flip-flops on their data inputs, all on
       the rising edge of ``clk``, and no latch, clock gate or macro, so that
       an alarm on the pin in the cycle after edge n is sampled outside at
       edge n + 3. With ``ALARM_HOLD_REGISTERS`` (release 1.6:
       ``u_sensor_if.alarm_hold*``) a path may pass more flip-flops only
       through such a register, and the shortest must pass exactly two. The
       path's timing is left to the sign-off timing checks.
   * - the ECO's top
     - ``make eco-checks`` runs the scan shift simulation against release
       1.6's chain table, the four-state reset simulation of the patched
       bench, the alarm path with the hold's registers, the top's census
       (at most 422 hold buffers, release 1.5's 412 and the ECO's 10), the
       north buses, flat timing, the port budgets and the sensor record on
       release 1.6's top, with its whole sign-off run.

``make checks`` runs the scan shift simulations, the four-state reset
simulation, the alarm path, both SLVT shares and the slice's utilization. It
prints one line for each and closes with the count of passed and failed
checks. The checks read the netlists and DEFs as the flow last wrote them and
rebuild no level. Flat timing and the slice port budgets read the whole
sign-off runs of both levels, so they run on their own, after those runs. The
channel widths and the sensor's placement, halo, blockages and stacks are held
by ``make check-floorplan-top`` (floorplan chapter, Top level, Checks), and
``make sensor-record`` writes the sensor's figures from the routed top.

Each check was seen to fail on a planted fault in a copy of its input. The
scan shift simulation failed on a routed slice with one flop's scan enable
tied to 0, with the binning clock gate's test input tied to 0, and with one
scan input tied to 0, which cut chain 1 after 416 flops. It also failed on a
placed top with one chain 16 flop's scan enable left open, and with one ring
register moved to ``clk``. The reset simulation failed with the occupancy
count of ``prim_in`` left out of reset, where ``prim_ready`` and
``req_ready`` stayed unknown, and with ``ret_valid`` left out of reset. The
alarm path failed on a synthesized top with the ``sens_alarm`` register fed
straight from the pin, and on a copy of release 1.6's netlist in which
``sens_alarm`` takes only the count (tests/faults/alarm_path.py: no path
through exactly two flip-flops). Flat timing failed on a copy of the top's slow
parasitics with the net from ``u_slice_5``'s ``list_valid`` pin scaled up 300
times, at -279.9 ps. The port budget check passed with every budget loosened
by 100 ps, and failed with every budget tightened by 300 ps.

``make scan-fault-top SCAN_FAULT=broken_link`` or ``wrong_length`` plants a
fault in a copy of the top's netlist, in the top flops behind the first slice
chain that has them, or on a chain of top flops alone while none has, and
passes only when the top's scan check fails on it. ``broken_link`` ties one
flop's scan input to 0, which cuts the chain. ``wrong_length`` bypasses one
flop, which leaves a chain one flop short that still shifts, so only the
planned table catches it. Sign-off plants both as its own faults.

Latest results
~~~~~~~~~~~~~~

The run of ``make checks`` in run release_1_4, on the placed and routed
slice and on the placed and routed top of the layouts that both signed off,
gave these results.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - check
     - result
     - figures
   * - scan shift, slice
     - pass
     - Chain 0 holds 1,454 flops, and chain 1 holds 1,453 and inverts, on
       both the placed and the routed netlist. 129 and 130 bits were checked
       without a mismatch.
   * - scan shift, top
     - pass
     - Chains 0 to 16 hold 1,528 flops each, chains 0 to 15 a slice's chain
       and then 74 or 75 of the top's flops, and chain 17 holds 246 on
       ``ring_clk``; none inverts. Every chain matched the planned table on
       the placed DEF after the tree and on the routed netlist, and every
       bit matched.
   * - four-state reset
     - pass
     - Both runs with seeds 1 and 2 end in ``BENCH PASS``.
   * - alarm path
     - pass
     - Two flip-flops, ``alarm_near`` and ``sens_alarm`` of ``sensor_if``,
       on the rising edge of ``clk``, on the placed top.
   * - SLVT share
     - pass
     - 3.3% of the placed slice's cells (460 of 14,112) and 3.3% of the
       placed top's (311 of 9,513).
   * - slice utilization
     - pass
     - 56.2% on the placed slice, with 2,220 um2 of cells and taps and
       3,652 um2 of macros in a core of 10,444 um2.

Flat timing and the port budgets were run after the whole sign-off runs of
both levels in run release_1_4, which both passed, on the slice whose GDS the
top's run read. The run record Flat timing of both levels gives the method
and the figures of the first floorplan, when the port budgets failed.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - check
     - result
     - figures
   * - flat timing
     - pass
     - Setup +70.8 ps and hold +33.1 ps at the slow corner, setup +247.9 ps
       and hold +12.7 ps at the fast corner, in the functional mode; shift
       mode setup +6.28 ns.
   * - slice port budgets
     - pass
     - Every slice port meets its budget in all eight positions at both
       corners, the scan pins in shift mode too. The least late margin at the
       slow corner is +95.8 ps, on ``u_slice_2/desc_end``, and the least
       early margin at the fast corner +13.1 ps, on ``u_slice_1/desc_x0[10]``
       (run release_1_4).
   * - slice census
     - pass
     - No cell of the layout's kept-out list in the routed slice, 208 named
       hold buffers (at most 560), 7 of them ending at memory inputs only.
       On release 1.3's routed slice, kept in tests/cases, the census fails
       (1,137 hold buffers, 306 kept-out cells), and sign-off's fault
       ``slice_kept_out_cells`` is caught (run release_1_4).

Status
------

Every part of this plan has run. The bench's twelve runs, two of them with
the skid and ready checks of the north links review as second parts, pass in
Verilator and
from a four-state start, coverage passes, and the mutation check catches 27 of
30 mutants over all modules and 19 of 20 in control logic, with four survivors
that change nothing at any port (tb/README.rst). Both Murphi models pass
(doc/models.rst). In run release_1_4, from a clean checkout of commit
055354b, ``make signoff`` passed every part: both levels' whole sign-off
(SIGNOFF PASS), the slice's census, ``make checks`` (seven of seven),
``make flat-timing``,
``make port-budgets``, ``make sensor-ir-top``, ``make sensor-record`` and the
hand-off read back, and both release runs gave SIGNOFF PASS.
``make north-buses-top`` passes on the routed top.
