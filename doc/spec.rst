Giske-CRS specification
=======================

Giske-CRS is the code replica server of a GNSS acquisition chip in IHP SG13G2.
It runs at 130 MHz (7.692 ns) and feeds the chip's correlator array with 128
replica samples per cycle. Each sample is a 4-bit interpolation between the two
code chips that straddle its code phase. The spreading codes are held in
sixteen 512x32 code banks, and the hypotheses waiting to be tested are held in
one 256x64 queue. The chip has one server.

The server is built on two levels. The slice (``crs_slice``) is hardened once
and placed four times. The top (``crs_top``) holds the dispatcher, the queue,
the code-load path, BIST control, output alignment and the clock stagger. The
behaviour at the ports and registers is specified in :doc:`interface`, and the
unit interfaces with their cycles in :doc:`units`. This page gives the
architecture, the budgets behind it and the physical plan.

Operation
---------

Software loads codes and hypotheses through the code-load port. A hypothesis
names its target channel, the block tag of the pass that it belongs to, its
code (bank, slot and length), its start phase and its Doppler-scaled step. The
dispatcher pops the queue in order and sends each hypothesis to the pending
register of its channel. While the current hypothesis keeps running, the
channel prefetches the first code words of the pending one into a second chip
window.

The replay controller sends an epoch strobe with an 8-bit block tag at the start
of each replayed block. At the strobe, a channel whose pending hypothesis
carries that tag and whose pending window is full swaps pending into current,
in the same cycle in all four slices. The first replica sample therefore leaves
a fixed number of cycles after the strobe, whatever the traffic on the banks,
and the unbuffered correlators can take it as it comes. Hypotheses that arrive
too late for their block, or whose window is not yet full at the strobe, are
dropped and counted. The outcome table and the arrival check are given in
:doc:`interface`.

Each channel steps a code NCO four samples per cycle. The step per sample is
below 0.5 chip, so the four samples of a cycle read at most four chips (chip
``i`` to ``i + 3``) and the phase advances by at most two chips per cycle. The
server emits four samples for each of its 32 channels, which gives the 128
samples per cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - slice
     - ``crs_channel`` (x CHANNELS)
     - Code NCO, current and pending chip windows, four-sample interpolation,
       output register
   * - slice
     - ``crs_bank`` (x4)
     - 512x32 SRAM wrapper, address and DOUT registers, one-entry write
       buffer, BIST collar with sticky fail flag
   * - slice
     - ``crs_bank_arbiter`` (x4)
     - One access per bank per cycle: refills, then prefetches, then the code
       write
   * - slice
     - ``crs_crossbar``
     - Routes each bank's registered read word to the requesting channel
   * - slice
     - ``crs_slice_ring``
     - Ring node of the slice (status, channel enables, revision)
   * - top
     - ``crs_dispatcher`` with ``crs_queue``
     - 256x64 hypothesis queue, pop and route to the pending registers
   * - top
     - ``crs_load_path``
     - Load port, skid buffer, address decode, credits to the slices and the
       queue
   * - top
     - ``crs_epoch_pipe``
     - Strobe and tag, delivered to all slices at equal depth
   * - top
     - ``crs_bist_ctrl``
     - March C- sequencer and the fail-flag shift register
   * - top
     - ``crs_output_align``
     - Final replica registers on the south edge, equal depth for all slices
   * - top
     - ``crs_top_ring``
     - Ring node of the top (control, BIST, status, revision)
   * - top
     - ``crs_clock_stagger``
     - Delay line and clock muxes for the staggered shift clocks

The sizing parameter is ``CHANNELS``, the number of channels per slice. The
budgets below are worked at 9, the worst case. The replica port is
``64 x CHANNELS`` data bits and ``4 x CHANNELS`` valids wide. SRAMs, clock
gates, clock muxes, delay cells, latches and synchronizers are instantiated
through wrappers.

``CHANNELS`` is 8. The first synthesis at 8, at the slow corner with every
register kept, gave these counts:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Of which
   * - Channel
     - 3,013
     - 305 flip-flops
   * - Slice
     - 31,024
     - 3,523 flip-flops, eight channels 24,200, crossbar 2,088
   * - Top's own logic
     - 6,200
     - 2,233 flip-flops
   * - Server
     - 130,300
     - four slices and the top

