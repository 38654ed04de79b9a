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

North links review
------------------

The north link and return path were changed after RTL freeze so that the
north buses cross the middle north slices on M7 (run binner_north_buses). The
changed plan, in the specification's and the floorplan chapter's North links
sections, was reviewed before the RTL changed, by working concrete cases
through it with only the requirements and the plan: ``ret_ready`` patterns
through the output and skid registers and the FIFO, the credit bound, the
render latency edge by edge, ``req_ready`` and the outstanding count, pins
against the M7 straps, the M7 runs' delay and both corners' budgets, hold at
the fast corner, and what the rows' removal takes from the channel. Five
faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - N1
     - Hold on an input run straight into a spine register, at the fast
       corner: the plan counted the BUFx2 driving cell's whole 38 ps, but
       the timing adds only its delay above the no-load delay (about 23 ps),
       and it left out the 5% late derate on the capture clock (about
       11 ps). The input then arrives about 32 ps after the mean clock
       arrival against some 41 ps required, a miss of about 9 ps, where the
       plan showed 15 ps to spare.
     - moderate
     - The hold sum is redone in the specification (North links): every
       such input is padded by hold repair with 15 to 30 ps of delay cells in
       the spine beside its register, and that padding's setup cost is
       counted against the inputs' budgets.
     - the top's whole sign-off, hold at the fast corner; ``make
       flat-timing``; the bus ports' worst hold paths of ``make
       north-figures``
   * - N2
     - ``prim_valid`` arrives 518 ps after the mean clock arrival at the
       spine. The plan's 364 ps for its logic left out the clock gates'
       40 ps clock lead, their 73 ps setup and the derate, which leave
       233 ps. The floorplan also held every register that ``prim_valid``,
       ``req_valid`` or ``ret_ready`` reaches below its own pins, but
       ``req_ready`` is reached from both sides of the channel.
     - moderate
     - The budget is stated as 233 ps. Only the registers that
       ``req_valid`` and ``ret_ready`` reach are held below their pins;
       ``prim_valid``'s are placed freely. ``prim_valid``, ``prim_ready``,
       ``req_valid`` and ``req_ready`` take the pins nearest the sensor on
       either side, so their paths pass the sensor once.
     - the top's whole sign-off, setup at the slow corner;
       test=ready_interleave (its second part)
   * - N3
     - The floorplan's pin table kept the old spans at 0.128 um, which put 30
       bus pins on M7 supply straps and 61 over the channel. Tracks three
       apart between the straps give 19 or 20 pins in 5.4 um, not 20, so the
       primitive link spans about 37 um and broke the pin-sides rule of 30 um
       from the channel.
     - moderate
     - The pins are placed by the script on free tracks from 1 um beyond
       the sensor's halo, the table gives their spans, and the pin-sides
       rule now requires each bus over its own middle slice.
     - ``make check-floorplan-top`` (``pin_sides``, planted fault
       ``bus_pin_over_channel``); ``make north-buses-top``
   * - N4
     - Three lists of 13, 2 and 1 words, ``ret_ready`` low for two cycles
       and then six while the first streams: with a word in the skid
       register the FIFO's count is one lower, the grant stays up a cycle
       longer, and a later list's word is taken an edge earlier than with
       the output register alone, against the plan's claim that the port's
       cycles do not change.
     - minor
     - The grant counts the skid register's word with the FIFO and the
       centre register, which adds only a register to the grant's inputs.
     - test=return_stall (its second part), which fails when the grant
       leaves the skid word out
   * - N5
     - The specification's top outline table still gave 504 x 246 um,
       123,984 um2, above the goal of 119,000 um2, while the floorplan and
       the new M7 run lengths take 465.728 x 242.72 um.
     - minor
     - The table is derived from the slice's outline at freeze: 113,042 um2
       at 1.92:1.
     - the die area goal of the top's whole sign-off; ``make
       check-floorplan-top`` (``channels``)

