Giske-CRS interface
===================

Giske-CRS serves code replicas to the correlator array of a GNSS acquisition
chip. Software loads spreading codes and hypotheses through the code-load port,
the replay controller marks each replayed block with an epoch strobe, and the
server answers with four interpolated replica samples per channel per cycle.
This page specifies what is seen at the ports and registers. ``N`` is the
parameter ``CHANNELS`` (channels per slice, 8 in this release), so the server
has ``4N`` channels, numbered ``c = 4``-slice-major: ``c = slice * N + channel``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 130 MHz (7.692 ns) in functional mode. Every port except
       the ring is timed on it.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on ``clk``.
   * - ``ring_clk``
     - in
     - Register ring clock, 25 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low. Asserted asynchronously, released through a
       two-stage synchronizer on ``ring_clk``.
   * - ``test_mode``
     - in
     - Static. 0 in functional mode, 1 in shift and capture.

The released core reset reaches the top's logic and the four slices at the same
cycle. ``load_ready`` rises no earlier than 6 cycles after ``rst_n`` is seen
high at ``clk``, and the bench may start transfers from the first cycle in which
it is high.

A core reset alone (``rst_n`` low, ``ring_rst_n`` high) empties the hypothesis
queue, clears every pending and current hypothesis, drops code writes in flight,
clears the status counters, the BIST state and ``BANK_LOADED``, and holds
``replica_valid`` low. The code banks keep their contents. The ring keeps its
registers (``CONTROL.run``, ``CHANNEL_ENABLE``), and the core takes their values
again after the release. A ring frame that reaches a core register during the
core reset is lost: a write has no effect and a read returns the reset value,
which is 0 for every core register, ``STATUS`` included.
A ``CONTROL`` command (``flush``, ``bist_start``, ``clear``) is also dropped
while the ring side still sees the core in reset, which lasts up to 3
``ring_clk`` cycles after the release.

A ring reset alone (``ring_rst_n`` low, ``rst_n`` high) returns the ring
registers to their reset values, so ``CONTROL.run`` falls and the dispatcher
stops after the hypothesis it is sending, and every channel is enabled. Channels
that run keep running and the queue keeps its entries. ``ring_out_valid`` is low
during the ring reset and for the rest of any frame cut by it.

No port accepts a transfer while the logic behind it is in reset:
``load_ready`` is low while the core is in reset, ``epoch_strobe`` is ignored,
and ring bytes are ignored while the ring is in reset. After a core reset,
``epoch_strobe`` is taken from the first cycle in which ``load_ready`` is high;
an earlier strobe may be ignored.

Each reset acts on the registers of its own domain as the table below gives.
The released core reset is the top's ``rst_n`` after its synchronizer, and each
slice takes it through a two-stage pipeline of its own, so a slice can see its
reset low from power-up without a falling edge. Every register that the core
reset clears therefore clears on the level: its flip-flop resets
asynchronously, and a channel's clock gate is held open while the reset is
asserted, so the channel's registers also see clock edges under reset. In shift
and capture (``test_mode`` high) both resets bypass their synchronizers and
act directly from the ports.

