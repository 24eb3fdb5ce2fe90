Giske-CRS units
===============

This page gives the interfaces between the units inside a slice and inside the
top, with the cycle on which each signal acts. Port behaviour at the block's
edge is in the interface specification.

Read path
---------

A channel has two read slots: the refill slot serves its current window and the
prefetch slot its pending window. Each slot has at most one read that is not
stale in flight, and carries a 3-bit generation count. The refill count
advances at every swap. The prefetch count advances at every swap, drop, flush
and disable. A read is tagged with its slot's count when it is granted, and a
returned word whose tag differs from the slot's count is discarded. Three bits
cover the four clock edges that a read spends in flight.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Action
   * - t
     - channel
     - Drives ``refill_request`` (or ``prefetch_request``) with bank, word
       address and generation, from its registers.
   * - t
     - arbiter
     - Grants one request for its bank, combinationally: refills round-robin,
       then prefetches round-robin, then the buffered code write. The grant
       returns to the channel in the same cycle.
   * - t+1
     - bank
     - Address, enables and the read's tag (channel, slot, generation) stand
       in registers beside the SRAM pins.
   * - t+2
     - bank
     - The SRAM reads (clock to DOUT 6.45 ns at the slow corner).
   * - t+3
     - bank
     - DOUT and the tag stand in the DOUT register.
   * - t+4
     - crossbar, channel
     - The crossbar routes the word to its channel's return port for the slot,
       and the channel appends the word's chips to the window at this edge.

A channel requests a word for a window when the window's chips, with the word
in flight, leave at least 32 chips free. A returned word that arrives in the same
cycle counts. A swap withdraws an ungranted refill request, and a drop, flush
or disable withdraws an ungranted prefetch request, because the requests are
recomputed from the new state.

Channel
-------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - The channel gates its own clock while idle through the clock gate
       wrapper, whose test enable is ``scan_en``.
   * - ``enable``
     - in
     - ``CHANNEL_ENABLE`` bit of the channel, in the core domain.
   * - ``arrival``, ``arrival_entry[57:0]``
     - in
     - A hypothesis reaches the pending register (from the slice's dispatch
       input register).
   * - ``flush``
     - in
     - Drops the pending hypothesis, no count.
   * - ``commit``, ``commit_tag[7:0]``
     - in
     - Strobe in the commit cycle.
   * - ``last_tag_valid``, ``last_tag[7:0]``
     - in
     - Tag of the last strobe before this cycle, for the arrival check.
   * - ``pending_release``
     - out
     - One-cycle pulse: the pending register was freed.
   * - ``drop_not_full``, ``drop_late``, ``drop_disabled``
     - out
     - One-cycle pulses for the slice's counters.
   * - ``refill_request``, ``refill_bank[1:0]``, ``refill_address[8:0]``,
       ``refill_generation[2:0]``
     - out
     - Refill read request.
   * - ``refill_grant``
     - in
     - Same cycle.
   * - ``refill_return``, ``refill_return_generation[2:0]``,
       ``refill_return_word[31:0]``
     - in
     - Word returned to the refill slot.
   * - ``prefetch_*``
     - both
     - The same for the prefetch slot.
   * - ``sample_data[15:0]``, ``sample_valid``
     - out
     - Registered. These flip-flops drive the slice's replica ports.
   * - ``active``, ``pending``, ``busy``
     - out
     - Current hypothesis running; pending hypothesis held; either, or a
       read in flight.
   * - ``slot_busy[15:0]``
     - out
     - Bank and slot bits of the current and pending hypotheses.

The channel's pipeline after the commit cycle: cycle 6 forms the four sample
phases and selects chips, cycle 7 interpolates, cycle 8 is the output register.
The channel checks by assertion that its current window holds the chips that
the cycle's four samples need.

Bank
----

``crs_bank`` holds the 512x32 SRAM wrapper, the address and tag registers, the
DOUT register, the one-entry code write buffer and the BIST collar. In BIST
mode the collar drives the SRAM's BIST port, and a read marked for compare sets
the sticky fail flag when the DOUT register differs from the expected word.
The functional enables stay low while ``bist_en`` is high and for one cycle
around each of its changes. ``A_DLY`` is tied to 1 and ``A_BM`` to all ones.

Ring nodes
----------

``crs_ring_node`` handles frames in the ring clock domain: it delays every byte
by one cycle, decodes the header, replaces the data bytes of a read addressed to
it with ``read_data`` (sampled at the header), and gives a write's index and data
as a one-cycle pulse after the fifth byte. ``crs_slice_ring`` and
``crs_top_ring`` hold the registers. Control bits cross to the core through
two-stage synchronizers (quasi-static levels) or a toggle synchronizer
(pulses). Status crosses to the ring domain as a snapshot that the core
reloads each time a toggle from the ring side arrives, and that the ring side
takes once the answering toggle has passed its own synchronizer.

In test mode the ring flip-flops run on the group's core clock through the
clock mux wrapper, and ``ring_rst_n`` comes straight from the port.