The review also worked through these and found them consistent: the M7
values and the runs' resistance, capacitance and delay, the slow corner's
input and output budgets, the output stage cycle by cycle with ``ret_ready``
high, low for one cycle, alternating and low for long stretches, the FIFO's
credit bound with the skid register outside it, the 9-edge latency through
the bypass and the empty skid register, the outstanding count with
``last_taken``, the reset of the new valid bits, the clock's unbuffered
descent, the south channel's use by the sensor's outputs and scan, and the
outline's area, channels and aspect. Two effects were noted without a failing
case: the buses' M7 wires over the two slices couple to the slices' M6
wires, which only flat timing with extracted parasitics sees, and the skid
register loads a word in every cycle of a streaming list.

Clock tree and scan review
--------------------------

Release 1.2 replaces the top's ``clk`` tree by a balanced register tree and a
slice branch of its own, and stitches the top's chains again leaf by leaf
after the tree. The changed plan, in the specification's Top clock tree and
Top scan chains sections and the floorplan chapter's Clock trees and Scan
chains sections, was reviewed before any script of the flow changed, by
working concrete cases through it with only the requirements and the plan:
each slice pin against the top's registers at both corners, the slice port
budgets in all eight positions, hold at the fast corner on the north inputs
and on the scan links, shift mode at 100 MHz, ``ring_clk``, and the channel
north of the spine. Eight faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The 173.0 ps lead was taken with an ideal edge at the slice pin, but
       the slice view's insertion delay grows with the pin's slew (189.8 ps
       at 0 ps, 196.7 ps at 20 ps, 202.1 ps at 40 ps), and only the mean of
       the eight pins was trimmed while the plan's own stages differ by
       13 ps between slices: the worst slice's port registers could come
       some 17 ps after the top's at the slow corner.
     - moderate
     - The lead is taken from the view's table at each pin's measured slew,
       and each slice's pin buffer is sized to bring that slice nearest its
       own target; the flow logs each slice's remaining error.
     - the top's layout runs (FLW-0038 lines); ``make flat-timing``;
       ``make port-budgets``
   * - C2
     - One pad adds 40 to 60 ps at the slow corner, so padding one side
       could overshoot a 4 ps window and the flow loop or stop.
     - serious as reported
     - No change. The pads take every size from BUFx2 to BUFx24 and a pad
       that does not bring the lead nearer is taken out; in the trial
       layouts the mean lead came within 0.2 to 1.7 ps after two pads. The
       flow stops with an error above 10 ps, so a lead that does not
       converge cannot pass unseen.
     - the top's layout runs (FLW-0034 and FLW-0036 lines)
   * - C3
     - The fast-corner column did not add up (55 + 40 + 27 = 122 ps, not
       135 ps), and the early margin said to cover the slices' later clock
       at the fast corner was stated nowhere.
     - moderate
     - The table is redone from a trial layout's stages, the fast-corner
       mismatch is stated (about 20 ps, present in release 1.1 too), and the
       least early margin of the port budgets is held to release 1.1's
       +4.0 ps. The built layout missed the slice outputs' early budget at
       the slow corner by 17.4 ps, so the flow now sets their earliest
       change to the budget after the repairs at global route and pads each
       register reached too early.
     - ``make port-budgets`` at both corners in all eight positions; flat
       hold at the fast corner
   * - C4
     - The 15.7 fF on ``clk``'s descent is almost all its M7 wire, so the
       BUFx2 that drives it seemed to stand at the pin, in the channel that
       must stay free of cells.
     - minor
     - No change to the layout: the BUFx2 is the constraints' model of the
       chip's driver outside the block, not a cell of the layout. The
       specification says so.
     - ``make north-buses-top`` on the routed top
   * - C5
     - The hold sum for a scan link into a later clocked leaf left out the
       hold time, the uncertainty, the repair margin and the derates: such a
       link needs 25 to 45 ps of delay cells, not none, and chain 17's links
       were not counted.
     - minor
     - The sum is redone and chain 17's links are counted. Within a strip
       the leaves follow the tree's order, since the timing takes the
       derates off only the part of the tree that two leaves share: ranked
       by arrival at the fast corner, a trial layout kept 59 such buffers,
       in the tree's order 13.
     - hold in shift mode at sign-off; ``make cell-census-top``; ``make
       scan-sim-top``
   * - C6
     - A strip boundary at 4 x 58.2 = 232.8 um ran through the sensor and
       its halo, so a chain could pass the sensor in two strips, through the
       spine's most crowded part.
     - minor
     - Strips are centred on the block's middle, so one strip, 203.8 to
       262.0 um, holds the sensor and its halo.
     - the run record's count of links and its global route
   * - C7
     - If ``clk`` and ``ring_clk`` were timed together at 10 ns in shift
       mode, hold repair would pad every bit of the crossings.
     - minor, a risk only
     - No change: the shift mode's constraints bound the crossings by one
       shift period with no hold check either way, as the functional mode's
       do.
     - the shift mode's constraints; hold in shift mode at sign-off
   * - C8
     - Small figures: a 2,720-flop chain takes 2,720 shift cycles a load,
       not 2,721; release 1.1's hold buffers outside the chains were 248 to
       301; the root is about 130 um from each half buffer by wire; the pin
       buffers stand 16 um across; the slice pin is 11.65 fF at the fast
       corner.
     - minor
     - Corrected in the specification.
     - none needed