An asserted core reset needs no clock edge. As soon as ``rst_n`` is low,
``replica_valid`` and ``replica_data`` read 0 and ``load_ready`` is low, in
functional mode as in test mode and with ``clk`` stopped, because the
synchronizer stages, the slice reset pipelines and every flip-flop behind these
ports clear asynchronously. The ring keeps its registers. In test mode the
reset reaches every register within 20 ns. If you release it in test mode and
return to functional mode before ``clk`` runs again, the synchronizer stages
are still cleared, so the core stays in reset until the synchronizer releases
it on ``clk``, as after any core reset. Change ``test_mode`` only while ``clk``
is stopped low, and hold ``ring_clk`` low while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - Register class
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - Top and slice flip-flops on ``clk`` (queue control, dispatcher, load
       path, epoch pipeline, BIST controller, output alignment, crossbar,
       status counters)
     - Cleared asynchronously; ``replica_valid`` and ``replica_data`` read 0
     - Kept
   * - Channel registers, behind each channel's clock gate, other than the
       requests and their bank and address
     - Cleared asynchronously; the gate passes the clock while the reset is
       asserted, so they also clear at the first clock edge under reset
     - Kept
   * - Ring node and register flip-flops on ``ring_clk`` (``CONTROL``,
       ``CHANNEL_ENABLE``, frame position)
     - Kept
     - Cleared asynchronously; ``ring_out_valid`` reads 0
   * - Crossing synchronizers and toggles
     - Cleared where they are clocked by ``clk``
     - Cleared where they are clocked by ``ring_clk``
   * - Status snapshot crossings (one at each node)
     - No clear. The core side stops answering and replaces a snapshot that
       it has taken but not answered with 0, and the ring side reads 0 from
       a synchronized copy of the reset, on clock edges. A reset of any
       length, one that no ``ring_clk`` edge sees included, leaves the ring
       the old status or 0, never a mix
     - Not cleared: the crossing runs through a ring reset, so the first
       frame after the release reads the current status
   * - Registers that drive a code bank macro's pins (enables, address,
       write data and the BIST port), and the registers that their inputs
       come from outside a BIST run (the slice's code-write registers, each
       bank's write buffer and arbiter grant history, each channel's refill
       and prefetch requests with their bank and address)
     - Cleared on a ``clk`` edge two cycles after the slice's reset falls,
       through two plain stages (straight from the port in test mode), so
       neither a pin nor a pin register's input moves between ``A_CLK``
       edges. An access that the pin registers take before the clear is
       whole: a code write in flight is written at its own address or not
       at all
     - Kept
   * - Reset synchronizer and slice reset pipeline stages
     - Cleared asynchronously, released one stage a cycle
     - Ring synchronizer only
   * - Ring input idle flag (``idle_before`` of each ring node)
     - No reset, by design: it runs through the reset so that a frame starting
       in the first cycle after it is taken
     - No reset
   * - Code banks and the hypothesis queue SRAM
     - Contents kept; the queue's pointers are cleared, so it reads empty
     - Kept
   * - Clock gate latches and scan lockup latches
     - No reset; each follows its enable or data while its clock is low
     - No reset

Epoch port
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``epoch_strobe``
     - in
     - One-cycle pulse at the start of a replayed block.
   * - ``epoch_tag[7:0]``
     - in
     - Block tag, valid in the cycle of the strobe.

Strobes may come in consecutive cycles. The strobe is taken in every slice at
the same cycle (the commit cycle). At the commit, each channel decides on its
pending hypothesis as follows, where ``d = (pending tag - strobe tag) mod 256``:

.. list-table::
   :header-rows: 1

   * - Pending hypothesis
     - Outcome
   * - ``d = 0`` and window full
     - Swap: pending becomes current; valid samples of it start.
   * - ``d = 0`` and window not full
     - Dropped, counted in ``DROP_NOT_FULL``. The channel goes idle.
   * - ``d >= 128``
     - Dropped, counted in ``DROP_LATE``. The channel goes idle.
   * - ``1 <= d <= 127``
     - Kept. The channel goes idle.
   * - none
     - The channel goes idle.

"Idle" means that the current hypothesis ends: its last valid sample is the one
before the new block's first. A hypothesis therefore runs from the strobe that
commits it to the next strobe.

The slices also keep the tag of the last strobe. A hypothesis that reaches a
pending register after the first strobe since reset, and whose tag equals or
lies behind the last strobe's tag (``d = 0`` or ``d >= 128`` against it), is
dropped at once and counted in ``DROP_LATE``. A hypothesis that reaches the
pending register in the commit cycle of a strobe is judged against that
strobe, so with ``d = 0`` it is counted in ``DROP_LATE``.
So one late hypothesis costs only its own block.

Events that reach a channel in the same cycle are ordered as follows. A disable
wins over a flush and over a commit, and the pending hypothesis is counted in
``DROP_DISABLED``. A
flush wins over a commit: the pending hypothesis is dropped without a count, and
the current one still ends at the strobe. A hypothesis that arrives together
with a flush is dropped without a count. Because a ring write reaches the core
only within a bound, software cannot place a flush on a chosen cycle, so these
rules fix the outcome rather than offer a use.

Latency. Counting the clock edge that samples ``epoch_strobe`` high as edge 1,
the first valid sample of a swapped-in hypothesis is driven on the replica ports
by edge 9, and the last sample of the hypothesis before it by edge 8. The
latency does not depend on bank traffic.

Replica port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``replica_data[64N-1:0]``
     - out
     - Sample ``s`` (0 to 3) of channel ``c`` is ``replica_data[16c+4s +: 4]``,
       a two's complement value from -7 to +7.
   * - ``replica_valid[4N-1:0]``
     - out
     - ``replica_valid[c]`` marks the four samples of channel ``c``.

The port has no backpressure and every bit leaves a register. While
``replica_valid[c]`` is low, that channel's data bits are 0.

Samples. A code of length ``L`` (10,230 or 4,092 chips) is a bit string ``chip[0
.. L-1]``. A chip bit of 0 stands for +1 and 1 for -1. The code phase ``p`` is a
chip index ``i`` (0 to ``L-1``) and a 16-bit fraction ``f``. The sample at phase
``p`` is

