Moorhen-BIN specification
=========================

Moorhen-BIN is the stereo visibility binner of the headset GPU's tiling front
end. In the binning pass it takes up to one primitive descriptor per cycle,
finds the bins of a merged grid of up to 2,048 bins that either eye's box
touches, and appends the primitive's index with a two-bit view mask to each
such bin's list in submission order. In the render pass the rasterizer requests
a bin and receives its list as 72-bit words. The block is built in ASAP7 at
1.1 GHz. It is a top level, ``binner``, with eight identical hardened slices,
``bin_slice`` (instances ``u_slice_0`` to ``u_slice_7``), each owning every
eighth bin column, and the droop and temperature sensor ``droop_temp_sensor``
in the middle of the slice array.

Ports, registers, resets and ordering rules are given in the interface
chapter. This chapter gives the structure behind them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - clock
     - period
     - use
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - every unit but the ring node
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - ring node and the ring side of the two crossings; asynchronous to
       ``clk``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns on
the same ports, ``scan_en`` is 1, and the clock gates are held open by their
test pins.

Every flip-flop has a synchronous reset or none, since no ASAP7 scan flip-flop
has an asynchronous one. Each domain's reset is synchronized by ``sync_bit``
(two flip-flops) and one reset register. The synchronized reset forces every
clock gate of its domain open, so that a synchronous reset reaches flip-flops
behind a gate that was closed. Clock gates, synchronizers and SRAMs are only
used through the wrappers ``clock_gate``, ``sync_bit`` and ``sram_*``.

In the slice, ``clk`` reaches the registers through a balanced tree of LVT
buffers and the memories through a branch of their own, which clocks each
memory early or on time by its own slacks: the banks early enough that their
inputs meet the memories' 50 ps hold time without a hold cell, the mask and
tables by as much as their setup allows, which for the tables is little,
since the bin-table loop leaves them about 90 ps to share.
The floorplan chapter (Clock tree) gives the aims, levels and figures.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - job
   * - ``prim_in``
     - two-entry skid buffer on the primitive link; ``prim_ready`` is a
       register
   * - ``range_calc``
     - right-eye box, union of both eyes' x ranges, column and row range by
       the bin size, clipped to the active grid; marks a descriptor that hits
       no bin. Two pipeline stages.
   * - ``bcast_pipe``
     - broadcast registers along the spine: one at the centre, then one in
       each half. One credit counter per slice; a descriptor leaves only when
       all eight slices have a credit.
   * - ``pass_ctrl``
     - pass state (INIT, READY, CLEAR, BINNING, DRAIN), the flush before a
       begin, the clear counter and ``req_ready``'s pass condition
   * - ``req_in``
     - request skid buffer, grid check and slice decode, one lookup register
       stage per half of the spine, up to four requests outstanding, order
       FIFO of slice numbers
   * - ``ret_merge``
     - return registers from each half of the spine to the centre, return FIFO
       (16 words) with a bypass when empty, tagged grants to the slice at the
       head of the order FIFO, output register on ``ret_*`` with a one-word
       skid register behind it
   * - ``ring_node``
     - three-stage ring pass-through, register file, read data insertion
   * - ``cfg_cross``
     - ring to ``clk`` transfer of grid and sensor configuration
   * - ``stat_cross``
     - ``clk`` to ring transfer of pass state, drop count, active grid and
       sensor sample
   * - ``sensor_if``
     - two register stages from the sensor to ``sens_*``; configuration
       register to the sensor
   * - ``reset_sync``
     - one in each domain

Pass control
~~~~~~~~~~~~

A descriptor with begin waits until every earlier descriptor has retired in all
slices and no request is outstanding. Retirement is only known from the
slices' ``end_retired`` pulses, so when the present pass has not been closed
(state BINNING), ``pass_ctrl`` first broadcasts an empty descriptor with the end
flag and waits for its eight pulses. The flush descriptor is the waiting begin
descriptor with an empty row range (first row 1, last row 0) and the end flag
set. STATUS shows DRAIN during the flush, READY for one cycle and then CLEAR. It then loads the active grid from the
pending grid, pulses ``clear`` to every slice, counts 128 cycles plus the
broadcast latency with ``prim_ready`` low, and lets the begin descriptor
through. No idle level of a slice is ever sampled.

After reset, ``pass_ctrl`` starts in INIT and sets the ``clear`` register at
edge b + 3, the first edge out of reset, so the lists are empty before either
link is ready. The clear wait is 128 + 3 cycles, and ``prim_ready`` and
``req_ready`` rise at edge b + 135.

Slices take ``rst`` straight from the top's reset register and register it once
at their port, so slice flip-flops are reset from edge a + 4 to edge b + 3.

``req_ready`` falls at the edge at which a descriptor is taken in READY, and
is 0 while ``prim_in`` holds a descriptor or the state is not READY, and while
four requests are outstanding. A descriptor taken during
DRAIN is therefore started as soon as READY returns.

Descriptors with an empty candidate range are sent to the slices, when they
carry the end flag, as columns 63 to 0 and rows 31 to 0 (first above last),
which ``bin_walk`` treats as empty. The ``drop`` pulses pass a register in each
spine half and a sum register before the 16-bit saturating counter, which is
cleared in reset and when CLEAR is entered.

In DRAIN, ``pass_ctrl`` counts the eight ``end_retired`` pulses. A descriptor
taken during DRAIN waits in ``prim_in`` until READY.

Return ordering
~~~~~~~~~~~~~~~

``req_in`` pushes the slice number of each taken request into the order FIFO
(four entries). ``ret_merge`` grants only the slice at the FIFO's head, with
that slice's list tag, and keeps the grant while its return FIFO has room for
every word that can be in flight: the grant is kept while the FIFO's count
plus the words in the centre and skid registers is at most 8 (see `Return
FIFO`_). The FIFO is read into the output stage
only while the skid register is empty, so neither the grant nor the FIFO's
pointers depend on ``ret_ready`` (see `Return output stage`_).
When the head slice's last word reaches the centre, the FIFO entry is popped,
the slice's tag is toggled, and the next head is granted. A slice toggles its
own tag after sending a list's last word, so it never streams a second list on
the first list's grant. The slices of the west spine half are
``u_slice_0`` to ``u_slice_3`` and those of the east half ``u_slice_4`` to
``u_slice_7``. ``req_in`` holds one request register, since nothing behind it
stalls. Between two lists the return stream is idle for 5 cycles.

Render latency
~~~~~~~~~~~~~~

Counted from the edge at which a lone request is taken (edge 0) to the edge at
which the first word is taken, with ``ret_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - stage
   * - 0
     - ``req_in`` register; grant to the owning slice raised
   * - 1
     - lookup register in the spine half of the owning slice
   * - 2
     - slice lookup register
   * - 3
     - bin-table read issued
   * - 4
     - bank and mask read issued (the partial word skips this)
   * - 5
     - slice list output register
   * - 6
     - spine return register of that half
   * - 7
     - centre return register, FIFO bypass when empty
   * - 8
     - ``ret_*`` output register, loaded from the centre register through the
       FIFO bypass and the empty skid register
   * - 9
     - first word taken (limit 10)

Return output stage
~~~~~~~~~~~~~~~~~~~

