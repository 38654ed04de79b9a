Interface
=========

This chapter gives what is seen at the ports of ``binner`` and of its hardened
slice ``bin_slice``, and at the registers of the register ring. It is complete
enough to write a testbench from. Cycle counts are edges of the port's clock.
An edge at which a signal is "sampled" is a rising edge of that clock.

Top-level ports
---------------

Every port of the ``clk`` domain is launched and sampled on the rising edge of
``clk``. Ring ports belong to ``ring_clk``. Outputs are driven straight from
registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``
     - in
     -
     - main clock, 0.909 ns (1.1 GHz); 10 ns in shift mode
   * - ``rst_n``
     - in
     - async
     - main reset, active low
   * - ``prim_valid``
     - in
     - clk
     - a descriptor is offered on ``prim_data``
   * - ``prim_ready``
     - out
     - clk
     - the binner takes the offered descriptor at this edge
   * - ``prim_data[127:0]``
     - in
     - clk
     - primitive descriptor, see `Descriptor`_
   * - ``req_valid``
     - in
     - clk
     - a bin request is offered on ``req_bin``
   * - ``req_ready``
     - out
     - clk
     - the binner takes the offered request at this edge
   * - ``req_bin[10:0]``
     - in
     - clk
     - ``{row[4:0], column[5:0]}`` of the requested bin
   * - ``ret_valid``
     - out
     - clk
     - a list word is on ``ret_data``
   * - ``ret_ready``
     - in
     - clk
     - the rasterizer takes the word at this edge
   * - ``ret_data[71:0]``
     - out
     - clk
     - list word, see `List words`_
   * - ``ret_last``
     - out
     - clk
     - this is the last word of the requested bin's list
   * - ``ret_overflow``
     - out
     - clk
     - with ``ret_last``: the bin dropped at least one append
   * - ``sens_droop[7:0]``
     - out
     - clk
     - droop code from the sensor, two cycles after its pin
   * - ``sens_alarm``
     - out
     - clk
     - droop alarm, two cycles after the sensor's pin
   * - ``sens_temp[9:0]``
     - out
     - clk
     - temperature code, two cycles after the sensor's pin
   * - ``sens_temp_valid``
     - out
     - clk
     - temperature code is valid
   * - ``ring_clk``
     - in
     -
     - register ring clock, 5.0 ns (200 MHz), asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``
     - in
     - ring_clk
     - ring packet from the west neighbour, sampled every ring edge
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr[15:0]``, ``ring_out_data[31:0]``
     - out
     - ring_clk
     - ring packet to the east neighbour
   * - ``scan_en``
     - in
     - static
     - scan shift enable; 0 in functional mode
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - shift
     - scan chains, see `Scan`_

Handshakes
~~~~~~~~~~

``prim``, ``req`` and ``ret`` are valid/ready links. A transfer happens at an
edge where both are 1. A source holds valid and data until the transfer. The
binner follows the same rule on ``ret``: once ``ret_valid`` is 1 it stays 1,
with ``ret_data``, ``ret_last`` and ``ret_overflow`` unchanged, until the word
is taken. ``prim_ready`` and ``req_ready`` are registers and do not depend on
``prim_valid`` or ``req_valid`` in the same cycle.

The primitive link sustains one descriptor per cycle while binning descriptors
of the shapes named in the specification (Throughput). The return stream
sustains one word per cycle within a list.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - meaning
   * - [15:0]
     - index
     - primitive index, appended to the lists
   * - [31:16], [47:32]
     - x0, y0
     - left-eye box minimum, signed 12.4 fixed point pixels
   * - [63:48], [79:64]
     - x1, y1
     - left-eye box maximum, inclusive
   * - [95:80], [111:96]
     - d0, d1
     - disparity interval, signed 12.4
   * - [112]
     - begin
     - starts a binning pass, which empties every list first
   * - [113]
     - end
     - closes the binning pass after this descriptor
   * - [127:114]
     - reserved
     - ignored