``sample = a * (7 - g) + b * g``

where ``a`` is chip ``i`` as +1 or -1, ``b`` is chip ``(i + 1) mod L`` and
``g = f[15:13]``. In the first cycle of a hypothesis, sample ``s`` is taken at
phase ``P0 + s * step``. Each later cycle starts ``4 * step`` after the one
before. Phase arithmetic keeps 16 fraction bits and wraps modulo ``L`` chips.

Code-load port
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``load_valid``
     - in
     - A transfer is offered. Until it is taken, an offer may change or be
       withdrawn.
   * - ``load_ready``
     - out
     - The server takes the transfer. A transfer happens at a rising edge of
       ``clk`` with both high. ``load_ready`` does not depend on
       ``load_valid`` in the same cycle.
   * - ``load_addr[13:0]``
     - in
     - Target of the transfer, below.
   * - ``load_data[31:0]``
     - in
     - Data of the transfer.

.. list-table::
   :header-rows: 1

   * - ``load_addr``
     - Target
   * - ``13 = 0``
     - Code write: bits 12:11 the slice, 10:9 the bank, 8:0 the word. Bit
       ``k`` of the data is chip ``32 * w + k`` of the code that the word
       holds.
   * - ``13 = 1, 0 = 0`` (bits 12:1 ignored)
     - Low half of a hypothesis (entry bits 31:0), held in the load path until
       the next high half; a flush or a BIST run leaves it.
   * - ``13 = 1, 0 = 1`` (bits 12:1 ignored)
     - High half (entry bits 63:32). The entry is pushed into the queue.

A bank holds one 10,230-chip code in words 0 to 319 (slot 0), or up to four
4,092-chip codes, slot ``s`` in words ``128 s`` to ``128 s + 127``. Slot 3 can
hold a 4,092-chip code beside a 10,230-chip code in slot 0. The last
word of a code holds 22 (10,230) or 28 (4,092) chips in its low bits; the rest
of that word is not read.

Hypothesis entry (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - slice
     - Target slice.
   * - 61:58
     - channel
     - Target channel in the slice. A value of ``N`` or more is discarded at
       the pop and counted in ``INVALID_COUNT``.
   * - 57:50
     - tag
     - Block tag of the pass.
   * - 49:48
     - bank
     - Code bank in the target slice.
   * - 47:46
     - slot
     - Slot of a 4,092-chip code; 0 for a 10,230-chip code.
   * - 45
     - short
     - 1 for a 4,092-chip code, 0 for 10,230.
   * - 44:31
     - start chip
     - Integer part of the start phase, below ``L``.
   * - 30:15
     - start fraction
     - Fraction of the start phase, in units of 2^-16 chip.
   * - 14:0
     - step
     - Phase step per sample, in units of 2^-16 chip (below 0.5 chip).

Ordering. Load transfers take effect in the order accepted, with these rules:

* A queue push is held until every code write accepted before it has been
  written into its bank. A hypothesis therefore never reads a word that an
  earlier code write was still changing.
* Order is kept only from a code write to a later hypothesis. A code write that
  overwrites a code used by a queued, pending or current hypothesis makes that
  hypothesis's samples undefined, with ``replica_valid`` still high. Software
  must wait until the slot is free: the queue is empty (``STATUS.queue_empty``)
  and the slot's bit in the slice's ``SLOT_BUSY`` is clear.
* A code write and a channel's read of the same bank word meet at the bank's
  arbiter, which grants one access a cycle: refills first, then prefetches,
  then code writes. A read granted in the same cycle as a write to the same
  word cannot happen, so a read returns the word before or after the write,
  as granted.
* A push and a pop of the queue share its memory port. Pops take precedence,
  and a push waits in the load path, which may lower ``load_ready``.
* The queue holds 256 entries. With the queue full, a push waits at the head of
  the load path's buffer, and the port takes at most four more entries (eight
  transfers) behind it. ``load_ready`` then stays low until an entry has been
  popped. Transfers held this way take effect in order as the queue drains.

Dispatch. While ``CONTROL.run`` is set, the dispatcher pops the queue head and
sends it to its channel's pending register once that register is free. The
queue is strictly in order: a head whose channel's pending register is taken
waits, and so do the entries behind it. A hypothesis sent to a disabled channel
is dropped at arrival and counted in ``DROP_DISABLED``. With the queue empty, no
code write in flight and its pending register free, a pushed hypothesis is
pending within 11 cycles of the edge that takes its high half, and its window
is full at most 110 cycles later, with every channel of its slice reading the
same bank and no strobe in between (:doc:`spec`, Read path and refill
bound).

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A frame byte is present, on ``ring_clk``.
   * - ``ring_in_data[7:0]``
     - in
     - Frame byte.
   * - ``ring_out_valid``
     - out
     - A frame byte leaves the ring.
   * - ``ring_out_data[7:0]``
     - out
     - Frame byte.