The output stage is the ``ret_*`` register and a skid register of one word
behind it, both in the spine below the ``ret_*`` pins. A word is forwarded from
the return FIFO, or from the centre register when the FIFO is empty, whenever
the skid register is empty. The output register takes the skid register's
word if it holds one and the forwarded word otherwise, at every edge at which
it is empty or its word is taken. A forwarded word that the output register
can't take goes into the skid register, and the FIFO then waits until the
output register has taken it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - signal
     - depends on ``ret_ready``
   * - output register's load enable, ``ret_valid``, skid valid, skid
       register's load enable
     - yes
   * - ``last_taken`` to ``req_in``'s outstanding count and ``req_ready``
     - yes
   * - FIFO read, pointers and count, grants (which count the skid
       register's word), output register's data select
     - no

With ``ret_ready`` high the skid register stays empty and is not loaded, and
the stream moves one word a cycle. When ``ret_ready`` falls, the word in flight waits in the skid
register and the FIFO holds the rest. When ``ret_ready`` rises again, the
output register takes the skid word and the FIFO forwards again in the next
cycle, so the stream continues at one word a cycle with no idle cycle. The
order of the words and the cycles in which ``ret_valid`` is high at the port
are the same as with the output register alone, for any pattern of
``ret_ready``. ``last_taken`` counts from the port's transfer, so
``req_ready`` is unchanged too.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - job
   * - ``slice_in``
     - port registers, descriptor FIFO of 8, credit return
   * - ``bin_walk``
     - local column range of the descriptor, then the candidate bins in
       aligned 2 x 2 groups of local column and row, ``LANES`` bins a cycle
   * - ``bin_test``
     - ``LANES`` lanes; each compares the bin's x range with both eyes'
       boxes using three-operand carry-save compares against the disparity
   * - ``hit_pack``
     - compacts the lanes' hits in lane order into two hit queues, one per
       bin-table half, keeping submission order
   * - ``append_pipe`` (x2)
     - bin-table read, modify and write, one append a cycle, with the
       last-write bypass
   * - ``list_write``
     - bank writes, mask writes merged by row, mask write queues
   * - ``list_read``
     - render lookups in order: bin-table read, full words, partial word
       last; streams under the top's tagged grant
   * - ``table_clear``
     - empties both halves after ``clear``

``LANES`` is 6 (allowed 3 to 6). The plan's 4 lanes test one aligned 2 x 2
group a cycle, holding two bins of each half. The parameter was set to 6 at the
first synthesis because the slice came out at about half its planned size at
every lane count, and 6 lanes bring the total nearest the planned cell count
(runs/ holds the counts). Six lanes take the next six positions of the group
sequence each cycle, so a slice tests six bins and still appends two per cycle,
one per half. The binner tests 48 bins and appends 16 a cycle.

``bin_walk`` visits the aligned groups that a descriptor's candidate range
touches, column pairs inner and row pairs outer, and inside a group the
positions (even column, even row), (odd, even), (even, odd), (odd, odd) in that
order. It takes every position of each such group, in the range or not, and
only positions in the range can hit. The positions go ``LANES`` a cycle from
the first group's (even column, even row) position, so a descriptor touching g
groups takes ceil(4g / LANES) cycles when the hit queues have room, and one
whose range is empty in the slice takes one cycle. A cycle takes positions of
at most two groups, never of two descriptors. The hit queues hold eight hits
per half, and the test stage moves on only when both queues can take all of
its hits.

Bin halves and regions
~~~~~~~~~~~~~~~~~~~~~~

A bin (local column l, row r) belongs to half h = r[0] xor l[0]. Its bin-table
entry in that half is ``{r[4:0], l[2:1]}``. Its list region is numbered
``{r[R-1:1], l[C-4:0]}``, which is unique within the half, and is
L = 2^(13 - C - R) words long. Word w of the bin is word k = region * L + w of
the half. Banks 0 and 1 hold half 0 and banks 2 and 3 hold half 1:
word k of half h is bank 2h + k[0], address k[8:1]. The mask store keeps the
eight mask bits of word k of half h in row k[8:2], lane ``{k[1:0], h}``
(bits 8 * lane + 7 to 8 * lane).

Rows r and r + 1 (r even) of one local column are in opposite halves and have
equal region numbers, so when a primitive covers both they complete words in
step and their mask writes share one row and merge into a single write. The
plan numbered regions by bin-table entry instead; rows r and r + 1 then fall in
different mask rows, and a sweep of such primitives stalls appends behind the
single mask write port.

Bin-table entry
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [47:0]
     - partial word: three indices, slot 0 in [15:0]
   * - [53:48]
     - their masks, slot 0 in [49:48]; 00 is empty and slots fill in order
   * - [62:54]
     - full words written (0 to L)
   * - [63]
     - overflow flag

An append to a bin whose partial word holds three entries writes the full word
(the three and the new entry) to word ``count`` of its region, increments
``count`` and empties the partial word. When ``count`` equals L the partial
word still takes three entries; an append beyond that is dropped, sets the
overflow flag and pulses ``drop``.

Bin-table loop
~~~~~~~~~~~~~~

Each ``append_pipe`` has two stages. In the read stage it takes the head of its
hit queue and presents the entry's address to the read port every cycle until
the append moves on. In the modify stage it takes the read data or the bypass,
forms the new entry and writes it at the stage's end. The loop is one cycle:
an append to the same bin in the next cycle reads at the edge of the first
one's write.

The bypass is a register holding the address and data of the last table write
of the half. It is loaded at every write and invalidated by ``clear``. The
modify stage uses it whenever its address matches. This covers the append in
the next cycle and an append that stalls in the modify stage because its mask
queue is full: while it stalls nothing else writes the half, so the bypass
still holds the write that its read may have missed. A read and a write of one
address at the same edge never rely on the macro's order. While an append
stalls, the read port is given the modify stage's own address, so its entry is
read again, and the bypass covers the read that missed the previous write. The
bypass is loaded by append writes only and is invalid throughout a clear.

An append whose bin's partial word is full and whose region holds L words is
dropped. Since ``count`` never exceeds L and L is a power of two, the full
test is the single bit log2 L of ``count``, which keeps the loop short.

Mask writes
~~~~~~~~~~~

Bank writes pass one register per half after the modify stage, which keeps
the macro pins off the bin-table loop, and then go straight to the bank, since
each half writes at most one word a cycle to its own two banks. Mask writes go through a queue of four per half.
Each cycle ``list_write`` takes both heads: equal rows merge into one masked
write, different rows let half 0 go first. An append whose word completes
stalls in the modify stage while its half's queue is full. The stall uses the
queue's registered full flag, so a pop in the same cycle releases it one cycle
later.

End retirement
~~~~~~~~~~~~~~

An end descriptor travels through the slice with its candidate bins. When its
last group enters the hit queues, the slice sets an end-pending flag.
``end_retired`` pulses once the hit queues, both modify stages, the bank write
registers and the mask queues have drained. The top sends nothing after an end
descriptor until all eight pulses have arrived, so what drains is exactly the
end descriptor and everything before it.

Each eye's box is checked once per descriptor (x0 <= x1, and x0 - d1 <= x1 - d0
as a carry-save sum); an inverted box hits nothing, even where the other eye's
range covers the bin.

Render reads
~~~~~~~~~~~~

``list_read`` takes lookups in order from a queue of four. It reads the bin's
table entry, then reads each full word's bank and mask row, one word a cycle,
and finally forms the partial word from the entry. A bin with neither full
words nor partial entries returns one empty word. A lookup marked outside the
grid reads no table and returns one empty word with ``list_last`` at the same
latency. Reads are issued only while the output buffer's count plus the word
now arriving is below four. The list tag flips when a last word is loaded into
the list output register. The table is read every cycle while a lookup waits,
and bank and mask reads are issued for the partial word too, which costs some
macro power in READY only. Reads are issued only while
the output buffer (four words) has room, and words leave it under the tagged
grant.

Memories
--------

Seven macros per slice, 56 in the array:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - macro
     - instances
     - use
   * - ``fakeram_256x64``
     - ``u_bank_0`` .. ``u_bank_3``
     - list words, four indices each
   * - ``fakeregfile_128x64``
     - ``u_table_0``, ``u_table_1``
     - bin-table halves
   * - ``fakeregfile_128x64``
     - ``u_mask``
     - mask store, written under its bit mask

The wrappers are ``sram_bank`` (single port), ``sram_table`` (1R1W, full
writes) and ``sram_mask`` (1R1W, masked writes). The macros' Liberty views are
typical only, with a 218 ps clock-to-output and 50 ps setup and hold, so their
paths carry a 10% derate.

Register ring and crossings
---------------------------

The ring node registers each packet three times: input, register access and
output. Writes to the node's registers act in the second stage, and read data
is inserted there.

``cfg_cross`` carries GRID and SENSOR_CFG to the ``clk`` domain. The ring side
loads a holding register and toggles a request bit only while no transfer is
pending, that is while the synchronized acknowledge equals the request. The
``clk`` side captures the holding register when its synchronized copy of the
request changes, and returns the new value as acknowledge. The ring side sends
when a register is written, once after its reset, and while the ``clk`` side's
synchronized "want" level is 1; the ``clk`` side raises want during its reset
and lowers it at the first capture after. The holding register never changes
within two ring cycles of a toggle.

Both crossings follow one reset rule from release 1.8 on. The toggles of
both handshakes are defined by the ring domain's reset: the configuration
request is a ring flip-flop, and the status crossing's ``clk`` side (request,
quiet count and sticky alarm bit) sees the ring reset through a synchronizer
of its own. The receiving side's acknowledge is a plain copy of the
synchronized request in every cycle, in reset too.

The configuration's ``clk`` side captures only outside its own reset and
while it does not see the ring domain in reset, which it does through a
second synchronizer. While it sees that reset it holds the pending grid and
sensor configuration at their reset values, which are those of GRID and
SENSOR_CFG then, so a transfer begun before the ring reset, and the flip of
the request by that reset, are dropped. The ring side sends again once after
its reset. A reset of the ``clk`` side alone closes an open transfer without
taking it, and want asks for it again. The holding register is stable
whenever a capture can take it, because the ring side loads nothing until the
capture is acknowledged.

