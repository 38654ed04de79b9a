Design review
=============

The plan was reviewed before any design work by working concrete cases through
it step by step: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. The
findings are grouped by kind, ordinary operation (O), limits, errors and mode
changes (L), and budgets (B). Each row gives the failing case, its severity,
the fix now in the specification or the reason for none, and the bench run or
flow run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - O1
     - Bin X is requested at edge 0 and bin Y at edge 1. With one lookup
       outstanding, Y waits for the last word of X, and its first word comes
       14 cycles after the request. Every bin of a render pass pays this.
     - serious
     - Up to four requests are outstanding, and each slice queues its
       lookups. Lists return in request order, because the top grants the
       return only to the slice at the head of its order FIFO. Latency counts
       from the request.
     - test=workload (back-to-back requests to the same and to different
       slices, compared in order, and the ``first_word_cycles`` figure) and
       test=return_stall
   * - O2
     - The workload in raster order fills bins (l, 2k) and (l, 2k + 1) in
       step, so both halves of a slice complete a word in the same cycle for
       long stretches. One mask write port then holds the binner to about 820
       descriptors per 1,000 cycles.
     - serious
     - Word k of either half is kept in mask row k[8:2] at lane
       ``{k[1:0], half}``, and two writes to one row in a cycle merge into one
       masked write. Other writes wait in a queue.
     - test=workload, ``prims_per_kcycle`` at least 1,000
   * - O3, L2
     - A descriptor without begin is taken in READY while a lookup streams a
       long list or ``ret_ready`` is low. Its completed words are written to
       the single-port bank that the render read uses, and it shares the bin
       table's read port, so a word is lost or corrupted.
     - serious
     - A descriptor taken in READY waits until no request is outstanding and
       no word is left to return. ``req_ready`` falls when it is taken.
     - test=ready_interleave and the Murphi pass-protocol model
   * - O4
     - A one-row primitive 16 columns wide puts both of a slice's candidate
       bins in one row. With the halves split by row, one half gets both
       appends and the binner runs at half rate.
     - moderate
     - A bin's half is r[0] xor l[0], so groups of 1 x 2, 2 x 1 and 2 x 2 bins
       split evenly between the halves.
     - test=strips (horizontal and vertical strips, descriptor rate printed)
   * - O5, B2
     - The throughput window included the 128-cycle clear after begin, so
       2,000 descriptors could reach only about 940 per 1,000 cycles. The goal
       of 950 was also below the stated one per cycle.
     - moderate
     - The window runs from the first acceptance after the clear to the last
       acceptance, both included, and the goal is at least 1,000.
     - test=workload, goal ``bench_prims_per_kcycle``
   * - O6
     - Signed 12.4 coordinates end at 2,047.94 pixels. On a grid of 64
       columns of 64-pixel bins the left eye can never reach columns 32 to 63.
     - minor
     - A grid is taken only with C + B and R + B at most 11. Other writes to
       GRID leave it unchanged and set the sticky error bit STATUS[8].
     - test=config (refused grid writes over the ring)
   * - L1
     - The end descriptor leaves the top at edge t, while the slices'
       registered idle levels still read idle at t + 1. DRAIN ends, and a
       render request reads the tables before the end descriptor's appends.
     - serious
     - The end flag travels with its descriptor. Each slice pulses
       ``end_retired`` after that descriptor's last table, bank and mask
       write, and DRAIN ends at the eighth pulse. No idle level is sampled.
     - test=end_then_request and the Murphi pass-protocol model
   * - L3
     - D1 without begin is followed by D2 with begin in the next cycle. The
       clear starts while D1 is still in the slice pipeline and shares the
       table's write port, and the new grid arrives while D1 still uses the
       old one.
     - serious
     - A begin waits, in any state, until every earlier descriptor has
       retired in all slices and no request is outstanding. The grid changes
       at that point.
     - test=begin_in_flight (with a grid change) and the Murphi pass-protocol
       model
   * - L4
     - ``rst_n`` is asserted while the return is stalled. The return
       registers sit behind closed clock gates, their synchronous reset never
       acts, and ``ret_valid`` stays 1 through the reset.
     - serious
     - Each domain's synchronized reset forces every clock gate of its domain
       open. The minimum reset length covers the gate.
     - test=reset_alone (``rst_n`` in mid-traffic with ``ret_ready`` low,
       every output checked during and after the reset) and the four-state
       reset simulation
   * - L5
     - ``rst_n`` is pulsed for 4 ``clk`` cycles. The ring domain never sees
       it and does not resend the configuration, so the next pass bins on the
       default grid.
     - serious
     - After ``rst_n`` the ``clk`` domain requests the configuration from the
       ring domain itself.
     - test=reset_alone (``rst_n`` at its minimum length, from a random start
       state) and test=reset_cross (``rst_n`` in each cycle of the
       configuration transfer)
   * - L6
     - The ring reset rules were stated at the pin, but the synchronized reset
       acts two ring edges later. A packet in the first ring cycle after
       ``ring_rst_n`` rises is dropped, and ``ring_out_valid`` can stay 1 for
       two cycles after it falls.
     - moderate
     - The interface chapter gives the window in ring edges (section Resets),
       and integration holds ring traffic during it.
     - test=reset_alone (the window checked edge by edge) and
       test=reset_cross
   * - B1
     - The cell limit of each level is twice its estimate, and the sign-off
       size check allows half as much again, so three times the planned size
       passes.
     - serious as reported
     - None. The cell counts are estimates that synthesis settings alone move
       by half, and the limit only stops gross growth. The planned size is
       set by ``LANES``, and the area is held by the outline, which joins the
       limits at RTL freeze from 56% utilization.
     - first synthesis of each level, cell count in the table of runs
   * - B3
     - Sign-off adds each macro's locked power to the power in its own
       Liberty view. The kit's SRAM views charge 1.345 pJ per edge on each
       clock pin and 0.13 mW of leakage, so a list bank would count about
       4.9 mW and a 128x64 macro about 7.2 mW instead of 1.8 mW and 1.2 mW.
     - moderate
     - The power analysis uses a typical view of each SRAM, made at build time
       outside the repository with its power tables removed and its timing
       unchanged, so the locked figure is each macro's whole power.
     - slice sign-off power and IR run (macro power per instance in its
       report)
   * - B4
     - The slice was sized at exactly 56% from synthesis area. Scan, hold
       buffers on about 600 macro inputs, the clock tree and repair add 8 to
       24%, so the routed slice would miss 56%.
     - moderate
     - First floorplan of about 118 x 101 um. The outline is set at RTL
       freeze from the first routed cell area.
     - slice utilization check on the routed slice
   * - B5
     - Slice utilization was left to a project script although sign-off
       reports a utilization figure.
     - minor
     - None. The sign-off figure counts the whole core box with fill, taps
       and halos, and the requirement is a target at 56%, not a bound. The
       project's script measures it as the plan defines it, CI holds the
       placed design to it, and the outline joins the limits at freeze as the
       die area.
     - slice floorplan check in CI