Checked and found consistent: the slice pins' places in both rows and
orientations, the spine's extent, the root to half distance along the spine,
the north inputs' hold sum at the new latency (42 ps required, about 12 ps
short before repair), the count of flops in the two chains, and that no cell
or bus wire of the plan enters the channel north of the spine.

Scan balance review
-------------------

Release 1.3 shares the top's ``clk`` flops out over the slices' chains: each
slice chain takes a segment of 74 or 75 top flops behind its ``scan_out``
pin, cut as one run out of chain 16's order, so that chains 0 to 16 hold
1,528 flops each. The plan, in the specification's Top scan chains section,
the floorplan chapter's Scan chains section and the interface's Scan
section, was reviewed with only the requirements and the plan, by working
concrete cases through it: a segment beside the sensor's halo, the links into
and out of a slice at both corners, the scan output moved off a shared
buffer, chain 17, and a shift resumed after ``scan_en`` falls in mid-pattern.
Eight faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The hold sum of the 16 links out of the slices was made at the fast
       corner with the slices' port registers at the top's mean (they come
       about 20 ps later there) and 5 ps of derate on a capture clock with
       some 171 ps of tree below the common point. At the slow corner, where
       the lead is exact and the hold on slice outputs sizes its cells, a
       link needs up to 50 ps after the budget, 73 ps once the script's
       early allowances are added, against the 30 ps planned.
     - moderate
     - Sums redone at both corners. The hold on slice outputs times the scan
       inputs with the other endpoints and places one delay cell a round,
       in up to three rounds, so a link can take one to three cells.
     - ``make port-budgets`` in shift mode on the 16 ``scan_out`` pins in
       all eight positions, least early margin at least +4.0 ps;
       ``make cell-census-top``
   * - S2
     - The slice's shift constraints give every port 3.0 ns outside the
       slice, and the top's ``scan_in`` ports also had 3.0 ns outside the
       block, so each ``scan_in`` reached its slice pin late by the top's
       wire, up to 364 um. The plan's text also read the 3.0 ns the other
       way for the links out of the slices.
     - moderate
     - The specification's budgets give every port of both levels 3.0 ns
       in shift mode, so the top's wire on these 16 feedthroughs can't be
       fitted into either; their late side is judged across both levels by
       flat timing in shift mode, and the budget check judges their early
       side. The text states the split for each direction.
     - ``make flat-timing`` in shift mode; ``make port-budgets`` in shift
       mode on the early side of the 16 ``scan_in`` pins
   * - S3
     - The nearest run for an outer slice could take chain 16's first flop,
       whose successor then begins chain 16 unchecked against the
       synchronizer rule, or its last flop, which drives ``scan_out[16]``
       and would drive two ports on one net.
     - moderate
     - Runs lie strictly inside chain 16's order, so chain 16 keeps the ends
       that the restitch chose.
     - ``make scan-sim-top`` traces chain 16 at 1,528 flops from
       ``scan_in[16]`` to ``scan_out[16]``
   * - S4
     - The hold buffer limit of 338 was summed as 288 plus 50, counting
       release 1.2's 13 scan buffers twice, and it counted one buffer a
       link where a link can need more.
     - minor
     - The limits are stated as targets, release 1.2's 288 and 50 more in
       all and 50 ending only at scan inputs, with the expected count of
       each kind beside them.
     - ``make cell-census-top``
   * - S5
     - With ``scan_en`` at 0, a segment's last flop drives ``scan_out`` from
       a functional register, while the RTL gives 0, so an equivalence
       check that compares the scan outputs fails on the routed top.
     - minor
     - Every ``scan_out`` port is listed as rewired after synthesis, with
       ``scan_en`` held at 0, so the equivalence check and the netlist runs
       of the testbench leave them out; the testbench checks no scan
       output.
     - sign-off's equivalence and gate-level runs of the routed top
   * - S6
     - A test that lowers ``scan_en`` in mid-pattern for a capture and
       raises it again with the clocks running is timed by no mode; its
       latest load is some 360 um and the slice's own tree away, so a slice
       and its segment could take the change on different edges.
     - minor
     - The interface states the sequence: ``scan_en`` changes only while
       both clocks are stopped low, at least 10 ns before the next rising
       edge; the latest load needs about 1.35 ns at the slow corner.
     - none: the shift simulation runs no capture cycle, which is listed
       as a weakness
   * - S7
     - A pattern generator needs each flop's place in its chain, and the
       chain table gives only parts and counts.
     - minor
     - The hand-off holds the chains in shift order as traced on the
       routed netlists, the top's and the slice's.
     - ``make handoff-check``, which requires both files
   * - S8
     - Small figures: a link out of a slice has the top's side of an output
       budget, 473 ps, not 382; the slice's ``scan_out[0]`` leaves 238 ps
       after its clock pin at the slow corner; the slices' chain pins stand
       0.2 to 0.6 and 92.2 to 92.6 um from their west edges; a segment's
       last flop can be 282 um from its port; the integration chapter still
       gave the old chains.
     - minor
     - Corrected in the specification, the floorplan and integration
       chapters.
     - none needed