Six channels would come nearest the estimate of 18,000 cells a slice (about
25,000 at 6), but the server must emit 128 samples per cycle, which is
4 slices x 4 samples x ``CHANNELS``, so no value below 8 meets it. The counts
exceed the estimate because each channel holds two 64-chip windows with their
insert shifters. The specification's cell limits (36,000 for a slice, 20,000
for the top, with synthesis allowed 1.5 times that) hold. After placement,
clock trees and repair the slice has 35,274 cells and the top's own logic
13,734, so about 155,000 cells are placed in all.

Epoch pipeline
--------------

The path from the epoch strobe at the top's input to the first sample at the
top's output is nine registers long. It does not depend on bank traffic.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - Epoch input register (top, north strip)
   * - 2 and 3
     - Two pipeline stages along the north strip, equal depth to all slices
   * - 4
     - Slice epoch register
   * - 5
     - Channel commit (pending into current)
   * - 6
     - Sample phases and chip select
   * - 7
     - Interpolation
   * - 8
     - Channel output register
   * - 9
     - Output alignment register (top, south strip), which drives the port

The specification's limit is 15 cycles, so six cycles remain for physical
pipelining across the 7.25 mm block. If a stage is added, it must be added at
equal depth for all four slices, because the correlators take the samples of
one block from all slices in the same cycle.

Memories and bank layout
------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
   * - Code bank
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 16 (4 per slice)
     - 416.64 x 191.34
   * - Hypothesis queue
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1 (top)
     - 784.48 x 118.78

A bank holds either one 10,230-chip code or up to four 4,092-chip codes.

.. list-table::
   :header-rows: 1

   * - Code
     - Words
     - Chips in the last word
   * - 10,230 chips (slot 0)
     - 0 to 319
     - 22
   * - 4,092 chips, slot ``s``
     - ``128 s`` to ``128 s + 127``
     - 28

Bit ``k`` of word ``w`` is chip ``32 w + k``. The last word of a code carries
only its valid chips in the low bits, and the channel appends only those, so a
code wrap needs no padding. A queue entry takes two load writes, and the high
half pushes it.

According to the SRAM's timing model, clock to DOUT is 6.45 ns at the slow
corner. This leaves about 1.0 ns of the 7.692 ns period after the 0.231 ns
setup uncertainty, so DOUT goes straight into a register placed beside the
pins, with no logic in between. BIST compares that register. The figure rests
on the kit's SRAM model and is an estimate until the extracted runs exist.

While ``scan_en`` is high, the macro enables are held low.

Read path and refill bound
--------------------------

A chip window is a 64-chip funnel in code order. A returned word is appended
behind the chips still held. A channel has two read slots, one for refills of
its current window and one for prefetches of its pending window. Each slot
carries a 3-bit generation count that advances as :doc:`units` states, and a
returned word whose generation differs from its slot's count is discarded.

A channel requests a word when at least 32 chips of its window are free,
counting the word in flight and a word that arrives in the same cycle. A full
window therefore never exceeds 64 chips. A pending window counts as full once
it holds at least 33 chips from the start phase. Near the end of a code this
takes a third read, because the second word can be the short last word
(1 + 22 + 32 = 55 chips at most, which fits in 64).

The read takes four edges from the grant to the window:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - t
     - Request and grant, combinationally in the arbiter
   * - t+1
     - Address, enables and the read's tag in registers beside the SRAM pins
   * - t+2
     - SRAM read
   * - t+3
     - DOUT register
   * - t+4
     - Crossbar to the channel, chips appended to the window

The bound is worked for the worst case, in which all nine channels of a slice
read the same bank (``CHANNELS = 9``). Refills outrank prefetches and code
writes, and refills are granted round-robin.

* Wait. Eight other refills can be granted before this one, so the grant comes
  at most 8 cycles after the request.
* Flight. The word is appended 4 cycles after the grant, so it reaches the
  window at most 12 cycles after the request.
* Chips consumed. The phase advances by at most 2 chips per cycle, so the
  channel uses at most 24 chips in those 12 cycles.
* Chips held at the request. A request is raised in the first cycle with 32
  chips free, after at most 2 chips used since the cycle before, so the channel
  holds at least 31 chips. The worst case comes after the short last word of a
  10,230-chip code. The request for that word was raised with at least 31
  chips, at most 24 were used before it arrived, so at least 7 remain and the
  22 new chips make 29. Because an arriving word counts, the next request is
  raised in that same cycle with 29 chips held.
