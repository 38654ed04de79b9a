North buses over the middle slices
==================================

The plan has the north buses (``prim_data``, ``req_bin``, ``ret_data``,
``ret_valid``, ``ret_last``, ``ret_overflow``: 139 inputs and 75 outputs)
leave the centre channel's mouth on M7 over the middle north slices, so that
the channel holds only what must be buffered there. In run binner_routed all
of them ran down the centre channel, 994 tracks over the adjusted capacity on
806 gcell edges at global route.

The slices close M1 to M6 over their outline, and M7 runs only north to
south, so a wire that starts at a cell in the channel can reach the spine
only along the channel. A bus therefore passes over a slice only if nothing
between its pin and the spine is placed in the channel. Three layouts were
tried for that, each judged at placement and global route with the top's
flow at the new outline.

.. list-table::
   :header-rows: 1

   * - attempt
     - what was held where
     - result
   * - 1
     - ports unbuffered; the buses' first registers and last registers, with
       the logic to their ports, held to a 120 um region of the spine below
       the channel; the port nets kept from buffering
     - placed without congestion, but the global-route stage's repair of
       slews and loads had not finished after ten minutes; with it skipped,
       hold missed by up to 91.3 ps at the fast corner
       (``prim_data[12]`` to ``u_prim_in.spare[12]``), and freed for hold
       repair on the global routes the nets took 2,563 hold buffers before
       repair stopped at its limit
   * - 2
     - bus pins spread over the two middle north slices, clear of the
       channel; each bus port given a ``BUFx4`` in the spine under its pin
       at the floorplan, the net between pin and buffer kept from buffering
     - 392 tracks over capacity on 266 gcell edges at the channel's mouths;
       938 cells in the north channel, 237 of them from ``u_ret_merge``,
       whose read multiplexer follows the return queue's pointers into the
       north link region
   * - 3
     - as 2, with the return queue's 1,358 cells held to the spine region
       (120 um, then 200 um wide)
     - the spine's centre filled, and the configuration, status and sensor
       logic moved into the south channel: 759, then 1,439 nets had to leave
       it across 713 tracks, and placement's route check failed

The layout that was kept lets the port buffers and the north link logic sit
in the channel's top, below their pins, and the buses descend the channel.
With the edge bands left without rows (the drop fix in the top's outline
record) and the north link logic held to the channel, the global route's
overflow fell from 994 tracks to between 11 and 29 tracks in the runs at the
new outline. The buses
still do not pass over the slices, which stands as an open item: the return
queue's pointers sit at the north edge because ``ret_ready`` arrives 409 ps
into the cycle, and moving them would change the return path's pipeline, an
RTL change after freeze.
