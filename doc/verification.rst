Verification
============

The top testbench (``tb/crs_top_tb.sv``) is written from the interface
specification. It runs twelve times, once for each run below, in about 12 s
together, and you pick a run with ``+test=NAME``. The sign-off command runs it
on the RTL, on both netlists from three random starts and all ones, with
coverage and mutants, at both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Six blocks of hypotheses on every channel. It gives the sample rate,
       the starved cycles and the epoch latency as figures.
   * - ``reset_core``
     - A core reset in mid-traffic, then a transfer in the first cycle with
       ``load_ready`` high.
   * - ``reset_ring``
     - A ring reset that cuts a frame in mid-traffic, then a frame in the
       first ring cycle after it.
   * - ``wrap``
     - Start phases on the short last word of each code.
   * - ``swap``
     - Prefetches against refills, reads across swaps, and drops and flushes
       with prefetches in flight.
   * - ``order``
     - Code loads followed at once by hypotheses that read them, and every
       channel rotated over every bank and slot.
   * - ``late``
     - Late tags, a tag that never comes, hypotheses that reach their
       channels around their own strobe, strobes in consecutive cycles and
       every tag distance.
   * - ``bist_pass``
     - BIST on good macros, then loads and traffic.
   * - ``bist_fail``
     - BIST with faults injected into nine of the 17 macros.
   * - ``bist_traffic``
     - BIST starts refused in mid-traffic and with one slice busy, then a run
       with the other eight macros faulty and loads held back.
   * - ``ring_load``
     - Every register, ``CHANNEL_ENABLE``, the counters, back-pressure and a
       full queue.
   * - ``flush_commit``
     - A flush that reaches the channels one or two cycles before a commit,
       in the same cycle, or one or two cycles after it.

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
     - 29 of 30 (97%)
     - 26 of 30 (87%)
   * - Mutants caught, control logic
     - 19 of 20 (95%)
     - 18 of 20 (90%)

The figures are from the whole sign-off runs of both levels on the final
layouts (``signoff run signoff/crs_top.toml --record`` and the same for the
slice), with all twelve runs of the bench; the top's whole run drew the same
scores as ``make bench-top`` (96.7% and 95%). The one branch not reached is
``rtl/crs_slice_ring.sv`` line 142.

Flush against commit
--------------------

A flush and a commit may reach a channel in the same cycle, and the flush
must then win. The pending hypothesis is dropped without a count, and the
current one still ends at the strobe. A ring write cannot be placed on a
chosen core cycle, so ``flush_commit`` places the strobe against the flush
instead. Each of its 20 phases gives every channel a current hypothesis and a
full pending one, which the strobe would swap in (the strobe's tag), drop as
late (one tag behind) or keep (one tag ahead). The bench then writes
``CONTROL.flush`` and samples the strobe a set number of core edges after the
ring edge that raises the flush request. The strobe steps over five edges,
from two cycles before the flush reaches the channels to two cycles after it,
and the request is placed in each quarter of a core period.

In every phase the current hypotheses must end at the strobe, and
``DROP_NOT_FULL`` must not count. A pending hypothesis may swap in, and
``DROP_LATE`` may count, only in the phases whose commit comes first. For each
quarter the bench reports whether the commit one edge before the flush swapped
and the commit with it did not, which shows at the ports that the two met in
one cycle. It fails if no quarter shows this.

The meeting edge follows from the depths of the two paths. The flush acts at
the channels on the seventh core edge after the ring edge that raises its
request, and a strobe on the fourth edge after the one that samples it. The
specification only bounds these depths, so if you change the ring node, the
command crossing, the dispatcher or the slice registers, you must move
``MEET_EDGES`` or ``REQUEST_RING_EDGES`` in the bench with them.

The mutant with ``!flush`` stuck at 1 in the commit judgement of
``crs_channel.sv`` passes the other eleven runs, and ``flush_commit`` fails on
it in both simulators. The top's mutant check now catches it.

Surviving mutants
-----------------

Each survivor below was applied by hand to a copy of the RTL and run against
the testbench. None shows at the ports, for the reason given. The top's run
named above left two of them, the queue SRAM's read enable and
``crs_channel.sv`` line 306. The others come from the recorded whole runs,
whose draws differed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port-level test sees it
   * - ``crs_channel.sv`` 244, prefetch generation compare stuck at 1
     - A stale prefetch is granted no later than the cycle that frees the
       pending register and returns within four edges, while the next
       hypothesis needs six cycles to arrive (the slice's release register,
       the dispatcher's, the credit and three dispatch registers). The stale
       word always lands in an empty register.
   * - ``crs_channel.sv`` 306, prefetch generation bit 0 stuck at 1
     - The count then steps by two, but it holds one value from a
       hypothesis's arrival to its release, and a stale read in flight never
       sees that value again.
   * - ``crs_bank_arbiter.sv`` 50, a round-robin pointer bit stuck at 1
     - It lowers one channel's priority in some cycles. With one refill in
       flight a channel and a word needed about every 16 cycles, any order
       that grants every cycle keeps the wait within seven grants, inside
       the window's margin. The specification fixes only the class order.
   * - ``crs_bank.sv`` 153 and ``crs_channel.sv`` 467, a lost reset
     - The first is read only with its reset valid flag. The second clears in
       the four edges that the core reset takes to release.
   * - Clock-gate test enable stuck at 1; queue SRAM read enable stuck at 1
     - The first only stops clock gating (power). The second reads the queue
       SRAM in an idle cycle whose word nobody takes.

BIST campaign
-------------

``make bist-campaign`` runs memory BIST through the ring on the final netlists
of both levels, once for each case file in ``tests/cases/bist/``. A case
plants stuck bits through the functional ports (a code word for a bank, the
low half of a queue entry for the queue) and writes out the ``BIST_RESULT``
flags that it expects, and the run passes only if the flags read back equal
them exactly and ``STATUS.passed`` agrees. The queue's entry is flushed before
BIST starts, since BIST is refused while the queue holds one.

.. list-table::
   :header-rows: 1

   * - Case
     - Plants
     - Expected flags
   * - ``clean``
     - none
     - ``00000``
   * - ``slice0_bank1_bit0_sa1``
     - slice 0 bank 1, bit 0 stuck at 1
     - ``00002``
   * - ``slice1_bank3_bit31_sa0``
     - slice 1 bank 3, bit 31 stuck at 0
     - ``00080``
   * - ``slice2_bank0_bit16_sa0``
     - slice 2 bank 0, bit 16 stuck at 0
     - ``00100``
   * - ``slice3_bank2_bit5_sa1``
     - slice 3 bank 2, bit 5 stuck at 1
     - ``04000``
   * - ``queue_bit47_sa0``
     - queue, bit 47 stuck at 0
     - ``10000``
   * - ``multi_each_slice_queue``
     - one bank in each slice and the queue, both stuck values
     - ``12418``
   * - ``multi_slice2_banks_queue``
     - all four banks of slice 2 and the queue
     - ``10f00``

Bit ``4S + B`` of the flags is bank ``B`` of slice ``S``, and bit 16 the
queue. ``make bist-campaign-selftest`` runs two cases whose flags are wrong on
purpose (a planted macro left out, a flag expected for a macro not planted),
and passes only if the testbench fails both.

Workload on the final netlists
------------------------------

``make workload-sim`` runs the testbench's ``workload`` run on the final
netlists of both levels in the four-state simulator and holds its figures to
the specification: at least 128 samples per cycle, no starved cycle and an
epoch latency of at most 15 cycles. A recorded run with starved cycles must
fail it (``make workload-sim-selftest``).
