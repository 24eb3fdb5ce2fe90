Verification
============

The top testbench (``tb/crs_top_tb.sv``) is written from the interface
specification. It is built for one release, which the define ``CRS_RELEASE``
in the bench entry of each design file names (``"2.0"``). It runs twelve
times, once for each run below, in about 6 s together, and you pick a run with
``+test=NAME``. The sign-off command runs it on the RTL, on both netlists from
three random starts and all ones, with coverage and mutants, at both levels,
with the core clock at the design files' 7.692 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Six blocks of hypotheses on every channel. It gives the sample rate,
       the starved cycles and the epoch latency as figures.
   * - ``reset_core``
     - A core reset in mid-traffic, then a transfer in the first cycle with
       ``load_ready`` high. Then a core reset in test mode with both clocks
       stopped, and a block on the codes loaded before it.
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
     - Every register, ``REVISION`` against the release table,
       ``CHANNEL_ENABLE``, the counters, back-pressure and a full queue.
   * - ``flush_commit``
     - A flush that reaches the channels one or two cycles before a commit,
       in the same cycle, or one or two cycles after it.

.. list-table::
   :header-rows: 1

   * - Measure
     - Top, release 1.3
     - Top, this run
     - Slice, release 1.3
     - Slice, this run
   * - Lines covered
     - 100%
     - 100%
     - 100%
     - 100%
   * - Branches covered
     - 99.73%
     - 99.73%
     - 99.50%
     - 99.50%
   * - Mutants caught, all modules
     - 93.3%
     - 93.3%, 28 of 30
     - 90.0%
     - 93.3%, 28 of 30
   * - Mutants caught, control logic
     - 95%
     - 90.0%, 18 of 20
     - 90.0%
     - 90.0%, 18 of 20

The top's figures are from ``make test SIGNOFF_JOBS=4`` (the reference model,
then ``--only lock,design,bench,coverage,mutants`` at the top and ``--only
lock,design,bench`` at the slice), and the slice's from ``signoff run
signoff/crs_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/signoff/slice_bench``, both on the sources of commit ``0ba3cb8``, whose
queue forms its level one cycle ahead. The lock is not compared in a work
tree. The release 1.3 figures are those of its record. The one branch not
reached is ``rtl/crs_slice_ring.sv`` line 142, at both levels.

The top's control figure is below release 1.3's. Its two new survivors (8 and
112) come from the grade and not from the queue. Each is caught by the locked
testbench at 8.511 ns or with release 1.3's ``REVISION``, and missed at 7.692 ns
with release 2.0's (Surviving mutants).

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

Release table
-------------

``REVISION`` depends on the release, so the testbench holds a table of
releases, written from the rule in the interface specification (Register
ring). Releases 1.0, 1.1 and 1.2 have no register, and 1.3 and 2.0
have the values that the specification gives. The release that
``CRS_RELEASE`` names selects a row. A release that the table does not hold,
or no define at all, fails the run before it starts, with a ``BENCH FAIL``
line that names it.

Run ``ring_load`` reads ``REVISION`` at all five nodes (index 7 at the top, 6
at the slices), writes its complement and reads it again. Every read must have
bits 31:16 zero, bits 7:0 zero on a release that makes new base layers, and
the table's value. A read that comes back with the frame's own data is
reported as a missing register. On a release without the register, the loop
that reads every index without a register starts at the ``REVISION`` index, so
a register found there fails the run. To test another release, add its row to
the table and name it in both design files.

``make bench-release-selftest`` runs ``ring_load`` in the four-state simulator
at 7.692 ns on the RTL, and on copies of it under ``build/bench/release`` with
one deliberate bug each, made by the patches in ``tests/cases/revision``. The
patches apply with ``--fuzz=0``, so an RTL change that moves their lines stops
the self-test. A failing case passes only if its own report comes from every
node named, and no other ``BENCH FAIL`` line appears besides the allowed ones
and the run's summary.

