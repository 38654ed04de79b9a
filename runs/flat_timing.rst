Flat timing of both levels
==========================

The routed top and the rebuilt slice were timed as one design with
``make flat-timing`` and ``make port-budgets``, in OpenSTA's ``sta``, after
both levels' whole sign-off runs. The top's final netlist and its extracted
parasitics at the slow and fast corners came from the top's run, and the
slice's from the slice's run, which passed. The slice's parasitics were read
once for each of ``u_slice_0`` to ``u_slice_7``. Cells were timed by the
kit's SS and FF views of all three threshold voltages, the memories by their
single views with the slice's 10% derate, and the sensor by its SS and FF
views. The top's constraints for each mode were read with the tree built, the
clocks propagated and the 5% derates, and its port budgets counted from the
mean clock arrival at its own registers, as at its sign-off.

The top's sign-off read the GDS of the same rebuilt slice, so the pair is
the one that both checks require. The top's run itself failed only on its
static drop check.

Setup and hold
--------------

Every endpoint of the flat design is met in both modes at both corners, with
no negative slack anywhere.

.. list-table::
   :header-rows: 1

   * - corner and mode
     - setup WNS
     - hold WNS
     - TNS
     - result
   * - slow, func
     - +4.7
     - +14.3
     - 0
     - pass
   * - slow, shift
     - +6,351.3
     - +14.3
     - 0
     - pass
   * - fast, func
     - +190.6
     - +1.4
     - 0
     - pass
   * - fast, shift
     - +6,670.3
     - +1.4
     - 0
     - pass

The table below sorts each endpoint's worst path by where it starts and ends.
Paths through a top port count as the top's own. No path runs from one slice
to another.

.. list-table::
   :header-rows: 1

   * - paths (func)
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - within the top
     - +4.7
     - +14.3
     - +190.6
     - +1.4
   * - top registers into a slice
     - +162.1
     - +215.9
     - +515.7
     - +89.6
   * - slice registers out to the top
     - +164.9
     - +125.2
     - +516.6
     - +53.1
   * - top ports into a slice (scan)
     - +48.6
     - +169.0
     - +233.2
     - +80.7
   * - slice registers to top ports (scan)
     - +97.3
     - +235.0
     - +263.6
     - +119.5
   * - within a slice
     - +50.2
     - +41.2
     - +317.3
     - +16.3

The latest path into a slice runs from the spine's descriptor register
``u_bcast_pipe.g_half[0].index[10]`` to ``u_slice_0``'s port register
``u_slice_in.port_data[10]``. The latest path out of a slice runs from
``u_slice_0/u_list_read.list_valid`` through the return multiplexer to
``u_ret_merge.g_half[0].word[61]``. At the fast corner the closest hold check
across the boundary is from ``u_slice_1/u_list_read.list_data[51]`` to
``u_ret_merge.g_half[0].word[51]``, and the closest one in the design is the
top's own, from ``u_bcast_pipe.half_rows_log2[5]`` to the scan input of
``u_bcast_pipe.g_half[0].x0[0]``. The latest path of the top is a port path,
``prim_data[62]`` to ``u_prim_in.head[62]``.

Comparison with each level's sign-off
-------------------------------------

Inside the slices the flat figures equal the slice's own sign-off to within
0.1 ps: +50.2 ps of setup at the slow corner against +50.1, and +16.3 ps of
hold at the fast corner against +16.3, so the slice loses nothing in place.

The top's own paths give its sign-off's figures to 0.1 ps in every corner and
mode, +4.7 ps of setup and +14.3 ps of hold at the slow corner and +190.6 ps
and +1.4 ps at the fast corner, where its sign-off timed the slices by their
Liberty views. The worst paths lie within the top in both analyses, and flat
the paths between the top's registers and the slices' keep at least 162.1 ps
of setup and 53.1 ps of hold, so the slices' views hide no path that is worse
in place. Hold inside the slices came out no worse flat than alone.

Clock arrival
-------------

The slices' registers are clocked close to the top's at both corners. At the
slow corner the top's registers have a mean arrival of 449.8 ps, and each
slice's registers lie within 55.2 ps of each other, with means 2.7 to 17.4 ps
earlier than the top's. ``u_slice_4`` and ``u_slice_6`` are the earliest, by
16.6 and 17.4 ps at the slow corner and 15.8 and 16.5 ps at the fast corner.

