Moorhen-BIN specification
=========================

Moorhen-BIN is the stereo visibility binner of the headset GPU's tiling front
end. In the binning pass it takes one primitive descriptor per cycle, finds the
bins of a merged grid of up to 2,048 bins that either eye's box touches, and
appends the primitive's index with a two-bit view mask to each such bin's list
in submission order. In the render pass the rasterizer requests a bin and
receives its list as 72-bit words. The block is built in ASAP7 at 1.1 GHz. It
is a top level, ``binner``, with eight identical hardened slices,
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
       head of the order FIFO, output register on ``ret_*``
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
flag and waits for its eight pulses. It then loads the active grid from the
pending grid, pulses ``clear`` to every slice, counts 128 cycles plus the
broadcast latency with ``prim_ready`` low, and lets the begin descriptor
through. No idle level of a slice is ever sampled.

In DRAIN, ``pass_ctrl`` counts the eight ``end_retired`` pulses. A descriptor
taken during DRAIN waits in ``prim_in`` until READY.

Return ordering
~~~~~~~~~~~~~~~

``req_in`` pushes the slice number of each taken request into the order FIFO
(four entries). ``ret_merge`` grants only the slice at the FIFO's head, with
that slice's list tag, and keeps the grant while its return FIFO has room for
every word that can be in flight (grant delay plus return delay, 8 words).
When the head slice's last word reaches the centre, the FIFO entry is popped,
the slice's tag is toggled, and the next head is granted. A slice toggles its
own tag after sending a list's last word, so it never streams a second list on
the first list's grant.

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
     - ``ret_*`` output register
   * - 9
     - first word taken (limit 10)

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

``LANES`` is 4 (allowed 3 to 6). With 4 lanes one aligned 2 x 2 group is
tested each cycle, holding two bins of each half, so a slice tests four bins
and appends two per cycle, and the binner tests 32 and appends 16.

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
address at the same edge never rely on the macro's order.

Mask writes
~~~~~~~~~~~

Bank writes go straight to the bank, since each half writes at most one word a
cycle to its own two banks. Mask writes go through a queue of four per half.
Each cycle ``list_write`` takes both heads: equal rows merge into one masked
write, different rows let half 0 go first. An append whose word completes
stalls in the modify stage while its half's queue is full.

End retirement
~~~~~~~~~~~~~~

An end descriptor travels through the slice with its candidate bins. When
``bin_walk`` has issued its last group, the slice marks the point in each hit
queue; ``end_retired`` pulses once both halves' appends up to that point have
written the table and their mask queues have drained.

Render reads
~~~~~~~~~~~~

``list_read`` takes lookups in order from a queue of four. It reads the bin's
table entry, then reads each full word's bank and mask row, one word a cycle,
and finally forms the partial word from the entry. A bin with neither full
words nor partial entries returns one empty word. Reads are issued only while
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
and lowers it at the first capture after. In reset each side sets its own
toggle equal to the synchronized copy of the other's, so a reset of one side
alone neither starts a false capture nor leaves a transfer hanging, and the
holding register never changes within two ring cycles of a toggle.

``stat_cross`` runs the same handshake the other way without pause: the
``clk`` side loads a snapshot of pass state, drop count, active grid, the
latest sensor sample and a sticky alarm bit (set by any alarm cycle since the
last snapshot) whenever no transfer is pending.

Sensor
------

The sensor measures 20 x 15 um, has its pins on its south edge and blocks M1 to
M5. Its outputs are registered just south of its 3 um halo and again at the
south edge, so an alarm on its pin in cycle n is on ``sens_alarm`` in cycle
n + 2 and sampled outside at edge n + 3. Its Liberty gives a latest output time
of 150 ps and an earliest of 0 ps after ``clk``, so hold at the capture
registers is checked against an output that may change at once.