* Margin. At least 29 - 24 = 5 chips are held when the word arrives, against
  the 4 chips that one cycle's samples read. The margin is one chip at
  ``CHANNELS = 9``. At 8 channels the wait is 7 cycles and the margin is 3
  chips.

Because the margin is small, the reference model (``model/refill_bound.py``)
checks the bound over every start offset and both code wraps at
``CHANNELS = 9``, and the testbench asserts in all its runs that a current
window does not hold fewer chips than its samples need.

The bank has enough bandwidth for this case. Nine channels at 2 chips per cycle
use 18 chips per cycle, which is 0.56 of a 32-chip word per cycle, so at least
44% of the grants remain for prefetches and code writes.

Lead time from a push to a full pending window. Edges are counted from the
edge that takes the hypothesis's high half at the load port, with the queue
empty, no code write in flight, ``CONTROL.run`` set and the channel's pending
register free.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - Load port register
   * - 2
     - Skid buffer
   * - 3
     - Entry held for the queue (every code write has landed)
   * - 4
     - Queue SRAM pins (write; no pop waits, so the push is granted)
   * - 5
     - SRAM write, and the read of the same entry to the pins
   * - 6 and 7
     - SRAM read, DOUT register
   * - 8
     - Queue head register
   * - 9
     - Pop and dispatch register beside the queue (the channel's credit is
       back, since a freed pending register returns it within 3 edges)
   * - 10
     - Dispatch register above the slice
   * - 11
     - Slice dispatch register
   * - 12
     - Channel pending register, and its first prefetch request

So ``A = 11``: the hypothesis is pending 11 cycles after the edge that takes
its high half. A simulation of the RTL with one push (slice 0, channel 0)
gave 11, and its window was full 8 cycles later, with no other read.

The window needs ``k`` prefetch reads: two, or three near the end of a code,
as above. The prefetch slot has one read at a time. Its request is raised at
the edge that loads the pending register, each word is appended 4 edges after
its grant, and the next request is raised at the edge that appends the word.
So ``B = 4k + W``, where ``W`` is the number of cycles in which a prefetch
request of the channel waits ungranted. The bound is worked with every channel
of the slice reading the same bank, as the refill bound is, and with no strobe
in between, so that no window is swapped and no word is discarded.

* In a cycle in which the request waits, the bank grants a refill or another
  channel's prefetch. Code writes rank below prefetches.
* Prefetches are granted round-robin, so each other channel's prefetch is
  granted at most once while one request waits: at most ``k (C - 1)`` grants,
  for ``C`` channels.
* A channel raises a refill request only with no refill word in flight and at
  most 32 chips held, counting a word that arrives in the same cycle. Take its
  ``n`` refill grants within the ``B`` cycles. The first request was raised at
  most ``C - 1`` cycles before the interval (the refill wait), and the last
  within it. Between the first request and the last, the ``n - 1`` words before
  the last have all arrived, each with 32 chips except at most one short last
  word (22 chips), while at most 2 chips a cycle were used. The window holds at
  least 0 chips at the first request and at most 32 at the last, so
  ``32 (n - 1) - 10 <= 32 + 2 (B + C - 1)``, and ``n <= 1 + (2B + 2C + 40) / 32``.
* Summed over the ``C`` channels, the channel's own current window included,
  the refills granted in the interval number at most ``C + C (2B + 2C + 40) / 32``.

Hence ``B <= C + C (2B + 2C + 40) / 32 + k (C - 1) + 4k``.