The status crossing's ``clk`` side is not reset by ``rst_n``, so snapshots go
on through a ``clk`` reset. The ring side then sees the ``clk`` domain's reset
values, and an alarm that the sensor's first register took before the reset
acted still reaches STATUS[9]. Once the ring domain has been reset, every
toggle has a known value whatever the order of the resets, so a four-state
simulation that applies both resets leaves no handshake unknown. With
``rst_n`` alone the status crossing's ``clk`` side stays unknown in such a
simulation, and on silicon it starts from whatever state it holds.

``stat_cross`` runs the same handshake the other way: the ``clk`` side loads a
snapshot of pass state, drop count, active grid, the latest sensor sample (from
the sensor's first register stage) and a sticky alarm bit (set by any alarm
cycle since the last snapshot) whenever no transfer is pending and it does not
see the ring domain in reset, and holds it for 31 ``clk`` cycles after each
toggle. The ring side clears its copies in its own reset, so STATUS[2:0],
DROP_COUNT, SENSOR and ACTIVE_GRID read 0 from then until the next snapshot
arrives. An alarm that sets STATUS[9] in the same ring cycle as a write of 1
to clear it wins.

Two known weaknesses follow from the reset rule. The ``clk`` side sees a ring
reset up to three ``clk`` cycles after it acts, so it can still take a
transfer begun before it, and the pending grid then holds the old value for
those cycles. An alarm that the sticky bit holds when the ``clk`` side starts
to see a ring reset, and one taken while it still sees it, is lost, as
STATUS[9] is cleared by that reset anyway.

Releases 1.5 to 1.7 have the rule before the reset crossings ECO (`Reset
crossings ECO`_): each side's toggle is cleared in its own domain's reset, the
configuration's ``clk`` side captures every change of the synchronized
request outside its own reset, and the status crossing loads no snapshot while
``rst_n`` acts and clears the sticky alarm bit in it.

Sensor
------

The sensor measures 20 x 15 um, has its pins on its south edge and blocks M1 to
M5. Its outputs are registered just south of its 3 um halo and again at the
south edge, so an alarm on its pin in cycle n is on ``sens_alarm`` in cycle
n + 2 and sampled outside at edge n + 3. Its Liberty gives a latest output time
of 150 ps and an earliest of 0 ps after ``clk``, so hold at the capture
registers is checked against an output that may change at once.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

With ``LANES`` at 6, ``bin_walk`` offers six positions a cycle, at least one
aligned 2 x 2 group. The group holds two bins of each half, and each
``append_pipe`` takes one append a cycle. A descriptor therefore passes a slice
in one cycle when its candidate bins there lie in one aligned group and it hits
at most one bin of each half, unless both halves complete words of different
mask rows in one cycle. The single mask write port then takes the two writes
one at a time. One-row boxes 16 columns wide, swept in order, meet this case
and reach 836 descriptors per 1,000 cycles (run function_first). The binner
tests up to 8 x 6 = 48 bins and appends up to 8 x 2 = 16 a cycle.

The workload run keeps every slice at this load. Its boxes start on even rows,
and the two-box descriptors span 16 columns starting at a multiple of 16, so
each slice's candidates lie in one aligned group.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - descriptor
     - bins tested per slice
     - hits per slice
     - hits per half
   * - both eyes overlapping, 8 columns by 2 rows
     - 1 x 2 = 2
     - 2 (mask 11)
     - 1
   * - eyes 12 columns apart, two 4-column boxes by 2 rows (16 columns)
     - 2 x 2 = 4
     - 2 (one eye's column in both rows)
     - 1

Rows r and r + 1 are in opposite halves, so each descriptor appends once in
each half of each slice, 16 appends in all. The 2,000 descriptors give 32,000
appends, 15.6 per bin on the 2,048 bins. A sweep that hits every bin once takes
2,048 / 16 = 128 descriptors, so in sweep order no bin gets more than
ceil(2,000 / 128) = 16 entries, within the 19 that a bin holds.

A bin completes a word at every fourth entry. In sweep order the bins of rows r
and r + 1 complete their words in the same cycle, and with equal region numbers
they complete the same word number k, so their mask writes share row k[8:2] and
merge. One mask write a cycle then carries both halves.

Bin-table loop budget
~~~~~~~~~~~~~~~~~~~~~

The loop runs from the table's read clock through the modify stage to the
same macro's write pins. The macro paths carry the 10% derate of their typical
views.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 909
   * - setup uncertainty
     - -27
   * - read clock to output, 218 x 1.1
     - -239.8
   * - write setup, 50 x 1.1
     - -55.0
   * - left for logic and wire
     - 587.2

The 587 ps hold the bypass address compare and select, the slot insert, the
count increment with its region-full compare, and the wire between the read
and write pins of one macro. The sign-off derate on these cells is taken from
the same 587 ps.

Render latency margin
~~~~~~~~~~~~~~~~~~~~~

A lone request's first word is taken at edge 9 (see `Render latency`_), one
edge inside the limit of 10. A request taken while another list streams gets
its lookup at once, so its first word waits only for the grant and return
delay, at most 8 idle cycles after the earlier list's last word.

Regions
~~~~~~~

A grid of 2^C x 2^R bins puts 2^(C-3) local columns in each slice and
2^(C-3) x 2^R / 2 = 2^(C+R-4) bins in each half. The half's 512 words give each
bin L = 512 / 2^(C+R-4) = 2^(13-C-R) words, and the partial word adds three
entries, so a bin holds 4L + 3 entries. The region numbers
``{r[R-1:1], l[C-4:0]}`` have C + R - 4 bits, and 2^(C+R-4) x L = 512 words
fill the half exactly.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - C + R
     - bins per half
     - L (words)
     - entries per bin
   * - 5
     - 2
     - 256
     - 1,027
   * - 6
     - 4
     - 128
     - 515
   * - 7
     - 8
     - 64
     - 259
   * - 8
     - 16
     - 32
     - 131
   * - 9
     - 32
     - 16
     - 67
   * - 10
     - 64
     - 8
     - 35
   * - 11
     - 128
     - 4
     - 19

The count field's 9 bits hold 0 to 256, the largest L. The 128 entries of a
bin-table half are enough for the largest grid.

Descriptor FIFO
~~~~~~~~~~~~~~~

A slice takes one descriptor a cycle only if its credits cover the credit
loop. Counting the registers that this chapter places on the loop:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - descriptor D and its credit
   * - 0
     - D enters the centre broadcast register, and the slice's credit
       counter falls by one
   * - 1
     - broadcast register of the slice's half
   * - 2
     - slice port register
   * - 3
     - written into the descriptor FIFO
   * - 4
     - taken by ``bin_walk`` at the earliest, ``desc_credit`` register set
   * - 5
     - the top's credit counter rises
   * - 6
     - the credit can be spent again

A credit is away for 6 cycles, so 6 credits keep one descriptor a cycle going.
A register on ``desc_credit``'s way back through the spine would make it 7. A
depth of 8 covers both, and the spare entries let a slice fall one or two
descriptors behind before the broadcast stops.

Return FIFO
~~~~~~~~~~~

When the top lowers a grant, the slice sees it only after the grant delay, and
the words already sent still pass the list output, spine and centre return
registers. A grant decision reaches the slice three edges after it is taken
(the grant register, the spine's grant register and the slice's own), so at
most 6 words follow a lowered grant into the FIFO, within the 8 that the
bound leaves. The next head is granted at the edge after the previous list's
last word enters the centre register.
The first 8 of the 16 words take those words after the grant falls. The other
8 keep ``ret_*`` busy while a grant raised again takes up to 8 cycles to bring
the next word, so after a stall the stream resumes at one word a cycle. The
grant counts a word in the skid register as if it were still in the FIFO,
so the FIFO's count and the grants follow the same cycles as with the output
register alone.

Macro area and power
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 30 25

   * - macro
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - 2,808.96
   * - ``fakeregfile_128x64``
     - 3
     - 8.36 x 33.60
     - 842.69
   * - slice
     - 7
     -
     - 3,651.65

That is 3,652 um2 of macros per slice and 29,213 um2 in the array. Their power
is taken as 4 x 1.8 + 3 x 1.2 = 10.8 mW per slice, 86.4 mW in the array.

Power recovery
~~~~~~~~~~~~~~

Sign-off's power figure is the workload run's activity (test ``workload``,
mode ``func``, typical corner) on the routed netlist, with zero cell delays,
so glitches are left out. Release 1.4's slice takes 12.468 mW, of which the
fixed memory figures are 10.8 mW. Of the 1.658 mW that is not memory, the
clock network takes 0.694 mW, the registers 0.787 mW, the logic 0.176 mW and
the hold buffers 0.002 mW. Leakage is 0.0045 mW in all. A register costs
1.36 uW when it is clocked every cycle, almost all of it the clock pin's
internal power, so the registers' figure follows how often each clock gate
is open. The top's own cells take 2.90 mW (0.92 clock network, 1.13
registers, 0.85 logic), and each slice counts with its own figure in the
block's 104.05 mW. The breakdowns are made by ``make power-breakdown-slice``
and ``make power-breakdown-top``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - recovery
     - acts on
     - expected saving, from the breakdown
     - margin spent
   * - render gate enable
     - ``list_read``'s 515 registers behind the render gate, open in 33% of
       the workload's cycles (0.43 uW a register) while a stalled read or a
       buffer waiting for its grant changes nothing; the gate now opens only
       in a cycle that changes a gated register
     - about 0.15 mW of registers and 0.05 mW of their branch's buffers per
       slice
     - none on data paths; the enable is formed from registers only, as
       before
   * - output buffer entry gates
     - the four 74-bit entries of ``list_read``'s output buffer, each now
       clocked only when it is written, from a gate of its own on ``clk``
     - about 0.03 mW per slice, and 296 hold multiplexers fewer
     - none; each enable is the buffer's push and write pointer
   * - skid register load
     - the top's 74-bit skid register, loaded in every streaming cycle
       (0.61 uW a register), now only when ``ret_ready`` is low under a valid
       word
     - about 0.04 mW at the top
     - ``ret_ready`` to the skid gate's enable, the same path that already
       reaches the output register's gate
   * - threshold voltage and drive
     - data-path cells outside the ports' cones and the clock network, moved
       to RVT and then to a smaller drive on the global routes where the
       setup slack through them stays at 60 ps or more at the slow corner
       (40 ps of the specification and 20 ps for the routes' estimate)
     - at most the leakage, 0.0045 mW per slice and 0.032 mW at the top
       (0.026 mW of it in 1,542 SLVT cells), and a little internal power
     - setup slack down to 60 ps on the changed cells, none on the ports'
       paths; hold only rises
   * - top clock balance
     - every buffer and clock gate of ``clk``'s register tree at the top
       (the 28 gates are ICGx2 and RVT in the RTL), from the root down, each
       given the size and threshold voltage that bring its registers' mean
       arrival nearest the mean of all the top's registers, on the global
       routes; the primitive input's two gates stay RVT and change only in
       size
     - the spread of ``clk`` at the top's registers, 39.4 ps at the slow
       corner in release 1.4, under the 25 ps of the clock plan; no power
       saving: the buffers grown for the balance took the top's clock
       network from 0.945 mW (run power_recovery, T4) to 1.040 mW in T7 and
       1.010 mW in T11
     - none planned: setup and hold are repaired on the global routes after
       the balance, as before

Together they are expected to take the slice near 12.25 mW and the block
near 102.0 mW. The slice's clock network keeps its cells, since each tree
variant tried for release 1.4 missed setup, hold or the slice's mean arrival;
at the top, only the clock balance changes the tree's cells.
Gating the 152 registers that are clocked every cycle (the slice's port
registers and its copies of the grid) would need an enable from the input
ports, which spends about 50 ps of the least input budget margin of 95.8 ps
against its floor of 60 ps, so they stay ungated. Gating each entry of the
descriptor FIFO saved a further 0.11 mW in a trial, but it removed 824 hold
multiplexers and left the placed slice at 54.5% against 55.5% at least, so
it was not kept.

Slice floorplan
~~~~~~~~~~~~~~~

The final cell area is expected at about 3,000 um2, synthesis area plus 8 to 24%
for scan, hold buffers on about 600 macro inputs, the clock tree and repair.
With the macros that is 3,000 + 3,652 = 6,652 um2, which at 56% needs
6,652 / 0.56 = 11,879 um2. The first floorplan of 118 x 101 um gives 11,918 um2
(55.8%), with an aspect ratio of 1.17. The slice has 215 signal pins (see the
interface chapter, Hardened slice), about one per 0.55 um of its 118 um north
edge.

Top floorplan
~~~~~~~~~~~~~

The slice's outline was set at RTL freeze from the routed slice (108.432 x
99.36 um), and the top follows from it.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - dimension
     - sum
     - um
   * - width
     - 4 slices x 108.432 + 3 channels x 8 + 2 edges x 4
     - 465.728
   * - height
     - 2 rows x 99.36 + spine 36 + 2 edges x 4
     - 242.72