Checked and found consistent: the counts (8 x 2,907 + 2,720 = 25,976 =
17 x 1,528) and every chain's inversion, a segment beside the sensor's halo
(at most 10.8 um of detour round its east side, no cell in the halo and no
wire over the sensor), the hold and setup of a segment's last flop to its
port, the links' setup in shift mode, chain 17 untouched on ``ring_clk``
alone, and some 30 uW of functional power for the longer scan wires.

Slice clock tree review
-----------------------

Release 1.4 rebuilds the slice's clock tree: LVT buffers balanced by the tree
builder, the memories on a trunk of their own and each clocked by its own
slacks against aims for hold at the fast corner and setup at the slow one,
the chains stitched again after the tree, and the layout's kept-out list set
before every stage that repairs. The plan, in the floorplan chapter's Clock
tree section and the specification's Clocks and modes section, was reviewed
by working concrete cases through it on release 1.3's routed slice and top
and on a trial of the plan routed on release 1.3's placement: the memories'
setup and hold at both corners with the designed skew, the port arrival
against the slice budgets, the top's slice branch against the new port
arrival, the scan links and the kept-out list. Nine faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The plan said that LVT cells in the top's slice branch would bring
       the slice pins about 10 ps earlier. Timed on release 1.3's top after
       the tree, the branch's three buffers in LVT moved the pins' mean from
       281.6 to 230.2 ps at the slow corner, 51 ps, and from 154.0 to
       134.9 ps at the fast one. Release 1.3's two pads after the register
       tree's root, 79.1 ps at the slow corner, then all but vanish, and the
       register tree's own latency becomes the floor.
     - moderate
     - The plan gives the measured figures and names the unpadded register
       tree as the floor, which the next fault then moves.
     - the top's tree log (registers and slice pins at the slow corner);
       sign-off's ``clk`` arrival at the top
   * - T2
     - The lead is set at the slow corner alone. An LVT branch ahead of an
       RVT register tree gains 2.7 times as much at the slow corner as at
       the fast one, where the register tree gains twice as much, so at the
       fast corner the top's lead over the slice pins would fall from 79.1
       to about 60.5 ps, and the slice's port registers would come some
       16 ps later against the top's registers. Release 1.3's least early
       margins at the fast corner would fall from +14.0 ps (``u_slice_4``'s
       ``scan_in[0]``) to about -2 ps, and from +19.3 ps (``ret_grant``) to
       about +3.5 ps. A trial of the top with only the branch in LVT took
       603 hold buffers.
     - major
     - The top's register tree is built of LVT cells too, so that the
       branch, the register tree and the slice's tree keep the same ratio
       between the corners. The trial of that top took 113 hold buffers.
     - ``make port-budgets`` at both corners, all eight positions, the scan
       pins in shift mode; ``make cell-census-top``
   * - T3
     - The hand-off view's port arrival (173.0 ps in release 1.3, 153.3 ps
       in the trial) and the mean that the figures script measures at the
       same 206 registers (235.1 and 193.0 ps) disagree, and fall by
       different amounts (19.7 against 42.1 ps). In release 1.3 the flat
       check already found the slice port registers 16.3 to 20.9 ps late
       against the top's at the slow corner and 25.0 to 37.7 ps late at the
       fast one.
     - moderate
     - The script counts the constraints' BUFx2 driver on ``clk`` and the
       view an ideal edge at the pin, and the driver's share fell with the
       new root's load, so the two do not compare. The lead keeps counting
       from the view, which is what the top reads, and the flat check
       judges the boundary at both corners.
     - ``make port-budgets`` at both corners
   * - T4
     - The plan said that the tables stay with their registers. In the
       trial the slack rule put ``u_table_1`` 27.9 ps ahead of its registers
       at the slow corner and ``u_table_0`` 8.3 ps after, with 46.3 and
       51.3 ps of setup at the placement estimate, under the 60 ps aim, and
       ``u_table_0``'s read path sets the slice's setup at sign-off
       (+58.6 ps).
     - minor
     - The text says that every memory follows the same rule and that
       ``u_table_0``'s read path sets the slice's setup.
     - none needed
   * - T5
     - The banks' clocks in release 1.3 stood 2.8 to 9.0 ps ahead of their
       registers at the slow corner, not after them as written.
     - minor
     - Corrected.
     - none needed
   * - T6
     - The text asked for the banks to lead by at least 36 ps at the fast
       corner, but in the trial a lead of 23 to 31 ps left no bank input
       short of hold and +16.6 ps at the least on ``wd_in``.
     - minor
     - The 36 ps is given as release 1.3's placement's need, with the
       trial's figures beside it; the aim is set on slack.
     - none needed
   * - T7
     - The text counted 212 port registers where the view counts 206.
     - minor
     - Both counts are named: sign-off's port-skew check counts 212, the
       view's mean 206, which leaves out the scan and ``slice_id`` paths.
     - none needed
   * - T8
     - The figures script's comment said that its arrivals are sign-off's,
       but it read 228.4 ps for release 1.3's 214.8 and 192.0 ps for the
       trial's 182.2, so judged by the script the trial would miss the
       190 ps goal.
     - moderate
     - The goal is judged by sign-off's figure alone, and the comment says
       what the script counts.
     - sign-off's clock check of the slice
   * - T9
     - Hold at the fast corner in the trial is +12.36 ps against the goal
       of +10.0 ps, on a scan path (``u_bin_test.test_lcol[9]`` to
       ``test_row[15]``'s SI).
     - minor
     - None needed; the whole sign-off of the rebuilt slice judges it.
     - sign-off of the slice

Checked and found consistent: the trial's mean arrival (182.2 ps), skew
(10.5 ps), port skew (6.46 ps), setup (+58.6 ps at the slow corner, +210.5 ps
at the typical one) and hold (+12.36 ps at the fast corner, +19.5 ps at the
typical one) against the goals; every memory input group's setup and hold at
both corners; the read paths' hold out of the early memories (at least
165.9 ps); the memories' derates in the figures; the stages that set the
kept-out list, the census's exception of the scan flops and clock gates by
family, which covers the LVT clock gates, and the tie cells, which the list
does not name; the top's lead script reading the trial view's insertion
table; the restitch's leaf order; and 437.7 - 19.7 = 418.0 ps. Not checked
in the review: power, the memory trunk's load on the root net, the chains'
lengths after the restitch, equivalence of the LVT clock gates, and antenna
diodes.

