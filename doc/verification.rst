Verification
============

The top testbench (``tb/crs_top_tb.sv``) is written from the interface
specification and runs eleven times, about 10 s together. The sign-off command
runs it on the RTL, on both netlists from three random starts and all ones,
with coverage and mutants, at both levels. The figures below are from the
recorded whole runs.

.. list-table::
   :header-rows: 1

   * - Measure
     - Top
     - Slice
   * - Lines covered
     - 100%
     - 100%
   * - Branches covered
     - 99.7%
     - 99.5%
   * - Mutants caught, all modules
     - 27 of 30 (90%)
     - 26 of 30 (87%)
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 18 of 20 (90%)

The one branch not reached is ``rtl/crs_slice_ring.sv`` line 142.

Surviving mutants
-----------------

Each survivor below was applied by hand to a copy of the RTL and run against
the testbench. None shows at the ports, for the reason given.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port-level test sees it
   * - ``crs_channel.sv`` 243, prefetch generation compare stuck at 1
     - A stale prefetch is granted no later than the cycle that frees the
       pending register and returns within four edges, while the next
       hypothesis needs six cycles to arrive (the slice's release register,
       the dispatcher's, the credit and three dispatch registers). The stale
       word always lands in an empty register.
   * - ``crs_channel.sv`` 305, prefetch generation bit 0 stuck at 1
     - The count then steps by two, but it holds one value from a
       hypothesis's arrival to its release, and a stale read in flight never
       sees that value again.
   * - ``crs_bank_arbiter.sv`` 50, a round-robin pointer bit stuck at 1
     - It lowers one channel's priority in some cycles. With one refill in
       flight a channel and a word needed about every 16 cycles, any order
       that grants every cycle keeps the wait within seven grants, inside
       the window's margin. The specification fixes only the class order.
   * - ``crs_bank.sv`` 153 and ``crs_channel.sv`` 466, a lost reset
     - The first is read only with its reset valid flag. The second clears in
       the four edges that the core reset takes to release.
   * - ``crs_channel.sv`` 120, ``!flush`` stuck at 1 in the commit judgement
     - It needs a flush and a commit in one cycle, which software cannot
       place, because a ring write reaches the core only within a bound.
   * - Clock-gate test enable stuck at 1; queue SRAM read enable stuck at 1
     - The first only stops clock gating (power). The second reads the queue
       SRAM in an idle cycle whose word nobody takes.
