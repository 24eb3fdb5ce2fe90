Integration notes
=================

Giske-CRS is placed as one hard block of about 7,250 x 910 um between the
replay controller to the north and the correlator array to the south. It takes
its core clock from the chip's clock controller, its epoch strobes from the
replay controller, code and hypothesis writes from the chip fabric, and
register access through an 8-bit ring. It drives 128 replica samples per cycle
into the correlators. The port behaviour is specified in :doc:`interface`.
These notes give what the chip must provide and what it can rely on.

Clock controller
----------------

The block has one core clock pin (``clk``) for all three modes and a separate
ring clock (``ring_clk``, 25 MHz, asynchronous). The clock controller must
provide the following.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
   * - func
     - 0
     - 0
     - 117.5 MHz (8.511 ns)
   * - shift
     - 1
     - 1
     - 50 MHz (20 ns)
   * - capture
     - 1
     - 0
     - Broadside pulses at 8.511 ns

The rules are:

* ``test_mode`` is static. Set it before the first clock edge of a test and
  hold it until the test ends.
* Hold ``clk`` low for at least 40 ns (two shift periods) before and after
  every change of ``scan_en``. Inside the block, ``scan_en`` switches each
  stagger group between its plain clock and a delayed copy, and at the slow
  corner a delayed pulse can still be in flight 24.7 ns after the plain edge.
  A switch during that time drops or adds an edge in some groups.
* Capture is broadside. Give the launch and capture pulses with ``scan_en``
  low, at the functional period. The block's timing for ``scan_en`` assumes
  shift speed only, so launch on the last shift edge is not supported. This is
  the scheme of "At-speed test design based on on-chip PLL clock", sections 2
  and 3.

In shift mode the block delays its own groups by up to four steps of about
1.52 ns (fast) or 3.7 ns (slow). You do not see this at the ports, because the
scan ports are timed against the undelayed clock at the pin.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Both are asserted asynchronously and released
through two-stage synchronizers inside the block, so you can release them at
any time, in either order. The clock of a domain must run for its release to
take effect.

After ``rst_n`` is seen high, ``load_ready`` rises no earlier than 6 cycles
later, and the fabric may start transfers in the first cycle in which it is
high. A reset of one domain alone is allowed. The core reset keeps the code
banks and the ring registers, and the ring reset leaves running channels and
the queue alone, as :doc:`interface` states.

With ``test_mode`` high the resets bypass the synchronizers and come straight
from the pins, so the tester controls them directly.

A typical start after power-up is:

#. Hold both resets low with both clocks running, then release them.
#. Wait for ``load_ready``.
#. Load the codes and push the first hypotheses.
#. Set ``CONTROL.run`` through the ring.

Code-load port
--------------

The load port is a 32-bit valid/ready interface on ``clk``. A transfer happens
at a rising edge with ``load_valid`` and ``load_ready`` both high.
``load_ready`` does not depend on ``load_valid`` in the same cycle, so the
fabric can register it.

Transfers take effect in the order accepted, with these limits:

* A hypothesis push waits inside the block until every earlier code write has
  been written into its bank. You can therefore push a hypothesis directly
  after the code that it uses.
* A code write is not ordered after earlier hypotheses. Before you overwrite a
  slot, wait until ``STATUS.queue_empty`` is set and the slot's bit in the
  slice's ``SLOT_BUSY`` is clear. Otherwise the samples of a hypothesis that
  reads the slot are undefined while their valid bits stay high.

``load_ready`` falls in these cases, and the fabric must hold its transfer
until it rises again:

.. list-table::
   :header-rows: 1

   * - Cause
     - ``load_ready`` low until
   * - Core reset
     - at least 6 cycles after ``rst_n`` is seen high
   * - Queue full (256 entries) at a high half
     - an entry has been popped
   * - A push waiting for earlier code writes or for a queue pop
     - the push is written
   * - BIST requested
     - the BIST run has ended, or the start is refused

A BIST run takes about 24,000 cycles and clears the queue and all banks, so
the codes must be loaded again afterwards.