.. list-table::
   :header-rows: 1

   * - ``C``
     - ``k = 2``
     - ``k = 3``
   * - 9 (the bound's worst case)
     - ``0.4375 B <= 49.3``, so ``B <= 112``
     - ``0.4375 B <= 61.3``, so ``B <= 140``
   * - 8 (``CHANNELS``)
     - ``0.5 B <= 44``, so ``B <= 88``
     - ``0.5 B <= 55``, so ``B <= 110``

So ``B = 110`` for the server as built (``CHANNELS = 8``): its window is full
at most 110 cycles after the hypothesis is pending, and 121 cycles after the
edge that takes its high half. A strobe in between can swap windows and
discard refill words in flight, which this bound does not cover.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
     - capture
   * - ``clk``
     - Port, from the chip's clock controller
     - 7.692 ns
     - 20 ns, staggered
     - 7.692 ns, broadside pulses
   * - ``ring_clk``
     - Port, asynchronous to ``clk``
     - 40 ns
     - not used
     - not used

Setup uncertainty is 3% of each period (0.231, 0.6 and 1.2 ns), hold
uncertainty is 50 ps, and timing uses 5% OCV.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk`` at 130 MHz, ``ring_clk`` at 25 MHz
   * - shift
     - 1
     - 1
     - ``clk`` at 50 MHz on five staggered arrivals
   * - capture
     - 1
     - 0
     - Broadside pulses of ``clk`` at the functional period

``test_mode`` is static. With ``test_mode`` high, the ring flip-flops take the
core clock of their group through a clock mux, the resets come straight from
the reset ports, and ``scan_en`` opens all clock gates. The ring logic and its
crossings must therefore also meet 7.692 ns in capture mode.

Each clock domain has its own reset (``rst_n`` and ``ring_rst_n``). A reset is
asserted asynchronously and released through a two-stage synchronizer at the
top. The released core reset reaches the top's logic and the four slices
through a pipeline of equal depth, so all of them leave reset in the same
cycle. The effect of each reset alone is specified in :doc:`interface`.

Scan and stagger
----------------

All flip-flops are scan flip-flops. The design contains no latch besides the
lockup latches and the scan-enable latch. Shift runs at 50 MHz. To stay within
the tester's peak current, the four slices and the top's own flip-flops shift
on five clock arrivals, in this order: slice 0, slice 1, top, slice 2, slice 3.
Consecutive arrivals must be at least 1.2 ns apart at the fast corner.

Stagger
~~~~~~~

One step of the delay line is six ``sg13g2_dlygate4sd3_1`` cells, about
1.52 ns at the fast corner and 3.5 to 3.7 ns at the slow corner. The taps are
cascaded: each group's delay is the previous group's delay plus one step, so
neighbouring groups share all but one step of path and its derate. Slice 0
takes the undelayed clock and slice 3 the fourth tap.

.. list-table::
   :header-rows: 1

   * - Group
     - Steps
     - Fast (ns)
     - Slow (ns)
   * - slice 0
     - 0
     - 0
     - 0
   * - slice 1
     - 1
     - 1.52
     - 3.5 to 3.7
   * - top
     - 2
     - 3.04
     - 7.0 to 7.4
   * - slice 2
     - 3
     - 4.56
     - 10.5 to 11.1
   * - slice 3
     - 4
     - 6.08
     - 14.0 to 14.8

The 1.52 ns step leaves about 0.3 ns above the 1.2 ns separation for clock tree
mismatch and derate. Five cells per step would leave almost nothing, which is
finding R8 in :doc:`design_review`. The top is placed in the middle of the
order, so no slice is more than two steps (7.4 ns at slow) from the top. This
is inside the 10 ns half period that a lockup latch gives.

In ``crs_clock_stagger`` a mux per group selects the plain clock or the
group's tap, with ``scan_en`` AND ``test_mode`` as select. At the slow corner
the fourth tap still holds a pulse up to 24.7 ns after the plain edge, longer
than the 10 ns low phase, so there is no instant of a running clock at which
the muxes can switch safely. The clock controller must hold ``clk`` low for at
least 40 ns (two shift periods) before and after every change of ``scan_en``.
Static timing cannot see a dropped or added edge, because the mux selects are
held by case analysis in the shift constraints. The scan shift simulation
counts the edges that each group receives across shift, capture and shift
again.

Lockup latches
~~~~~~~~~~~~~~

Each top-level chain runs from ``scan_in`` through a lockup flip-flop on the
falling edge of the top group's clock, top head flip-flops, one slice segment,
top tail flip-flops and a retiming flip-flop on the second group's clock to
``scan_out``. Every
crossing between groups passes a negative-level lockup latch
(``sg13g2_dllrq_1``) clocked by the earlier of its two groups. This meets hold
into the later group by half a shift period and costs no setup into the earlier
one. A latch on the launching clock fails setup on late-to-early crossings at
the slow corner (finding R9). Because the four slices are one hardened block,
all lockup latches are placed in the top beside the slices' scan pins, and they
are clocked from the top's clock or from the slice's clock net ahead of its
pin.

The scan ports are timed from the edge of ``clk`` at the block's pin in shift
mode, because the tester drives and samples them on that edge. The top's head
flip-flops shift two steps later, so a new ``scan_in`` value would race their
edge. A lockup flip-flop on the falling edge of the top group's clock therefore
takes each ``scan_in`` half a period after the head flip-flops' edge and holds
it until their next one. On the top group's clock, rather than the undelayed
one, it also counts into the shift mode's mean register arrival next to the
top's port registers. The
``scan_out`` bit must be valid 12 ns after the pin's edge (20 ns less the 8 ns
budget), which the top's tail flip-flops, two steps and a tree later (11.2 ns
at the slow corner), cannot meet, so a retiming flip-flop on the second
group's clock drives each ``scan_out``.

