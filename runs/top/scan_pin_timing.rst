Scan ports timed at the pin
===========================

The locked limits now count the scan ports (``scan_in``, ``scan_out`` and
``scan_en``, 0 to 8 ns at shift speed) from the clock's edge at the block's
pin, and no longer from the registers' mean arrival. The constraints give these
ports plain delays on ``clk`` in shift mode, and the ``sdc`` check passes them
(30 of 30 items, ``signoff run signoff/crs_top.toml --only timing,layout``).

In shift the top's registers take their edge two stagger steps and a tree after
the pin: 4.7 ns at the fast corner and 11.2 ns at the slow one. Timed from the
pin, the structure that served the mean-arrival budgets failed in four places.
The clock tree stage's first timing, before any repair, read:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst slack before repair
     - Cause
   * - ``scan_out``
     - setup -2.90 ns, slow
     - the chains ended on top flip-flops, which launch at 11.2 ns while the
       budget wants the bit by 11.4 ns
   * - ``scan_en``
     - hold -10.76 ns slow, -4.91 ns fast, on about 2,400 enables
     - every top flip-flop took ``scan_en`` straight from the port
   * - ``scan_en`` into the queue SRAM
     - 11 delay cells (7 ns at the slow corner) on the SRAM's enables after
       repair, which then missed functional setup by 0.10 ns
     - the queue gated the SRAM's enables with ``scan_en`` from the port
   * - ``scan_in``
     - hold about -4 ns slow, -1.9 ns fast
     - the ``scan_in`` lockup latches sat on the first group's tree, which the
       tree builder balanced against slice 0's inner latency

Fixes
-----

- Each chain now ends in a plain retiming flip-flop on the second group's
  clock (``scan_retime_out_*``), one stagger step before the top, which takes
  the tail's bit and drives ``scan_out`` early in the next cycle. Chains are
  one flip-flop longer. On the first group's clock the budget was met too, but
  its early registers pulled the shift mode's mean arrival 0.07 ns too low for
  the top's port registers (``clocks``, port skew 0.664 ns against 0.6).
- The top's scan flip-flops and the queue take scan enable from the late
  slices' latch, which is open while the top's clock is low, so that
  ``scan_en`` itself has only the latch's data pin and the two early slices'
  pins to hold. The queue's change is in the RTL (``crs_top.sv``), the
  flip-flops' in the scan swap. A line of the stagger's own delay cells behind
  the port buffer gives most of that delay and scales with the stagger across
  corners. The tree stage stops the line before it would leave slice 0 less
  than 1 ns of setup, and hold repair adds the rest on the latch's branch.
- The ``scan_in`` lockup elements are flip-flops that take the bit on the
  falling edge of an inverted clock tree of their own, fed from the first
  group's stagger mux. The bit is taken mid-cycle, clear of the port's hold,
  and held past the later groups' edges, as the latch held it. With latches on
  an own tree (0.75 ns at the slow corner) the ports still took 310 hold cells,
  4,700 um2; with the flip-flops they take none.
- Sign-off reads the late latch's data-pin hold about 0.14 ns below the flow's
  timer (-0.105 and -0.083 ns on two layouts where the flow read +0.066 and
  +0.055 ns), so the flow keeps 0.25 ns of extra hold uncertainty at that pin.

The early registers are listed to the sign-off command as clocked apart
(``[[timing.offset]]``), as the early slices already were.