The outline is 1.92:1 and 113,042 um2, within the goal of 119,000 um2. The
spine holds 465.7 x 36 = 16,766 um2, of which the sensor and its halo take
26 x 21 = 546 um2. The top's 7,000 synthesized cells and their repair take
about 2,200 um2, 14% of what is left, and the rest serves the broadcast and
return wires and their repeaters. Beside the sensor the spine keeps
(36 - 21) / 2 = 7.5 um on either side, 15 um in all, or 234 tracks of M6 at
its 64 nm pitch, for the wires that pass it.

The north ports carry 130 + 13 + 76 + 2 = 221 signals (primitive link, bin
request, return stream, ``clk`` and ``rst_n``). The 8 um centre channel holds
8 / 0.064 = 125 M7 tracks, so the buses spread over the middle slices on M7,
which no slice uses.

North links
~~~~~~~~~~~

``clk`` and ``rst_n`` enter above the centre channel and descend it without a
cell. The buses enter over the two middle north slices, the primitive link
over ``u_slice_3`` and the bin request and return stream over ``u_slice_6``,
each starting 1 um beyond the sensor's halo, where the spine keeps its whole
height. Each bus wire runs straight down on M7 from its pin over the slice to
the spine, and its register stands in the spine below. The centre channel
north of the spine has no rows and bars signal wires but ``clk`` and
``rst_n``, so no bus cell or wire can stand there.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - registers
     - place
     - inputs from pins, outputs to pins
   * - ``prim_in``: count, ``prim_ready``, head and spare (114 bits each),
       their clock gates
     - spine below ``u_slice_3``'s pins
     - ``prim_valid``, ``prim_data[113:0]`` in; ``prim_ready`` out
   * - ``req_in``: request register, outstanding count, ``req_ready``, order
       FIFO
     - spine below ``u_slice_6``'s pins
     - ``req_valid``, ``req_bin`` in; ``req_ready`` out
   * - ``ret_merge`` output stage: ``ret_*`` register, skid register, their
       clock gates and valid bits
     - spine below ``u_slice_6``'s pins
     - ``ret_ready`` in; ``ret_valid``, ``ret_data``, ``ret_last``,
       ``ret_overflow`` out
   * - ``ret_merge``: centre register, return FIFO, pointers and count, grants
     - spine, placed freely
     - none

``prim_data[127:114]`` are reserved and reach no cell. ``prim_valid`` and
``prim_ready`` take the primitive link's pins nearest the channel, and
``req_valid``, ``req_ready`` and ``ret_ready`` those of the other side, so the
path from ``prim_valid`` to ``req_ready`` crosses the spine beside the sensor
once, some 30 um. ``last_taken`` runs from the output stage to ``req_in``'s
count, both below ``u_slice_6``.

An M7 run is at most 103.4 um from the die edge to the spine plus about 8 um
across the spine to its register, 111 um. At the platform's M7 values
(12.5 ohm/um, 0.147 fF/um) that is 1.39 kohm and 16.3 fF, and its own delay
is R x C / 2 = 11 ps at every corner, since the extraction rules are the same
at both. The run's cost at a port is that delay plus the extra load on its
driver, whose delay the timing adds above the driving cell's delay into no
load.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run, 111 um of M7
     - slow corner
     - fast corner
   * - input: BUFx2 driving 17 fF instead of 1.4 fF, 20 ps slew
     - 81 - 30 = 51 ps
     - 38 - 17 = 21 ps
   * - input: wire
     - 12 ps
     - 11 ps
   * - input: total cost
     - 63 ps
     - 32 ps
   * - output: BUFx2 port buffer driving 26 fF (wire and 10 fF load)
     - 111 ps
     - 51 ps
   * - output: wire to the pin, R x (C / 2 + 10 fF)
     - 25 ps
     - 25 ps

At the slow corner the inputs then reach their spine registers 455 + 63 =
518 ps (``prim_*``), 364 + 63 = 427 ps (``req_*``) and 409 + 63 = 472 ps
(``ret_ready``) after the mean clock arrival, against 909 - 27 = 882 ps less
each register's setup time. The data bits keep some 300 ps. The logic behind
``prim_valid`` ends at the head and spare clock gates, whose clock comes some
40 ps ahead of the registers' and which need about 73 ps of setup, and with
18 ps of early derate on the gates' clock that leaves 882 - 518 - 40 - 73 -
18 = 233 ps for the skid buffer's count and the enables. ``req_ready`` keeps
about 300 ps after ``prim_valid``'s run. The outputs leave their registers
about 136 ps before their pins, against the 427 to 473 ps that the outside
leaves of the cycle.

