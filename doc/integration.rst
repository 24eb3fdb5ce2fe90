Integration notes
=================

Giske-CRS is delivered as one hard block, ``crs_top``, which contains four
placements of the hardened slice ``crs_slice``. The block is placed between the
replay controller to the north and the correlator array to the south. It takes
the core clock (``clk``) and the ring clock (``ring_clk``) from the chip's
clock controller, epoch strobes from the replay controller, code and
hypothesis writes from the chip fabric and register access over an 8-bit ring.
It drives 128 replica samples per cycle into the correlators. The behaviour of
the ports is specified in :doc:`interface`.

Outline and pins
----------------

The outline was frozen at RTL freeze (:doc:`spec`, Frozen outline). The
recorded sign-off runs of both levels were made on this outline, with a die
area of 8.22 mm\ :sup:`2` for the top and 1.56 mm\ :sup:`2` for a slice in
the project's table of sign-off figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Block (``crs_top``)
     - 7,866.72
     - 1,045.14
   * - Slice (``crs_slice``), four in one row, slice 0 at the west end
     - 1,933.92
     - 805.14
   * - North strip, with the queue macro in the middle of the north edge
     - full width
     - 200
   * - South strip, with the output alignment registers
     - full width
     - about 40
   * - Channel between two slices
     - 30.24
     -

The block uses all routing layers up to TopMetal2, so you cannot route chip
signals across it. Its 753 signal pins are on Metal4 along the two long edges,
and its supply pins are the TopMetal2 straps given under Supplies and power.
The pin placement keeps each group together and in the order below, inside
the stretch given for it. The exact positions are those of the block's LEF
view of the release.

North edge, 209 pins, west to east:

.. list-table::
   :header-rows: 1

   * - Pins, in order
     - Count
     - Stretch
   * - ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``
     - 9
     - first 200 um over slice 0
   * - ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 32
     - 600 um from 400 um into slice 0
   * - ``scan_in[16]`` to ``[31]``, ``scan_out[16]`` to ``[31]``
     - 32
     - 600 um from 400 um into slice 1
   * - ``epoch_strobe``, ``epoch_tag[0]`` to ``[7]``
     - 9
     - 300 to 120 um west of the queue
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``
     - 6
     - 100 to 20 um west of the queue
   * - ``load_valid``, ``load_ready``, ``load_addr[0]`` to ``[13]``,
       ``load_data[0]`` to ``[31]``
     - 48
     - 20 to 400 um east of the queue
   * - ``scan_in[32]`` to ``[47]``, ``scan_out[32]`` to ``[47]``
     - 32
     - 600 um over slice 2, from 420 um east of the queue
   * - ``scan_in[48]`` to ``[63]``, ``scan_out[48]`` to ``[63]``
     - 32
     - 600 um from 400 um into slice 3
   * - ``ring_out_valid``, ``ring_out_data[0]`` to ``[7]``
     - 9
     - last 200 um over slice 3

No pin stands above the queue macro.

South edge, 544 pins, west to east. Each slice's replicas leave below it,
channel by channel. Channel ``c`` gives ``replica_data[16c]`` to
``replica_data[16c+15]`` followed by ``replica_valid[c]``.

.. list-table::
   :header-rows: 1

   * - Slice
     - Channels
     - Count
     - Stretch
   * - 0
     - 0 to 7
     - 136
     - slice 0's width less 20 um at each end
   * - 1
     - 8 to 15
     - 136
     - slice 1's width less 20 um at each end
   * - 2
     - 16 to 23
     - 136
     - slice 2's width less 20 um at each end
   * - 3
     - 24 to 31
     - 136
     - slice 3's width less 20 um at each end

Clocks
------

The chip's clock controller drives ``clk`` in all three modes and
``ring_clk`` in functional mode only.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``ring_clk``
   * - func
     - 0
     - 0
     - 130 MHz (7.692 ns)
     - 25 MHz (40 ns), asynchronous to ``clk``
   * - shift
     - 1
     - 1
     - 50 MHz (20 ns)
     - held low
   * - capture
     - 1
     - 0
     - broadside pulses 7.692 ns apart
     - held low

All port budgets except those of the scan ports count from the mean arrival
of ``clk`` at the top's registers, and the ring ports from the mean arrival of
``ring_clk`` there. Your registers on these ports must therefore see their
clock edge together with the top's registers. Treat the block's clock pins as
sinks with that arrival as their insertion delay, so that the edge reaches
the pin early by that amount.