The review also worked through these and found them consistent: the
descriptor's fields, the 64-bit bin-table entry, the region sizes of every
allowed grid, the mask addressing, the macro area, the one-cycle bin-table loop
with about 587 ps for logic at the slow corner, the 9-edge render latency of a
lone request, the three-cycle alarm path, the pin counts, the top outline at
2:1 with 8 um channels, and the spine with the sensor's halo.

Second review
-------------

A second pass over the plan took its hazards cycle by cycle and found five
more faults. Each was shown to hold for the plan and is fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An append writes bin X's table entry at edge t, and the next append to
       X reads at the same edge, so it misses that write. If the second append
       then stalls in the modify stage because its mask queue is full, no
       write precedes it when it moves on. A bypass from the previous cycle's
       write alone gives it the stale entry, and the first append's index is
       lost.
     - serious
     - The last-write bypass register holds the address and data of the
       half's last table write until the next one, and is cleared by
       ``clear`` (specification, Bin-table loop).
     - test=overflow (a stall between two appends to one bin) and the Murphi
       append-pipeline model
   * - 2
     - With list regions numbered by bin-table entry, rows r and r + 1 of one
       local column, which fill in step, complete different word numbers and
       so fall in different mask rows. Both halves need the mask port in the
       same cycle, and a sweep of such primitives stalls below one descriptor
       per cycle.
     - serious
     - Regions are numbered ``{r[R-1:1], l[C-4:0]}``, so rows r and r + 1
       (r even) complete the same word number and their mask writes merge
       (specification, Bin halves and regions).
     - test=workload in sweep order, ``prims_per_kcycle`` at least 1,000
   * - 3
     - A begin arrives while a pass is binning and has not been closed. The
       begin must wait until every earlier descriptor has retired, but only
       an end descriptor produces ``end_retired``, so nothing signals the
       retirement.
     - serious
     - ``pass_ctrl`` first broadcasts an empty descriptor with the end flag
       and waits for its eight ``end_retired`` pulses (specification, Pass
       control).
     - test=begin_in_flight and the Murphi pass-protocol model
   * - 4
     - Requests go to slices 0, 1 and 0, and the first list is one word long.
       The grant to slice 0 stays up for the grant delay after that word, and
       slice 0 streams its second list on the leftover grant, ahead of slice
       1's list.
     - serious
     - Grants carry a one-bit list tag. A slice streams only while the
       grant's tag equals its present list's tag and moves to the next tag
       after a list's last word (specification, Return ordering).
     - test=return_stall (requests to slices 0, 1 and 0 with a one-word first
       list) and the Murphi pass-protocol model
   * - 5
     - The sensor's latest output time of 150 ps was also taken as its
       earliest. Hold at the registers that capture its outputs was then
       checked against an output that never changes before 150 ps, which
       hides hold failures.
     - serious
     - The sensor's Liberty gives an earliest output time of 0 ps and a latest
       of 150 ps.
     - hold check at the fast corner in the top's timing