Hold is checked at the fast corner against inputs that may change at the mean
clock arrival. The timing counts only the driving cell's added delay into the
run, 21 ps, and the wire's 11 ps, together 32 ps less 5%, or 30 ps after the
mean arrival. The capture register's clock may come half of the top's 25 ps
of skew after the mean, and the 5% late derate on about 215 ps of clock adds
11 ps, its hold time about 10 ps and the uncertainty 8 ps, 41 ps in all. An
input straight from its run into a register therefore misses hold by about
10 ps, and by more behind a late clock gate. Hold repair on the global routes
pads each such input with 15 to 30 ps of delay cells in the spine beside its
register, never north of it, since no row stands there. That costs the data
bits 30 to 60 ps of their 300 ps at the slow corner and ``prim_valid``'s
logic as much of its 233 ps. The outputs' hold is met by the registers'
clock-to-output and the port buffer, at least 36 ps, less 23 ps of skew and
derate, against the 8 ps uncertainty.

Top clock tree
~~~~~~~~~~~~~~

``clk`` enters at (232.848, 242.52) um on M7 and descends the centre channel
without a cell, since no row stands there, 103 um to the spine. Two roots
stand on the spine's north rows at the channel's mouth, above the sensor's
halo: the root of the register tree and the root of the slice branch. The
constraints drive every input from a BUFx2 outside the block, so that cell,
which is the chip's and stands nowhere in the layout, drives the descent's
15.1 fF of M7 and both roots' inputs. The edge reaches the roots about 50 ps
after the port with a slew of about 95 ps at the slow corner, and each root
takes about 60 ps.

The register tree is built by the tree builder from its root to the top's
2,720 registers on ``clk``, its 28 clock gates with the registers behind them,
and the sensor's clock pin. It uses BUFx4f, BUFx6f, BUFx8 and BUFx12f, LVT
from release 1.4 like every clock cell of both levels, and is balanced to a
15 ps limit with no skew on purpose, so that the port registers
stay at the mean arrival from which the port budgets count. Its wires are
routed on M4 to M7 and priced at M5's values. The eight slice clock pins are
off the clock net while it is built, because the builder would otherwise
balance them by their views' insertion delay inside the same tree.

The slice branch is placed by the flow's script. The slice pins stand in
facing pairs across the spine at x = 58.2, 174.6, 291.0 and 407.4 um, on the
south row's top edge and the north row's bottom edge, 36 um apart.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - level
     - cell
     - place
     - drives
   * - root
     - BUFx16f
     - beside the register tree's root
     - the two half buffers, 116 um each way along the spine and 14 um down
   * - half
     - BUFx16f
     - spine centre line, x = 116.4 and 349.2 um
     - four pin buffers, 58 um each way and 16 um across
   * - pin
     - BUFx3 to BUFx16f, sized for each slice
     - 2 um into the spine from each slice's clock pin
     - that pin alone (10.9 fF at the slow corner, 11.65 fF at the fast)

The last buffer drives only its pin, because four 10.9 fF pins on one half's
wires gave 36 ps more at the slow corner. Larger cells at the root and the
halves changed the slice pins' arrival by less than 4 ps, since the branch's
delay is mostly the slow edge from the descent and the wires.