The right-eye box is x from x0 - d1 to x1 - d0 and y from y0 to y1, computed
without overflow (17-bit signed). With the active grid of 2^C columns and 2^R
rows of bins 2^B pixels wide, bin (c, r) covers x from c * 2^(B+4) to
(c + 1) * 2^(B+4) - 1 and y from r * 2^(B+4) to (r + 1) * 2^(B+4) - 1, in
1/16 pixel. The left eye hits the bin when x0 <= bin x max, x1 >= bin x min,
y0 <= bin y max and y1 >= bin y min. The right eye hits it under the same test
with x0 - d1 and x1 - d0 in place of x0 and x1. A box whose minimum exceeds its
maximum hits nothing. The view mask is ``{right hit, left hit}``, and a bin
whose mask is 00 gets nothing.

Each bin with a nonzero mask gets the pair (index, mask) appended to its list.
Within one list the pairs stand in the order in which the descriptors were
accepted. Lists of different bins are independent.

List words
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits of ``ret_data``
     - content
   * - [16i+15:16i], i = 0..3
     - index in slot i
   * - [65+2i:64+2i], i = 0..3
     - view mask of slot i; 00 marks an empty slot, whose index bits are 0

A request returns the bin's list as consecutive words, slot 0 first. Every word
but the last holds four entries. The last word holds one to four entries, and
its empty slots follow the full ones. A bin with an empty list returns exactly
one word with all slots empty. ``ret_last`` is 1 on the last word of each list
and ``ret_overflow`` is 1 on that word when the bin dropped an append in the
present pass (see `Overflow`_); both are 0 on other words. A request whose row
or column lies outside the active grid returns one empty word with
``ret_last``.

Bin requests
~~~~~~~~~~~~

Up to four requests can be outstanding. A request is outstanding from the edge
at which it is taken until the edge at which the last word of its list is
taken. Lists are returned in request order, each complete, with no word of
another list in between.

Latency: for a request offered at edge 0 with no other request outstanding,
``req_ready`` high and ``ret_ready`` high, the first word is taken at edge 9
(the limit is 10). The plan's pipeline is given in the specification. A request
taken while an earlier list is streaming gets its lookup at once. Its first
word follows the earlier list's last word after at most 8 idle cycles.

``req_ready`` is 0 in reset, during the initial table clear, from the edge at
which a descriptor is taken in READY until the binner is back in READY with
the primitive input buffer empty, and while four requests are outstanding. It
is 1 otherwise.

Pass rules
~~~~~~~~~~

The binner is in one of these states, which the ring's STATUS register shows.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - state
     - code
     - meaning
   * - INIT
     - 0
     - bin tables being cleared after reset; neither link is ready
   * - READY
     - 1
     - lists readable; bin requests are served, also while a descriptor
       taken in READY waits for them
   * - CLEAR
     - 2
     - a pass begins: every bin table is being emptied (128 cycles)
   * - BINNING
     - 3
     - descriptors are binned; bin requests wait
   * - DRAIN
     - 4
     - the end descriptor has left the primitive input buffer and is being
       retired

- After reset every list is empty.
- A descriptor taken in READY waits until no request is outstanding. A
  descriptor without begin then continues the present lists; one with begin
  starts a pass.
- A descriptor with begin, taken in any state, waits until every earlier
  descriptor has been appended in every slice and no request is outstanding.
  Then the pending grid becomes the active grid, every list is emptied, and the
  descriptor is binned on the new grid. When an earlier pass was not closed by
  an end descriptor, the binner closes it itself first, and STATUS shows
  DRAIN while it does.
- A descriptor with end is binned, and the pass is closed once its appends and
  every earlier one are complete. The binner then returns to READY and serves
  requests again.
- A descriptor may carry begin and end together.
- Descriptors whose boxes hit no bin are retired at the top. They still count
  for begin and end.

Overflow
~~~~~~~~