Power recovery review
---------------------

Release 1.5's power recovery changes three clock gates' enables and adds a
threshold-voltage and drive recovery to the flow (the specification's Power
recovery section). The plan was reviewed against the requirements and
release 1.4's power breakdown by working each gated register through the
new enables, in reset and in scan shift, by recomputing the expected
savings from the breakdown, and by following the recovery script's checks
to the sign-off floors. The three enables were found to clock every
register in every cycle that changes it. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - The plan said that the render gate's enable spends no margin, but
       the trial with the new gates routed at +33 ps at the slow corner
       with the flow's repair margin of 15 ps, on the descriptor FIFO's
       pop, below the floor of +40 ps. The new enable is also deeper
       (``room``'s add and compare, the grant tag's compare) and is timed
       against the gate's earlier clock.
     - moderate
     - The slice's setup is repaired to 45 ps, which routed at +55 ps
       (run power_recovery, T3); the plan's cost of that repair is still
       to be stated from a breakdown of both builds.
     - the slice's sign-off setup paths to the gates' enables;
       ``make power-breakdown-slice``
   * - P2
     - The recovery script checks the slack of the changed cell alone, but
       a smaller input capacitance also speeds up its driver's other loads.
       A gate outside a port's cone that shares a net with it (such as the
       ``busy`` OR on ``list_valid``, which also drives the ``list_valid``
       port) can be downsized, and the port's early margin, +4.0 ps at the
       floor, falls with it; internal hold paths sharing a driver can fall
       below +10 ps the same way.
     - major
     - Every other load of a net that feeds a port's cone is kept out of
       the recovery, and the script reports the whole design's worst setup
       and hold after it. A recheck of each changed cell's input nets, with
       an undo, is not yet written.
     - ``make port-budgets`` at both corners in all eight positions; the
       flow's hold after routing at the fast corner
   * - P3
     - The output buffer's expected saving counts only its registers. Its
       four new gates on ``clk`` are clocked every cycle, and each costs
       about as much as a register clocked every cycle, some 0.005 mW a
       slice, a fifth of the 0.03 mW expected.
     - minor
     - The estimate is taken from the measured breakdown instead of from
       the registers alone.
     - ``make power-breakdown-slice``, the clock network and the entry
       gates' rows
   * - P4
     - The plan gave no utilization for its own changes, though it rejected
       the descriptor FIFO's gates on utilization. Scaled from that trial,
       the output buffer's 296 multiplexers cost about 0.6 points, and the
       downsizing takes more; the trial slice placed at 55.7%, 0.2 points
       above the floor.
     - minor
     - The placed utilization of each build is recorded with its power.
     - ``make checks`` (utilization)