The slice's own tree clocks its port registers 173.0 ps after an ideal edge
at its clock pin at the slow corner (the routed slice's timing), and later as
the edge's slew grows, by as much as the insertion delay of the slice's view
grows: 6.9 ps at a 20 ps slew and 12.3 ps at 40 ps. Each slice pin must lead
the mean arrival at the top's registers by that sum at its own slew, so that
both ends of every boundary path are clocked together. After the tree, the
script measures the means at the slow corner without derates and pads the
earlier side after its root, one buffer at a time, each sized from BUFx2 to
BUFx24 in either threshold voltage to bring the mean lead nearest, until it is within 4 ps. The pads go
after a root so that the load on the descent does not change. Each slice's
pin buffer then takes the size, from BUFx3 to BUFx16f in either threshold
voltage, that brings that slice nearest its own target, since the two halves' wires and the pins' near
and far places differ by some 13 ps. A mean lead more than 10 ps off stops
the flow.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure, routed, rise edges without derates, from a trial layout of
       this plan
     - slow
     - fast
   * - descent and root
     - 109 ps
     - 58 ps
   * - half stage, wire and cell
     - 76 to 81 ps
     - 40 to 43 ps
   * - pin stage, wire and cell
     - 49 to 57 ps
     - 26 to 30 ps
   * - slice pins, mean
     - about 248 ps
     - about 133 ps
   * - slew at the slice pins
     - about 28 ps
     - about 17 ps
   * - the top's registers, mean (slice pins plus the lead at that slew)
     - about 430 ps
     - about 215 ps
   * - spread at the top's registers
     - at most 25 ps
     - at most 15 ps

The top's registers therefore come about 17 ps later than in release 1.1
(412.7 ps), where the builder reached the slices in about 233 ps through one
root shared with the registers and gave them a lead of about 180 ps at the
slow corner. The latency is set by the unbuffered descent and the slow edge
it delivers, 109 ps to the root's output, by three stages along 175 um of
spine to the outer slices, and by the lead. Larger cells, a root shared with
the register tree, and the half buffers driving the pins directly all gave
later slice pins in trial layouts. Release 1.1 spread its registers over
49.6 ps; the balanced tree spreads them over about 19 ps.

The lead is exact at the slow corner only. At the fast corner the slice's
port registers come 99.0 ps after an ideal edge at its pin, about 104 ps at
the pins' slew, while the top's tree leads by about 215 - 133 = 82 ps, since
its buffers speed up more than the slice's wires and macros. The slices'
port registers are then clocked some 20 ps after the top's at the fast
corner, which takes that much from the hold of paths from the top into the
slices and adds it to those from the slices. In release 1.1 the builder had
balanced the slice pins by their views' insertion delay at the slow corner,
and the same mismatch was there. The budgets' least early margin at the fast
corner was +4.0 ps in release 1.1 and must stay at least that
(``make port-budgets``, both corners, all eight positions).

The top's repair cannot see the early side of the slice output budgets by
itself, because the slices' views give each output the delay of the slice's
own logic, long after the budget lets it change. After the repairs at global
route, each output's earliest change is therefore set to the budget, the
slice's port-register arrival at that corner after its clock pin, given back
the 5% early derate on the pin's clock and on that delay, and 4 ps earlier,
and each top register that a slice output then reaches too early gets one
delay cell before its data pin, sized to the shortfall at the slow corner.
Captures of ``end_retired``, ``desc_credit`` and ``drop`` sit on leaves
that come late against the mean behind one gate, so they need it most.

The sensor's clock pin is on the register tree, so its configuration input
and outputs are timed against the registers' mean arrival.

``ring_clk`` has its own tree from its west pin to its 246 registers, built by
the builder with the same options, about ten buffers and 216 ps at the slow
corner. In shift mode both clocks run at 10 ns on the same trees, so the
trees' skews are a few percent of the shift period.

Hold on the north inputs (North links) is summed at the new latency: the
input comes 30 ps after the mean arrival, and the capture clock can come half
of the 25 ps spread after the mean, 13 ps, plus 5% late derate on about
210 ps at the fast corner, 11 ps, a hold time of about 10 ps and the 8 ps
uncertainty, 42 ps in all. An input straight from its run into a register
still misses by about 12 ps before hold repair, as in release 1.1, and gets
the same padding.

Top scan chains
~~~~~~~~~~~~~~~

The block has 18 chains, one on each ``scan_in`` and ``scan_out`` pair. The
top's 2,966 flops are shared out so that no chain on ``clk`` is much longer
than another: 17 chains share the 25,976 flops on ``clk``, 1,528 each, and
chain 17 keeps the top's 246 ``ring_clk`` flops alone, since the shift
constraints relate neither clock to the other (design review, C7). Chain
2k + j enters slice k's chain j at its ``scan_in[j]`` pin, leaves it at its
``scan_out[j]`` pin and then passes a segment of the top's own ``clk`` flops
before it reaches ``scan_out[2k + j]``. A segment holds 74 flops behind
chain 0 of a slice (1,454 flops) and 75 behind chain 1 (1,453), and chain 16
keeps the other 1,528 of the top's 2,720 ``clk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 48

   * - chain
     - clock
     - flops
     - inverting
     - parts from ``scan_in`` to ``scan_out``
   * - 2k (k = 0 to 7)
     - ``clk``
     - 1,528
     - no
     - chain 0 of ``u_slice_k`` (1,454), then 74 top flops
   * - 2k + 1 (k = 0 to 7)
     - ``clk``
     - 1,528
     - no
     - chain 1 of ``u_slice_k`` (1,453), then 75 top flops
   * - 16
     - ``clk``
     - 1,528
     - no
     - 1,528 top flops
   * - 17
     - ``ring_clk``
     - 246
     - no
     - 246 top flops

Every scan flop shows its scan input inverted, so a chain inverts when it
holds an odd number of flops. Chain 1 of a slice inverts alone, and its
75-flop segment makes the whole chain even again. A pattern takes 1,528
shift cycles, against 2,720 when chain 16 held every top flop on ``clk``.
Release 1.6's alarm hold adds three flops to chain 16 (Alarm hold ECO), so
that the top holds 2,723 flops on ``clk``, chain 16 holds 1,531 and inverts,
and a pattern takes 1,531 shift cycles.
The table is kept as tests/cases/scan_chains_top.txt, against which the
scan shift simulation checks every chain's length, clock, inversion and
parts. A pattern generator also needs each flop's place in its chain, which
the layouts decide: the hand-off holds the chains in shift order as the
simulation traced them on the routed netlists, the top's with each slice
chain as one part and the slice's own.

The top's flops lie on the spine and in the centre channel between x = 87
and 378 um, most of them at the halves' middles and at the centre, and none
beside the outer slices (runs binner_clock_tree and binner_scan_balance).
Segments are therefore taken where the flops are, nearest each slice pin.
After the tree, chain 16 is first ordered over all 2,720 flops leaf by
leaf, in strips of 58.2 um from west to east and within a strip in the
tree's order, as before. Each segment is then cut out of that order as one
run of consecutive flops, so that its links are links of that order. Runs
lie strictly inside that order, so that chain 16 keeps the first and last
flops that the restitch chose, and are taken nearest first: of all runs of
the right length that overlap no run already taken, the one whose first flop
lies nearest its slice's ``scan_out`` pin goes to that slice chain, until
every slice chain has one. Chain 16 keeps the rest in the same order, joined
across each gap. A segment's first flop takes the slice pin's net, and its
last flop drives the chain's scan output port, whose buffers from the slice
pin are removed once they drive nothing. Chain 16's 1,528 flops span every
strip, so its load and unload still overlap.

A synchronizer's first stage never starts or ends a chain or a segment,
since at a chain's end it would take the scan input or drive the scan output
straight. A run whose first or last flop is such a stage is not taken, and
chain 16 keeps its ends as the restitch set them. A flop that drives a
functional output port on its own net never ends a segment, since the scan
output port can't join that net. Where the buffer that leads chain 16's last
flop to ``scan_out[16]`` also drives a functional output, the buffer stays
with that output and the scan output moves to the new last flop, as before.

Sixteen links now cross a slice's boundary outwards, from each slice's
``scan_out[j]`` pin to its segment's first flop. Each starts at the last flop
of the slice's chain, and the slice's budget lets the pin change as soon as
the slice's port registers are clocked, at their mean arrival. At the slow
corner the slice branch clocks those registers at the top registers' mean,
438.4 ps in release 1.2, and a capture flop may be clocked as late as
448.8 ps, plus 5% late derate on the 400 ps of the register tree below the
descent, 20 ps. With a hold time of at most 2 ps for SI, the 8 ps
uncertainty and the flow's 10 ps margin, the data must come 50 ps after the
budget lets it change. The hold on slice outputs after global route (Top
clock tree) takes the budget 5% early on the pin's clock and on the slice's
port arrival and 4 ps earlier, 23 ps more, so a link can need up to 73 ps at
the slow corner. At the fast corner the slices' port registers come about
20 ps after the top's mean, at about 237 ps, against a capture as late as
229 ps plus 10 ps of derate, so a link needs up to about 22 ps there. The
hold on slice outputs times the scan inputs among its endpoints and places
one delay cell a round before each one still reached too early, sized to the
shortfall at the slow corner, in up to three rounds, so each link gets one
to three cells. The slice's real output comes after its own clock to output
and wire (238 ps after its clock pin at the slow corner for ``scan_out[0]``,
against a port arrival of 173.0 ps; floorplan chapter, Port budgets), so
sign-off, which reads the slice's view, shows more margin on these links than
the budget check.

In shift mode the specification's budgets give every port of both levels
3.0 ns of the 10 ns period outside it. A link out of a slice therefore has
3.0 ns from the slice pin to its capture. A slice's ``scan_in[j]`` pin is fed
from its ``scan_in`` port through the top's wire alone, across as much as
364 um of the centre channel and the spine, and that wire falls outside both
levels' 3.0 ns, so the late side of those 16 paths can't be split between
the levels. It is judged across both levels by flat timing in shift mode,
where the slice's own side has 7.0 ns, and the port budget check judges their
early side only. In the flow's functional timing, which
leaves ``scan_en`` free, a link out of a slice has the top's side of an
output's budget, 500 - 27 = 473 ps, for at most 200 um of wire and its delay
cells, some 170 ps at the slow corner. Sign-off's functional mode holds
``scan_en`` at 0, where the scan inputs are not timed. The port budget check
judges every slice's scan pins in shift mode in all eight positions, with
the budgets of the slice's shift constraints, and its other pins in the
functional mode.

A segment's last flop drives its scan output port, at the middle of the
south edge, across at most 282 um of the spine and the centre channel. At
the slow corner the port's functional budget of 409 ps leaves
909 - 409 - 27 = 473 ps after the mean arrival for the flop's clock to
output and the buffered wire, some 170 ps. Its hold is met by the clock to
output and the wire alone. The scan outputs now differ from the RTL, where
they are 0, so the equivalence check and the netlist runs of the testbench
hold ``scan_en`` at 0 and leave every ``scan_out`` port out of the compare.
The testbench does not check ``scan_out``.

Hold is repaired on the global routes with a margin of 10 ps, the flow's
fast-corner hold on the routed top having come within 2 ps of sign-off's.
Links between leaves of one tree branch need no hold buffer, and those
between leaves whose paths part near the root need one where the capture
leaf comes later (Clock tree and scan review, C5). In release 1.2, 288 hold
buffers stood at the top, 275 on data paths and 13 ending only at scan
inputs (run binner_clock_tree). Cutting the runs adds up to 16 joins across
gaps in chain 16 and the 16 links out of the slices, each of which can take
one to three cells, so the limits are set at 50 hold buffers ending only at
scan inputs and 338 in all, release 1.2's count and 50 more.

Reset lengths
~~~~~~~~~~~~~

Edge a is the first edge at which the reset pin is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - ``rst_n``
     - ``ring_rst_n``
   * - a
     - first synchronizer flip-flop
     - first synchronizer flip-flop
   * - a + 1
     - second synchronizer flip-flop
     - second synchronizer flip-flop
   * - a + 2
     - reset register, clock gates forced open
     - reset register, clock gates forced open
   * - a + 3
     - every top flip-flop reset, slice port register takes ``rst``
     - every ring flip-flop reset
   * - a + 4
     - every slice flip-flop reset
     -

The minimum length holds the pin low until the reset has reached the last
flip-flop of its domain. For ``rst_n`` that is the slice's, one port register
deeper than the top's, so the pin is held for 4 ``clk`` cycles and edge b falls
no earlier than a + 4. Every flip-flop needs only one reset edge. The forced
clock gates give gated flip-flops that edge together with the others, and the
crossings need no transfer to finish inside the reset, because each side sets
its toggle equal to the synchronized copy of the other's and so restarts on its
own. The ring domain has no port register, so its last flip-flop is reset at
a + 3. Its minimum of 4 ``ring_clk`` cycles leaves one cycle spare and gives
the window stated in the interface chapter (section Resets).

Alarm path
~~~~~~~~~~

An alarm on the sensor's pin in the cycle after edge n is taken by the register
south of the halo at edge n + 1 and by the register at the south edge at edge
n + 2, which drives ``sens_alarm``. The power controller samples it at edge
n + 3, the limit of 3 cycles.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - leg
     - arithmetic
     - ps
   * - sensor pin to first register
     - 909 - 27 - 150, across the 3 um halo
     - 732
   * - first to second register
     - 909 - 27, for about 112 um down the centre channel
     - 882
   * - second register to ``sens_alarm``
     - 909 - 27 - 500
     - 382

The first register lies about (36 - 21) / 2 = 7.5 um above the spine's south
edge, so the middle leg runs 7.5 + 101 + 4 = 112.5 um to the die edge. Each
figure still has to pay for its registers' clock-to-output and setup and for
its wire. Hold at the first register is checked against the sensor's earliest
output time of 0 ps.

Alarm hold ECO
--------------

Release 1.6 changes one output of release 1.5's routed top by a functional
ECO. The power controller may sample ``sens_alarm`` on a clock slower than
``clk`` through a two-flop synchronizer, and a one-cycle pulse (0.909 ns) can
fall between two of its edges. The RTL, the scripts and the slices of release
1.5 are frozen: the change is a patch to a copy of the RTL, model and
testbench, and a script on release 1.5's routed top database.

Behaviour
~~~~~~~~~

``sens_alarm`` at edge k is the OR of release 1.5's ``sens_alarm`` at edges
k - 7 to k. A one-cycle alarm on the sensor's pin gives exactly eight cycles
high (7.27 ns, more than one 5.0 ns period of a 200 MHz receiver plus its
setup). A longer alarm keeps ``sens_alarm`` high while it lasts and for seven
cycles after. An alarm during the hold starts the eight cycles again. The
first rise keeps release 1.5's latency: an alarm on the pin in the cycle after
edge n is on ``sens_alarm`` after edge n + 2, two flip-flops from the pin.

A ``clk`` domain reset clears the hold, and ``sens_alarm`` is 0 after edges
a + 3 to b + 3, as the other ``sens_*`` outputs are. Edges up to the reset's
end do not count in the OR: ``alarm_near`` takes its last reset at edge
b + 2, so the pin's value in the cycle after edge b + 1 is dropped, and that
of the cycle after edge b + 2 is the first counted, on ``sens_alarm`` after
edges b + 4 to b + 11. ``ring_rst_n`` alone does not touch the hold. ``sens_droop``, ``sens_temp``, ``sens_temp_valid``, SENSOR, STATUS
and the sticky alarm keep release 1.5's behaviour, because they take the
register south of the halo, not the port register.

Logic
~~~~~

``sensor_if`` gains a three-bit count ``alarm_hold``. It is loaded with 7
when the register south of the halo (``alarm_near``) holds an alarm and
otherwise counts down to 0. The port register ``sens_alarm`` takes
``alarm_near`` OR (``alarm_hold`` not 0). An alarm taken by ``alarm_near`` at
edge j is on ``sens_alarm`` after edges j + 1 to j + 8, since the count is 7
after edge j + 1 and reaches 0 at edge j + 8. The reset clears the count.

Placement
~~~~~~~~~

``sens_alarm``'s port register stands at (202.1, 105.0) um in the spine's
lowest rows, west of the sensor's halo, and its port buffer at the foot of the
south centre channel (230.0, 4.1) um. The channel itself carries the other
``sens_*`` port registers and is not touched. The new cells (three scan
flip-flops and the count and OR logic, about ten gates after synthesis) go
beside the port register. The area from x = 192 to 214 um and y = 103.4 to
112 um holds 74 um2 of cells in 189 um2 (39%) and 93 um2 of filler and decap
cells in release 1.5, against about 5 um2 for the new cells. The script
starts from the routed database before fill, legalizes only the new cells
with every other cell locked, and then runs the flow's own fill step, which
fills the gaps around them. The frozen check does not count fill and decap
cells.

Connections
~~~~~~~~~~~

The new flip-flops' clock pins join the clock leaf net of ``sens_alarm``'s
register, which is a leaf of the register tree, so no tree cell is added or
moved. Their scan enable joins the buffered scan enable net of that register.
Every other input of the new logic is a net that the synthesized patch names
by register (``alarm_near``, the reset register, the new count); the script
takes each from the buffer or inverter tree of that register, choosing the
copy of the right polarity whose driver lies nearest.

Scan
~~~~

``sens_alarm`` is flip-flop 379 of chain 16 (``scan_in[16]``, top only,
``clk``, 1,528 flip-flops). The three count flip-flops are stitched between
``sens_alarm`` and its successor on the chain, ``u_stat_cross.hold[46]``.
The chain then holds 1,531 flip-flops, within the limit of 1,560. The count is
odd, so chain 16 becomes inverting. The ECO keeps its own chain table, which
gives that length and polarity, and the scan shift simulation runs on the
ECO's netlist against it.

Frozen table
~~~~~~~~~~~~

The ECO's sign-off configuration compares its layout with release 1.5's
routed top DEF and keeps ports, pins, pin order, outline, placement and the
clock tree. Its exceptions, each with its reason:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - except
     - reason
   * - the three ``alarm_hold`` flip-flops
     - added sinks of the clock tree on ``sens_alarm``'s clock leaf
   * - the gates of ``sens_alarm``'s old next-state logic
     - removed as dead once the new logic drives the register; placement
       counts a removed cell

Its goals are no start cell moved, at most 40 cells added, at most 5 removed,
at most 80 nets rerouted and at most 10 new hold buffers. The script counts
its hold buffers and fails above 10.

Timing
~~~~~~

The new paths run between flip-flops on one clock leaf a few micrometres
apart: the count to itself, ``alarm_near`` to the count, and the count to
``sens_alarm``. They are short for setup and need hold at the fast corner.
The leaf's three added sinks also delay its clock by about 1 ps, which
takes from the hold of its other registers, among them ``alarm_near``, whose
input comes from the sensor's pin with an earliest output time of 0 ps.
After routing, the script extracts the wires and times at the fast corner
alone, as sign-off does, the new flip-flops' data and scan inputs, the data
and scan inputs of every register on the leaf and the scan input of the
chain's next flip-flop. Each below 12 ps of slack, which already holds the
8 ps hold uncertainty, gets a delay cell of the kit (HB1xp67), and the
touched nets are routed again. ``sens_alarm``'s output net gains the first
count flip-flop's scan input in place of its old successor's, so its output
budget of 500 ps is timed again at both corners in the ECO's sign-off.

Sign-off
~~~~~~~~

The ECO's top is signed off in full with the top's limits: the testbench,
coverage and mutants on the patched RTL, equivalence with the patched top's
synthesized netlist and with the patched RTL, crossings, timing in both modes
at both corners, layout, DRC, LVS, power and drop. ``make signoff`` also runs
the project's scripts on it: flat timing, port budgets, both censuses, north
buses, the sensor record, the scan shift simulation through every chain and
the four-state reset check. The slices are unchanged and keep their own
sign-off.

1.2 GHz speed grade
-------------------

Release 1.7 adds a speed grade for a faster bin of the SoC: the same block
with ``clk`` at 0.833 ns (1.2 GHz). Its levels are ``bin_slice_1200`` and
``binner_1200``. The grade has release 1.6's function and release 1.5's
footprint, so the chip floorplan takes either grade unchanged, and it is
closed again from RTL to GDS at the shorter period. The 1.1 GHz levels stay
as they are, and the checkout still builds them byte for byte.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 1.1 GHz (releases 1.5 and 1.6)
     - 1.2 GHz grade
   * - ``clk`` period in ``func``
     - 909 ps
     - 833 ps
   * - ``ring_clk``, scan shift, uncertainty
     - 5.0 ns, 10 ns, 27 ps setup and 8 ps hold
     - the same
   * - primitive link, bin request, return stream, sensor outputs
     - 455, 364, 409, 500 ps
     - 417, 334, 375, 459 ps
   * - register ring, shift mode ports
     - 2.0 ns, 3.0 ns
     - the same
   * - memory power, per list bank and per 128x64 macro
     - 1.8 and 1.2 mW
     - 1.96 and 1.31 mW
   * - RTL
     - release 1.5's slices, release 1.5's top (1.6: with the alarm hold ECO;
       1.8: and the reset crossings ECO)
     - release 1.5's slice RTL; the top with the alarm hold patch applied,
       synthesized and laid out like any full build (1.8: with the reset
       crossings ECO on its routed top)
   * - outlines, pins, macro places, sensor, halo, grid, bumps
     - release 1.5's
     - the same, by the same scripts
   * - lanes, memories, pipeline depth, latency
     - release 1.5's
     - the same
   * - scan chains
     - release 1.5's; release 1.6's chain 16 holds 1,531 flops and inverts
     - release 1.6's

The grade is built in a copy of the checkout under the build folder. The
copy takes the alarm hold patch, the grade's functional constraints in place
of the 1.1 GHz ones and the grade's settings appended to each level's
settings; every script, floorplan and check is the 1.1 GHz one. A change of
RTL for the grade alone would be a second patch applied in the same copy,
cycle-exact against the locked model and testbench and the alarm hold
patch's testbench; none is planned.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's side of each budget is wire, buffers and one register stage in
the spine, so it keeps its time in picoseconds when the period shrinks. In
release 1.5's flat timing the latest slice input reached its pin 319.4 ps
after the mean clock arrival at the slow corner (``grid_cols_log2`` at
``u_slice_6``, 89.6 ps inside the 409 ps), and the latest slice output needed
384.7 ps from its pin to the spine register's setup (``list_valid`` at
``u_slice_3``, 115.3 ps inside the 500 ps). At 833 ps the slice's budgets
are therefore set to 400 ps in and 433 ps out:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports, 833 ps
     - delay in the slice's SDC
     - slice side
     - top side, release 1.5's delay
   * - inputs from the spine
     - 400 ps
     - 433 ps to the port register
     - 400 ps, 319.4 used
   * - outputs to the spine
     - 433 ps
     - 400 ps from the port register
     - 433 ps, 384.7 used
   * - every port in shift mode
     - 3,000 ps of 10,000
     -
     -