The mean arrival at the top's registers, from the top's whole sign-off run on
the final layout, is:

.. list-table::
   :header-rows: 1

   * - Clock and mode
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``, func and capture
     - 3.97
     - 2.53
     - 1.70
   * - ``clk``, shift (two stagger steps in)
     - 10.49
     - 6.64
     - 4.52
   * - ``ring_clk``, func
     - 2.83
     - 1.81
     - 1.23

In shift, the scan ports count from ``clk`` at the block's pin, so the
tester's edge at the pin is the reference and no insertion delay is added.
Inside the block the shift clock reaches five groups one delay step apart
(slice 0, slice 1, the top, slice 2, slice 3), which keeps the shift current
within the tester's limit. The top's registers shift two steps after the
undelayed clock, about 3.0 ns later at the fast corner and 7.0 to 7.4 ns at
the slow corner (:doc:`spec`, Stagger). You do not see this at the ports.

Each slice adds its own insertion delay behind its clock pins. The slice's
Liberty views carry it as its minimum and maximum clock tree path, and the
top's timing includes it. The figures below are those of a rising edge with
zero transition at the slice's pin, read from the slice's slow and fast views
of the present build (``crs_slice_slow.lib``, ``crs_slice_fast.lib``). The
release will carry its own views.

.. list-table::
   :header-rows: 1

   * - Slice pin
     - Slow view (ns)
     - Fast view (ns)
   * - ``clk``
     - 2.60 to 2.79
     - 1.12 to 1.19
   * - ``ring_clk``
     - 1.03 to 1.07
     - 0.44 to 0.46

Port budgets
------------

The budgets are the specification's (:doc:`spec`, Partitions and ports). An
input budget is the time that your logic may take from its clock edge to the
pin. An output budget is the time that your logic needs from the
pin to the next edge of its own register. Each budget has a minimum of 0 ns,
so an input must not change before the reference edge, and an output does
not change before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Modes
     - Budget (ns)
     - Counts from
   * - ``epoch_strobe``, ``epoch_tag``
     - in
     - func, shift, capture
     - 3.8
     - ``clk`` at the top's registers
   * - ``load_valid``, ``load_addr``, ``load_data``
     - in
     - func, shift, capture
     - 4.6
     - ``clk`` at the top's registers
   * - ``load_ready``
     - out
     - func, shift, capture
     - 4.6
     - ``clk`` at the top's registers
   * - ``replica_data``, ``replica_valid``
     - out
     - func, shift, capture
     - 3.4
     - ``clk`` at the top's registers
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - func
     - 20.0
     - ``ring_clk`` at the top's registers
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - func
     - 20.0
     - ``ring_clk`` at the top's registers
   * - ``scan_in``
     - in
     - shift
     - 8.0
     - ``clk`` at the block's pin
   * - ``scan_out``
     - out
     - shift
     - 8.0
     - ``clk`` at the block's pin
   * - ``scan_en``
     - in
     - shift
     - 8.0
     - ``clk`` at the block's pin

The period of ``clk`` is 7.692 ns in func and capture and 20 ns in shift, and
that of ``ring_clk`` is 40 ns. The scan ports, ``scan_en`` among them, are
timed from the edge of ``clk`` at the block's pin. Each ``scan_in`` is taken
by a lockup flip-flop on the falling edge of the top group's clock, and each
``scan_out`` is driven by a retiming flip-flop on the second stagger group's
clock, so you can drive and sample them on the pin's edge.

The other ports have no budget. ``test_mode`` is static in all modes and
``scan_en`` is held low outside shift. The scan ports carry nothing outside
shift. In shift and capture the tester holds the ring inputs still. Both
resets are asserted asynchronously, as given under Resets.

Each input is timed as driven by an ``sg13g2_buf_2`` and each output as loaded
with 20 fF. Give each pin at least that drive and at most that load, or place
a buffer next to the block.

Resets
------

