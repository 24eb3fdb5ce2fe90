Routing: north pins over the queue
==================================

The first global route of the top, with the north strip 150 um tall and the
clock, epoch and load pins in the middle of the north edge, did not converge.
Its last rounds read:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 56819 tracks on 15254 gcell edges, 9397 edges short of tracks.
   [INFO GRT-9038] Overflow: 15442 tracks on 8367 gcell edges, 5837 edges short of tracks.

The congestion report put the worst gcells in two places. The first was the
band between the queue's top edge and the die edge, 4.8 um high, where
``load_addr`` and ``load_data`` ran sideways (capacity 20, usage 39). The
second was the strip of rows under the queue, from y 842 to 864 um, where the
dispatcher, the load path and the queue's own pins met (capacity 20, usage 37).

Cause
-----

The queue stands against the north edge in the middle of the block and blocks
Metal1 to Metal4. Every pin placed above it, which was all of the controls,
the epoch pins and the load pins, could only leave along the edge. Under the
queue the 150 um strip left 27 um of rows for the logic that serves it.

Fix
---

The pin script now keeps the north pins off the queue: the controls and the
epoch pins stand west of it, the load pins east of it, and the scan pins of a
slice move east past them where they would meet. The north strip grew from
150 to 200 um, which leaves about 75 um of rows under the queue. The die is
1,041.36 um tall instead of 991.36 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global route overflow (tracks)
     - 15,442, not converging
     - 5,376 at the end of global route
   * - Detailed route violations
     - not reached
     - 0 after the 5th iteration
   * - Die (um)
     - 7,859.04 x 991.36
     - 7,859.04 x 1,041.36

The overflow left after global route was taken up by the detailed router
without a marker.