A frame is five bytes in consecutive ``ring_clk`` cycles with
``ring_in_valid`` high: a header and four data bytes, least significant first.
Frames may follow each other with no gap. A frame cut short (valid falling
before its fifth byte) has no effect at any node, and its bytes pass on. Header
bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 7
     - 1 write, 0 read.
   * - 6:4
     - Node: 0 the top, 1 to 4 slices 0 to 3.
   * - 3:0
     - Register.

The ring passes the top node and then slices 0 to 3, one ``ring_clk`` cycle
each, so a frame leaves ``ring_out`` five cycles after it entered, with the
same header. A read returns the register's value in the data bytes; a write
returns its own data. Frames for another node, or for a register that does not
exist, pass unchanged.

A write reaches the core no later than 12 ``ring_clk`` cycles after the frame's
last byte left its node. A read returns a value that the register held no more
than 12 ``ring_clk`` cycles before the frame's header reached its node. Writes
from one node take effect in order.

Top registers (node 0):

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Bits
   * - 0
     - ``CONTROL``
     - read/write
     - 0 ``run`` (reset 0). 1 ``flush`` (write 1: empties the queue and every
       pending register, and drops the hypotheses on their way between them;
       entries still held in the load path are pushed after it; reads 0). 2 ``bist_start`` (write 1: starts BIST;
       reads 0). 3 ``clear`` (write 1: clears every status counter; reads 0).
   * - 1
     - ``STATUS``
     - read
     - 0 dispatcher running (``CONTROL.run`` as the core sees it), 1 queue
       empty, 2 queue full, 3 code write in
       flight, 4 BIST busy, 5 BIST done (since the last start), 6 BIST refused
       (the last start), 7 BIST passed (done with no fail flag), 8 server
       idle (the condition for a BIST start holds), 24:16 queue level.
   * - 2
     - ``BIST_RESULT``
     - read
     - Fail flags: bit ``4s + b`` is bank ``b`` of slice ``s``, bit 16 the
       queue. Shifted out of the 17-bit fail-flag register at the end of a
       run; cleared at the start of the next.
   * - 3
     - ``LAST_TAG``
     - read
     - 7:0 tag of the last strobe, 8 a strobe has come since reset.
   * - 4
     - ``BANK_LOADED``
     - read
     - Bit ``4s + b`` set by any code write to bank ``b`` of slice ``s``;
       cleared by reset and by BIST.
   * - 5
     - ``INVALID_COUNT``
     - read
     - 15:0 entries discarded for a channel of ``N`` or more, saturating.
   * - 6
     - ``ID``
     - read
     - 31:8 0x435253 ("CRS"), 7:0 ``N``.
   * - 7
     - ``REVISION``
     - read
     - 15:8 release of the base layers, 7:0 metal revision, 31:16 zero.
       Reads 0x00001201 in release 1.3 and 0x00002000 in release 2.0.

Slice registers (nodes 1 to 4):

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Bits
   * - 0
     - ``CHANNEL_ENABLE``
     - read/write
     - ``N-1:0``, reset all ones. Clearing a bit ends the channel's current
       hypothesis and drops its pending one (counted in ``DROP_DISABLED``).
   * - 1
     - ``DROP_NOT_FULL``
     - read
     - 15:0, saturating.
   * - 2
     - ``DROP_LATE``
     - read
     - 15:0, saturating.
   * - 3
     - ``DROP_DISABLED``
     - read
     - 15:0, saturating.
   * - 4
     - ``SLOT_BUSY``
     - read
     - Bit ``4b + s`` set while a pending or current hypothesis of this slice
       reads bank ``b``, slot ``s``. A 10,230-chip code sets slots 0 to 2.
   * - 5
     - ``ACTIVE``
     - read
     - ``N-1:0`` channels running a current hypothesis; ``N+15:16`` channels
       holding a pending one.
   * - 6
     - ``REVISION``
     - read
     - As at the top node.

Counters are cleared by ``CONTROL.clear`` and by a core reset. A ring read of a
register that the core updates in the same cycle returns the old or the new
value, never a mix of bits.