Alarm hold ECO review
---------------------

Release 1.6 holds ``sens_alarm`` for eight cycles by a functional ECO on
release 1.5's routed top (the specification's Alarm hold ECO chapter). The
plan was reviewed against the requirements, release 1.5's routed top and its
sign-off reports, and the sign-off command's rules for a frozen layout. The
count was simulated cycle by cycle behind the reset synchronizer against the
stated rule, with directed cases and 200,000 random cycles with random
``clk`` resets of 4 to 9 cycles, and no mismatch was found. A one-cycle
alarm, two alarms three cycles apart, alarms around the end of a ``clk``
reset, resets of both domains in mid-hold, the scan chain's position and
polarity, hold on the new inputs and the frozen table were worked through
the plan. Nine faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The project's alarm path check fails on any path from the sensor's
       pin to ``sens_alarm`` that does not hold exactly two flip-flops. The
       count adds the path ``alarm_near``, ``alarm_hold``, ``sens_alarm``,
       and the check failed on a small top built from the patched RTL.
     - major
     - The check takes the hold's registers by name: every path holds two
       flip-flops, or more only through a hold register, and the shortest
       holds exactly two. Release 1.5's netlist still passes without the
       option.
     - ``make alarm-path-top`` on both releases' netlists; a planted
       fault in which ``sens_alarm`` takes only the count fails it
   * - E2
     - The interface chapter gives chain 16 as 1,528 flip-flops and
       non-inverting, a pattern as 1,528 shift cycles, and ``sens_alarm``
       as the pin two edges later. A tester program or a bench written from
       it fails on release 1.6.
     - moderate
     - The interface and the specification's scan figures give release
       1.6's chain 16 (1,531, inverting) and the hold, beside release 1.5's.
     - the scan shift simulation on the ECO's netlist against its own chain
       table; the patched bench
   * - E3
     - The router also moves untouched neighbours, and nothing in the plan
       counts rerouted nets or changed clock wires, while the hold at the
       fast corner (+12.2 ps) rests on the clock arrivals.
     - moderate
     - The sign-off's frozen figures count rerouted nets against the goal
       of 80, and the ECO's timing is signed off in full at both corners,
       so a moved clock wire shows in slack. No separate comparison of the
       clock wires is made.
     - the frozen check's ``nets_rerouted``; hold at FF in the ECO's
       sign-off
   * - E4
     - The plan said that the path from ``sens_alarm``'s register to its
       port is unchanged, but its output net loses the scan successor and
       gains the first count flip-flop, and its clock leaf gains three
       sinks.
     - minor
     - The output budget is timed at both corners after the ECO, and the
       figures are recorded.
     - the ECO's sign-off, output setup and hold of ``sens_alarm``
   * - E5
     - The bench's history of sensor pins holds eight edges, but the rule
       at check edge k needs the pins of edges k - 10 to k - 3.
     - minor
     - The reference model keeps its own eight-edge window of the unheld
       value, fed in every cycle.
     - the patched bench's ``alarm_hold`` cases with exact counts
   * - E6
     - No test shows that the reset clears the hold: the reset runs hold
       the sensor's pins at 0, so a count that runs through the reset
       survives.
     - minor
     - The patched bench resets ``rst_n`` at its minimum length 0 to 9
       edges after an alarm, and checks that nothing shows after it.
     - the patched bench, ``alarm_hold`` (reached in sign-off through the
       ``sensor`` run); a mutant without the reset fails it
   * - E7
     - The plan did not say which pin values the end of a reset drops.
     - minor
     - The behaviour gives the edges: the pin value of the cycle after
       edge b + 1 is dropped, and that of the cycle after b + 2 is the
       first counted.
     - the patched bench's pulses at each edge from b - 2 to b + 3
   * - E8
     - The plan's hold floor counted the 8 ps hold uncertainty twice, named
       only the new inputs, and said that only the fillers under the new
       cells are removed, while the script fills the whole die again with
       the flow's own step.
     - minor
     - The plan and the script agree: one floor of 12 ps on extracted
       slack that already holds the uncertainty, the endpoints named, and
       the flow's fill step, whose fill and decap cells the frozen check
       does not count.
     - the ECO script's hold lines against the sign-off's hold at FF
   * - E9
     - Removing the dead gate leaves its input nets with wire to where its
       pins stood, and the new cells are placed on that spot.
     - moderate
     - Every net that loses or gains a pin is routed again.
     - the ECO's routing, DRC and LVS in sign-off