Both sides keep room. The top keeps about 80 ps on its inputs and 48 ps on
its outputs. The slice's inputs have 67 ps less than at 1.1 GHz (433 against
500 ps), which leaves about 159 ps of the 226 ps that the latest input had
at placement, and its outputs 9 ps less (400 against 409 ps), which leaves
about 164 ps of 173 ps. The top's scan ports in
``func`` take the slices' 400 ps. The budgeted view of the slice keeps its
rule with the new figures: a setup time of at least 833 - 27 - 400 - a ps on
each budgeted input and a delay of at least a + 400 - 27 ps on each budgeted
output, a being the slice's port arrival. The early margin at the fast
corner does not depend on the period and keeps its goal of 4 ps.

Clock trees
~~~~~~~~~~~

Both levels keep their tree structures. The slice's tree is balanced to
15 ps with its port registers within 30 ps of their mean, and its port
arrival is measured again from the grade's routed slice for the top's slice
branch. The top's registers keep the spread goal of 25 ps at the slow corner
in sign-off's measure, because the port budgets on both levels count from the
mean and assume a register within half of it. The mean itself is set by the
unbuffered descent, the slice branch and the slice's port arrival, about
368 ps at the slow corner and 195 ps at the fast corner in release 1.5; the
grade's goal is that mean plus the rise of the grade slice's own port
arrival, which the slice branch must lead by, and no more, because every
picosecond of clock at the fast corner costs 0.1 ps of hold on each north
input through the 5% derates on both clock paths.