Chains are balanced within 10% and none is longer than 320 flip-flops. The
package sets 16 segments per slice, which gives 64 chains at the top. The final
chain count follows the flip-flop count at synthesis.

Scan enable
~~~~~~~~~~~

``scan_en`` goes straight from the port to slices 0 and 1, whose clocks come
first. The top's flip-flops and slices 2 and 3 take it through a
negative-level latch on the top's clock, which is open during the clock
controller's 40 ns dead time. A positive-level latch would hold the old value
into the first pulse after a change (finding R7). ``scan_en`` is timed as data
at 20 ns from the clock's edge at the pin, so its hold at slices 0 and 1 and
at the latch is met by a line of the stagger's own delay cells behind the
port buffer, which scales with the stagger across corners. The ``scan_en``
pins of slices 0 and 1 and the latch are declared to the sign-off command as
registers clocked apart, with that reason.

In shift mode the functional D inputs are not captured, but the kit's scan
flip-flop checks D without a scan-enable condition. The shift constraints
therefore mark the functional paths between groups as false, with one narrow
exception per pair of groups and its reason. Capture is broadside from the
chip's clock controller, so ``scan_en`` is timed at shift speed only. This
follows the broadside method and the clock-controller scheme of "At-speed test
design based on on-chip PLL clock", sections 2 and 3.

Memory BIST
-----------

Each macro is tested through its BIST port with March C-, in six elements
(up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0). The algorithm and
the shifted-out fail flags follow "Design and implementation of MBIST structure
in SoC", sections 2.2 and 2.3. The four banks of one slice are tested together,
then the next slice, then the queue. Each macro has a sticky fail flag. At the
end of the run the 17 flags are shifted into ``BIST_RESULT`` through a 17-bit
shift register.

March C- takes 10 operations per word. One slice takes 5,120 cycles (512
words), the four slices take 20,480 and the queue 2,560 (256 words), so a run
takes about 24,000 cycles with its guard cycles.

BIST destroys the codes and the queue, so it runs only when the server is idle:
``CONTROL.run`` clear, no pending or current hypothesis, the queue empty and no
code write in flight. Otherwise the start is refused and flagged.
``load_ready`` is held low from the BIST request until the run ends, so no code
write or hypothesis is accepted during the run. While a slice's banks are under
test its arbiters grant nothing, and the macros' functional enables stay low
for one cycle before and after each change of ``A_BIST_EN``, as the SRAM
datasheet requires. ``A_DLY`` is tied to 1 and ``A_BM`` to all ones. After the
run the queue is empty and ``BANK_LOADED`` is clear, so every code must be
loaded again.

Partitions and ports
--------------------

The top's ports are listed below with the edge that they leave by and the
specification's budget. ``N`` is ``CHANNELS`` and ``C`` the number of chains.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget
   * - Clocks, resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - north
     -
   * - Epoch
     - ``epoch_strobe``, ``epoch_tag[7:0]``
     - north
     - input 3.8 ns
   * - Code load
     - ``load_valid``, ``load_ready``, ``load_addr[13:0]``,
       ``load_data[31:0]``
     - north
     - 4.6 ns both ways
   * - Ring
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - north
     - 20 ns at 25 MHz
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[C-1:0]``, ``scan_out[C-1:0]``
     - north
     - 8 ns at 50 MHz
   * - Replica
     - ``replica_data[64N-1:0]``, ``replica_valid[4N-1:0]``
     - south, slice 0 at the west end
     - output 3.4 ns

With ``N = 8`` and 64 chains the north edge carries 209 signal pins and the
south edge 544. The south pins sit at about 13 um pitch along 7,250 um, each
slice's 136 pins above that slice.

The port registers in the top share the top's clock, so each port budget counts
from one clock arrival in each mode. A slice's ports are registered on both
sides. Its north edge carries dispatch, load, epoch, BIST, scan, reset and the
clocks, which enter through the gaps between its banks. Its south edge carries
the replicas and status. The ring enters on the west edge and leaves on the
east edge, so ring hops cross the channels between slices. The slice's ports
are listed in :doc:`interface`.