Each clock domain has its own active-low reset, ``rst_n`` for ``clk`` and
``ring_rst_n`` for ``ring_clk``. Both are asserted asynchronously and released
through a two-stage synchronizer inside the block, so you can release them at
any time and in either order. The domain's clock must run for the release to
take effect. Either reset can be used alone, with the effects below
(:doc:`interface`, Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cleared
     - Kept
     - After the release
   * - ``rst_n``
     - The hypothesis queue, each pending and current hypothesis, code
       writes in flight, the status counters, the BIST state and
       ``BANK_LOADED``. ``replica_valid`` and ``replica_data`` read 0. A
       code write that its bank has already taken may still be written, at
       its own address.
     - The code banks, and the ring registers (``CONTROL.run``,
       ``CHANNEL_ENABLE``), whose values the core takes again.
     - ``load_ready`` rises no earlier than 6 cycles after ``rst_n`` is seen
       high at ``clk``. The fabric can transfer from the first cycle in which
       it is high.
   * - ``ring_rst_n``
     - The ring registers, so ``CONTROL.run`` falls and all channels are
       enabled. ``ring_out_valid`` reads 0.
     - Running channels and the queue's entries. The dispatcher stops after
       the hypothesis that it is sending.
     - A frame that starts in the first ``ring_clk`` cycle after the
       synchronizer has released is taken.

While the core is in reset, ``epoch_strobe`` is ignored and a ring frame that
reaches a core register is lost (a write has no effect, a read returns the
reset value). Bytes sent while ``ring_rst_n`` is low are ignored, and
``ring_out_valid`` stays low for the rest of any frame that the reset cut. Keep
``ring_in_valid`` low for the two ``ring_clk`` edges after ``ring_rst_n``
rises.

A start after power-up is as follows:

#. Hold both resets low from power-up, start both clocks, then release the
   resets.
#. Wait for ``load_ready``.
#. Run the memory BIST here if you use it, because it clears the banks and
   the queue.
#. Load the codes and push the first hypotheses. A hypothesis can follow the
   code that it uses directly.
#. Set ``CONTROL.run`` over the ring.

In shift and capture (``test_mode`` high) both resets bypass their
synchronizers and act straight from the pins. Change them only while ``clk``
is stopped, never between capture pulses.

Test
----

Scan
~~~~

All flip-flops are scan flip-flops. With ``test_mode`` and ``scan_en`` high
all clock gates are open, and the SRAM enables are held low while ``scan_en``
is high. A pattern is applied as follows:

#. Set ``test_mode`` high before the first clock edge of the test and hold it
   until the test ends. Hold ``ring_clk`` low and the ring inputs still for
   the whole test.
#. With ``clk`` stopped low, set ``scan_en`` high.
#. Shift at 50 MHz. The longest chain has 269 flip-flops, the retiming
   flip-flop included, so a load takes 269 shift cycles.
#. Stop ``clk`` low and set ``scan_en`` low.
#. Give the launch and capture pulses 7.692 ns apart, with ``scan_en`` low.
#. Stop ``clk`` low, set ``scan_en`` high and shift the response out while the
   next pattern shifts in.

``clk`` must stay low for at least 40 ns (two shift periods) before and after
each change of ``scan_en``. Inside the block ``scan_en`` switches each group
between its plain clock and its delayed copy, and at the slow corner a delayed
pulse can still be in flight 24.7 ns after the plain edge (:doc:`spec`,
Stagger). A switch in that time drops or adds an edge in some groups. Capture
is broadside only, because ``scan_en`` is timed at shift speed, so launch on
the last shift edge is not supported.

The chains are given below, from the run record *Scan chains of the top*.
Chain ``k`` runs from ``scan_in[k]`` through segment ``k`` mod 16 of slice
``k / 16`` (rounded down) to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Chains at the top
     - 64
   * - Chain segments in a slice
     - 16, of 231 or 232 flip-flops
   * - Flip-flops in a top chain
     - 267 to 269, the retiming flip-flop included (release 1.2)
   * - Scan flip-flops in all
     - 17,093
   * - Lockup elements
     - a falling-edge flip-flop behind each ``scan_in``, and a latch into and
       one out of each slice segment (128)

The gate-level shift simulation (``make scan-sim``) shifts through all 64 top
chains of the final netlist, with ``scan_in`` driven 2 ns after the pin's edge
(the run record *Scan ports timed at the pin*).

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on the sixteen code banks and the queue in functional
mode, started and read over the ring (:doc:`interface`, Memory BIST). A
write frame below is given as its five bytes, header first, and a read frame
as its header, which four bytes of any value follow.

#. Make the server idle. Write ``CONTROL`` with ``run`` clear and ``flush``
   set (``0x80 0x02 0x00 0x00 0x00``). The current hypotheses end at the next
   epoch strobe, or at once if you clear the slices' ``CHANNEL_ENABLE`` bits,
   which you then set again after the run. Read ``STATUS`` (header ``0x01``)
   until bit 8 (server idle) is set.
#. Write ``CONTROL`` with ``bist_start`` set and ``run`` clear
   (``0x80 0x04 0x00 0x00 0x00``). ``load_ready`` falls in the cycle after the
   request reaches the core.
#. Read ``STATUS`` until bit 5 (done) or bit 6 (refused) is set. Start reading
   no earlier than 24 ``ring_clk`` cycles after the start frame, because a
   write takes up to 12 cycles to reach the core and a read can return a value
   12 cycles old. A run takes about 24,000 ``clk`` cycles (about 0.2 ms).
#. If the start was refused, nothing was tested and ``load_ready`` is high
   again. Make the server idle and start again.
#. If the run is done, bit 7 (passed) is set when no fail flag is set. Read
   ``BIST_RESULT`` (header ``0x02``) for the flags.
#. Load all codes again, because the run leaves the banks and the queue
   empty and ``BANK_LOADED`` clear.

.. list-table::
   :header-rows: 1

   * - ``BIST_RESULT`` bit
     - Macro
   * - ``4s + b`` (0 to 15)
     - code bank ``b`` of slice ``s``
   * - 16
     - hypothesis queue

A set flag means that at least one read of that macro during the run returned
a word other than the expected one. The flag names the macro, not the address.
The flags are cleared at the next start. Epoch strobes during the run find no
pending hypothesis, so ``replica_valid`` stays low. On the final netlists, runs
with stuck bits planted in banks of every slice and in the queue raised
exactly the planted macros' flags, up to five in one run (``runs/release.rst``).

Supplies and power
------------------

The block has two supplies, VDD and VSS. The SRAMs' ``VDDARRAY`` is joined to
VDD inside the block. The supply pins are 13 VDD and VSS pairs of TopMetal2
straps along the whole block, each strap 24 um wide with 2 um between the two
of a pair (the top's power grid script). Your grid feeds each rail at six taps
on the strap pair nearest each long edge, near a sixth, a half and five sixths
of the width. The coordinates below are the power sources of the top's
sign-off configuration, measured from the block's south-west corner. Connect
all six taps of each rail, because the block's drop figures assume current
enters at each of them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Tap x (um)
     - Strap centre, south (um)
     - Strap centre, north (um)
   * - VDD
     - TopMetal2
     - 1,309.84, 3,929.52, 6,549.20
     - 43.78
     - 1,025.50
   * - VSS
     - TopMetal2
     - 1,309.84, 3,929.52, 6,549.20
     - 17.78
     - 999.50

The specification limits the static drop to 2% per rail at 1.25
times the higher of functional and shift power (:doc:`spec`, Power grid). Of
this, 1.2% is the top's grid from the taps to the slices' pins and 0.8% a
slice's grid from its pins to its cells, so the whole 2% is spent inside the
block. The block assumes that each tap is at the nominal supply. The drop in
the chip's grid up to the taps is not part of the block's budget, and you must
budget it in the chip's own.

The power of each mode is given below, at the typical corner (1.2 V, 25 C).
The functional figures are the sustained workload's, from the sign-off runs of
each level on the final layouts. The shift figures are from the project's IR
check on the same routed databases, at 0.5 transitions per shift cycle on all
scan flip-flops (:doc:`power`, Results).

.. list-table::
   :header-rows: 1

   * - Mode
     - Block (mW)
     - Of which slices (mW)
     - One slice (mW)
   * - func
     - 67.1
     - 46.4
     - 11.6
   * - shift
     - 117.9
     - 4 x 26.2
     - 26.2

The runs give no figure for capture. At 1.25 times these powers the top drops
at most 0.48% (functional) and 0.74% (shift, VSS) from its taps, and a slice at
most 0.14% from its pins.

Open items
----------

The README's Status and Known weaknesses sections list what is open: the rows
of ``signoff/pending`` and what was left out of the runs, such as the kit's
extra DRC rules in the top's whole run.