Epoch port
----------

``epoch_strobe`` is a one-cycle pulse at the start of each replayed block, with
``epoch_tag[7:0]`` valid in the same cycle. Strobes may come in consecutive
cycles. A strobe during the core reset is ignored. Hypotheses must reach the
block early enough to be in their channel's pending register, with a full
window, before their strobe. One that arrives late is dropped and counted in
``DROP_LATE`` and costs only its own block.

Replica port
------------

The replica port has no backpressure. Each bit leaves a register in the
block's south strip, and the correlators must take the samples in every cycle.
The samples of one block leave all four slices in the same cycle. Counting the
edge that samples ``epoch_strobe`` high as edge 1, the first sample of a new
hypothesis is driven by edge 9, and this latency does not depend on bank
traffic. While ``replica_valid[c]`` is low, the data bits of channel ``c`` are
0.

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk`` at 25 MHz. A frame of five
bytes (a header and four data bytes) passes the top node and then slices 0 to
3, one cycle each, and leaves ``ring_out`` five cycles after it entered. The
chip's ring master sends frames on ``ring_in`` and takes them back from
``ring_out``. Frame format and registers are in :doc:`interface`. In test
modes the ring runs on ``clk``, and its ports are timed in functional mode
only.

Pins and edges
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins at ``N = 8``, 64 chains
   * - north
     - clocks, resets, epoch, code load, ring, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 209
   * - south
     - ``replica_data``, ``replica_valid``
     - 544

The replica pins run west to east in channel order, with slice 0 at the west
end, each slice's 136 pins above that slice at about 13 um pitch. The exact pin
positions are fixed with the outline at RTL freeze. The block uses every
routing layer up to TopMetal2, so plan no chip signals across it.

Timing budgets
--------------

The specification's budgets count from the edge of ``clk`` at the block's pin.
An input budget is the time that the chip may take before the pin, and an
output budget the time that the chip needs after the pin before the next edge.
The minimum of each budget is 0 ns, so inputs must not change before the clock
edge at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Chip's budget
     - Left inside the block
   * - ``epoch_*`` (in)
     - func, shift, capture
     - 3.8 ns
     - 4.7 ns of 8.511 ns
   * - ``load_*`` (in and out)
     - func, shift, capture
     - 4.6 ns
     - 3.9 ns of 8.511 ns
   * - ``replica_*`` (out)
     - func, shift, capture
     - 3.4 ns
     - 5.1 ns of 8.511 ns
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - 20 ns
     - 20 ns of 40 ns
   * - ``scan_*``
     - shift
     - 8 ns
     - 12 ns of 20 ns

Each input is timed as driven by an ``sg13g2_buf_2`` and each output as
loaded with 20 fF. The chip must provide at least that drive and at most that
load at each pin, or buffer the pin next to the block.

Supplies
--------

The block has VDD and VSS. The SRAMs' ``VDDARRAY`` is joined to VDD inside the
block. Each rail has six TopMetal2 taps, three on the north edge and three on
the south edge, at one sixth, one half and five sixths of the width (about
1,208, 3,625 and 6,042 um from the west end). The chip's grid must connect all
six taps of each rail.

The specification's static IR limit of 2% per rail, at 1.25 times the higher
of functional and shift power, applies from the taps into the block. The drop
in the chip's own grid up to the taps is outside this budget and must be
budgeted by the chip. Shift power (50% toggle on all scan flip-flops) is
likely the higher of the two. No power figure exists yet, and the first
figures will be estimates.

Open items
----------

The block is not signed off. The following are later work, and their results
may change what is given here:

* ``CHANNELS`` is 8 in this release and may move within 6 to 9 after trial
  synthesis, which changes the replica width and the pin count.
* The outline and pin positions are fixed at RTL freeze and are not frozen.
* The number of scan chains follows the flip-flop count at synthesis (64 at
  present).
* Routing, scan stitching, the shift constraints, the IR runs and sign-off
  have not been run.