Each bin owns a region of its slice half's 512 list words. With C + R = n the
region is 2^(13-n) words long (4 words on the 64 x 32 grid), so a bin holds
4 * 2^(13-n) + 3 entries (19 on the 64 x 32 grid). An append to a full bin is
dropped. The bin's overflow flag is set, the drop counter (ring register
DROP_COUNT) counts it, and the list returns with ``ret_overflow`` on its last
word. Flags and the counter are cleared when a pass begins and by ``rst_n``.

Configuration
~~~~~~~~~~~~~

The grid is written over the ring (register GRID). A write with C outside 3..6,
R outside 2..5, B outside 3..6, C + B above 11 or R + B above 11 is refused. It
leaves GRID unchanged and sets the sticky error bit STATUS[8]. The written grid
is the pending grid. It becomes the active grid when a pass begins, so lists
are always read with the grid that they were written with. The sensor
configuration takes effect as soon as it reaches the ``clk`` domain, within 12
ring cycles of the ring edge that samples the write.

Register ring
-------------

A packet is ``valid``, ``write``, ``addr[15:0]`` and ``data[31:0]``. Every
packet sampled on ``ring_in_*`` at ring edge k is driven on ``ring_out_*`` from
edge k + 2 to edge k + 3, so the east neighbour samples it at edge k + 3. A
packet whose ``addr[15:8]`` differs from the node number (parameter
``RING_NODE``, default 8'h10) passes unchanged. A packet for the binner with
``write`` 1 updates the register and passes unchanged. One with ``write`` 0
passes with ``data`` replaced by the register's value. ``ring_out_valid`` is 0
in a cycle with no packet, and the other ``ring_out_*`` fields are then 0.
While ``ring_in_valid`` is 0 the other ``ring_in_*`` fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - addr[7:0]
     - register
     - access
     - fields
   * - 0x00
     - GRID
     - rw
     - [2:0] C, [6:4] R, [10:8] B; reset 0x0000_0556 (64 x 32 bins of 32 pixels)
   * - 0x01
     - SENSOR_CFG
     - rw
     - [5:0] sensor configuration; reset 0
   * - 0x02
     - STATUS
     - r, w1c
     - [2:0] pass state, [8] configuration error (sticky), [9] alarm seen
       (sticky); writing 1 to bit 8 or 9 clears it
   * - 0x03
     - DROP_COUNT
     - r
     - [15:0] appends dropped since the present pass began, saturating
   * - 0x04
     - SENSOR
     - r
     - [7:0] droop, [8] alarm, [25:16] temperature, [28] temperature valid,
       latest sample
   * - 0x05
     - ACTIVE_GRID
     - r
     - the active grid of the ``clk`` domain, coded as GRID
   * - others
     -
     - r
     - read as 0; writes are ignored

Bits that the table does not name read as 0 and are ignored on write. They do
not cause a GRID write to be refused.

A write to GRID or SENSOR_CFG takes effect in the register at the edge after
the packet is sampled, and a read packet sampled later returns the new value.
STATUS[2:0], DROP_COUNT, SENSOR and ACTIVE_GRID come from the ``clk`` domain
and are at most 16 ring cycles old at the ring edge that inserts the read
data, also while ``rst_n`` is low. After a ring reset they read 0 until the
first snapshot arrives. STATUS[9] is set by every alarm pulse at the sensor,
however short, within 16 ring cycles. Around ``rst_n`` an alarm on the pin in
the cycle after ``clk`` edge n counts when n <= a + 1 or n >= b + 2, which
includes every alarm that ``sens_alarm`` shows.

Resets
------

Each domain has its own reset, active low and asynchronous at its pin, and
synchronized in the domain by two flip-flops and a reset register. Edges below
count from the first edge of the domain's clock at which the reset pin is
sampled low (edge a) or high (edge b).

``rst_n`` (``clk`` domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Minimum length: low for 4 ``clk`` cycles, with ``clk`` running.
- After edge a + 3, ``prim_ready``, ``req_ready``, ``ret_valid``,
  ``ret_last``, ``ret_overflow``, ``ret_data`` and every ``sens_*`` output are
  0 until the reset ends. A transfer can still take place at edges a to a + 3
  included. Nothing taken before the reset survives it: descriptors, requests
  and lists are lost.
- After edge b + 3 the binner clears the bin tables (INIT), then raises
  ``prim_ready`` and ``req_ready``, no later than edge b + 160. Every list is
  then empty, the active and pending grids are GRID's reset value, and the
  ``clk`` domain requests the ring domain's configuration. The pending grid and
  the sensor configuration are the ring registers' values within 8 ring cycles
  after edge b, counted in ``ring_clk`` edges. This is before the links rise,
  and a begin taken when they rise uses that configuration.
- STATUS[2:0], DROP_COUNT, SENSOR and ACTIVE_GRID follow the ``clk``
  domain through the reset, under the age bound of the register ring: INIT,
  0, 0 and GRID's reset value once the reset has acted.
- Release 1.6: the reset clears the hold of ``sens_alarm``, which is 0 after
  edges a + 3 to b + 3. The alarm pin's value in the cycle after edge b + 1 is
  dropped, and that of the cycle after edge b + 2 is the first that counts:
  it is on ``sens_alarm`` after edges b + 4 to b + 11.
- The ring domain goes on: its registers, STATUS[8] and STATUS[9] are kept.

``ring_rst_n`` (ring domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Minimum length: low for 4 ``ring_clk`` cycles, with ``ring_clk`` running.
- Packets sampled at edges up to a pass as usual. Packets sampled at edges
  a + 1 to b + 2 are dropped: none of them leaves east. A write sampled at
  a + 1 or a + 2 can still reach its register and the ``clk`` domain before the
  reset acts at a + 3; the reset values then replace it in both. From edge a + 3
  until edge b + 5, ``ring_out_valid`` and the other ``ring_out_*`` outputs are
  0. The first packet after the reset that is served is one sampled at edge
  b + 3; it leaves at edge b + 5. Integration holds ring traffic from a + 1 to
  b + 2.
- GRID, SENSOR_CFG, STATUS[8] and STATUS[9] take their reset values. The
  pending grid and the sensor configuration follow them: they are the reset
  values from the fourth ``clk`` edge after ring edge a + 2 (on the sensor's
  ``cfg`` pins one ``clk`` edge later) until the ring domain's first send
  after the reset, which brings GRID's and SENSOR_CFG's values within 12 ring
  cycles after edge b + 3.
- An alarm within 16 ring cycles before edge a + 3, or before the fourth
  ``clk`` edge after edge b + 2, can be lost; STATUS[9] is cleared anyway.
- The ``clk`` domain goes on: lists, the active grid and passes in progress are
  kept, and so is the hold of ``sens_alarm`` in release 1.6.

Both resets may overlap in any way. A reset of either domain during a
configuration or status transfer leaves both domains consistent once the
resets end: no value is taken half old and half new, and the last value
written reaches the ``clk`` domain. After ``rst_n``, whatever its overlap with
``ring_rst_n``, the pending grid and the sensor configuration are GRID's and
SENSOR_CFG's present values (their reset values while ``ring_rst_n`` is low)
within the 8 ring cycles after edge b. After power-up both resets must be
applied, the ring reset for at least its minimum length.

The rules of this section are release 1.8's. In releases 1.5 to 1.7 the
status registers keep their last values while ``rst_n`` is low, STATUS[9]
misses an alarm taken after the last snapshot before ``rst_n`` acts, and
when both resets overlap the pending grid and the sensor configuration can
take values from before the ring reset, or unknown ones after power-up, until
``ring_rst_n`` ends (specification, Reset crossings ECO).

Sensor
------

The sensor ``droop_temp_sensor`` (instance ``u_sensor``) is clocked by ``clk``.
Its outputs change between 0 ps and 150 ps after ``clk`` at its pins. They are
registered twice, so a value on its pins in the cycle after edge n is on the
``sens_*`` ports after edge n + 2 and is sampled outside at edge n + 3. Its
``cfg[5:0]`` input is driven from a register loaded from SENSOR_CFG.

In release 1.6 ``sens_alarm`` is held. At edge k it is the OR of what
release 1.5's ``sens_alarm`` shows at edges k - 7 to k, so an alarm of one
cycle on the pin is on ``sens_alarm`` for exactly eight cycles, after edges
n + 2 to n + 9, a longer alarm keeps it high while it lasts and seven cycles
more, and an alarm during the hold starts the eight cycles again. The first
rise comes at the same edge as in release 1.5. ``sens_droop``, ``sens_temp``
and ``sens_temp_valid`` are not held, and SENSOR[8] and STATUS[9] are as in
release 1.5. In release 1.5 ``sens_alarm`` shows the pin two edges later,
as the other ``sens_*`` outputs do.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - pin
     - dir
     - meaning
   * - ``clk``
     - in
     - main clock
   * - ``cfg[5:0]``
     - in
     - configuration; 90 ps setup, 20 ps hold
   * - ``droop[7:0]``, ``alarm``
     - out
     - droop code and alarm
   * - ``temp[9:0]``, ``temp_valid``
     - out
     - temperature code and valid
   * - ``VDD``, ``VSS``
     - supply
     - own via stacks from the M8 and M9 grid; 2 mA

Scan
----

``scan_in[2k+j]`` enters chain j of slice k (k = 0..7, j = 0, 1), and
``scan_out[2k+j]`` leaves a segment of the top's own flops that follows that
slice chain. ``scan_in[17:16]`` and ``scan_out[17:16]`` are the top's own two
chains. Chains 0 to 16 each hold 1,528 flip-flops and chain 17 holds 246;
none inverts. In release 1.6 chain 16 holds 1,531 flip-flops, the three of
the alarm hold after ``sens_alarm``'s register, and inverts. In the RTL the
scan outputs are 0, and the chains are stitched after placement. Chains shift
on the rising edge of ``clk`` with ``scan_en`` at 1. The ``ring_clk`` domain's flip-flops sit on chain 17 alone, clocked by
``ring_clk``; every other chain is clocked by ``clk``.

A test loads a pattern by shifting 1,528 cycles (1,531 in release 1.6) with
``scan_en`` at 1, captures with ``scan_en`` at 0 and one or more rising
edges, and unloads while the next pattern is shifted in. ``scan_en`` is changed only while both
clocks are stopped low, at least one shift period (10 ns) before the next
rising edge of either, since neither mode times it. At the slow corner its
latest load, ``u_slice_5``'s ``scan_en`` pin with the slice's own tree
behind it, needs it about 1.35 ns before the edge (run
binner_scan_balance).

Arbitration and ordering
------------------------

Where two requests can meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - meeting
     - outcome
   * - two appends to one bin in consecutive cycles
     - the second sees the first's table write through the bypass; both are
       kept, in submission order
   * - an append stalled in the modify stage after a table write to its bin
     - the bypass holds the last write to the half until the next write, so
       the stalled append sees it
   * - both halves of a slice complete words for one mask row in one cycle
     - one merged masked write
   * - both halves complete words for different mask rows in one cycle
     - half 0's write goes first; half 1's waits in its queue (order within a
       half is kept)
   * - a descriptor and a bin request offered in the same cycle in READY
     - both are taken; the request is served, then the descriptor is binned
   * - a descriptor taken in READY and requests already outstanding
     - the descriptor waits until the last word of every outstanding list is
       taken
   * - a begin after descriptors still in the slices
     - waits until they are appended in every slice
   * - requests to the same slice, or to different slices
     - lists return in request order
   * - a GRID write while a pass is binning
     - becomes the pending grid; the active grid changes only when a pass
       begins
   * - ring writes to GRID or SENSOR_CFG in consecutive ring cycles
     - the last one wins in the ``clk`` domain; intermediate values may be
       skipped
   * - list bank read and write
     - never in one cycle: reads happen only in READY, writes only while
       binning

Hardened slice ``bin_slice``
----------------------------

Every slice port is registered inside the slice, except ``clk``, the tied
``slice_id`` and the scan ports. Every output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``clk``
     - in
     - main clock
   * - ``rst``
     - in
     - synchronous reset from the top, active high
   * - ``slice_id[2:0]``
     - in
     - slice number s, tied at the top; the slice owns every column c with
       c[2:0] = s, at local column c[5:3]
   * - ``grid_cols_log2[2:0]``, ``grid_rows_log2[2:0]``, ``grid_bin_log2[2:0]``
     - in
     - active grid C, R, B; change only in CLEAR
   * - ``clear``
     - in
     - one-cycle pulse: empty both bin-table halves (128 cycles)
   * - ``desc_valid``
     - in
     - a descriptor is broadcast this cycle
   * - ``desc_index[15:0]``
     - in
     - primitive index
   * - ``desc_x0[15:0]``, ``desc_x1[15:0]``, ``desc_d0[15:0]``, ``desc_d1[15:0]``
     - in
     - left-eye x range and disparity interval
   * - ``desc_col_first[5:0]``, ``desc_col_last[5:0]``
     - in
     - candidate global column range, clipped to the grid. It may be any
       range that holds every column that either box hits, and the slice
       tests each column in it against both boxes.
   * - ``desc_row_first[4:0]``, ``desc_row_last[4:0]``
     - in
     - candidate row range, exactly the rows that the boxes cover in y,
       clipped to the grid. The slice makes no y test.
   * - ``desc_end``
     - in
     - this descriptor closes the pass; may have an empty range
   * - ``desc_credit``
     - out
     - one-cycle pulse for each descriptor that leaves the slice's FIFO
   * - ``end_retired``
     - out
     - one-cycle pulse after an end descriptor's last table, bank and mask
       write
   * - ``drop[1:0]``
     - out
     - one-cycle pulse for each dropped append, per half
   * - ``lookup_valid``
     - in
     - a render lookup for this slice
   * - ``lookup_row[4:0]``, ``lookup_lcol[2:0]``
     - in
     - the bin's row and local column
   * - ``lookup_outside``
     - in
     - the bin lies outside the active grid: return one empty word
   * - ``ret_grant``, ``ret_grant_tag``
     - in
     - the slice may stream the list whose tag equals ``ret_grant_tag``
   * - ``list_valid``
     - out
     - a list word is driven this cycle
   * - ``list_data[71:0]``, ``list_last``, ``list_overflow``
     - out
     - list word, coded as on ``ret_*``
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan; outputs are 0 in the RTL

Descriptors use credits. The top holds one credit counter per slice, starting
at the slice FIFO's depth (8), takes one credit from every slice when it
broadcasts, and gets one back for each ``desc_credit`` pulse. At most four
lookups are outstanding in the whole binner, so a slice's lookup queue of four
never overflows. The top sends a lookup only after the ``end_retired`` pulse of
the last end descriptor, and a descriptor only when no lookup is queued and the
last list word has left the slice. It sends neither within 128 cycles after the
edge that samples ``clear``.

Return grants carry a one-bit list tag. Each slice's lists alternate between
tags 0 and 1, starting at 0 after reset. The top keeps the matching tag per
slice, and grants only the slice at the head of its order queue. A slice
loads a word into its list output register at edge E only when ``ret_grant``
sampled at edge E - 1 is 1 and ``ret_grant_tag`` sampled there equals its
present list's tag. It moves to the next tag after the list's last word, so a
grant level left over from one list never releases the next. The top lowers the
grant when its return FIFO could not hold the words in flight, and at most one
word follows the edge that samples the grant low.
