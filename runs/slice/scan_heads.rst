Scan heads and port buffers at 7.692 ns
=======================================

The 130 MHz grade trial routed the slice at 7.692 ns, and sign-off timed two
``scan_in`` paths short in ``func``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.18055 ns (at least 0), scan_in[2] to u_ring.u_node.write_word[28]$_DFFE_PN0P_/SCD
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2]

Cause
-----

The stitch cuts the scan flip-flops into 16 bands from north to south and joins
each band from west to east. The ring node lies at the west end of the northern
bands, so chains 1 and 2 began at ring registers (``u_ring.u_node.idle_before``
and ``write_word[28]``). In ``func`` those registers run on ``ring_clk``, and
the path from ``scan_in`` is held to the one-period bound between the clocks.
That bound ignores clock latency, while the port's 4.5 ns budget counts from the
core clock's mean arrival (2.93 ns), so nothing is left for the register's
setup. The tree stage's setup repair then removed the two port buffers on these
failing paths (``RSZ-0059``, 521 buffers removed), which left both ports
straight on a flip-flop.

Fix
---

The stitch now takes the registers that only ``clk`` reaches from the timer
(those clocked by ``clk`` and not by ``ring_clk``, since in the flow mode the
ring registers see both clocks through their mux). Where a band begins with
other registers, its first core flip-flop moves to the head of the chain, ahead
of them. A synchronizer's first stage is never taken as a head. The chains keep
their lengths, so no shift cycle is added. The 16 ``scan_in`` buffers and the
16 ``scan_out`` buffers are marked dont_touch, so the repairs can neither remove
nor resize them.

Run 7 built the whole flow with this stitch on the release's netlist. Two heads
moved in its placement (chain 1 by 4 flip-flops, chain 2 by 34). The sign-off
timing of the routed slice (``build/signoff/slice_timing``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   FAIL  sdc          28 of 30 items passed
           fail uncertainty/func: clk setup: 0.23076 ns (above 0 and at least 0.231)
           fail uncertainty/capture: clk setup: 0.23076 ns (above 0 and at least 0.231)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner)
     - Grade trial
     - Run 7
   * - ``scan_in`` into the chains, ``func`` (ns)
     - -0.181
     - +1.842
   * - Worst setup, ``func`` and ``capture`` (ns)
     - -0.181
     - +0.320 (bank read)
   * - Worst hold, every scene (ns)
     - +0.066
     - +0.100
   * - Ports without a buffer
     - 2
     - 0

The ``sdc`` failure is in the constraints, not in the layout. The run record
*Flow-mode scan enable and the rounded uncertainty* gives its fix.