Floorplan
---------

The block lies between the replay controller to the north (control, load and
test) and the correlator array to the south (replicas). The plan below is the
first estimate. The outline was fixed at RTL freeze so that standard cells and
macros fill 53% of a slice's core; the frozen outline is given at the end of
this section.

.. code-block:: text

    north: clocks, epoch, load, ring, test                       ~7,250 um
    +-------------------------------------------------------------------+
    | top: load path, epoch pipe, ring, BIST, scan heads   [queue]      |
    +---------------+--+---------------+--+---------------+--+---------------+
    | B0  B1  B2  B3|  | B0  B1  B2  B3|  | B0  B1  B2  B3|  | B0  B1  B2  B3|
    | arbiters,     |  |               |  |               |  |               |
    | crossbar      |  |    slice 1    |  |    slice 2    |  |    slice 3    |  ~910 um
    | channels      |  |               |  |               |  |               |
    |    slice 0    |  |               |  |               |  |               |
    +---------------+--+---------------+--+---------------+--+---------------+
    | top: output alignment registers                                   |
    +-------------------------------------------------------------------+
    south: replicas to the correlators

A slice places its four banks in a row along its north edge, rotated R0 so that
their pins face south to the arbiters and the crossbar, with 30 um gaps for the
north-south wires. The channels fill the area below, ordered west to east as
their replica bits leave on the south edge.

The main sizes follow from the macros:

* Slice width. Four banks of 416.64 um and three 30 um gaps give 1,756.6 um.
  With a halo of about 12 um at each side the slice is about 1,780 um wide.
* Slice height. The banks take 191.34 um. At 53% utilization a slice of
  1,780 x 720 um (1,281,600 um\ :sup:`2`) holds 679,000 um\ :sup:`2` of
  cells and macros. The four banks take 318,900 um\ :sup:`2`, which leaves
  360,000 um\ :sup:`2` for about 18,000 cells, or 20 um\ :sup:`2` per cell on
  average. This suits a design in which scan flip-flops are a large part of the
  cells. The height of about 720 um is fixed again from the synthesized area.
* Block width. Four slices 30 um apart take 7,210 um, and about 20 um of
  margin at each end give about 7,250 um. The 30 um channels between slices are
  inside the specification's limit of 40 um.
* Block height. The slices take 720 um and the top's two strips the remaining
  190 um. The north strip holds the queue (118.78 um tall) and the top's logic
  in about 130 um, and the south strip holds the output alignment registers in
  about 60 um. The block is about 7,250 x 910 um, an aspect ratio of 8:1.

Signals use Metal1 to Metal5 only.

Power grid
----------

A slice has Metal1 rails, Metal5 straps that cross the SRAMs' Metal4 supply
pins, and TopMetal1 straps that are its supply pins. The top adds TopMetal2
straps along the block and TopMetal1 in its own strips. VDD and VSS each have
six TopMetal2 taps, three on the north edge and three on the south edge, at one
sixth, one half and five sixths of the width (about 1,208, 3,625 and 6,042 um
from the west end). ``VDDARRAY`` is joined to VDD.

The specification's static IR limit is 2% per rail at 1.25 times the higher of
sustained functional power and shift power (50% toggle on all scan flip-flops
at 50 MHz). The drop in a slice adds to the drop in the top's grid above it,
so the 2% is divided into 1.2% for the top and 0.8% for the slice. Static drop
scales with current, and the sign-off command computes drop at functional
power alone, so its locked limits are the shares divided by 1.25:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at 1.25 x power
     - Locked limit at functional power
   * - ``crs_top``
     - 1.2%
     - 0.96%
   * - ``crs_slice``
     - 0.8%
     - 0.64%

Shift power is likely the higher of the two, and the locked limits do not cover
it. The project's own IR script therefore checks both modes at 1.25 times their
own power and writes the IR maps. The functional activity comes from the
sustained workload run of the testbench. Power and IR figures are estimates
until these runs exist.

Targets
-------