1.2 GHz speed grade review
--------------------------

The plan for the 1.2 GHz grade (the specification's 1.2 GHz speed grade
chapter) was reviewed against the requirements, the grade's locked limits
and constraints, release 1.5's flat timing, port budgets, power breakdown
and sign-off reports, and the first layout of the grade's slice. The port
budgets in all eight positions at both corners, the budgeted view, the
external delays, the north inputs, the sensor's output and configuration
timing, the alarm's three cycles, scan shift, drop and power were worked
through at 833 ps. Eight faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The sixteen links from the top's ``scan_in`` ports into the slices
       are timed in ``func`` at 400 ps and were missing from the expected
       worst paths. In release 1.6 ``scan_in[12]`` to ``u_slice_6`` had
       +51.7 ps at sign-off, 252 ps of it in delay cells that the global
       routes' input hold round at 22 ps put in; at 833 ps the same path
       reads about -15 ps. The round's margin was set for the north inputs'
       M7 wires, and the scan ports stand on the south edge.
     - serious
     - The grade takes the round to the north inputs alone
       (``INPUT_HOLD_PORTS``), so the scan links keep the stage's 10 ps
       margin, and lists them among the expected worst paths.
     - the grade top's sign-off, setup in ``func`` at SS; ``make
       flat-timing-1200``, links from ports into slices
   * - G2
     - ``make signoff`` named no target of the grade, so a clean run never
       judged either grade level.
     - moderate
     - The grade's layouts are built beside the 1.1 GHz ones, then its
       sign-off runs and checks run beside theirs, each part listed when it
       fails.
     - ``make signoff`` in a clean checkout
   * - G3
     - The top's configuration was missing, and the grade slice's run is
       written outside the folder where sign-off looks for a block's run:
       the top's power and drop would count without the slices (release
       1.6's first run showed 4.34 mW and 0.73% so).
     - moderate
     - ``signoff/binner_1200.toml`` names the grade slice's run by its
       report, with the frozen table and the grade's goals.
     - the grade top's sign-off, levels and power
   * - G4
     - The plan gave release 1.5's scan chains. With the alarm hold patch
       chain 16 holds 1,531 flops and inverts, and the grade's scan check
       compared it with release 1.5's table.
     - moderate
     - The plan gives release 1.6's chains, and the grade's checks take
       release 1.6's chain table.
     - ``make checks-1200``, the top's scan shift simulation
   * - G5
     - The plan's recovery floor of 40 ps was set nowhere, so both grade
       levels still recovered at 60 ps.
     - minor
     - The floor stays 60 ps and the plan says so: the grade slice met
       its power goal at that floor (13.33 mW of 13.60), and the floor
       keeps setup margin above the grade's 10 ps goal for the memories'
       typical-only views.
     - the grade slice's sign-off, power and setup
   * - G6
     - The goal of a ``clk`` mean no later than release 1.5's conflicts
       with the slice branch's lead: the grade slice's port arrival is
       4.8 ps later at the slow corner, so the top's registers must follow.
     - minor
     - The goal is release 1.5's mean plus the rise of the slice's port
       arrival, and the north inputs are judged by their delay cells.
     - ``make north-figures`` on the grade's routed top
   * - G7
     - Nothing checked that the power grid is release 1.5's: the floorplan
       comparison read rows, macros and pins only.
     - minor
     - The comparison also reads every supply stripe of both levels.
     - ``make same-floorplan-1200``; a stripe moved by one unit fails it
   * - G8
     - The plan named the input padding margin and the clock's mean as the
       lever on the top's hold buffers; the build skips the global routes'
       own repair instead, and the 22 ps margin was fixed in the script.
     - minor
     - The plan names the lever used (the tree balanced before any hold
       repair), and the round's ports and margin are settings.
     - ``make cell-census-top-1200``