``REVISION`` tells you which masks a part was made with. It exists from release
1.3 on, and every node returns the same value. Bits 15:8 give the release whose
base layers the part carries, as major and minor nibbles (0x12 for release
1.2). Bits 7:0 count the metal-only changes made on those base layers, and
release 1.3 is the first (1). A release that makes the base masks again changes
bits 15:8 and starts bits 7:0 again at 0. A write to ``REVISION`` changes
nothing and returns its own data. In releases before 1.3 the index holds no
register, so its frames pass unchanged.

Memory BIST
-----------

A write of ``CONTROL.bist_start`` asks for a March C- run. From the cycle after
the request reaches the core, ``load_ready`` is low. The server must be idle:
``CONTROL.run`` clear, no pending or current hypothesis, the queue empty and no
code write in flight. If it is not, the start is refused (``STATUS`` bit 6),
nothing is tested and ``load_ready`` returns. Otherwise BIST runs March C-
(up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on the four banks of
slice 0 together, then slices 1, 2 and 3, then the queue, and ``load_ready``
stays low until the whole run has ended. Each macro has a sticky fail flag,
set on any read that differs from the expected word. At the end the 17 flags
are shifted into ``BIST_RESULT``, ``STATUS`` bits 5 and 7 are set, the queue is
empty and ``BANK_LOADED`` is cleared: every code must be loaded again. A run
takes about 24,000 cycles. A ``bist_start`` during a run is ignored.

Strobes that come during BIST find no pending hypothesis.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable, timed at 50 MHz.
   * - ``scan_in[C-1:0]``
     - in
     - Chain inputs.
   * - ``scan_out[C-1:0]``
     - out
     - Chain outputs.

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is
don't-care. Shift runs at 50 MHz. The clock controller must hold ``clk`` low
for at least 40 ns before and after every change of ``scan_en``, because the
clock of each stagger group is switched between its plain and delayed copy by
``scan_en``, and a switch while a delayed edge is in flight would drop or add
an edge. Capture is broadside, with ``scan_en`` low and pulses of ``clk`` at
the functional period.

Slice ports
-----------

A slice (``crs_slice``) is hardened once and placed four times. Its ports are
registered on both sides, and the top ties ``slice_index``. A slice takes no
dispatch or code write before the second ``clk`` edge after the one that sees
its ``rst_n`` high, because its request and code-write registers leave reset
through the two edge-reset stages. The top sends neither before ``load_ready``
rises.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock of the slice's stagger group; core reset, already
       synchronized by the top (asynchronous assertion).
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - Ring clock and its synchronized reset.
   * - ``test_mode``, ``scan_en``
     - in
     - Test controls.
   * - ``scan_in[S-1:0]``, ``scan_out[S-1:0]``
     - in, out
     - Slice chain segments, ``S = SCAN_CHAINS``.
   * - ``slice_index[1:0]``
     - in
     - Constant; the ring node is ``slice_index + 1``.
   * - ``disp_valid``, ``disp_channel[3:0]``, ``disp_entry[57:0]``
     - in
     - One hypothesis for a pending register (entry bits 57:0).
   * - ``disp_release[N-1:0]``
     - out
     - One-cycle pulse each time a channel's pending register is freed (swap,
       drop, flush or disable). One credit per channel at the dispatcher.
   * - ``flush``
     - in
     - One-cycle pulse: drop every pending hypothesis (no count).
   * - ``clear``
     - in
     - One-cycle pulse: clear the slice's status counters.
   * - ``epoch_strobe``, ``epoch_tag[7:0]``
     - in
     - Strobe and tag, equal depth in every slice.
   * - ``wr_valid``, ``wr_bank[1:0]``, ``wr_addr[8:0]``, ``wr_data[31:0]``
     - in
     - One code write. The slice buffers one write per bank.
   * - ``wr_done[3:0]``
     - out
     - One-cycle pulse when the bank's buffered write is written. One credit
       per bank at the load path.
   * - ``bist_en``
     - in
     - The slice's banks are under test. Arbiters grant nothing while it is
       high and for one cycle after it falls.
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[8:0]``,
       ``bist_data``
     - in
     - March operation for all four banks; the data bit fills the word.
   * - ``bist_compare``, ``bist_expect``
     - in
     - Given with a read: compare that read's word with ``bist_expect``
       filled to 32 bits. The slice delays them to meet the read data.
   * - ``bist_clear``
     - in
     - Clears the four fail flags.
   * - ``bist_fail[3:0]``
     - out
     - Sticky fail flag of each bank.
   * - ``busy``
     - out
     - A pending or current hypothesis, a read in flight or a buffered write.
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - Ring from the west neighbour.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - Ring to the east neighbour.
   * - ``replica_data[16N-1:0]``, ``replica_valid[N-1:0]``
     - out
     - The slice's channels, as at the top.