Timing targets apply at the slow corner (1.08 V, 125 C), and hold is also
checked at the fast corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Core clock
     - 130 MHz (7.692 ns)
     - Sign-off, func and capture
   * - Shift clock
     - 50 MHz (20 ns)
     - Sign-off, shift
   * - Ring clock
     - 25 MHz (40 ns), asynchronous
     - Sign-off, func
   * - Uncertainty
     - 3% setup, 50 ps hold
     - Sign-off
   * - I/O delays
     - replica 3.4 ns, epoch 3.8 ns, code load 4.6 ns, ring 20 ns, scan 8 ns
     - Sign-off, port budgets
   * - Throughput
     - 128 samples per cycle, no starved cycle
     - Testbench, sustained workload
   * - Epoch latency
     - at most 15 cycles (9 planned)
     - Testbench
   * - Outline
     - about 8:1, channels between slices at most 40 um
     - Floorplan check
   * - Utilization
     - 53% in a slice at RTL freeze
     - Floorplan check
   * - Layers
     - signals Metal1 to Metal5, grids on Metal5, TopMetal1 and TopMetal2
     - Sign-off, floorplan check
   * - Static IR drop
     - 2% per rail at 1.25 x the higher power (0.96% top, 0.64% slice at
       functional power)
     - Sign-off, IR script for both modes
   * - Shift stagger
     - at least 1.2 ns between consecutive groups at the fast corner
     - Routed-arrival measurement
   * - Scan chains
     - balanced within 10%, at most 320 flip-flops
     - Scan check
   * - Hold buffers
     - under 10% of cell area
     - Flow report
   * - Memory BIST
     - passes, and flags a failing macro on the final netlist
     - Testbench on the netlist

Frozen outline
--------------

The RTL was frozen at commit ``26d8354``, and the outline was fixed from the
slice netlist of that RTL with every flip-flop as its scan twin: 481,400
um\ :sup:`2` of cells and 318,880 um\ :sup:`2` of banks give 53.0% of the
slice's core. The slice is shaped so that four of them and the top's strips
make a block of about 8:1, and the bank row is centred along its north edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Slice die
     - 1,933.92 x 805.14 um (2.4:1)
   * - Slice core
     - 1,920.48 x 790.02 um
   * - Slice utilization at the floorplan
     - 53.0% (55.9% routed, fill excluded)
   * - Block die
     - 7,866.72 x 1,045.14 um (7.5:1)
   * - North strip
     - 200 um, with the 256x64 queue at the north edge
   * - South strip
     - about 40 um, output alignment registers
   * - Channels between slices
     - 30.24 um (limit 40 um)

The north strip was first 150 um, as the plan's 7,250 x 910 um block assumed.
With the clock, epoch and load pins above the queue the top's global route did
not converge, so the pins were moved beside the queue and the strip grew to
200 um. This brings the block from 7.9:1 to 7.5:1.

Mask revision
-------------

From release 1.3 on, the ring node of the top and of every slice holds a
read-only ``REVISION`` register (top register 7, slice register 6), so that
software can tell which masks a part was made with. Its bits and its value are
specified in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Changes when
   * - Base-layer release
     - 15:8
     - The base masks (the layers below Metal1) are made again. It then holds
       that release as major and minor nibbles.
   * - Metal revision
     - 7:0
     - A change is made in the metal and via masks alone. It counts such
       changes on the same base layers and starts again at 0 with new ones.

Release 1.3 is the first metal-only change on the base layers of release 1.2,
and it adds the register itself. The value comes from two constants in
``crs_pkg`` (``BASE_LAYER_RELEASE`` and ``METAL_REVISION``). The RTL change
raises the register count of ``crs_top_ring`` and ``crs_slice_ring`` by one and
adds a case to each read mux. The value sets only bits 0, 9 and 12, and each
of them already has a ``read_word`` flip-flop at both levels, so the spare
cells supply a few gates and no flip-flop is added. The new gates sit on the
ring input's path to ``read_word``. In capture that path runs on the core clock,
and in release 1.2 the slice keeps +1.05 ns there at bit 0 and +1.19 ns at bits
9 and 12 at the slow corner, after the 4.5 ns of its ring input budget.

The RTL and the testbench of release 1.2 stay as they are, so that make
rebuilds the release 1.2 layouts on which the change is made. The change is a
patch in ``eco/`` that make applies to a copy (``eco/README.rst``).

Status
------

Both levels are routed and have been through the sign-off command, with the
project's own checks beside it. The measured figures, the runs that made them
and the open items are in the README and in ``runs/``. Power and IR figures
rest on the kit's SRAM Liberty, which has the three corners, and on the
testbench's sustained workload for functional activity.