.. list-table::
   :header-rows: 1

   * - Target
     - RTL
     - Release
     - Report that it must give
   * - ``bench-release-pass``
     - as merged
     - 2.0
     - ``BENCH PASS``
   * - ``bench-release-wrong-value``
     - base layers 0x21 (``wrong_value.patch``)
     - 2.0
     - ``read 00002100`` against the table's value at every node, before
       and after the write
   * - ``bench-release-missing``
     - no register (``missing_register.patch``)
     - 2.0
     - ``is missing`` at every node
   * - ``bench-release-unknown``
     - as merged
     - 9.9
     - ``release 9.9 is not in the REVISION table``, and nothing else
   * - ``bench-release-high-bits``
     - bit 16 set at the top (``high_bits.patch``)
     - 2.0
     - ``bits 31:16 are not zero`` at the top, with its value mismatch
   * - ``bench-release-previous``
     - as merged
     - 1.3
     - ``read 00002000`` against the table's value at every node
   * - ``bench-release-metal``
     - metal revision 0x01 (``metal_revision.patch``)
     - 2.0
     - ``bits 7:0 are not zero`` at every node, with the value mismatches
   * - ``bench-release-before``
     - as merged
     - 1.2
     - ``read of no register`` at index 7 of the top and 6 of every slice