The tree builder clusters the top's clock gates as sinks with every other
sink at their level, so a gate can hang on a buffer far from it while a
buffer of the same level stands beside it; in the grade's third layout six
of the return queue's 16 entry gates stood 60 to 73 um from their buffer and
5 to 30 um from two others, and their 444 registers came 13 to 27 ps after
the mean at the fast corner. Before the balance the grade's top therefore
moves each clock gate to the buffer of its own level nearest it, where that
is nearer than its own by more than 20 um (``CLOCK_GATE_PARENT_GAIN``). The
move changes which buffer drives a gate's clock pin and nothing else.

Hold
~~~~

Hold does not depend on the period. Both levels repair hold to 10 ps at
the fast corner. Release 1.5's top held 412 named hold buffers. Its census
shows 209 of them on the primitive inputs' skid and head registers and 67
on the return queue's entries, and its layout log the cause: the global
routes' own repair put in 265 hold buffers against the tree as the builder
left it, with 45.5 ps of spread, before the tree was balanced, and most of
those were not needed once it was. The grade's top therefore skips that
repair: the global routes' hook repairs slews and loads, balances the tree,
and only then repairs setup and hold. The round that pads the input ports
on the global routes, for the estimate's error on the north inputs' M7
wires, takes the north inputs alone, at 25 ps, and leaves the south scan
inputs at the stage's margin. After detailed routing the hold is timed on
extracted wires, and a buffer or delay cell on a path below 12 ps takes the
next slower threshold voltage of the same cell, which changes no wire. The
goal is at most 338 named hold buffers at the top and 560 in the slice.

Threshold voltages and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis and repair use LVT, RVT and SLVT, as at 1.1 GHz, and every clock
buffer is LVT. The power recovery on the global routes moves cells to RVT
and smaller drives where setup keeps 60 ps: at 1.1 GHz the specification's
40 ps goal and 20 ps for the routes' estimate. The grade keeps the 60 ps
floor. Its goal is 10 ps, so the floor leaves 30 ps more for the memories'
typical-only views, and the power estimate below is met at it. SLVT stays
under 35% of the placed cells at each level by the project's check; release
1.5 had 5.4% in the slice and 3.1% in the top.

The estimate scales release 1.5's dynamic power by 1.2 / 1.1. Leakage at the
typical corner is under 0.01 mW a slice and is left as it is.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - typical corner, mW
     - release 1.5
     - 1.2 GHz estimate
     - goal
   * - slice memories (fixed figures)
     - 10.80
     - 11.77
     -
   * - slice logic and clock
     - 1.42
     - 1.55
     -
   * - slice
     - 12.22
     - 13.32
     - at most 13.60
   * - block
     - 102.10
     - 111.3
     - at most 113.6

The drop grows with the current, some 9%: release 1.5's top drop of 1.15%
becomes about 1.25% against its share of 1.4%, and the sensor's supply pins
0.73% becomes about 0.80% against 1%. The grid is unchanged.

Expected worst paths
~~~~~~~~~~~~~~~~~~~~

At 833 ps every register path loses 76 ps against release 1.5. Release 1.5's
routed slice had 61.2 ps of setup at the slow corner in the flow's timing,
from the table macro's read to ``u_list_read``'s next word and from
``u_bin_test`` to ``u_hit_pack``'s storage, so it would read -14.8 ps
unchanged; its recovery had slowed every path above 60 ps, and those paths
regain their speed once the floor is 40 ps. The bin-table loop keeps
833 - 27 - 239.8 - 55.0 = 511.2 ps for its logic and wire, against 587.2 ps.
The top's worst register path, ``u_prim_in``'s head to ``u_range_calc``'s
first stage, had 45.8 ps and would read -30.2 ps. The sixteen links from the
top's ``scan_in`` ports into the slices, timed in ``func`` at 400 ps, had
+51.7 ps in release 1.6 with some 250 ps of delay cells from the input
hold round; without those cells they keep their margin at 833 ps. The north inputs lose 38 ps
of their own time at 417 ps: the data bits keep about 262 ps and
``prim_valid``'s logic about 195 ps. The sensor's outputs stay 150 ps after
``clk`` at its pins and meet ``alarm_near`` south of the halo in one cycle
(833 - 27 - 150 less the wire, about 640 ps), its configuration input keeps
its 90 ps setup and 20 ps hold against a register of the spine, and
``sens_alarm``'s port register, which had 100.7 ps of setup at 500 ps, has
about 100.7 - 76 + 41 = 65.7 ps at 459 ps. The alarm keeps its three cycles,
since no stage is added.

Footprint
~~~~~~~~~

Each grade configuration holds a [frozen] table whose start is release
1.5's routed DEF of that level and which keeps its ports, pins, pin order
and outline. The project's floorplan comparison (``make same-floorplan-1200``)
compares each grade level's routed DEF with release 1.5's: the die area and
rows, every macro's place and orientation, every pin's shape, layer and
place, and every supply stripe of the grid. The floorplan, pin, grid and blockage scripts are the 1.1 GHz ones,
which find their objects by query, so they draw the same footprint.

Reset crossings ECO
-------------------

Release 1.8 mends the reset rule of both crossings (`Register ring and
crossings`_) on both released tops that carry release 1.6's function: the
1.1 GHz top, on release 1.6's routed database, and ``binner_1200``, on the
grade's. The slices are not touched. As for the alarm hold, the RTL and its
bench change by a patch (eco/reset_crossings.patch, after the alarm hold's)
that make applies to a copy, and a script changes each routed top.

Logic
~~~~~

``cfg_cross`` gains a synchronizer of the ring domain's reset register on
the ``clk`` side. While it shows the reset, the pending grid and sensor
configuration take their reset values and no capture is made; ``want`` is
kept. ``stat_cross`` gains the same synchronizer, which in place of ``rst``
resets its request, quiet count and sticky alarm bit and stops loads, so
``rst`` no longer reaches the crossing. Four flip-flops are added, and the
next-state logic of 75 registers of the two crossings changes; 68 keep their
names and seven are renamed, since synthesis names their cell type after the
reset they no longer have.

Layout
~~~~~~

The script reads the routed top before fill and the patched top's
synthesized netlist. The registers to change are found by comparing each
register's fan-in cone, as cell functions down to register outputs and
ports, in the two synthesized netlists within the two crossings
(scripts/changed_registers.py). Each changed register's cone is built anew
from the patched netlist, meeting the routed top's own copy of each signal
nearest the register, and the old cone is removed. New flip-flops take the
clock leaf and scan enable of the changed register of their own clock whose
name is nearest theirs, and join a scan chain of that clock at its link
nearest that register. Where the new logic's loads on an existing net lie
more than 10 um from its driver, a BUFx2 beside the driver carries them,
so that the net's own paths keep their wire, and a new net with more than
12 loads (the status snapshot's load enable, 51) gets a BUFx12f at the mean
place of its loads. Only the new cells are legalized, the touched nets are
routed again, hold is checked on the extracted wires at every new and
changed data input, and the flow's fill, final report and GDS follow.