Port budgets
------------

The port budget check fails at the slow corner and passes at the fast corner.
Margins are in ps, the worst over each slice's pins, counted from the mean
clock arrival at that slice's 206 port registers, which lie 6.5 ps after the
mean of all its registers at the slow corner and within 10.9 ps of the top's
mean.

.. list-table::
   :header-rows: 1

   * - slice
     - slow, late
     - slow, early
     - fast, late
     - fast, early
   * - ``u_slice_0``
     - -74.9 (``desc_index[3]``)
     - +51.3
     - +135.5
     - +29.0
   * - ``u_slice_1``
     - -30.9 (``lookup_lcol[1]``)
     - +44.4
     - +176.7
     - +23.5
   * - ``u_slice_2``
     - -73.9 (``desc_index[3]``)
     - +46.7
     - +132.8
     - +26.6
   * - ``u_slice_3``
     - -22.8 (``lookup_lcol[0]``)
     - +49.3
     - +168.9
     - +25.8
   * - ``u_slice_4``
     - -68.1 (``desc_d0[14]``)
     - +63.7
     - +161.9
     - +22.0
   * - ``u_slice_5``
     - -3.9 (``lookup_outside``)
     - +130.8
     - +205.7
     - +62.1
   * - ``u_slice_6``
     - -67.8 (``desc_d0[14]``)
     - +60.0
     - +164.2
     - +21.2
   * - ``u_slice_7``
     - -4.4 (``list_valid``)
     - +76.4
     - +204.2
     - +40.7

.. list-table::
   :header-rows: 1

   * - pin group
     - slow, late
     - slow, early
     - fast, late
     - fast, early
   * - ``desc_*``
     - -74.9
     - +88.1
     - +164.0
     - +40.3
   * - ``lookup_*``
     - -62.3
     - +154.8
     - +161.9
     - +76.4
   * - ``grid_*``
     - -58.3
     - +86.8
     - +171.1
     - +46.2
   * - ``clear``
     - -68.2
     - +130.1
     - +167.2
     - +67.2
   * - ``rst``
     - -54.8
     - +154.1
     - +132.8
     - +97.8
   * - ``list_*``
     - -22.3
     - +44.4
     - +221.3
     - +21.2
   * - ``ret_grant*``
     - +92.0
     - +142.6
     - +256.2
     - +74.8
   * - ``desc_credit``, ``end_retired``, ``drop``
     - +106.8
     - +63.3
     - +303.1
     - +27.0

The descriptor, lookup, grid, clear and reset inputs miss their 409 ps at the
slow corner, by up to 74.9 ps, while the return grants keep 92.0 ps, and the
list outputs miss their 500 ps by up to 22.3 ps. The flat paths
through the same pins still meet setup by more than 160 ps, because the
slice's side uses far less than its share. The worst input shows where the
top's side goes. ``u_bcast_pipe.g_half[0].index[3]`` sits behind the spine
half's clock gate and is clocked at 511 ps late, 58 ps after the slice's
port registers' mean of 453.5 ps, of which the 5% late derate accounts for
about 24 ps. Its clock-to-output takes 97 ps, and an inverter and seven
buffers left by repair, among them an ``HB1xp67``, take 319 ps to the slice's
pin. The floorplan chapter's estimate for the same wire was 143 ps with a
single ``BUFx4``. The list outputs lose their margin in the same way on the
way back, through the slice's output buffer, four repair buffers, the return
multiplexer and three hold buffers. At the fast corner every margin holds, the least being
21.2 ps of early margin at ``u_slice_6/list_data[64]``.

Failure demonstrations
----------------------

Flat timing failed on a copy of the top's slow parasitics with the net from
``u_slice_5``'s ``list_valid`` pin scaled up 300 times, at -279.9 ps of setup
and -12,234 ps of TNS in the functional mode. The port budget check passed
with every budget loosened by 100 ps, and failed with every budget tightened
by 300 ps, at -374.9 ps late and -255.6 ps early.

What was not checked
--------------------

Not checked here: the typical corner, the port budgets of the shift mode,
crosstalk, whose coupling the extraction grounds, and the slices' scan ports,
whose timing is left to the flat paths.