The self-test's lines from its run on the sources of commit ``0ba3cb8``
(``build/bench/release/*.log``):

.. code-block:: text

   bench: run ring_load, clock period 7.692 ns, 32 channels
   bench-release-selftest: PASS, release 2.0 passed on the merged RTL
   BENCH FAIL cycle 9055: REVISION after a write (node 0 register 7) read 00002100, expected 00002000 for release 2.0
   bench-release-selftest: PASS, wrong_value failed with its own report alone
   BENCH FAIL cycle 9055: REVISION after a write (node 0 register 7) is missing: the read returned its own data, and release 2.0 has the register
   bench-release-selftest: PASS, missing_register failed with its own report alone
   BENCH FAIL cycle 0: release 9.9 is not in the REVISION table
   bench-release-selftest: PASS, unknown_release failed with its own report alone
   BENCH FAIL cycle 8878: REVISION (node 0 register 7) read 00012000: bits 31:16 are not zero
   bench-release-selftest: PASS, high_bits failed with its own report alone
   BENCH FAIL cycle 9112: REVISION (node 1 register 6) read 00002000, expected 00001201 for release 1.3
   bench-release-selftest: PASS, previous_release failed with its own report alone
   BENCH FAIL cycle 9112: REVISION (node 1 register 6) read 00002001: bits 7:0 are not zero on release 2.0, which makes new base layers
   bench-release-selftest: PASS, metal_revision failed with its own report alone
   BENCH FAIL cycle 6361: read of no register 7 in node 0 returned 00002000
   bench-release-selftest: PASS, before_revision failed with its own report alone

Core reset in test mode
-----------------------

The interface specification lets a core reset act with no clock edge, and
makes ``test_mode`` a static strap. Run ``reset_core`` therefore ends with a
core reset in test mode that keeps to both. The testbench's clock generators
can stop: a stopped clock finishes its high phase and stays low, and it starts
again with a whole low phase, so no short pulse is made. With every channel
running a hypothesis, the bench does the following:

#. It stops ``clk`` and ``ring_clk`` low and raises ``test_mode`` 40 ns later.
#. It asserts ``rst_n`` and, 20 ns later (the test-mode reset bound in the
   constraints), checks before any clock edge that ``replica_valid`` and
   ``replica_data`` read 0 and ``load_ready`` is low.
#. It releases ``rst_n`` and, 20 ns later, gives one capture pulse of ``clk``
   at the functional period, after which the same ports must still be idle.
#. It lowers ``test_mode`` with the clocks stopped and starts them 40 ns
   later.

From the first edge the bench's per-edge check expects the replica port idle,
and ``load_ready`` must stay low for 6 edges after the first edge that sees
``rst_n`` high. A register check then reads ``CONTROL.run`` and
``CHANNEL_ENABLE`` kept and the counters, ``LAST_TAG`` and ``BANK_LOADED``
cleared, and a block of hypotheses on the codes loaded before the reset runs
and drains. The run grew from 35,221 to 37,538 cycles, and it passes in both
simulators. The sign-off command's gate-level check ran the merged bench on
release 1.3's changed netlists, as the change stage rebuilt them in the clean
clone of commit ``a8f08d4`` (``signoff/crs_slice_eco.toml`` and
``signoff/crs_top_eco.toml``, ``--only gatesim``): 24 of 24 items passed at
each level, every run from three random starts and from all ones on the
synthesized and the final netlist.

The capture pulse is what shows a register that keeps its value through a
reset that no edge sees. Slice mutant 29 takes the reset off ``sample_valid``
in channel 0 of slice 0. In functional mode it cannot show, because the
synchronizer and the slice's reset pipeline hold the reset for at least two
edges with the channel's clock gate open. After the release in test mode the
capture edge takes the stale valid into the output alignment register. With
the reset taken off ``sample_valid`` in every channel of a copy of the RTL,
the run fails there:

.. code-block:: text

   bench: capture pulse at core edge 33592
   BENCH FAIL cycle 33592: after the capture pulse that follows the release: replica_valid fffff7ff, expected 0

The check before the first edge was seen to fail on a copy of the RTL whose
output alignment registers reset only on the clock (``always_ff @(posedge
clk)``), in a run with the simulator's error limit raised. That copy fails
earlier too, at the functional reset, where the bench reads the port at the
first edge after the reset is asserted.

.. code-block:: text

   BENCH FAIL cycle 33591: in test mode before any clock edge: replica_valid fffff7ff, expected 0
   BENCH FAIL cycle 33591: in test mode before any clock edge: replica_data not 0

Surviving mutants
-----------------

The runs named above left mutants 8, 24, 93 and 112 at the top, and 26, 31, 92
and 104 at the slice. Mutant 17 of the top, a survivor of release 1.3, was
proved equivalent in this run. Mutant 22 of the slice (``crs_bank.sv`` 153) was
proved equivalent too, and it survives when its proof is cut off (Slice mutant
figure between runs). Mutant 29 of the slice (``crs_channel.sv`` 467,
``sample_valid`` never reset) is caught by ``reset_core``. The survivors of
the earlier draws were applied by hand to a copy of the RTL and run against
the testbench. The reasons for 92 and 104 come from reading the RTL.

Top mutants 8 and 112 were caught in release 1.3's run and are new survivors.
Mutant 8 was run in the sign-off's compiled testbench with ``+signoff_mutant=8``.
``reset_core`` fails on it at 8.511 ns (``DROP_LATE (node 4 register 2) read
00000000, expected 00000008``) and passes at 7.692 ns. Mutant 112 was applied
by hand to slice 2's node (node 3) in a copy of the RTL. ``ring_load`` passes
on it at 7.692 ns, and fails on the same copy with release 1.3's ``REVISION``
(``CHANNEL_ENABLE (node 3 register 0) read 000000fe, expected 000000ff``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port-level test sees it
   * - ``crs_channel.sv`` 244, prefetch generation compare stuck at 1 (slice
       31)
     - A stale prefetch is granted no later than the cycle that frees the
       pending register and returns within four edges, while the next
       hypothesis needs six cycles to arrive (the slice's release register,
       the dispatcher's, the credit and three dispatch registers). The stale
       word always lands in an empty register.
   * - ``crs_channel.sv`` 306, prefetch generation bit 0 stuck at 1 (top 93)
     - The count then steps by two, but it holds one value from a
       hypothesis's arrival to its release, and a stale read in flight never
       sees that value again.
   * - ``crs_bank_arbiter.sv`` 50, a round-robin pointer bit stuck at 1
       (slice 26)
     - It lowers one channel's priority in some cycles. With one refill in
       flight a channel and a word needed about every 16 cycles, any order
       that grants every cycle keeps the wait within seven grants, inside
       the window's margin. The specification fixes only the class order.
   * - ``crs_bank_arbiter.sv`` 81, ``!blocked`` stuck at 1 in the write grant
       (slice 92)
     - It would let a code write through while BIST holds bank 0, but
       ``load_ready`` is low through the whole run and BIST starts only with
       no write in flight.
   * - ``crs_bank.sv`` 220, a BIST enable stuck at 1 (slice 104)
     - It holds the enable high in the idle cycles of the March run, which
       the macro ignores.
   * - ``crs_bank.sv`` 153, a lost reset (slice 22)
     - It is read only with its reset valid flag.
   * - Clock-gate test enable stuck at 1 (top 17); queue SRAM read enable
       stuck at 1 (top 24)
     - The first only stops clock gating (power). The second reads the queue
       SRAM in an idle cycle whose word nobody takes.
   * - ``crs_sync.sv`` 16, the second stage of slice 3's status request
       synchronizer inverted (top 8)
     - Slice 3's status reaches the ring later than it should. At 7.692 ns the
       counted drops come earlier against the 40 ns ring, and every read in
       ``reset_core`` already finds the new snapshot. A read of a counter in
       the first ring cycle that the specification allows after its event
       would catch it at either period.
   * - ``crs_ring_node.sv`` 83, the header enable of ``frame_index`` stuck at 0
       in slice 2's node (top 112)
     - Every write to that node lands on ``CHANNEL_ENABLE``. The writes of 0 to
       the indices without a register clear it, and the ``REVISION`` write of
       ``~0x00002000`` sets its eight bits again before the next check. A
       read of ``CHANNEL_ENABLE`` right after those writes, or a ``REVISION``
       write whose low byte is not all ones, would catch it.

Mutants of the reset-mended RTL
-------------------------------

The reset mends change the text of ``crs_ring_status``, ``crs_ring_command``,
``crs_bank``, ``crs_bank_arbiter``, ``crs_channel`` and ``crs_slice``, so the
sign-off command draws new mutants at both levels. The figures below are those
of the whole runs on the layout of the edge-reset RTL (``runs/release.rst``,
"Layout of the edge-reset RTL"). No survivor lies in the logic that the last
mend added (the edge reset of the requests, write buffers, grant history and
code-write registers). A survivor of the earlier mends has a test of the
project's own that catches it, with the mutant forced in a copy of the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by, or why no port-level test sees it
   * - ``crs_ring_status.sv`` 71, the snapshot's request test stuck at 1
       (slice 7)
     - ``core_reset_status_snapshot`` (``make reset-domain-sim``): the
       snapshot then follows the status at every edge between handshakes,
       and a reset that no ring edge sees hands the ring a mixed value (206
       at seed 1). With zero delays the locked testbench cannot tell it from
       the mended crossing.
   * - ``crs_sync.sv`` 16, the flush command's release synchronizer first
       stage stuck at 1 (top 9)
     - ``core_reset_command``: a flush written during a core reset then acts
       after the release (``STATUS`` read ``0x00000102``).
   * - ``crs_channel.sv`` 252, the prefetch return's generation compare stuck
       at 1 in channel 2 (slice 30)
     - The slice's second extra bench (``tests/slice/slice_bank_tb.sv``,
       ``+test=stale_prefetch``): a hypothesis sent in the cycle that its
       channel's credit returns after a flush takes the freed hypothesis's
       prefetch word, and its samples differ from a clean channel's (418
       errors). The top's dispatcher registers the release, so the top's bench
       cannot send that early.
   * - ``crs_bank_arbiter.sv`` 81, ``!blocked`` stuck at 1 in bank 0's write
       grant (slice 91)
     - ``slice_bank_tb`` with ``+test=bist_write``: a code write offered while
       ``bist_en`` is high is written at once, and ``wr_done`` comes 24 cycles
       before ``bist_en`` falls. The top refuses code loads during BIST.
   * - ``crs_clock_gate.sv`` 10, the test enable of slice 1's channel 5 clock
       gate stuck at 1 (top 18); ``crs_channel.sv`` 98, the reset term of the
       same gate's enable stuck off (top 106)
     - The first gates nothing, the second leaves the gate shut under a reset
       that every register behind it takes asynchronously. Neither changes a
       port value; both change only the clock power.
   * - ``crs_edge_reset.sv`` 22, slice 3's edge reset taking ``rst_n``
       inverted in test mode (top 22)
     - It acts only with ``test_mode`` high, where the slice's edge-reset
       registers then stay cleared while ``rst_n`` is high. The top's bench
       never sets ``test_mode``, and the scan chains, whose shift would show
       it, exist only in the layout.
   * - ``crs_sync.sv`` 16, the second stage of the slice's channel enable
       synchronizer without reset (slice 9)
     - From reading the RTL: the stage takes the first stage's reset value at
       the first ``clk`` edge under a core reset, and the core leaves reset
       only through its synchronizer, after more edges, so no register that
       reads it acts on the old value.
   * - ``crs_bank.sv`` 173, ``flight_channel`` without reset (slice 21)
     - It is read only with its reset valid flag; its proof ends undecided
       within the sign-off command's time, as in earlier draws (Slice mutant
       figure between runs).
   * - ``crs_bank_arbiter.sv`` 50, a round-robin mask bit stuck at 1
       (slice 24)
     - As slice 26 above.
   * - Queue SRAM read enable stuck at 1 (top 25); prefetch generation bit 0
       stuck at 1 (top 92); the header enable of ``frame_index`` stuck at 0
       in slice 2's node (top 110)
     - As top 24, 93 and 112 above.

The top reads 86.7% over all mutants and 85.0% in control logic. The slice
reads 86.7% with its extra benches (26 of 30) and 100% in control logic, and
80.0% and 95.0% by the locked testbench alone, which is what a release run
counts, under the specification's 85%.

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
epoch latency of at most 15 cycles. The run names release 2.0 and gives the
testbench ``+period_ns=7.692``, since its own default is release 1.3's
8.511 ns. A recorded run with starved cycles must fail it (``make
workload-sim-selftest``).

REVISION on the final netlists
------------------------------

``make release-revision-sim`` reads ``REVISION`` through the ring at all five
nodes of the final netlists (``tests/revision/revision_tb.sv``), writes its
complement and reads it again. The bench holds no value of its own. The make
rule of the build being checked gives it as ``+revision=HHHHHHHH``: release
2.0's rule gives ``00002000``, and a metal-only change on the same base layers
passes its own value as ``REVISION_EXPECTED`` (``00002001`` for the first). A
run without a value, or with one that is not eight hex digits, fails before
the reset. ``make release-revision-sim-selftest`` expects the same netlists to
fail against the value with its lowest bit flipped, and with no value.

On release 1.3's final netlists, ``00001201`` passed at every node, and
``00001200``, ``00002000``, ``0x2000`` and no value each failed.

Scan shift and the port registers
---------------------------------

At the top, ``make scan-sim`` also watches the registers that the code-load and
epoch inputs reach, whose D pins the shift constraints leave untimed (Top
constraints, shift mode). ``tests/scan/port_registers.py`` follows every bit
of ``load_valid``, ``load_addr``, ``load_data``, ``epoch_strobe`` and
``epoch_tag`` through logic to the D pins that it reaches, and writes one edge
check for each register it finds. It fails if a bit reaches no register, if
there are fewer registers than bits, or if a bit reaches any pin other than a
scan flip-flop's D pin. While the bench shifts, every rising edge at such a
register's ``CLK`` pin must find its ``SCE`` pin at 1, and every register must
take each of the bench's shift edges.

This shows, for the shift sequence, that no shift edge samples those D pins.
It says nothing of capture, which runs with ``scan_en`` low and is timed as
such. On release 1.3's final netlists the 56 input bits reach 57 registers:
the 56 port registers and ``ready_q`` of the load path, which ``load_valid``
reaches through ``take``. Each took all 1669 edges with ``SCE`` high, 95,133
edges in the zero-delay run and again in the slow-corner run
(``build/sims_rel13/top/scan.log``, ``build/sims_rel13/top_slow/scan.log``).

The bench holds ``scan_en`` high for one shift period before the first edge,
as a tester does that sets it after the edge before. In the slow-corner run
``scan_en`` reaches the late scan-enable latch through 21 delay cells, 12.6 ns
after time 0, and with the first edge at 5 ns the latch had closed on an
unknown value. The chain comparison cannot see this, since it discards the
data of that edge.

``make scan-sim-port-selftest`` (part of ``make scan-sim-selftest``) ties the
scan enable of the register that each case in ``tests/cases/scan_port`` names
to 0 in a copy of the top's netlist, and expects the port register failure:

.. code-block:: text

   scan: FAIL port register u_load_path.port_addr[8]$_DFFE_PN0P_ took a shift edge at 5.000 ns with SCE 0
   scan: FAIL port registers, 1669 edges with SCE not high, 0 registers with a wrong edge count

Reset domain cases
------------------

``tests/resets/reset_domains_tb.sv`` holds four directed cases of the core and
ring resets at the top's ports, written from the interface specification,
``tests/resets/status_crossing_tb.sv`` holds a fifth, on the status snapshot
crossing alone (``crs_ring_status``, the module of the crossing at the top node
and at every slice), and ``tests/resets/code_write_reset_tb.sv`` a sixth, on the
slice alone as a gate netlist with delays. ``make reset-domain-sim`` runs each
case in a simulator run of its own, the first five on the RTL. The top's cases run ``clk`` at 7.692 ns and
``ring_clk`` at 40 ns started 3.101 ns in, so that no ring edge meets a core
edge. The logs and the markers of the passed cases are in
``build/sims/resets/``. You can run one of the top's cases with ``+case=NAME``,
and each case ends with one line, ``resets: PASS NAME`` or a failure. A case
that stops early, runs into its watchdog or ends without its PASS line fails.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - ``core_reset_command``
     - A ``CONTROL`` write of flush, of ``bist_start`` and of clear that
       reaches the core during a core reset has no effect after the release.
       ``STATUS`` shows the five entries pushed after the release and no BIST
       state, ``load_ready`` stays high, ``BANK_LOADED`` holds the one code
       write, the banks keep their words, and ``INVALID_COUNT`` keeps every
       entry for a missing channel counted after the release.
   * - ``core_reset_read``
     - With every channel running and every pending register full, reads of
       ``STATUS`` and ``ACTIVE`` whose headers reach their node more than 12
       ring cycles after the ``rst_n`` fall return 0, and earlier ones return
       the old value or 0. It takes 48 resets at changing phases.
   * - ``ring_reset_read``
     - A frame in the first ring cycle after the ring reset's release returns
       the core's state, which changed early in the reset (two pushes and an
       epoch strobe): ``STATUS`` level 7, ``LAST_TAG``, and ``ACTIVE`` and
       ``SLOT_BUSY`` of every slice at 0. It takes 12 ring resets of 22 to 42
       cycles.
   * - ``core_reset_macro_pins``
     - A checker bound into every code bank macro model fails each change of
       the functional and BIST inputs outside the time step of an ``A_CLK``
       rise. ``rst_n`` falls off the clock edge while channels run, during a
       code load and with ``clk`` stopped. The banks keep every word that no
       accepted code write changed, and with ``clk`` stopped the replica
       outputs and ``load_ready`` are 0 at once. In the resets while channels
       run, every functional and BIST pin of every macro must read 0 at each
       ``A_CLK`` rise from the third ``clk`` rise after the fall to the
       release.
   * - ``core_reset_status_snapshot``
     - The core's status registers clear 0 to 310 ps after the reset falls,
       10 ps a bit. In each of 4,000 trials the released core reset falls
       155 ps before a core edge at which the core side takes a snapshot for
       an open request, or, in half of the trials, at which the answer equals
       the request and the snapshot must stay still; the answer is high in
       half of each. The reset rises on the fourth or fifth core edge after,
       23.3 or 31.0 ns later. Each trial shifts the ring clock's phase by up
       to one core period. At every ring edge the status that the ring side
       holds must be the status value (all ones) or 0, and it must be the
       status value again within 12 ring cycles of each release. The case
       needs at least 20 resets that no ring edge saw, and 20 with the answer
       high in each of the two kinds.
   * - ``core_reset_code_write``
     - The slice is synthesized to one-bit gates and flip-flops, and each of
       12 layouts draws its own delays: 20 to 120 ps a gate, 60 to 160 ps
       from clock to output, and 0 to 100 ps of wire on each flip-flop's data,
       enable and clear. Every bank is preloaded. A code write to bank 2 word
       ``0x1b7`` is taken by the macro pin registers at a known edge, and
       ``rst_n`` falls 1,500 to 10 ps before it, in 10 ps steps. In a second
       sweep, 25 ps steps, the write waits behind a running channel's refill
       request to the same bank. After each reset every word of every bank
       must hold its preload, and word ``0x1b7`` the preload or the new word.

``core_reset_code_write`` failed on the RTL before the mend that clears the
requests, the write buffers, the arbiters' grant history and the code-write
registers on the edge reset: 6 of 2,520 trials wrote the new word at another
address (``0x117``, ``0x191``, ``0x197``, ``0x1b3``), in layouts 4 and 9 of the
plain write. With only the write buffer on the edge reset, the sweep behind a
refill request wrote a wrong word in 286 trials, in every layout. The mended
RTL passes all 2,520 trials. The clock reaches every flip-flop without skew,
and the bank model has no setup or hold check of its own, so the case judges
the words that the model writes, not the timing at its pins.

The clear command of ``core_reset_command`` is written with ``run`` set
(``0x80 0x09 0x00 0x00 0x00``) and ``run`` is set before the reset, so that the
entries for a missing channel are popped and counted from the first cycles
after the release. The frame leaves ``run`` as it was, so the case does not
depend on whether a ring register written during a core reset keeps the write.
A read's header counts as at its node from the edge on which the node before
it drives it, which is the earliest of the possible readings.

Netlist simulations and the core period
---------------------------------------

The project's own simulations run the core clock at 7.692 ns. The kit's cell
models run without their specify blocks, so only the runs with the delay
cell model have delays.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Delays
     - Clocks (ns)
   * - ``scan-sim``, slice and top
     - final netlists
     - none
     - shift 20
   * - ``scan-sim``, top at the slow corner
     - final netlists
     - 0.6 ns in every ``sg13g2_dlygate4sd3_1``
     - shift 20
   * - ``stagger-sim``
     - stagger RTL with delay cells
     - 0.6 ns (slow), 0.253 ns (fast) a delay cell
     - shift 20, capture pulses 7.692
   * - ``xprop-sim``, ``reset-level-sim``, ``bist-campaign``
     - RTL and netlists
     - none
     - core 7.692, ring 40
   * - ``reset-domain-sim``
     - RTL
     - none
     - core 7.692, ring 40
   * - ``workload-sim``, ``release-revision-sim``, ``revision-sim``
     - final netlists
     - none
     - core 7.692, ring 40
   * - ``bench-release-selftest``
     - RTL
     - none
     - core 7.692, ring 40
